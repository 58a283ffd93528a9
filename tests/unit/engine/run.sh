#!/bin/sh
# ============================================================================
# run.sh : directed frame schedule test of the engine
# ============================================================================
# Behavioural partitions stand in for fie_part. Output goes to $BUILD_DIR
# (default build/unit/engine in the checkout).
set -u
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
BUILD_DIR=${BUILD_DIR:-$ROOT/build/unit/engine}
mkdir -p "$BUILD_DIR"

RTL="fie_pkg fie_cordic_stage fie_whiten fie_peak fie_fit fie_shift_lane fie_crossbar fie_win_stream fie_frame_seq fie_engine"
FILES=""
for unit in $RTL; do
  if [ ! -f "$ROOT/rtl/$unit.sv" ]; then
    echo "missing rtl/$unit.sv"
    echo "0 passed, 1 failed"
    exit 1
  fi
  FILES="$FILES $ROOT/rtl/$unit.sv"
done

if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
     --top-module tb_fie_engine -Mdir "$BUILD_DIR/obj" -o sim \
     $FILES "$HERE/tb_part_model.sv" "$HERE/tb_fie_engine.sv" > "$BUILD_DIR/build.log" 2>&1; then
  tail -20 "$BUILD_DIR/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

"$BUILD_DIR/obj/sim" | tee "$BUILD_DIR/sim.log"
grep -q "^[0-9]* passed, 0 failed$" "$BUILD_DIR/sim.log"

#!/bin/sh
# ============================================================================
# run.sh : directed frame schedule test of the engine
# ============================================================================
# Behavioural partitions stand in for fie_part. FIE_SPC=1 or 2 (default 2)
# sets fie_pkg::SPC. At SPC = 1 the partition latencies come from
# part_latency_spc1.svh (PART_LATENCY=standin, the default there) or from the
# package (PART_LATENCY=package). Output goes to $BUILD_DIR (default
# build/unit/engine, or build/unit/engine_spc1 at SPC = 1).
set -u
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
FIE_SPC=${FIE_SPC:-2}

case "$FIE_SPC" in
  2)
    BUILD_DIR=${BUILD_DIR:-$ROOT/build/unit/engine}
    PART_LATENCY=${PART_LATENCY:-package}
    ;;
  1)
    BUILD_DIR=${BUILD_DIR:-$ROOT/build/unit/engine_spc1}
    PART_LATENCY=${PART_LATENCY:-standin}
    ;;
  *)
    echo "FIE_SPC must be 1 or 2"
    echo "0 passed, 1 failed"
    exit 1
    ;;
esac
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

# The package with the stand-in partition latencies, every other line as it is
case "$PART_LATENCY" in
  package)
    ;;
  standin)
    if ! python3 - "$ROOT/rtl/fie_pkg.sv" "$HERE/part_latency_spc1.svh" "$BUILD_DIR/fie_pkg.sv" <<'PY'
import re
import sys

package, standin, out = sys.argv[1:4]
text = open(package).read()
for line in open(standin):
    match = re.match(r"\s*localparam int (\w+)\s*=.*;", line)
    if not match:
        continue
    pattern = re.compile(r"localparam\s+int\s+" + match.group(1) + r"\s*=[^;]*;")
    text, count = pattern.subn(line.strip(), text)
    if count != 1:
        sys.exit("fie_pkg.sv has %d definitions of %s" % (count, match.group(1)))
open(out, "w").write(text)
PY
    then
      echo "0 passed, 1 failed"
      exit 1
    fi
    FILES=$(echo "$FILES" | sed "s|$ROOT/rtl/fie_pkg.sv|$BUILD_DIR/fie_pkg.sv|")
    echo "SPC = $FIE_SPC with the stand-in partition latencies of part_latency_spc1.svh"
    ;;
  *)
    echo "PART_LATENCY must be package or standin"
    echo "0 passed, 1 failed"
    exit 1
    ;;
esac

if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
     -DFIE_SPC="$FIE_SPC" --top-module tb_fie_engine -Mdir "$BUILD_DIR/obj" -o sim \
     $FILES "$HERE/tb_part_model.sv" "$HERE/tb_fie_engine.sv" > "$BUILD_DIR/build.log" 2>&1; then
  tail -20 "$BUILD_DIR/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

"$BUILD_DIR/obj/sim" | tee "$BUILD_DIR/sim.log"
grep -q "^[0-9]* passed, 0 failed$" "$BUILD_DIR/sim.log"

#!/bin/sh
# ============================================================================
# run.sh : build and run the partition unit bench in Verilator
# ============================================================================
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
BUILD=${BUILD_DIR:-$ROOT/build/unit_part}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$BUILD"

if ! python3 "$HERE/part_vectors.py" gen "$BUILD"; then
  echo "0 passed, 1 failed"
  exit 1
fi

if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
     --top-module fie_part_tb -Mdir "$BUILD/obj" -o sim \
     -y "$ROOT/rtl" "$ROOT/rtl/fie_pkg.sv" $BENCH_EXTRA "$HERE/sg13g2_slgcp_1.sv" "$HERE/fie_part_tb.sv" \
     "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
     "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
     > "$BUILD/build.log" 2>&1; then
  tail -20 "$BUILD/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

SIM_FAILED=0
if ! "$BUILD/obj/sim" +folder="$BUILD" > "$BUILD/sim.log" 2>&1; then
  SIM_FAILED=1
fi
if grep -q "Assertion failed\|%Error" "$BUILD/sim.log"; then
  SIM_FAILED=1
fi
python3 "$HERE/part_vectors.py" check "$BUILD" "$SIM_FAILED"

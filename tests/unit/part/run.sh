#!/bin/sh
# ============================================================================
# run.sh : build and run the partition unit bench in Verilator
# ============================================================================
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
BUILD=${BUILD_DIR:-$ROOT/build/unit_part}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TESTS="passes reset"
mkdir -p "$BUILD/vectors"

PASSED=0
FAILED=0

# ----------------------------------------------------------------------------
# Committed vectors match their generator
# ----------------------------------------------------------------------------
if python3 "$HERE/part_vectors.py" "$BUILD/vectors" && diff -rq "$BUILD/vectors" "$ROOT/tests/cases/part"; then
  PASSED=$((PASSED + 1))
  echo "vectors in tests/cases/part match the generator: pass"
else
  FAILED=$((FAILED + 1))
  echo "vectors in tests/cases/part match the generator: FAIL"
fi

# ----------------------------------------------------------------------------
# Build and run at SPC = 2 and at SPC = 1, each set by the define
# ----------------------------------------------------------------------------
for SPC in 2 1; do
  OBJ="$BUILD/obj_spc$SPC"
  DEFINES="+define+FIE_SPC=$SPC"

  if ! verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
       --top-module fie_part_tb -Mdir "$OBJ" -o sim $DEFINES \
       -y "$ROOT/rtl" "$ROOT/rtl/fie_pkg.sv" $BENCH_EXTRA "$HERE/sg13g2_slgcp_1.sv" "$HERE/fie_part_tb.sv" \
       "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
       "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
       > "$OBJ.log" 2>&1; then
    tail -20 "$OBJ.log"
    FAILED=$((FAILED + 1))
    echo "build at SPC = $SPC: FAIL"
    continue
  fi

  # Runs, from the project root as the sign-off runs them
  for TEST in $TESTS; do
    LOG="$BUILD/${TEST}_spc$SPC.log"
    (cd "$ROOT" && "$OBJ/sim" +test=$TEST +period_ns=7.81) > "$LOG" 2>&1
    # Verilator's closing report lines start with "- "
    if [ "$(grep -v '^- ' "$LOG" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$LOG"; then
      PASSED=$((PASSED + 1))
      echo "run $TEST at SPC = $SPC: pass"
    else
      FAILED=$((FAILED + 1))
      echo "run $TEST at SPC = $SPC: FAIL"
      grep -v "^- " "$LOG" | tail -8
    fi
  done
done

echo "$PASSED passed, $FAILED failed"
[ "$FAILED" -eq 0 ]

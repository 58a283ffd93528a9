#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the arithmetic unit benches
# ============================================================================
set -u

HERE="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
REPO="$(cd "$HERE/../../.." && pwd)"
BUILD="${BUILD_DIR:-$REPO/build/unit/arith}"
RTL="$REPO/rtl"

mkdir -p "$BUILD"
passed=0
failed=0

# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------
if ! python3 "$HERE/gen_vectors.py" "$BUILD/vectors"; then
  echo "gen_vectors.py failed"
  echo "0 passed, 1 failed"
  exit 1
fi

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------
# run_bench NAME LABEL ARGS: bench tb_NAME.sv, built and logged as LABEL, on
# the vectors LABEL.hex where they exist, else NAME.hex
run_bench() {
  local name="$1"
  local label="$2"
  shift 2
  local obj="$BUILD/obj_$label"
  local log="$BUILD/$label.log"
  local vectors="$BUILD/vectors/$name.hex"
  if [ -f "$BUILD/vectors/$label.hex" ]; then
    vectors="$BUILD/vectors/$label.hex"
  fi

  if ! verilator --binary --timing --assert -Wno-fatal -j 4 --top-module "tb_$name" --Mdir "$obj" \
       "$@" "$HERE/tb_$name.sv" > "$BUILD/$label.build.log" 2>&1; then
    echo "tb_$label: build failed, see $BUILD/$label.build.log"
    failed=$((failed + 1))
    return
  fi

  "$obj/Vtb_$name" "+vectors=$vectors" > "$log" 2>&1
  local status=$?
  local result
  result="$(grep -E "^tb_$name: [0-9]+ passed, [0-9]+ failed$" "$log")"
  if [ -z "$result" ]; then
    echo "tb_$label: no result line (exit $status), see $log"
    failed=$((failed + 1))
    return
  fi

  grep '^FAIL' "$log" | head -5
  echo "tb_$label: ${result#tb_$name: }"
  local bench_passed bench_failed
  bench_passed="$(echo "$result" | sed -E 's/.*: ([0-9]+) passed.*/\1/')"
  bench_failed="$(echo "$result" | sed -E 's/.* ([0-9]+) failed$/\1/')"
  passed=$((passed + bench_passed))
  failed=$((failed + bench_failed))
  if [ "$status" -ne 0 ] && [ "$bench_failed" -eq 0 ]; then
    echo "tb_$label: exit $status"
    failed=$((failed + 1))
  fi
}

# The peak tracker follows SPC; the other units read only latencies that do
# not depend on it
run_bench fie_whiten     fie_whiten       "$RTL/fie_pkg.sv" "$RTL/fie_cordic_stage.sv" "$RTL/fie_whiten.sv"
run_bench fie_peak       fie_peak_spc2    -DFIE_SPC=2 "$RTL/fie_pkg.sv" "$RTL/fie_peak.sv"
run_bench fie_peak       fie_peak_spc1    -DFIE_SPC=1 "$RTL/fie_pkg.sv" "$RTL/fie_peak.sv"
run_bench fie_fit        fie_fit          "$RTL/fie_pkg.sv" "$RTL/fie_fit.sv"
run_bench fie_shift_lane fie_shift_lane   "$RTL/fie_pkg.sv" "$RTL/fie_shift_lane.sv"
run_bench fie_shift_lane fie_shift_lane_2 -GDESTINATIONS=2 "$RTL/fie_pkg.sv" "$RTL/fie_shift_lane.sv"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

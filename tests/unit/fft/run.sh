#!/usr/bin/env bash
# ============================================================================
# run.sh : builds and runs the FFT, window and multiplier benches
# ============================================================================
# Usage: run.sh [build folder]   (default: build/unit/fft in the checkout)

set -u

HERE="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
ROOT="$(cd "$HERE/../../.." && pwd)"
RTL="${RTL_DIR:-$ROOT/rtl}"
BUILD="${1:-$ROOT/build/unit/fft}"
VECTORS="$BUILD/vectors"
SEED="${SEED:-1}"

mkdir -p "$BUILD"

# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------
if ! python3 "$HERE/gen_vectors.py" "$VECTORS" --seed "$SEED"; then
    echo "vector generation failed"
    echo "0 passed, 1 failed"
    exit 1
fi

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------
BOOTH_SOURCES=("$RTL/fie_booth_mul.sv")
WINDOW_SOURCES=("$RTL/fie_booth_mul.sv" "$RTL/fie_window.sv")
CELLS="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
FFT_SOURCES=("$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" "$RTL/fie_clkgate.sv" "$RTL"/fie_fft_*.sv
             "$RTL/fie_cmul.sv" "$RTL/fie_fft.sv")

passed=0
failed=0

# run_bench NAME TOP [options and sources]: NAME names the build and log
run_bench() {
    local name="$1"
    local top="$2"
    shift 2
    local objects="$BUILD/obj_$name"
    local log="$BUILD/$name.log"

    if ! verilator --binary --timing -Wno-fatal -Wno-SPECIFYIGN -Mdir "$objects" --top-module "$top" -o "$top" \
            "$@" "$HERE/$top.sv" > "$BUILD/$name.build.log" 2>&1; then
        echo "$name: build failed (see $BUILD/$name.build.log)"
        failed=$((failed + 1))
        return
    fi

    "$objects/$top" +vectors="$VECTORS" > "$log" 2>&1
    local status=$?
    grep -E "^(fie_|fft|w16|window|booth)" "$log" | head -40

    # the bench's own count; a bench that ends without one counts as a failure
    local summary
    summary="$(grep -E "^fie_[a-z0-9_]+: [0-9]+ passed, [0-9]+ failed" "$log" | tail -1)"
    if [ -z "$summary" ]; then
        echo "$name: no result line (exit $status, see $log)"
        failed=$((failed + 1))
        return
    fi
    local bench_passed bench_failed
    bench_passed="$(echo "$summary" | sed -E 's/.*: ([0-9]+) passed.*/\1/')"
    bench_failed="$(echo "$summary" | sed -E 's/.* ([0-9]+) failed.*/\1/')"
    passed=$((passed + bench_passed))
    failed=$((failed + bench_failed))
    if [ "$status" -ne 0 ] && [ "$bench_failed" -eq 0 ]; then
        echo "$name: exit $status without a counted failure"
        failed=$((failed + 1))
    fi
}

run_bench fie_booth_mul_tb fie_booth_mul_tb "${BOOTH_SOURCES[@]}"
run_bench fie_window_tb fie_window_tb "${WINDOW_SOURCES[@]}"
run_bench fie_fft_w16_mul_tb fie_fft_w16_mul_tb "$RTL/fie_fft_w16_mul.sv"
run_bench fie_fft_tb fie_fft_tb "${FFT_SOURCES[@]}"
run_bench fie_fft_serial_tb fie_fft_serial_tb -GPAIR_INPUT=0 "${FFT_SOURCES[@]}"
run_bench fie_fft_serial_pair_tb fie_fft_serial_tb -GPAIR_INPUT=1 "${FFT_SOURCES[@]}"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

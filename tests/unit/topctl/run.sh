#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the top control unit test in Verilator
# ============================================================================
# Extra arguments go to the simulation (for example +bad_pixel). FIE_SPC=1
# or 2 sets fie_pkg::SPC (default: the package's own setting).
set -euo pipefail

here="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
repo="$(cd "$here/../../.." && pwd)"
spc="${FIE_SPC:-}"
build="${BUILD_DIR:-$repo/build/unit/topctl${spc:+_spc$spc}}"
cells="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"

mkdir -p "$build"

# The kit's clock gate model needs its primitives; specify blocks are ignored
verilator --binary --timing -j 4 \
  -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD ${spc:+-DFIE_SPC=$spc} \
  --top-module tb_topctl \
  -Mdir "$build/obj" -o tb_topctl \
  "$cells/sg13g2_udp.v" \
  "$cells/sg13g2_stdcell.v" \
  "$repo/rtl/fie_pkg.sv" \
  "$repo/rtl/fie_sync2.sv" \
  "$repo/rtl/fie_reset_sync.sv" \
  "$repo/rtl/fie_clkgate.sv" \
  "$repo/rtl/fie_async_fifo.sv" \
  "$repo/rtl/fie_acq_in.sv" \
  "$repo/rtl/fie_decoder.sv" \
  "$repo/rtl/fie_config.sv" \
  "$repo/rtl/fie_out_fifo.sv" \
  "$repo/rtl/fie_result.sv" \
  "$repo/rtl/fie_top.sv" \
  "$here/standin/fie_engine.sv" \
  "$here/standin/fie_part.sv" \
  "$here/tb_topctl.sv" \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

"$build/obj/tb_topctl" "$@" | tee "$build/run.log"
status=${PIPESTATUS[0]}
grep -q "^[0-9]* passed, 0 failed" "$build/run.log" || exit 1
exit "$status"

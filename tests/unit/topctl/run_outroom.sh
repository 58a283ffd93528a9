#!/usr/bin/env bash
# ============================================================================
# run_outroom.sh : build and run the result FIFO room test in Verilator
# ============================================================================
# The whole top, from the design's file list, with the kit's cell and SRAM
# models. FIE_SPC=1 or 2 sets fie_pkg::SPC (default: the package's own
# setting). Output goes to $BUILD_DIR (default build/unit/outroom, with
# _spcN for a given FIE_SPC).
set -euo pipefail

here="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
repo="$(cd "$here/../../.." && pwd)"
spc="${FIE_SPC:-}"
build="${BUILD_DIR:-$repo/build/unit/outroom${spc:+_spc$spc}}"
cells="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
srams="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

mkdir -p "$build"

rtl=$(cd "$repo" && python3 -c 'import json; print(" ".join("'"$repo"'/" + f for f in json.load(open("designs/fie_top.json"))["files"]))') \
  || { echo "designs/fie_top.json: no file list"; echo "0 passed, 1 failed"; exit 1; }

# The kit's clock gate model needs its primitives; specify blocks are ignored
verilator --binary --timing --assert -j 4 \
  -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD ${spc:+-DFIE_SPC=$spc} \
  --top-module tb_outroom \
  -Mdir "$build/obj" -o tb_outroom \
  "$cells/sg13g2_udp.v" \
  "$cells/sg13g2_stdcell.v" \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  $rtl \
  "$here/tb_outroom.sv" \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; echo "0 passed, 1 failed"; exit 1; }

set +e
"$build/obj/tb_outroom" "$@" | tee "$build/run.log"
status=${PIPESTATUS[0]}
set -e
grep -q "^[0-9]* passed, 0 failed" "$build/run.log" || exit 1
exit "$status"

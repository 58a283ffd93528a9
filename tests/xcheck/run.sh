#!/usr/bin/env bash
# ============================================================================
# run.sh : four-state reset check of the top level
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-build/xcheck}
mkdir -p "$build"

# NETLISTS names routed netlists (the top's, then the partition's) to run in
# place of the RTL, with the kit's cell models.
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
if [ -n "${NETLISTS:-}" ]; then
    printf '%s\n' $NETLISTS > "$build/files.f"
else
    python3 -c 'import json; print("\n".join(json.load(open("designs/fie_top.json"))["files"]))' > "$build/files.f"
fi
cat >> "$build/files.f" <<LIST
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tests/xcheck/fie_top_xcheck_tb.sv
LIST

# the simulator's command comes from tools/tools.mk, through make xcheck: it
# takes the file list, the bench, the seed and the defines
if [ -z "${SIM:-}" ]; then
    echo "xcheck: SIM is not set; run make xcheck" >&2
    exit 1
fi
$SIM "$build/files.f" fie_top_xcheck_tb 1 +define+FUNCTIONAL "$@" | tee "$build/xcheck.log"
grep -q "^1 passed, 0 failed$" "$build/xcheck.log"

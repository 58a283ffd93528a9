#!/usr/bin/env bash
# ============================================================================
# si_run.sh : timing with crosstalk of both levels, bounding case and refined
# ============================================================================
# make si-timing runs it from the project's root (doc/plan.rst, section 11).
# For each method, the partition alone and the top with the partition's
# views (tests/noise/si_timing.tcl) and both levels flat with the port
# groups' budgets (flow/fie_top/flat_timing.tcl) are timed in each mode at
# each corner on the early and late parasitics that tests/noise/si_spef.py
# writes from sign-off's:
#   bound    every coupling twice on the late side and at none on the early
#   refined  each neighbour's coupling weighted by min(1, t_victim/t_edge),
#            the slews read from the bounding case's runs
# The refined method is the check: the script ends with 1 if any of its runs
# misses or stops. The bounding case's runs are recorded, and a stop in one
# of them fails the script too. Each run's line goes to SI_DIR/summary.txt.
#
# Settings, from the environment: PNR (the layout tool's command), PYTHON,
# SI_DIR (the run folder), SI_NETS (all, clock or data: the nets whose
# couplings count), SI_CORNERS, SI_MODES, and BUILD (the build folder).
# ============================================================================

set -u

for name in PNR PYTHON SI_DIR SI_NETS SI_CORNERS SI_MODES BUILD; do
    if [ -z "${!name:-}" ]; then
        echo "si_run: FAIL, $name is not set"
        exit 1
    fi
done

summary=$SI_DIR/summary.txt
mkdir -p "$SI_DIR"
rm -f "$summary" "$SI_DIR"/*.log "$SI_DIR"/*.paths.tsv "$SI_DIR"/*.slews.tsv
status=0

# $1 level, $2 corner, $3 method, further words to si_spef.py
write_spef() {
    local level=$1 corner=$2 method=$3
    shift 3
    $PYTHON tests/noise/si_spef.py --spef "$BUILD/signoff/$level/parasitics/$corner.spef" \
        --signoff-report "$BUILD/signoff/$level/report.json" --def "$BUILD/$level/final.def" \
        --couplings "$BUILD/$level/si_couplings.tsv" --plain "$BUILD/$level/final.extract.$corner.spef" \
        --fill "$BUILD/$level/final.extract_fill.$corner.spef" --nets "$SI_NETS" \
        --early "$SI_DIR/$level.$method.early.$corner.spef" --late "$SI_DIR/$level.$method.late.$corner.spef" \
        --label "$method $level $corner" "$@" >> "$summary"
}

# $1 method: the level runs and the flat run of every mode and corner, the
# three of a mode and corner side by side
time_all() {
    local method=$1 mode corner level run jobs
    for mode in $SI_MODES; do
        for corner in $SI_CORNERS; do
            jobs=()
            for level in fie_part fie_top; do
                run=$SI_DIR/$level.$method.$mode.$corner
                FLOW_DESIGN=$level FLOW_MODE=$mode FLOW_CORNER=$corner \
                    FLOW_EARLY=$SI_DIR/$level.$method.early.$corner.spef FLOW_LATE=$SI_DIR/$level.$method.late.$corner.spef \
                    FLOW_PATHS=$run.paths.tsv FLOW_SLEWS=$run.slews.tsv \
                    $PNR tests/noise/si_timing.tcl > "$run.log" 2>&1 &
                jobs+=($!)
            done
            run=$SI_DIR/flat.$method.$mode.$corner
            FLOW_STAGE=final FLOW_MODE=$mode FLOW_CORNER=$corner FLOW_SIDES=1 FLOW_REPORT=$run.csv FLOW_PATHS=$run.paths.tsv \
                FLOW_PART_SPEF=$SI_DIR/fie_part.$method.late.$corner.spef FLOW_PART_SPEF_EARLY=$SI_DIR/fie_part.$method.early.$corner.spef \
                FLOW_TOP_SPEF=$SI_DIR/fie_top.$method.late.$corner.spef FLOW_TOP_SPEF_EARLY=$SI_DIR/fie_top.$method.early.$corner.spef \
                $PNR flow/fie_top/flat_timing.tcl > "$run.log" 2>&1 &
            jobs+=($!)
            for job in "${jobs[@]}"; do
                wait "$job"
            done
            for level in fie_part fie_top; do
                run=$SI_DIR/$level.$method.$mode.$corner
                if ! grep -q '^si_timing: .* \(MET\|MISS\)$' "$run.log"; then
                    echo "si_run: FAIL, $run.log ends without a verdict"; tail -5 "$run.log"; status=1
                elif [ "$method" = refined ] && grep -q '^si_timing: .* MISS$' "$run.log"; then
                    status=1
                fi
                grep '^si_timing: ' "$run.log" | sed "s/^si_timing: /si_timing: $method /" >> "$summary"
            done
            run=$SI_DIR/flat.$method.$mode.$corner
            if ! grep -q "^flat: $mode $corner \(MET\|MISS\)," "$run.log"; then
                echo "si_run: FAIL, $run.log ends without a verdict"; tail -5 "$run.log"; status=1
            elif [ "$method" = refined ] && grep -q "^flat: $mode $corner MISS," "$run.log"; then
                status=1
            fi
            grep -E '^flat: (worst|endpoints|a miss) ' "$run.log" | sed "s/^flat: /si_timing: $method flat $mode $corner, /" >> "$summary"
        done
    done
}

for level in fie_part fie_top; do
    for corner in $SI_CORNERS; do
        write_spef $level $corner bound || status=1
    done
done
if [ $status != 0 ]; then
    cat "$summary"
    exit 1
fi
time_all bound

for level in fie_part fie_top; do
    for corner in $SI_CORNERS; do
        slews=()
        for mode in $SI_MODES; do
            slews+=("$SI_DIR/$level.bound.$mode.$corner.slews.tsv")
        done
        write_spef $level $corner refined --slews "${slews[@]}" || status=1
    done
done
if [ $status != 0 ]; then
    cat "$summary"
    exit 1
fi
time_all refined

cat "$summary"
exit $status

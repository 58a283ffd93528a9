#!/usr/bin/env bash
# ============================================================================
# simulate.sh : a bench in four states in Poppy
# ============================================================================
# simulate.sh FILE_LIST TOP SEED [+define+NAME ...]: compiles the files of
# the list and runs the bench TOP at once, from the seed SEED; the kit's cell
# models run without their timing blocks. Poppy exits 1 on $error or a
# failed assertion.
set -euo pipefail

if [ $# -lt 3 ]; then
    echo "simulate.sh: FILE_LIST TOP SEED [+define+NAME ...]" >&2
    exit 2
fi
files=$1
top=$2
seed=$3
shift 3
exec poppy sim -f "$files" --top "$top" --seed "$seed" -nospecify "$@"

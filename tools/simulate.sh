#!/usr/bin/env bash
# ============================================================================
# simulate.sh : four-state simulator command line
# ============================================================================
set -euo pipefail

file_list=$1
top=$2
level=$3
shift 3

# Gate-level runs are zero-delay: the kit's cell models lose their
# specify blocks.
timing=()
if [ "$level" = synth ]; then
  timing=(-nospecify)
fi

exec poppy sim -f "$file_list" --top "$top" --seed 1 \
  --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}" "${timing[@]}" "$@"

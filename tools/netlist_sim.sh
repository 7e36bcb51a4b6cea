#!/bin/bash
# Usage: netlist_sim.sh FILE_LIST TOP [PLUSARG...]
set -uo pipefail

here=$(dirname "$0")
simulator=$(sed -n 's/^SIM_TOOL := *//p' "$here/tools.mk")
file_list=$1
top=$2
shift 2

# Timing checks and specify paths are off, so the cell models act at zero delay from X.
exec "$simulator" sim -f "$file_list" --top "$top" -nospecify --threads "${SIM_THREADS:-1}" \
    --build-threads "${SIM_BUILD_THREADS:-1}" "$@"

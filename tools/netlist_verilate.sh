#!/bin/bash
# Usage: netlist_verilate.sh OPTIONS...
# A two-state build of a netlist bench, with Verilator's options.
set -uo pipefail

here=$(dirname "$0")
simulator=$(sed -n 's/^SIM_TOOL := *//p' "$here/tools.mk")
exec "$simulator" verilate "$@"

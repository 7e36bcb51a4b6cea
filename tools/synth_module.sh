#!/bin/bash
# Usage: synth_module.sh TOP SDC OUT_DIR THREADS SOURCES...
set -uo pipefail

here=$(dirname "$0")
synthesis=$(sed -n 's/^SYNTH_TOOL := *//p' "$here/tools.mk")
out_dir=$3
mkdir -p "$out_dir"
export PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

"$synthesis" "$here/synth.tcl" "$@" > "$out_dir/synth.log" 2>&1 || { tail -20 "$out_dir/synth.log"; exit 1; }

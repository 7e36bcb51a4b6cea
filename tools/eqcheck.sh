#!/bin/bash
set -euo pipefail

synth_dir=$(realpath "$1")
top=$2
clocks=$3
reset=${4:-}
reset_cycles=${5:-4}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

# eqcheck refuses paths through links and inputs in its working folder, so it works in the real folder
# with copies of the inputs one level below.
work=$synth_dir/eqcheck
rm -rf "$work"
mkdir -p "$work/in"
cp "$synth_dir/reference.v" "$synth_dir/$top.v" "$work/in/"
cp -r "$synth_dir/stages" "$work/in/stages"
boxes=""
if [ -s "$synth_dir/reference.v.boxes" ]; then
    cp "$synth_dir/reference.v.boxes" "$work/in/"
    boxes=", 'in/reference.v.boxes'"
fi

libs=""
for vt in RVT LVT; do
    for group in AO INVBUF OA SIMPLE; do
        libs+="'$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz | head -1)', "
    done
    libs+="'$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib', "
done
for macro in fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46; do
    libs+="'$platform/lib/NLDM/$macro.lib', "
done
clock_list=$(printf "'%s', " $clocks)

# Reads past the end of an array leave x in the reference; the netlist may then hold any value there.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$synth_dir/reference.found"; then
    golden_x=dont_care
fi
reset_lines=""
if [ -n "$reset" ]; then
    reset_lines="reset: {${reset%=*}: ${reset#*=}}\\nreset_cycles: $reset_cycles\\n"
fi

sed -e "s|@TOP@|$top|g" -e "s|@BOXES@|$boxes|g" -e "s|@LIBS@|${libs%, }|" -e "s|@CLOCKS@|${clock_list%, }|" -e "s|@THREADS@|${SYNTH_THREADS:-8}|" \
    -e "s|@GOLDEN_X@|$golden_x|" -e "s|@RESET@|$reset_lines|" \
    "$(dirname "$0")/eqcheck/job.yaml.in" > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml

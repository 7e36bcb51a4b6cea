#!/usr/bin/env bash
# Unit benches of the spine's BIST controller and register handshake, with the broken copies they must catch.
set -u
cd "$(dirname "$0")/../../.."
here=tests/unit/control
out=${UNIT_CONTROL_OUT:-build/unit_control}
mkdir -p "$out"
status=0

verilate() {
    local top=$1 obj=$2
    shift 2
    verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --top-module "$top" \
        -Mdir "$obj" -o "$top" "$@" > "$obj.build.log" 2>&1 || { tail -20 "$obj.build.log"; return 2; }
}

bist() {
    local stages=$1 dut=$2 tag=$3
    verilate tb_bist "$out/bist_$tag" -GOUT_STAGES="$stages" "$dut" $here/tb_collar.sv $here/tb_bist.sv || return 2
    "$out/bist_$tag/tb_bist"
}

regs() {
    local period=$1 phase=$2 regs=$3 sync=$4 tag=$5 seed=$6
    verilate tb_regs "$out/regs_$tag" -GREG_PERIOD="$period" -GREG_PHASE="$phase" $here/cells.sv \
        rtl/lib/gem_clock_gate.sv rtl/lib/gem_clock_mux.sv "$sync" rtl/lib/gem_reset_sync.sv \
        rtl/spine/spine_clock_reset.sv "$regs" rtl/spine/spine_bist.sv $here/tb_regs.sv || return 2
    "$out/regs_$tag/tb_regs" +verilator+seed+"$seed"
}

expect() {
    local want=$1 name=$2
    shift 2
    local result
    result=$("$@" 2>&1 | grep -hE '^(PASS|FAIL)' | tail -1)
    if [[ $result == $want* ]]; then
        echo "pass  $name: $result"
    else
        echo "FAIL  $name: wanted $want, got ${result:-nothing}"
        status=1
    fi
}

# BIST CONTROLLER
expect PASS "bist, 2 return stages" bist 2 rtl/spine/spine_bist.sv s2
expect PASS "bist, 9 return stages" bist 9 rtl/spine/spine_bist.sv s9
expect FAIL "bist, 10 return stages miss the last read" bist 10 rtl/spine/spine_bist.sv s10
for patch in $here/mutants/bist_*.patch; do
    name=$(basename "$patch" .patch)
    mkdir -p "$out/$name"
    patch -s -o - rtl/spine/spine_bist.sv "$patch" > "$out/$name/spine_bist.sv"
    expect FAIL "$name" bist 2 "$out/$name/spine_bist.sv" "$name"
done

# REGISTER HANDSHAKE
expect PASS "regs, clk_reg 10 ns" regs 10.0 0.37 rtl/spine/spine_regs.sv rtl/lib/gem_sync2.sv plain10 1
expect PASS "regs, clk_reg 3.764 ns" regs 3.764 0.61 rtl/spine/spine_regs.sv rtl/lib/gem_sync2.sv plain3764 1
expect PASS "regs, random synchronizer delay" regs 5.0 0.29 rtl/spine/spine_regs.sv $here/tb_sync2_random.sv random5 2
for patch in $here/mutants/regs_*.patch; do
    name=$(basename "$patch" .patch)
    mkdir -p "$out/$name"
    patch -s -o - rtl/spine/spine_regs.sv "$patch" > "$out/$name/spine_regs.sv"
    expect FAIL "$name" regs 10.0 0.37 "$out/$name/spine_regs.sv" $here/tb_sync2_random.sv "$name" 1
done

exit $status

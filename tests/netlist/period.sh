# Core period of the netlist benches, sourced by their scripts. Every bench prints the period it runs at,
# which must be the one asked for.
core_period=${CORE_PERIOD_NS:-0.941}

# check_period LOG
check_period() {
    local shown
    shown=$(sed -n 's/^.*clk_core period \([0-9.]*\) ns$/\1/p' "$1" 2>/dev/null)
    if [ "$(echo "$shown" | grep -c .)" -ne 1 ] \
            || ! awk -v a="$shown" -v b="$core_period" 'BEGIN { exit !((a - b) ^ 2 < 1e-8) }'; then
        echo "FAIL clk_core period $(echo ${shown:-not shown}) ns in $1, $core_period ns asked for"
        return 1
    fi
}

# period_self_test DIR: a log at another period, one without the line and one with it twice must fail
period_self_test() {
    local dir=$1 other missed=0 name
    mkdir -p "$dir"
    other=$(awk -v p="$core_period" 'BEGIN { printf "%.3f", p + 0.053 }')
    echo "clk_core period $core_period ns" > "$dir/period_good.log"
    echo "clk_core period $other ns" > "$dir/period_other.log"
    echo "no period" > "$dir/period_none.log"
    cat "$dir/period_good.log" "$dir/period_good.log" > "$dir/period_twice.log"
    if ! check_period "$dir/period_good.log" > /dev/null; then
        echo "period check: FAILS a log at $core_period ns"
        missed=1
    fi
    for name in other none twice; do
        if check_period "$dir/period_$name.log" > /dev/null; then
            echo "period check: NOT CAUGHT ($name)"
            missed=1
        else
            echo "period check: caught ($name), $(check_period "$dir/period_$name.log")"
        fi
    done
    return $missed
}

# Structure of the buffer trees behind test ports, level by level from the port: buffers, their cells, loads
# per buffer and the routed wire length of the level's nets (estimated from the pins' box before routing).
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        return [expr {[$wire getLength] / double($::dbu)}]
    }
    set box [$net getTermBBox]
    return [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double($::dbu)}]
}

foreach port [split $::env(PORTS)] {
    set nets [list [[$block findBTerm $port] getNet]]
    set level 0
    while {[llength $nets]} {
        set next {}
        set buffers 0
        set sinks 0
        set length 0.0
        set longest 0.0
        set loads_low 1000000
        set loads_high 0
        set masters [dict create]
        foreach net $nets {
            set loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                incr loads
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|HB)} $master]} {
                    incr buffers
                    dict incr masters $master
                    lappend next [[$inst findITerm Y] getNet]
                } else {
                    incr sinks
                }
            }
            set loads_low [expr {min($loads_low, $loads)}]
            set loads_high [expr {max($loads_high, $loads)}]
            set net_length [wire_length $net]
            set length [expr {$length + $net_length}]
            set longest [expr {max($longest, $net_length)}]
        }
        puts [format "%s level %d: %d nets, loads %d to %d, %d buffers %s, %d other loads, wire %.1f um (longest net %.1f um)" \
            $port $level [llength $nets] $loads_low $loads_high $buffers $masters $sinks $length $longest]
        set nets $next
        incr level
    }
}

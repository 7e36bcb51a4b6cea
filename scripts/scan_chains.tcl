proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set level [setting LEVEL osd_part]
set database [setting DB build/$level/final.odb]
set out [setting OUT build/handoff/$level/$level.scan_chains.txt]
set_thread_count [setting FLOW_THREADS 1]
file delete -force $out

set chain_counts {osd_part 16 gemshorn 72}
set failures {}

proc fail {text} {
    lappend ::failures $text
    if {[llength $::failures] <= 40} { puts "FAIL $text" }
}

proc finish {summary} {
    set count [llength $::failures]
    if {$count > 40} { puts "FAIL and [expr {$count - 40}] more problems" }
    if {$count} {
        puts "scan_chains $::level: FAIL, $count problems"
        exit 1
    }
    puts "scan_chains $::level: PASS, $summary"
}

# Instance and net names lose the database's escapes, so they read as in the written netlist.
proc plain {name} {
    string map {\\ ""} $name
}

# Buffers and inverters that chains and control trees pass through: the input pin and whether it inverts
proc pass_through {master} {
    if {[regexp {^(BUF|HB)} $master]} { return {A 0} }
    if {[regexp {^(INV|CKINV)} $master]} { return {A 1} }
    return {}
}

proc drivers {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend found [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { lappend found [list pin $iterm] }
    }
    return $found
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return NULL }
    $iterm getNet
}

# SOURCES OF CONTROL NETS
# The port behind a net through buffers and inverters, as {port parity}, or {"" reason}.
proc port_source {net} {
    if {$net eq "NULL"} { return {"" "an unconnected pin"} }
    if {[info exists ::port_memo($net)]} { return $::port_memo($net) }
    set start $net
    set parity 0
    set steps 0
    while 1 {
        if {$net eq "NULL"} {
            set result {"" "an unconnected pin"}
            break
        }
        set found [drivers $net]
        if {[llength $found] != 1} {
            set result [list "" "net [plain [$net getName]] with [llength $found] drivers"]
            break
        }
        lassign [lindex $found 0] kind object
        if {$kind eq "port"} {
            set result [list [$object getName] $parity]
            break
        }
        set inst [$object getInst]
        set master [[$inst getMaster] getName]
        set through [pass_through $master]
        if {![llength $through] || [incr steps] > 100} {
            set result [list "" "[plain [$inst getName]] ($master)"]
            break
        }
        lassign $through pin inverts
        set parity [expr {$parity ^ $inverts}]
        set net [pin_net $inst $pin]
    }
    set ::port_memo($start) $result
    return $result
}

# The root of a clock net through buffers, inverters and clock gates, as {root parity}: the root is
# "port NAME", "cell INST" or "error REASON". The gates passed are kept for the test mode check.
proc clock_source {net} {
    set walked {}
    set parity 0
    while 1 {
        if {$net eq "NULL"} {
            set root [list error "an unconnected clock pin"]
            break
        }
        if {[info exists ::clock_memo($net)]} {
            lassign $::clock_memo($net) root rest
            set parity [expr {$parity ^ $rest}]
            break
        }
        lappend walked $net $parity
        set found [drivers $net]
        if {[llength $found] != 1} {
            set root [list error "clock net [plain [$net getName]] with [llength $found] drivers"]
            break
        }
        lassign [lindex $found 0] kind object
        if {$kind eq "port"} {
            set root [list port [$object getName]]
            break
        }
        set inst [$object getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set ::clock_gates($inst) 1
            set net [pin_net $inst CLK]
            continue
        }
        set through [pass_through $master]
        if {![llength $through] || [llength $walked] > 400} {
            set root [list cell $inst]
            break
        }
        lassign $through pin inverts
        set parity [expr {$parity ^ $inverts}]
        set net [pin_net $inst $pin]
    }
    foreach {step offset} $walked {
        set ::clock_memo($step) [list $root [expr {$parity ^ $offset}]]
    }
    list $root $parity
}

# The clock ports behind a clock root, as {functional shift parity}. A port is its own domain. A clock mux
# (AO22) passes the pair whose select pin is high, with test mode off for the functional clock and on for
# the shift clock.
proc root_clocks {root} {
    lassign $root kind object
    if {$kind eq "error"} { return [list "" $object] }
    if {$kind eq "port"} { return [list $object $object 0] }
    if {[info exists ::root_memo($object)]} { return $::root_memo($object) }
    set name [plain [$object getName]]
    set master [[$object getMaster] getName]
    set result [list "" "clock root $name ($master) is neither a port nor a clock mux"]
    if {[string match AO22* $master] && [llength $::test_mode] == 2} {
        lassign $::test_mode select active
        set chosen {}
        foreach value [list [expr {!$active}] $active] {
            set passed {}
            foreach pair {{A1 A2} {B1 B2}} {
                set sources [lmap pin $pair { port_source [pin_net $object $pin] }]
                set selects [lsearch -all -exact -index 0 $sources $select]
                if {[llength $selects] != 1} continue
                set data [lindex $sources [expr {1 - [lindex $selects 0]}]]
                set enable [lindex $sources [lindex $selects 0] 1]
                if {[lindex $data 0] ne "" && ($value ^ $enable)} { lappend passed $data }
            }
            if {[llength $passed] == 1} { lappend chosen [lindex $passed 0] }
        }
        if {[llength $chosen] == 2} {
            lassign $chosen functional shift
            set result [list [lindex $functional 0] [lindex $shift 0] [lindex $shift 1]]
        } else {
            set result [list "" "clock mux $name does not pass exactly one clock port in each mode"]
        }
    }
    set ::root_memo($object) $result
    return $result
}

# The functional domain of a clock pin and the edge, or phase, on which the cell works in shift
proc clock_of {net cell} {
    lassign [clock_source $net] root parity
    lassign [root_clocks $root] functional shift extra
    if {$functional eq ""} { return [list "" $shift] }
    lappend ::shift_clocks($shift) 1
    set parity [expr {$parity ^ $extra}]
    if {[regexp {^SDFL} $cell] || [regexp {^DHL} $cell]} { set parity [expr {!$parity}] }
    if {[regexp {^SDF} $cell]} {
        set edge [expr {$parity ? "falling" : "rising"}]
    } else {
        set edge [expr {$parity ? "high" : "low"}]
    }
    list $functional $edge
}

proc reset_level {} {
    foreach memo {port_memo clock_memo root_memo clock_gates shift_clocks} {
        global $memo
        array unset $memo
        array set $memo {}
    }
    set ::test_mode {}
}

# One port and one active value for every pin of a control, or a failure
proc control {what sources} {
    set found [lsort -unique $sources]
    if {[llength $found] != 1} {
        fail "$::context: $what reached from [llength $found] sources: [join [lrange $found 0 3] {, }]"
        return {}
    }
    return [lindex $found 0]
}

# DESCRIPTION OF A LEVEL
# Walks back from each scan_out port to a scan_in port. A partition instance on the way is replaced by the
# chain of the partition's own description that ends on its scan_out pin.
proc describe {database level partition} {
    set ::context $level
    reset_level
    set block [ord::get_db_block]
    if {[$block getName] ne $level} {
        fail "$level: $database holds block [$block getName]"
        return {}
    }

    # SCAN CELLS AND THEIR CLOCKS
    set part_name [expr {[llength $partition] ? [dict get $partition level] : ""}]
    set flops {}
    set latches {}
    set parts {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF[HL]} $master]} {
            lappend flops $inst
        } elseif {[regexp {^D[HL]L} $master]} {
            lappend latches $inst
        } elseif {$master eq $part_name} {
            lappend parts $inst
        }
    }
    if {![llength $flops]} { fail "$level: no scan flops" }
    set part_clocks {}
    if {[llength $partition]} {
        set domains [lsort -unique [lmap element [dict get $partition elements] { lindex $element 3 }]]
        set part_clocks [lsearch -all -inline -exact -not $domains -]
    }
    foreach inst [concat $flops $latches] {
        clock_source [pin_net $inst CLK]
    }
    foreach inst $parts {
        foreach port $part_clocks {
            clock_source [pin_net $inst $port]
        }
    }

    # TEST MODE
    # Every clock gate's test enable comes from the test mode port, and the active value is the one that
    # holds the gates open.
    set enables {}
    foreach gate [array names ::clock_gates] {
        lassign [port_source [pin_net $gate SE]] port parity
        if {$port eq ""} {
            fail "$level: test enable of clock gate [plain [$gate getName]] comes from $parity"
            continue
        }
        lappend enables [list $port [expr {1 ^ $parity}]]
    }
    if {![llength $enables]} { fail "$level: no clock gate on a scan cell's clock, so no test mode port" }
    set ::test_mode [control "clock gate test enables" $enables]

    # SCAN ENABLE
    set enables {}
    foreach inst $flops {
        lassign [port_source [pin_net $inst SE]] port parity
        if {$port eq ""} {
            fail "$level: scan enable of [plain [$inst getName]] comes from $parity"
            continue
        }
        lappend enables [list $port [expr {1 ^ $parity}]]
    }
    set scan_enable [control "scan enables" $enables]

    # DOMAINS
    array set clock_pin {}
    foreach inst [concat $flops $latches] {
        set cell [[$inst getMaster] getName]
        set clock [clock_of [pin_net $inst CLK] $cell]
        if {[lindex $clock 0] eq ""} {
            fail "$level: clock of [plain [$inst getName]]: [lindex $clock 1]"
        }
        set clock_pin($inst) $clock
    }

    # PARTITION PINS
    # A partition's own test controls and clocks must reach its pins from this level's ports with the
    # polarity that keeps them active.
    array set part_clock {}
    foreach inst $parts {
        set name [plain [$inst getName]]
        foreach {what key found} [list "scan enable" scan_enable $scan_enable "test mode" test_mode $::test_mode] {
            lassign [dict get $partition $key] pin value
            lassign [port_source [pin_net $inst $pin]] port parity
            if {$port eq "" || [list $port [expr {$value ^ $parity}]] ne $found} {
                fail "$level: $what pin $name/$pin is not driven active by [join $found { = }]"
            }
        }
        foreach port $part_clocks {
            set clock [clock_of [pin_net $inst $port] SDFH]
            if {[lindex $clock 0] eq ""} { fail "$level: clock pin $name/$port: [lindex $clock 1]" }
            set part_clock($inst,$port) $clock
        }
    }
    set shift_clock [array names ::shift_clocks]
    if {[llength $shift_clock] != 1} {
        fail "$level: [llength $shift_clock] shift clock ports ([join $shift_clock {, }])"
    }

    # CHAINS
    set outputs {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} { lappend outputs $index }
    }
    set count [llength $outputs]
    if {![dict exists $::chain_counts $level]} {
        fail "$level: no chain count is known for this level"
    } elseif {$count != [dict get $::chain_counts $level]} {
        fail "$level: $count chains, expected [dict get $::chain_counts $level]"
    }
    array set owner {}
    array set used_part {}
    set chains {}
    foreach index [lsort -integer $outputs] {
        set reversed {}
        set through {}
        set source ""
        set net [[$block findBTerm "scan_out\[$index\]"] getNet]
        set where "scan_out\[$index\]"
        array unset seen
        while 1 {
            if {$net eq "NULL"} {
                fail "$level chain $index: unconnected ahead of $where"
                break
            }
            if {[info exists seen($net)]} {
                fail "$level chain $index: loop at net [plain [$net getName]]"
                break
            }
            set seen($net) 1
            set found [drivers $net]
            if {[llength $found] != 1} {
                fail "$level chain $index: net [plain [$net getName]] ahead of $where has [llength $found] drivers"
                break
            }
            lassign [lindex $found 0] kind object
            if {$kind eq "port"} {
                set source [$object getName]
                if {$source ne "scan_in\[$index\]"} {
                    fail "$level chain $index: scan_out\[$index\] is fed from $source"
                }
                break
            }
            set inst [$object getInst]
            set pin [[$object getMTerm] getName]
            set cell [[$inst getMaster] getName]
            set name [plain [$inst getName]]
            if {[regexp {^SDF[HL]} $cell] && $pin eq "QN"} {
                lappend reversed [list flop $name $cell {*}$clock_pin($inst)]
                set net [pin_net $inst SI]
                set where $name/SI
            } elseif {[regexp {^D[HL]L} $cell] && $pin eq "Q"} {
                lappend reversed [list latch $name $cell {*}$clock_pin($inst)]
                set net [pin_net $inst D]
                set where $name/D
            } elseif {$cell eq $part_name && [regexp {^scan_out\[\d+\]$} $pin]} {
                set segment [lsearch -inline -exact -index 2 [dict get $partition chains] $pin]
                if {![llength $segment]} {
                    fail "$level chain $index: $name/$pin ends no chain of the partition"
                    break
                }
                lassign $segment part_index part_in
                if {[info exists used_part($name,$part_index)]} {
                    fail "$level chain $index: chain $part_index of $name is also on chain $used_part($name,$part_index)"
                }
                set used_part($name,$part_index) $index
                lappend through "$name $part_in $pin"
                foreach element [lreverse [lindex $segment 3]] {
                    lassign $element kind element_name element_cell port edge
                    set domain -
                    if {$port ne "-"} {
                        lassign $part_clock($inst,$port) domain pin_edge
                        if {$pin_edge eq "falling"} {
                            set edge [dict get {rising falling falling rising low high high low} $edge]
                        }
                    }
                    lappend reversed [list $kind $name.$element_name $element_cell $domain $edge]
                }
                set net [pin_net $inst $part_in]
                set where $name/$part_in
            } elseif {[llength [pass_through $cell]] && $pin eq "Y"} {
                lassign [pass_through $cell] input inverts
                if {$inverts} { lappend reversed [list inverter $name $cell - -] }
                set net [pin_net $inst $input]
                set where $name/$input
            } else {
                fail "$level chain $index: driven by $cell $name/$pin ahead of $where"
                break
            }
        }
        set elements [lreverse $reversed]
        set shared {}
        foreach element $elements {
            lassign $element kind name
            if {$kind ne "flop"} continue
            if {[info exists owner($name)]} {
                dict lappend shared $owner($name) $name
            } else {
                set owner($name) $index
            }
        }
        dict for {other names} $shared {
            fail "$level chain $index: [llength $names] flops also on chain $other, such as [lindex $names 0]"
        }

        # A change of clock domain between two flops needs a lockup latch between them.
        set previous ""
        set latched 0
        foreach element $elements {
            lassign $element kind name cell domain
            if {$kind eq "latch"} { set latched 1 }
            if {$kind ne "flop"} continue
            if {$previous ne "" && $domain ne $previous && !$latched} {
                fail "$level chain $index: passes from $previous to $domain at $name without a lockup latch"
            }
            set previous $domain
            set latched 0
        }
        lappend chains [list $index $source "scan_out\[$index\]" $elements $through]
    }

    # FLOPS ON NO CHAIN
    set missing {}
    foreach inst $flops {
        if {![info exists owner([plain [$inst getName]])]} { lappend missing [plain [$inst getName]] }
    }
    if {[llength $missing]} {
        fail "$level: [llength $missing] scan flops on no chain, such as [join [lrange $missing 0 2] {, }]"
    }
    set total [llength $flops]
    foreach inst $parts {
        set name [plain [$inst getName]]
        foreach chain [dict get $partition chains] {
            set part_index [lindex $chain 0]
            if {![info exists used_part($name,$part_index)]} {
                fail "$level: chain $part_index of $name is on no chain"
            }
        }
        incr total [dict get $partition flops]
    }

    set result [dict create level $level database $database chains $chains flops $total \
        shift_clock [lindex $shift_clock 0] scan_enable $scan_enable test_mode $::test_mode]
    if {[llength $partition]} {
        dict set result partition [list $part_name [dict get $partition database] [lmap inst $parts { plain [$inst getName] }]]
    }
    return $result
}

# OUTPUT
proc write_description {description path} {
    set lines {}
    set level [dict get $description level]
    lappend lines "# Scan chains of $level, generated by scripts/scan_chains.tcl from the routed database. Do not edit."
    lappend lines "# Instance names are as in the written netlist. Clock is the functional domain of the cell's clock pin, and edge"
    lappend lines "# the shift clock edge on which a flop captures, or the phase in which a latch is transparent. Polarity at the"
    lappend lines "# element's input and output is 0 for the bit as applied at scan_in and 1 for its complement."
    set latch_count 0
    foreach chain [dict get $description chains] {
        incr latch_count [llength [lsearch -all -exact -index 0 [lindex $chain 3] latch]]
    }
    lassign [dict get $description scan_enable] enable_port enable_value
    lassign [dict get $description test_mode] mode_port mode_value
    lappend lines [format "%-18s %s" level $level]
    lappend lines [format "%-18s %s" database [dict get $description database]]
    if {[dict exists $description partition]} {
        lassign [dict get $description partition] name origin instances
        lappend lines [format "%-18s %s" partition "$name ([join $instances {, }]) from $origin"]
    }
    lappend lines [format "%-18s %s" "shift clock" [dict get $description shift_clock]]
    lappend lines [format "%-18s %s" "scan enable" "$enable_port = $enable_value"]
    lappend lines [format "%-18s %s" "test mode" "$mode_port = $mode_value"]
    lappend lines [format "%-18s %s" chains [llength [dict get $description chains]]]
    lappend lines [format "%-18s %s" "scan flops" [dict get $description flops]]
    lappend lines [format "%-18s %s" "lockup latches" $latch_count]
    set lengths {}
    foreach chain [dict get $description chains] {
        lassign $chain index scan_in scan_out elements through
        set flops [llength [lsearch -all -exact -index 0 $elements flop]]
        lappend lengths $flops
        set segments {}
        set domain ""
        set run 0
        foreach element $elements {
            lassign $element kind name cell clock
            if {$kind eq "latch"} {
                if {$run} { lappend segments "$domain $run" }
                lappend segments "lockup $name"
                set run 0
                set domain ""
            } elseif {$kind eq "flop"} {
                if {$clock ne $domain && $run} {
                    lappend segments "$domain $run"
                    set run 0
                }
                set domain $clock
                incr run
            }
        }
        if {$run} { lappend segments "$domain $run" }
        lappend lines "" "chain $index"
        lappend lines [format "%-18s %s" scan_in $scan_in]
        lappend lines [format "%-18s %s" scan_out $scan_out]
        lappend lines [format "%-18s %s" "shift clock" [dict get $description shift_clock]]
        lappend lines [format "%-18s %s" length $flops]
        lappend lines [format "%-18s %s" "lockup latches" [llength [lsearch -all -exact -index 0 $elements latch]]]
        lappend lines [format "%-18s %s" domains [join $segments {, }]]
        foreach segment $through {
            lappend lines [format "%-18s %s" through [join $segment { }]]
        }
        set polarity 0
        set body {}
        set position 0
        foreach element $elements {
            lassign $element kind name cell clock edge
            set before $polarity
            if {$kind in {flop inverter}} { set polarity [expr {!$polarity}] }
            lappend body [format "%6d %-8s %-60s %-20s %-9s %-8s %d %d" [incr position] $kind $name $cell $clock $edge $before $polarity]
        }
        lappend lines [format "%-18s %s" "scan_out polarity" $polarity]
        lappend lines [format "# %4s %-8s %-60s %-20s %-9s %-8s %s" position kind instance cell clock edge "in out"]
        lappend lines {*}$body
    }
    file mkdir [file dirname $path]
    set channel [open $path.new w]
    puts $channel [join $lines \n]
    close $channel
    file rename -force $path.new $path
    return $lengths
}

# A description written by this script, read back as describe returns it
proc read_description {path} {
    if {![file readable $path]} {
        fail "partition description $path missing"
        return {}
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    set header {}
    set chains {}
    set chain {}
    foreach line [split $text \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[regexp {^chain (\d+)$} $line -> index]} {
            if {[llength $chain]} { lappend chains $chain }
            set chain [dict create index $index through {} elements {}]
        } elseif {[regexp {^\s*(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+[01]\s+[01]$} $line -> position kind name cell clock edge]} {
            if {![llength $chain]} { fail "$path: element outside a chain: $line"; return {} }
            dict lappend chain elements [list $kind $name $cell $clock $edge]
        } elseif {[regexp {^(\S+(?: \S+)*?)\s{2,}(.*)$} $line -> key value]} {
            if {[llength $chain]} { dict set chain $key $value } else { dict set header $key $value }
        } else {
            fail "$path: unread line: $line"
            return {}
        }
    }
    if {[llength $chain]} { lappend chains $chain }
    foreach key {level database "shift clock" "scan enable" "test mode" chains "scan flops"} {
        if {![dict exists $header $key]} {
            fail "$path: no $key line"
            return {}
        }
    }
    set flops 0
    set elements {}
    set parsed {}
    foreach chain $chains {
        set length [llength [lsearch -all -exact -index 0 [dict get $chain elements] flop]]
        foreach key {scan_in scan_out length} {
            if {![dict exists $chain $key]} {
                fail "$path: chain [dict get $chain index] has no $key line"
                return {}
            }
        }
        if {[dict get $chain length] != $length} {
            fail "$path: chain [dict get $chain index] lists $length flops against its length line"
        }
        incr flops $length
        lappend elements {*}[dict get $chain elements]
        lappend parsed [list [dict get $chain index] [dict get $chain scan_in] [dict get $chain scan_out] [dict get $chain elements]]
    }
    if {[llength $chains] != [dict get $header chains] || $flops != [dict get $header "scan flops"]} {
        fail "$path: [llength $chains] chains of $flops flops against its header"
    }
    set controls {}
    foreach key {"scan enable" "test mode"} {
        if {![regexp {^(\S+) = ([01])$} [dict get $header $key] -> port value]} {
            fail "$path: unread $key line"
            return {}
        }
        lappend controls [list $port $value]
    }
    dict create level [dict get $header level] database $path chains $parsed flops $flops elements $elements \
        shift_clock [dict get $header "shift clock"] scan_enable [lindex $controls 0] test_mode [lindex $controls 1]
}

# RUN
# For the top the partition's chains come from its own description, or from its database traced first in
# this session.
set partition {}
if {$level ne "osd_part"} {
    if {[info exists ::env(PART_CHAINS)] && $::env(PART_CHAINS) ne ""} {
        set partition [read_description $::env(PART_CHAINS)]
    } else {
        set part_database [setting PART_DB build/osd_part/final.odb]
        if {![file readable $part_database]} {
            fail "partition database $part_database missing"
            finish ""
        }
        read_db $part_database
        set partition [describe $part_database osd_part {}]
        if {[llength $partition]} {
            set elements {}
            foreach chain [dict get $partition chains] { lappend elements {*}[lindex $chain 3] }
            dict set partition elements $elements
        }
        ord::clear
    }
    if {![llength $partition] || [llength $failures]} { finish "" }
}

if {![file readable $database]} {
    fail "database $database missing"
    finish ""
}
read_db $database
set description [describe $database $level $partition]
if {[llength $failures]} { finish "" }
set lengths [write_description $description $out]
set latches 0
foreach chain [dict get $description chains] {
    incr latches [llength [lsearch -all -exact -index 0 [lindex $chain 3] latch]]
}
puts "chains [llength $lengths], lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths],\
    [dict get $description flops] scan flops, $latches lockup latches"
finish "written to $out"

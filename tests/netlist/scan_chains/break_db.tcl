read_db $::env(DB)
set block [ord::get_db_block]
set kind $::env(KIND)
set wanted [expr {[info exists ::env(FLOPS)] ? $::env(FLOPS) : ""}]

# CELLS BY NETLIST NAME
set found {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {$name in $wanted} { dict set found $name $inst }
}
set flops [lmap name $wanted {
    if {![dict exists $found $name]} { error "no instance $name in $::env(DB)" }
    dict get $found $name
}]
lassign $flops first second

proc move {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# BREAK
switch $kind {
    cut {
        [$first findITerm SI] disconnect
    }
    enable {
        [$first findITerm SE] disconnect
    }
    swap {
        set first_net [[$first findITerm SI] getNet]
        move [$first findITerm SI] [[$second findITerm SI] getNet]
        move [$second findITerm SI] $first_net
    }
    branch {
        move [$second findITerm SI] [[$first findITerm QN] getNet]
    }
    bypass {
        set latch [[[[$first findITerm SI] getNet] getFirstOutput] getInst]
        if {![string match DLL* [[$latch getMaster] getName]]} { error "$wanted is not behind a lockup latch" }
        move [$first findITerm SI] [[$latch findITerm D] getNet]
    }
    port {
        set port [$block findBTerm $::env(PORT)]
        if {$port eq "NULL"} { error "no port $::env(PORT)" }
        odb::dbBTerm_destroy $port
        set wanted $::env(PORT)
    }
    default { error "unknown break $kind" }
}
puts "broken copy $kind: $wanted"
write_db $::env(OUT)

# Chains 0 to 6 share the core_clk scan flops, chain 7 takes the fab_clk ones. Each chain
# covers one stripe of the core and runs through it in a serpentine, so neighbours in a
# chain are neighbours on the die. SDFH has only QN, so every stage inverts the shifted data.

proc serpentine {flops band} {
    set rows {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        dict lappend rows [expr {int($y / $band)}] [list $x $flop]
    }
    set order {}
    set forward 1
    foreach key [lsort -integer [dict keys $rows]] {
        set row [lsort -integer -index 0 [dict get $rows $key]]
        if {!$forward} { set row [lreverse $row] }
        lappend order {*}[lmap entry $row { lindex $entry 1 }]
        set forward [expr {!$forward}]
    }
    return $order
}

# Scan flops in shift order, as a dictionary from chain number to flops.
proc scan_chain_order {} {
    global scan_band scan_chains_core scan_chain_fab
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    set scan_band_dbu [expr {round($scan_band * $dbu)}]
    set domains {core_clk {} fab_clk {}}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set root [clock_root [$inst findITerm CLK]]
        if {![dict exists $domains $root]} {
            error "scan flop [$inst getName] is clocked from '$root', not core_clk or fab_clk"
        }
        dict lappend domains $root $inst
    }

    # CORE CHAINS
    set core_flops [lsort -integer -index 0 [lmap flop [dict get $domains core_clk] { list [lindex [$flop getLocation] 0] $flop }]]
    set total [llength $core_flops]
    set chains {}
    for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
        set first [expr {$total * $chain / $scan_chains_core}]
        set last [expr {$total * ($chain + 1) / $scan_chains_core - 1}]
        set stripe [lmap entry [lrange $core_flops $first $last] { lindex $entry 1 }]
        dict set chains $chain [serpentine $stripe $scan_band_dbu]
    }

    # FABRIC CHAIN
    dict set chains $scan_chain_fab [serpentine [dict get $domains fab_clk] $scan_band_dbu]
    return $chains
}

# Joins the flops' SI pins in order from the entry net, and returns the last flop's output net.
proc stitch_chain {flops net} {
    set block [ord::get_db_block]
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$flop getName]_scan_qn]
            [$flop findITerm QN] connect $net
        }
    }
    return $net
}

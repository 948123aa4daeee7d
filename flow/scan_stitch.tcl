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

# STITCHING
set out [open $build_dir/reports/scan_chains.txt w]
puts $out [format "%-6s %-9s %7s" chain clock flops]
dict for {chain flops} $chains {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$flop getName]_scan_qn]
            [$flop findITerm QN] connect $net
        }
    }

    # scan_out is tied low in the RTL; the tie goes once nothing else uses it.
    set port [$block findBTerm scan_out\[$chain\]]
    set old [$port getNet]
    $port disconnect
    $port connect $net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        foreach term [$old getITerms] {
            if {[$term isInputSignal]} { incr loads }
        }
        if {!$loads} {
            foreach term [$old getITerms] { odb::dbInst_destroy [$term getInst] }
            odb::dbNet_destroy $old
        }
    }
    puts $out [format "%-6d %-9s %7d" $chain [expr {$chain == $scan_chain_fab ? "fab_clk" : "core_clk"}] [llength $flops]]
}
close $out
puts [exec cat $build_dir/reports/scan_chains.txt]

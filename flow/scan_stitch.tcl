source flow/scan_order.tcl
set chains [scan_chain_order]

# STITCHING
set out [open $build_dir/reports/scan_chains.txt w]
puts $out [format "%-6s %-9s %7s" chain clock flops]
dict for {chain flops} $chains {
    set net [stitch_chain $flops [[$block findBTerm scan_in\[$chain\]] getNet]]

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

source flow/common.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
    source $::env(CHECK_SETTINGS)
}
set checked_odb [setting_from_env CHECK_ODB $build_dir/placed.odb]
read_db $checked_odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0

proc verdict {name ok detail} {
    global failures
    puts [format "%-5s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc findings {problems fine} {
    return [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : $fine}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# STARTING UTILIZATION
# Taken from the synthesised netlist, before scan, taps and repair grew the cell area.
set netlist [open $build_dir/synth.v]
set cell_area 0.0
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(\S+_ASAP7_75t_\S+)\s} $line -> master_name]} continue
    set master [[ord::get_db] findMaster $master_name]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
close $netlist
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set box [$inst getBBox]
        set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
    }
}
set start [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict utilization [expr {abs($start - $core_utilization) <= 0.02}] \
    [format "%.1f%% of the core at start (%.1f um2 cells, %.1f um2 macros), planned %.0f%%" \
        [expr {100 * $start}] $cell_area $macro_area [expr {100 * $core_utilization}]]

# OUTLINE
set aspect [expr {$core_width / $core_height}]
verdict aspect [expr {abs($aspect - $core_aspect) <= 0.05 && $core_width > $core_height}] \
    [format "core %.2f x %.2f um, aspect %.3f, planned %.1f with the long edge north" $core_width $core_height $aspect $core_aspect]

# MACROS
set problems {}
set grid [$tech getManufacturingGrid]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend problems "$name is turned to [$inst getOrient], which makes M4 upright"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "$name is not fixed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend problems "$name is off the manufacturing grid"
    }
    set flush [expr {([$box xMin] == [$core xMin]) + ([$box xMax] == [$core xMax]) + ([$box yMin] == [$core yMin]) + ([$box yMax] == [$core yMax])}]
    if {!$flush} {
        lappend problems "$name is flush with no core edge"
    }
    foreach other $macros {
        if {[string compare [$other getName] $name] <= 0} continue
        set near [$other getBBox]
        set gap [expr {max([$near xMin] - [$box xMax], [$box xMin] - [$near xMax], [$near yMin] - [$box yMax], [$box yMin] - [$near yMax])}]
        if {$gap < round(min($back_gap, $bank_channel) * $dbu)} {
            lappend problems [format "%s and %s are only %.2f um apart" $name [$other getName] [um $gap]]
        }
    }
}
verdict macro_legal [expr {![llength $problems]}] \
    [findings $problems "[llength $macros] macros inside the core, fixed, on legal orientations, flush with a core edge, apart"]

# MACRO PLAN
# R0 and MX face the pins west, MY and R180 east.
proc pin_side {inst} {
    return [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
}

proc named {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

set banks [named fakeram_256x128 *re_buffer*]
set demap_ram [named fakeram7_64x256 *demap*]
set llr_rams [named fakeram7_64x256 *decoder*]
set regfile [named fakeregfile_64x64 *decoder*]
set problems {}
if {[llength $banks] != 2 || [llength $demap_ram] != 1 || [llength $llr_rams] != 4 || [llength $regfile] != 1} {
    lappend problems "expected 2 RE banks, 1 demapper RAM, 4 LLR RAMs and 1 register file"
} else {
    foreach bank $banks {
        if {[pin_side $bank] ne "east" || [[$bank getBBox] yMin] != [$core yMin]} {
            lappend problems "[$bank getName] should face east on the south edge"
        }
    }
    if {[[[lindex $banks 0] getBBox] xMin] != [$core xMin]} {
        lappend problems "RE0 should sit in the south-west corner"
    }
    if {[pin_side $demap_ram] ne "west"} {
        lappend problems "the demapper RAM should face west into the demapper channel"
    }
    foreach {left right} $llr_rams {
        set channel [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
        if {[pin_side $left] ne "east" || [pin_side $right] ne "west"} {
            lappend problems "[$left getName] and [$right getName] do not face each other"
        }
        if {abs($channel - $llr_channel) > 1.0} {
            lappend problems [format "an LLR channel is %.2f um, planned %.1f" $channel $llr_channel]
        }
    }
    if {[[[lindex $llr_rams 3] getBBox] xMax] != [$core xMax] || [[$regfile getBBox] xMax] != [$core xMax]} {
        lappend problems "LLR3 and the register file should be flush with the east edge"
    }
    if {[pin_side $regfile] ne "west"} {
        lappend problems "the register file should face west"
    }
    set bank_left [[[lindex $banks 0] getBBox] xMax]
    set bank_right [[[lindex $banks 1] getBBox] xMin]
    if {abs([um [expr {$bank_right - $bank_left}]] - $bank_channel) > 0.06} {
        lappend problems [format "the bank channel is %.2f um, planned %.2f" [um [expr {$bank_right - $bank_left}]] $bank_channel]
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] > $bank_left && [$box xMin] < $bank_right && [$box yMin] < [[[lindex $banks 0] getBBox] yMax]} {
            lappend problems "row [$row getName] runs through the bank channel"
            break
        }
    }
}
verdict macro_plan [expr {![llength $problems]}] \
    [findings $problems "banks, demapper RAM, LLR pairs and register file face their channels as planned"]

# PINS
set expected {north {} west {}}
set order [open $pin_order_file]
while {[gets $order line] >= 0} {
    if {[string trim $line] ne ""} { dict lappend expected {*}$line }
}
close $order
set problems {}
set north {}
foreach port [dict get $expected north] {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        lappend problems "$port is missing"
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMax] != [$die yMax]} { lappend problems "$port is not on the north edge" }
    lappend north [list [$box xMin] $port]
}
set index 0
foreach want [dict get $expected north] have [lmap pair [lsort -integer -index 0 $north] { lindex $pair 1 }] {
    if {$want ne $have} {
        lappend problems "north pin $index from the west is $have where $pin_order_file has $want"
        break
    }
    incr index
}
foreach port [dict get $expected west] {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        lappend problems "$port is missing"
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] != [$die xMin]} { lappend problems "$port is not on the west edge" }
}
verdict pins [expr {![llength $problems]}] \
    [findings $problems "[llength [dict get $expected north]] north pins in file order, [llength [dict get $expected west]] west pins on the west edge"]

# LAYERS
set problems {}
foreach layer $signal_layers {
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level < 1 || $level > 7} { lappend problems "signal layer $layer lies outside M1 to M7" }
}
if {[lindex $signal_layers end] ne "M7"} {
    lappend problems "signal routing tops out at [lindex $signal_layers end], not M7"
}
if {$power_layers ne {M8 M9}} {
    lappend problems "power straps are set on $power_layers, not M8 and M9"
}
# Via stacks leave landing pads on M3 to M7; anything longer than a micron counts as a strap.
set supply_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || max([$box getDX], [$box getDY]) < $dbu} continue
            dict set supply_layers [[$box getTechLayer] getName] 1
        }
    }
}
foreach layer [dict keys $supply_layers] {
    if {$layer ni [concat {M1 M2} $power_layers]} { lappend problems "supply straps on $layer" }
}
foreach layer $power_layers {
    if {![dict exists $supply_layers $layer]} { lappend problems "no supply straps on $layer" }
}
verdict layers [expr {![llength $problems]}] \
    [findings $problems "signals on [join $signal_layers -], supply wires on [join [lsort [dict keys $supply_layers]] {, }]"]

# SUPPLY PINS
set unconnected {}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            lappend unconnected [$inst getName]/[[$term getMTerm] getName]
        }
    }
}
verdict supply_pins [expr {![llength $unconnected]}] \
    [findings $unconnected "every supply pin is on VDD or VSS"]

# SCAN CHAINS
# Follows each chain from scan_in through buffers and SI and QN pins to scan_out.
proc chain_loads {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets current]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach term [$current getITerms] {
            if {![$term isInputSignal]} continue
            set cell [$term getInst]
            set master [[$cell getMaster] getName]
            if {[string match SDFH* $master]} {
                if {[[$term getMTerm] getName] eq "SI"} { lappend found [list flop $cell] }
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                foreach out [$cell getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
    }
    return $found
}

# A clock net holds thousands of pins, so each net's root is traced once.
set clock_roots {}
proc flop_clock {flop} {
    global clock_roots
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL"} { return "" }
    set key [$net getName]
    if {![dict exists $clock_roots $key]} {
        dict set clock_roots $key [clock_root_net $net]
    }
    return [dict get $clock_roots $key]
}

set problems {}
set lengths {}
set in_chain {}
for {set chain 0} {$chain <= $scan_chain_fab} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set domain [expr {$chain == $scan_chain_fab ? "fab_clk" : "core_clk"}]
    set length 0
    while {$net ne "NULL"} {
        set loads [chain_loads $net]
        set flops [lsearch -all -inline -index 0 $loads flop]
        set ports [lsearch -all -inline -index 0 $loads port]
        if {[llength $flops] == 1 && ![llength $ports]} {
            set flop [lindex $flops 0 1]
            if {[dict exists $in_chain $flop]} {
                lappend problems "chain $chain meets [$flop getName] twice"
                break
            }
            dict set in_chain $flop $chain
            set root [flop_clock $flop]
            if {$root ne $domain} {
                lappend problems "chain $chain holds [$flop getName] on $root"
                break
            }
            incr length
            set net [[$flop findITerm QN] getNet]
        } elseif {![llength $flops] && $ports eq [list [list port scan_out\[$chain\]]]} {
            break
        } else {
            lappend problems "chain $chain forks or breaks after $length flops"
            break
        }
    }
    dict set lengths $chain $length
}
set all_scan 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr all_scan }
}
if {[dict size $in_chain] != $all_scan} {
    lappend problems "[expr {$all_scan - [dict size $in_chain]}] scan flops are on no chain"
}
set core_lengths [lrange [dict values $lengths] 0 end-1]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    lappend problems "core_clk chains are unbalanced: $core_lengths"
}
verdict scan_chains [expr {![llength $problems]}] \
    [findings $problems "eight chains of [dict values $lengths] flops, 0 to 6 on core_clk, 7 on fab_clk"]

if {$failures} {
    puts "FLOORPLAN CHECK FAIL ($failures failed)"
    exit 1
}
puts "FLOORPLAN CHECK PASS"

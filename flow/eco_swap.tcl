source flow/common.tcl
source flow/eco_common.tcl

# SECOND ECO ROUND, FIRST SESSION: THRESHOLD SWAPS ON THE ECO'S ROUTED DATABASE
# The ECO stage repairs on placement estimates for the nets that it changes and routes the
# whole design again, so its routed result misses what its estimates met: on full-8,
# +20.4 ps on estimates came out at -94.2 ps once routed (51 endpoints). The 51 failing
# paths held 248 RVT and LVT cells among about 22 cells a path. The kit's LVT, RVT and SLVT
# cells share their outlines and pin shapes, so a swap to SLVT moves no cell and changes no
# wire, and the parasitics extracted from the routing stay valid: replace_cell keeps a
# net's extracted parasitics (on full-8's worst path, the swapped NOR2's output net kept
# its 0.371 fF of wire, and the path gained 7.9 ps).
#
# This session swaps the cells of the failing setup paths, their registers among them, and
# the drivers of pins over their slew limit, takes back every swap that brings a hold path
# under its floor, and writes the swaps to a list. flow/eco_apply.tcl makes them on the routed database in a session
# without timing, and flow/eco_swap_report.tcl reports the result on parasitics extracted
# again from it.

open_design $build_dir/eco.odb $corners
set block [ord::get_db_block]
set db [ord::get_db]
set_layer_parasitics
file delete $build_dir/reports/eco_swap.txt $build_dir/eco_swaps.txt

# EXTRACTION
read_extracted eco_swap_input
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
report_slack eco_swap.txt "ECO routed, extracted"
report_electrical eco_swap.txt "ECO routed, extracted"

# TARGETS
# Setup is repaired to a slack of eco_swap_setup_target_ps at every corner; the margin
# covers nothing but rounding, since the wires do not change (on full-8, this extraction and
# sign-off's gave the same -94.2 ps). A swap that takes a hold path under
# eco_swap_hold_floor_ps at any corner is taken back and not made again; full-8's worst hold
# slack was +7.0 ps at FF.
set eco_swap_setup_target_ps 10
set eco_swap_hold_floor_ps 5
set eco_swap_rounds 20

# OUTLINES BEFORE THE SWAPS
proc cell_outline {inst} {
    set master [$inst getMaster]
    return [list [$master getWidth] [$master getHeight] {*}[$inst getLocation] [$inst getOrient]]
}
set outlines {}
set masters {}
foreach inst [$block getInsts] {
    dict set outlines [$inst getName] [cell_outline $inst]
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The SLVT cell of the same function and outline, or "" where there is none, where the
# cell is SLVT already, or where a dont-use list bars it. Registers may take SLVT here,
# although the repair's list bars SLVT flops from sizing: on full-8, after the swaps of the
# cells between them, 12 endpoints stayed under the target with every cell between the
# registers SLVT, behind an LVT launching register (92.8 ps from clock to output at SS) or
# in front of RVT ones with 45 ps of setup time. Each register swap is checked against hold
# like any other, and the flow's constraints leave scan_en and test_mode free, so the scan
# shift paths from and to the register count too. Clock gates are left alone.
set fastest_suffix [dict get $vt_suffix SLVT]
proc faster_master {inst} {
    global db fastest_suffix repair_dont_use dont_use_common
    if {[$inst isDoNotTouch]} { return "" }
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match ICG* [$master getName]]} { return "" }
    if {![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} [$master getName] -> base suffix]} { return "" }
    if {$suffix eq $fastest_suffix} { return "" }
    set faster [$db findMaster ${base}_ASAP7_75t_$fastest_suffix]
    if {$faster eq "NULL"} { return "" }
    foreach pattern [expr {[$master isSequential] ? $dont_use_common : $repair_dont_use}] {
        if {[string match $pattern [$faster getName]]} { return "" }
    }
    if {[$faster getWidth] != [$master getWidth] || [$faster getHeight] != [$master getHeight]} { return "" }
    return $faster
}

# The cells of a path: those between its launching register, whose clock path the path's
# pins hold too, and its capturing one, and the two registers themselves (clock gates
# count as registers only where they launch). Cells are named as the timer names them; a
# register's name in the database has its brackets escaped, so the database cell comes from
# the timer's.
proc data_path_cells {end} {
    set cells {}
    set started 0
    set last ""
    foreach pin [lreverse [[$end path] pins]] {
        if {[$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [$inst getMaster]
        set name [get_full_name [$pin instance]]
        set register [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
        if {!$started} {
            if {$register} {
                set started 1
                lappend cells $name
            }
            continue
        }
        set last [expr {$register ? $name : ""}]
        if {$register || [get_property $pin direction] ne "output"} continue
        lappend cells $name
    }
    if {$last ne ""} { lappend cells $last }
    return [lsort -unique $cells]
}

set swapped {}
set barred {}
proc swap_cell {name} {
    global swapped
    set inst [sta::sta_to_db_inst [sta::find_instance $name]]
    set faster [faster_master $inst]
    if {$faster eq ""} { return 0 }
    dict set swapped $name [[$inst getMaster] getName]
    replace_cell $name [$faster getName]
    return 1
}

# Takes back the swaps on every hold path under the floor; returns how many were taken back.
proc hold_takebacks {} {
    global eco_swap_hold_floor_ps swapped barred
    set undone 0
    for {set pass 1} {$pass <= 10} {incr pass} {
        set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $eco_swap_hold_floor_ps]
        set names {}
        foreach end $ends {
            foreach name [data_path_cells $end] {
                if {[dict exists $swapped $name]} { dict set names $name 1 }
            }
        }
        unset ends
        if {![dict size $names]} break
        foreach name [dict keys $names] {
            replace_cell $name [dict get $swapped $name]
            dict unset swapped $name
            dict set barred $name 1
            incr undone
        }
    }
    return $undone
}

# SETUP
for {set round 1} {$round <= $eco_swap_rounds} {incr round} {
    # Path ends lapse once timing updates, so the candidates are collected first.
    set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $eco_swap_setup_target_ps]
    set endpoint_count [llength $ends]
    if {!$endpoint_count} break
    set candidates {}
    foreach end $ends {
        foreach name [data_path_cells $end] {
            if {![dict exists $barred $name]} { dict set candidates $name 1 }
        }
    }
    unset ends
    set count 0
    foreach name [dict keys $candidates] {
        incr count [swap_cell $name]
    }
    set undone [hold_takebacks]
    puts "eco swap round $round: $endpoint_count endpoints under $eco_swap_setup_target_ps ps,\
        $count swaps, $undone taken back for hold"
    if {$count == 0 || $count == $undone} break
}
report_slack eco_swap.txt "setup swaps, extracted parasitics kept"

# SLEW
# The driver of each pin over its slew limit, at any corner, takes its SLVT twin.
proc slew_violators {} {
    global corners build_dir
    set pins {}
    foreach corner $corners {
        set listing $build_dir/reports/eco_swap_slew_$corner.txt
        report_check_types -scenes $corner -max_slew -violators > $listing
        set handle [open $listing]
        foreach line [split [read $handle] \n] {
            if {[regexp {^\s*(\S+)\s+.*\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
        }
        close $handle
    }
    return [lsort -unique $pins]
}
set slew_swaps 0
foreach pin_name [slew_violators] {
    set pin [get_pins $pin_name]
    set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    foreach driver $drivers {
        set name [get_full_name [$driver instance]]
        if {[dict exists $swapped $name] || [dict exists $barred $name]} continue
        set gained [swap_cell $name]
        incr slew_swaps $gained
        puts "eco swap: slew at $pin_name, driver $name [expr {$gained ? {swapped} : {has no faster twin}}]"
    }
}
set undone [hold_takebacks]
puts "eco swap: $slew_swaps slew swaps, $undone taken back for hold"
report_slack eco_swap.txt "all swaps, extracted parasitics kept"
report_electrical eco_swap.txt "all swaps, extracted parasitics kept"
report_flavours eco_swap_flavours.txt

# SWAP LIST
set swaps {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict get $outlines $name] ne [cell_outline $inst]} { error "eco swap: $name changed its outline or place" }
    set master [[$inst getMaster] getName]
    if {[dict get $masters $name] ne $master} { lappend swaps "$name $master" }
}
if {[dict size $outlines] != [llength [$block getInsts]]} { error "eco swap: cells were added or removed" }
set out [open $build_dir/eco_swaps.txt w]
puts $out [join $swaps \n]
close $out
puts "eco swap: [llength $swaps] cells to swap, [dict size $barred] barred for hold, no cell added, removed, moved or resized"

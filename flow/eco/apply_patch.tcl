# FUNCTIONAL ECO, FIRST SESSION: THE CONE PATCH ON THE RELEASED DATABASE
# Reads the released final database without its fill, builds the patch of
# flow/eco/cone_patch.py into it, sweeps the gates that no longer drive anything, places the
# new cells in free space with every released cell locked, joins new flops to the clock tree
# and the scan chains, keeps every register within its fanout, and removes the wires of
# every net whose pins changed. No timing is loaded: the repair follows (flow/eco/repair.tcl).
source flow/common.tcl

set start [setting_from_env ECO_START build/gossamer_lbt/final.odb]
set start_clones [setting_from_env ECO_START_CLONES build/gossamer_lbt/clone_list.txt]
set patch_dir [setting_from_env ECO_PATCH_DIR $build_dir/patch]
set report [open $build_dir/reports/patch.txt w]
proc note {text} {
    global report
    puts $report $text
    puts "eco patch: $text"
    flush $report
}

read_db $start
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers
note "start [file tail $start]: [llength [$block getInsts]] instances after the fill is removed"

# The test-control trees' nets are marked dont_touch, and odb refuses to change a pin on
# them, so the mark comes off for the patch and goes back on at the end, as in the cloning
# stage.
set held_nets [lmap net [$block getNets] { expr {[$net isDoNotTouch] ? [$net getName] : [continue]} }]
foreach name $held_nets { [$block findNet $name] setDoNotTouch 0 }

# Every released instance and its placement, so that the end can tell what moved.
set released {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus]]
}

# INPUTS
proc read_lines {path} {
    if {![file exists $path]} { error "eco patch: no $path" }
    set handle [open $path]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    return [lmap line $lines { expr {[string match #* $line] ? [continue] : $line} }]
}
set register_instance {}
foreach line [read_lines $patch_dir/registers.txt] {
    lassign [split $line " "] register instance
    dict set register_instance $register $instance
}
# Each register's copies from the cloning stage, the original first.
set copies {}
set current ""
foreach line [read_lines $start_clones] {
    if {[regexp {^register (\S+) } $line -> current]} {
        dict set copies $current {}
    } elseif {[regexp {^  copy (\S+) } $line -> copy]} {
        dict lappend copies $current $copy
    }
}
proc copies_of {instance} {
    global copies
    return [expr {[dict exists $copies $instance] ? [dict get $copies $instance] : [list $instance]}]
}

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco patch: no instance $name" }
    return $inst
}
proc find_term {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} { error "eco patch: [$inst getName] has no pin $pin" }
    return $term
}

# Nets whose pins change lose their wires at the end.
set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL"} { dict set touched [$net getName] 1 }
}
proc attach {term net} {
    touch [$term getNet]
    if {[$term getNet] ne "NULL"} { $term disconnect }
    $term connect $net
    touch $net
}

# NEW CELLS AND FLOPS
set patch [read_lines $patch_dir/patch.txt]
set new_cells {}
set new_flops {}
set tie_count 0
set first_flavour [dict get $vt_suffix [lindex $vt_flavours 0]]
foreach line $patch {
    switch [lindex [split $line " "] 0] {
        cell {
            lassign [split $line " "] kind name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "eco patch: no master $master_name" }
            lappend new_cells [odb::dbInst_create $block $master $name]
        }
        flop {
            # The scan twin of the synthesised flop, as flow/scan_swap.tcl takes it.
            lassign [split $line " "] kind register name master_name
            if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R)$} $master_name -> drive flavour]} {
                error "eco patch: new register $register is a $master_name, which has no scan twin here"
            }
            set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
            dict set new_flops $register $inst
            lappend new_cells $inst
        }
    }
}
note "[llength $new_cells] new cells, [dict size $new_flops] of them flops"

proc new_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

proc output_net {inst pin prefix} {
    set term [find_term $inst $pin]
    if {[$term getNet] eq "NULL"} {
        $term connect [new_net $prefix[$inst getName]]
    }
    return [$term getNet]
}

# A reference of the patch as a net. An input port's net is taken behind its port buffer, so
# that the port keeps one load.
set clock_pins {}
set reused_nets {}
set held_names {}
foreach name $held_nets { dict set held_names $name 1 }
proc tree_source {net} {
    global held_names
    for {set step 0} {$step < 64} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return $net }
        set cell [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]] || [string match eco1_* [$cell getName]]} { return $net }
        set input [[$cell findITerm A] getNet]
        if {$input eq "NULL" || [llength [$input getBTerms]] || [dict exists $held_names [$input getName]]} { return $net }
        set net $input
    }
    return $net
}
proc resolve {ref load_term} {
    global block db new_flops register_instance tie_count first_flavour new_cells clock_pins
    set colon [string first : $ref]
    set kind [string range $ref 0 $colon-1]
    set name [string range $ref $colon+1 end]
    switch $kind {
        new { return [new_net $name] }
        db {
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "eco patch: no net $name in the database" }
            # Up through buffers and hold delay cells to the net that their tree starts from:
            # a net behind the release's hold cells carries their delay, which a new path
            # does not need.
            set net [tree_source $net]
            set name [$net getName]
            dict set ::reused_nets $name 1
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] ne "INPUT"} continue
                set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
                if {[llength $loads] == 1 && [regexp {^BUF} [[[lindex $loads 0] getInst] getMaster] getName]]} {
                    foreach term [[[lindex $loads 0] getInst] getITerms] {
                        if {[$term isOutputSignal]} { return [$term getNet] }
                    }
                }
            }
            return $net
        }
        qn {
            if {[dict exists $new_flops $name]} { return [output_net [dict get $new_flops $name] QN eco1_qn_] }
            if {![dict exists $register_instance $name]} { error "eco patch: register $name is neither released nor new" }
            return [output_net [find_inst [dict get $register_instance $name]] QN eco1_qn_]
        }
        const {
            set cell [expr {$name eq "1" ? "TIEHIx1" : "TIELOx1"}]
            set pin [expr {$name eq "1" ? "H" : "L"}]
            set tie [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_$first_flavour] eco1_tie_[incr tie_count]]
            lappend new_cells $tie
            return [output_net $tie $pin eco1_tie_net_]
        }
        clock {
            # The leaf is chosen once the flop is placed.
            dict set clock_pins [$load_term getInst] $name
            return ""
        }
        default { error "eco patch: reference $ref not known" }
    }
}

# CONNECTIONS OF NEW CELLS
foreach line $patch {
    if {[lindex [split $line " "] 0] ne "conn"} continue
    lassign [split $line " "] kind name pin ref
    set term [find_term [find_inst $name] $pin]
    set net [resolve $ref $term]
    if {$net ne ""} { attach $term $net }
}

# SINKS THAT TAKE A NEW CONE
# A register's copies take the same cone as the register.
set sinks 0
foreach line $patch {
    if {[lindex [split $line " "] 0] ne "sink"} continue
    lassign [split $line " "] kind sink_kind object pin ref
    switch $sink_kind {
        flop {
            if {$pin eq "CLK"} { error "eco patch: register $object changes its clock, which the patch does not do" }
            set targets [lmap name [copies_of [dict get $register_instance $object]] { find_inst $name }]
        }
        pin { set targets [list [find_inst $object]] }
        default { error "eco patch: a sink of kind $sink_kind is not patched here" }
    }
    foreach inst $targets {
        set term [find_term $inst $pin]
        attach $term [resolve $ref $term]
        incr sinks
    }
}
note "$sinks released pins take new cones"
set new_cell_names [lmap inst $new_cells { $inst getName }]

# SCAN CHAINS
# A chain runs from a flop's QN through buffers and inverters (hold buffers among them) to
# the next flop's SI, or to a scan_out port through its port buffer. The chain's sinks below
# a net are those SI pins, or the port buffer's input. Splicing moves only those pins, so
# that no functional load changes its driver; a hold buffer left without loads is swept.
proc chain_sinks {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach port [$net getBTerms] {
            if {![string match scan_out* [$port getName]]} continue
            error "eco patch: [$port getName] is driven from [$net getName] without a port buffer"
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[[$term getMTerm] getName] eq "SI"} {
                lappend found $term
                continue
            }
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                set ports [lmap port [[$out getNet] getBTerms] { expr {[string match scan_out* [$port getName]] ? $port : [continue]} }]
                if {[llength $ports]} {
                    lappend found $term
                } else {
                    lappend pending [$out getNet]
                }
            }
        }
    }
    return $found
}

# Loads below a net through buffers and inverters that are neither SI pins nor scan_out
# port buffers.
proc functional_sinks {net} {
    set count [llength [lmap port [$net getBTerms] { expr {[string match scan_out* [$port getName]] ? [continue] : 1} }]]
    foreach term [$net getITerms] {
        if {![$term isInputSignal] || [[$term getMTerm] getName] eq "SI"} continue
        set inst [$term getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            incr count
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { incr count [functional_sinks [$out getNet]] }
        }
    }
    return $count
}

# A flop leaves its chain: the pin after it takes the net before it.
proc unchain {inst} {
    set si [$inst findITerm SI]
    set qn [$inst findITerm QN]
    if {$si eq "NULL" || [$si getNet] eq "NULL" || [$qn getNet] eq "NULL"} return
    set before [$si getNet]
    foreach load [chain_sinks [$qn getNet]] { attach $load $before }
}

# REMOVED REGISTERS
set removed 0
foreach line $patch {
    if {[lindex [split $line " "] 0] ne "remove"} continue
    lassign [split $line " "] kind register instance
    foreach name [copies_of $instance] {
        set inst [find_inst $name]
        unchain $inst
        foreach term [$inst getITerms] { touch [$term getNet] }
        odb::dbInst_destroy $inst
        incr removed
    }
}
note "$removed released flops removed, copies included"

# SWEEP
# Gates whose outputs drive nothing go, and then those that fed only them. Flops, clock
# gates, macros, taps and cells marked dont_touch (port buffers, the test-control trees)
# stay.
proc sweepable {inst} {
    if {[$inst isDoNotTouch]} { return 0 }
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isCoreAutoPlaceable]} { return 0 }
    if {[regexp {^(DFF|SDF|ICG|TAP|FILL|DECAP)} [$master getName]]} { return 0 }
    return 1
}
proc dead {inst} {
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} continue
        set net [$term getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 0 }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} { return 0 }
        }
    }
    return 1
}
# Instances are held by name, since a destroyed instance's handle is not safe to use.
set pending [lmap inst [$block getInsts] { $inst getName }]
set swept 0
set swept_names {}
while {[llength $pending]} {
    set next {}
    foreach name $pending {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![sweepable $inst] || ![dead $inst]} continue
        set inputs {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL"} continue
            touch $net
            if {[$term isInputSignal]} { lappend inputs $net }
        }
        lappend swept_names $name
        odb::dbInst_destroy $inst
        incr swept
        foreach net $inputs {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} { lappend next [[$driver getInst] getName] }
        }
    }
    set pending [lsort -unique $next]
}
note "$swept released gates swept"

# Copies that lost every load but their chain's leave it and go.
set idle 0
dict for {original names} $copies {
    foreach name [lrange $names 1 end] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm QN] getNet]
        set functional [expr {$net eq "NULL" ? 0 : [functional_sinks $net]}]
        if {$functional} continue
        unchain $inst
        foreach term [$inst getITerms] { touch [$term getNet] }
        odb::dbInst_destroy $inst
        incr idle
    }
}
note "$idle register copies without loads removed"

# Nets left without pins go; a net with loads must have a driver.
set empty 0
set undriven {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set terms [llength [$net getITerms]]
    set ports [llength [$net getBTerms]]
    if {$terms + $ports == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
        incr empty
        continue
    }
    set driven [expr {[$net getFirstOutput] ne "NULL"}]
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} { set driven 1 }
    }
    if {!$driven} { lappend undriven [$net getName] }
}
note "$empty empty nets removed"
set clock_later [llength $clock_pins]
if {[llength $undriven] > $clock_later} {
    error "eco patch: [llength $undriven] nets have loads and no driver, such as [lrange $undriven 0 5]"
}

# PLACEMENT
# Each new cell starts at the centre of the placed cells that it connects to, for the
# record of how far the placement below takes it, found over
# passes, until no cell finds a new place, so that cells deep in a new cone take their
# place from the cells around them; legalisation then moves only the new cells, every
# released cell locked.
proc centre {inst placed} {
    set x 0.0
    set y 0.0
    set count 0
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set terms [$net getITerms]
        if {[llength $terms] > 64} continue
        foreach other $terms {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} continue
            set name [$neighbour getName]
            if {![dict exists $placed $name]} continue
            lassign [dict get $placed $name] px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
            incr count
        }
    }
    return [expr {$count ? [list [expr {$x / $count}] [expr {$y / $count}]] : {}}]
}
set placed {}
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
        set box [$inst getBBox]
        dict set placed [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set new_cells [lmap name $new_cell_names { set inst [$block findInst $name]; expr {$inst eq "NULL" ? [continue] : $inst} }]
set core [$block getCoreArea]
set unplaced [llength $new_cells]
for {set pass 1} {$pass <= 200} {incr pass} {
    set found {}
    foreach inst $new_cells {
        set spot [centre $inst $placed]
        if {[llength $spot]} { dict set found [$inst getName] $spot }
    }
    set placed [dict merge $placed $found]
    set left [llength [lmap inst $new_cells { expr {[dict exists $placed [$inst getName]] ? [continue] : 1} }]]
    if {$left == $unplaced && $pass >= 20} break
    set unplaced $left
}
note "new cells' places settled in $pass passes"
set fallback [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set stranded 0
foreach inst $new_cells {
    set name [$inst getName]
    if {[dict exists $placed $name]} {
        lassign [dict get $placed $name] x y
    } else {
        lassign $fallback x y
        incr stranded
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}
note "[llength $new_cells] new cells placed at their neighbours' centre, $stranded at the core's"

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# The centre of the neighbours piles the new cells onto the decoder, where the release's
# cells already stand: on the patch's first placement, bins of about 28 by 20 um reached
# 79% of their area in cells, and the global route of the new nets overflowed there
# (54,882 over the layers). A global placement of the new cells alone, with every released
# cell fixed and a target density, spreads them into the free space around.
set_routing_rules
global_placement -density [setting_from_env ECO_PLACE_DENSITY 0.62] -skip_io -pad_left $cell_padding_sites -pad_right $cell_padding_sites
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name] && [lrange [dict get $released $name] 0 1] ne [$inst getLocation]} { incr moved }
}
if {$moved} { error "eco patch: $moved released cells moved in legalisation" }
set travel 0.0
set worst 0.0
foreach inst $new_cells {
    set name [$inst getName]
    if {![dict exists $placed $name]} continue
    lassign [dict get $placed $name] x y
    lassign [$inst getLocation] lx ly
    set distance [expr {(abs($lx - $x) + abs($ly - $y)) / double($dbu)}]
    set travel [expr {$travel + $distance}]
    set worst [expr {max($worst, $distance)}]
}
note [format "placed: new cells %.2f um from their neighbours' centre on average, %.2f um at most" \
    [expr {$travel / max(1, [llength $new_cells])}] $worst]

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# LOADS ON REUSED NETS
# A released net that the patch reuses often has a buffer tree below it, made by the
# release's repair; every net of that tree carries the same function. Hold delay cells are
# not part of the tree, so that no new load takes their delay. Each new load moves to
# the tree's net whose driver is nearest to it, among those with fewer than 24 loads, so that
# the new loads do not all hang on the tree's root.
set spread_loads 0
set spread_nets 0
dict for {name flag} $reused_nets {
    set root [$block findNet $name]
    if {$root eq "NULL"} continue
    set tree [list $root]
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[string match eco1_* [$inst getName]] || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![llength [[$out getNet] getBTerms]]} {
                    lappend tree [$out getNet]
                    lappend pending [$out getNet]
                }
            }
        }
    }
    if {[llength $tree] < 2} continue
    set loads {}
    foreach term [$root getITerms] {
        if {[$term isInputSignal] && [string match eco1_* [[$term getInst] getName]]} { lappend loads $term }
    }
    if {![llength $loads]} continue
    incr spread_nets
    set spots {}
    set counts {}
    foreach net $tree {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        dict set spots [$net getName] [location [$driver getInst]]
        dict set counts [$net getName] [llength [lmap t [$net getITerms] { expr {[$t isInputSignal] ? 1 : [continue]} }]]
    }
    foreach term $loads {
        lassign [location [$term getInst]] x y
        set best ""
        set best_distance 0
        dict for {net_name spot} $spots {
            if {$net_name ne $name && [dict get $counts $net_name] >= 24} continue
            lassign $spot nx ny
            set distance [expr {abs($nx - $x) + abs($ny - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net_name
                set best_distance $distance
            }
        }
        if {$best eq $name || $best eq ""} continue
        dict incr counts $name -1
        dict incr counts $best
        attach $term [$block findNet $best]
        incr spread_loads
    }
}
note "$spread_loads new loads moved along the buffer trees of $spread_nets reused nets"

# FANOUT
# No register may drive more than 24 sinks, counted through buffers as the cloning stage
# counts them. The loads that the patch added (pins of its own cells, straight on a
# register's or a copy's output) are dealt out again, each to the nearest copy with room;
# where the copies have no room left, new copies are made, each for a group of the loads
# split by place, at the group's centre, as the cloning stage makes them. A new copy takes the
# register's D net, joins the clock tree and a chain as a new flop does, and is listed in
# clone_list.txt with the others.
set fanout_limit 24
# The net at the top of a clock tree: up through buffers to a clock gate's output or a port.
proc tree_root {net} {
    for {set step 0} {$step < 64} {incr step} {
        if {[llength [$net getBTerms]]} { return [$net getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "eco patch: clock net [$net getName] has no driver" }
        set cell [$driver getInst]
        if {![regexp {^(BUF|CLKBUF)} [[$cell getMaster] getName]]} { return [$net getName] }
        set net [[$cell findITerm A] getNet]
    }
    error "eco patch: no clock root above [$net getName]"
}
proc sinks_below {net} {
    set count [llength [$net getBTerms]]
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            incr count
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { incr count [sinks_below [$out getNet]] }
        }
    }
    return $count
}
proc term_location {term} {
    return [location [$term getInst]]
}
# Splits terms into the given number of groups by halving along the longer side.
proc split_terms {terms count} {
    if {$count == 1} { return [list $terms] }
    set spots [lmap term $terms { list $term {*}[term_location $term] }]
    set xs [lmap spot $spots { lindex $spot 1 }]
    set ys [lmap spot $spots { lindex $spot 2 }]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lmap spot [lsort -integer -index $index $spots] { lindex $spot 0 }]
    set first [expr {$count / 2}]
    set cut [expr {[llength $terms] * $first / $count}]
    return [concat [split_terms [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [split_terms [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Register groups: each released register with its copies, and each new flop alone.
set groups {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[dict exists $copies $name]} {
        dict set groups $name [lmap copy [dict get $copies $name] { expr {[$block findInst $copy] eq "NULL" ? [continue] : $copy} }]
    }
}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[dict exists $groups $name]} continue
    dict set groups $name [list $name]
}
set clone_count 0
set regrouped 0
set removed_buffers 0
set clone_masters {}
dict for {original members} $groups {
    set over 0
    foreach member $members {
        set net [[[$block findInst $member] findITerm QN] getNet]
        if {$net ne "NULL" && [sinks_below $net] > $fanout_limit} { set over 1 }
    }
    if {!$over} continue
    incr regrouped
    # The patch's loads come off, and each copy keeps the sinks it had before the patch.
    # Buffers that synthesis put below the register come out, their loads counted one by one.
    set movable {}
    set room {}
    set buffers {}
    set pending {}
    foreach member $members {
        lappend pending [[[$block findInst $member] findITerm QN] getNet]
    }
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal] || [[$term getMTerm] getName] eq "SI"} continue
            set load [$term getInst]
            set new [string match eco1_* [$load getName]]
            if {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
                # Released buffers stay; the patch's loads below them are dealt out too.
                if {$new} { lappend buffers $load }
                foreach out [$load getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
                }
                continue
            }
            if {$new} { lappend movable $term }
        }
    }
    foreach term $movable { touch [$term getNet]; $term disconnect }
    foreach buffer $buffers {
        foreach term [$buffer getITerms] {
            set net [$term getNet]
            if {$net eq "NULL"} continue
            touch $net
            $term disconnect
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
                dict unset touched [$net getName]
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $buffer
        incr removed_buffers
    }
    # A flop that is not yet in a chain keeps one load for it.
    foreach member $members {
        set net [[[$block findInst $member] findITerm QN] getNet]
        set chained [llength [chain_sinks $net]]
        dict set room $member [expr {$fanout_limit - [sinks_below $net] - ($chained ? 0 : 1)}]
        if {[dict get $room $member] < 0} {
            error "eco patch: copy $member of $original drives [sinks_below $net] released sinks, over $fanout_limit"
        }
    }
    # Nearest copy with room, load by load.
    set left {}
    foreach term $movable {
        lassign [term_location $term] x y
        set best ""
        set best_distance 0
        foreach member $members {
            if {[dict get $room $member] <= 0} continue
            lassign [location [$block findInst $member]] mx my
            set distance [expr {abs($mx - $x) + abs($my - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $member
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            lappend left $term
            continue
        }
        $term connect [[[$block findInst $best] findITerm QN] getNet]
        touch [$term getNet]
        dict incr room $best -1
    }
    if {![llength $left]} continue
    # New copies for the rest.
    set source [$block findInst [lindex $members 0]]
    # Each new copy keeps one load for its chain.
    set groups_needed [expr {([llength $left] + $fanout_limit - 2) / ($fanout_limit - 1)}]
    foreach part [split_terms $left $groups_needed] {
        set copy_name eco1_clone[incr clone_count]_[$source getName]
        set copy [odb::dbInst_create $block [$source getMaster] $copy_name]
        [$copy findITerm D] connect [[$source findITerm D] getNet]
        touch [[$source findITerm D] getNet]
        set qn [odb::dbNet_create $block ${copy_name}_qn]
        [$copy findITerm QN] connect $qn
        foreach term $part { $term connect $qn }
        touch $qn
        set x 0.0
        set y 0.0
        foreach term $part {
            lassign [term_location $term] tx ty
            set x [expr {$x + $tx}]
            set y [expr {$y + $ty}]
        }
        lassign [location $source] sx sy
        set x [expr {($sx + $x / [llength $part]) / 2}]
        set y [expr {($sy + $y / [llength $part]) / 2}]
        $copy setLocation [expr {int($x)}] [expr {int($y)}]
        $copy setPlacementStatus PLACED
        lappend members $copy_name
        dict set groups $original $members
        lappend new_cells $copy
        dict set new_flops clone:$copy_name $copy
        # The copy's clock comes from the same root as the register's.
        if {[dict exists $clock_pins $source]} {
            dict set clock_pins $copy [dict get $clock_pins $source]
        } else {
            dict set clock_pins $copy [tree_root [[$source findITerm CLK] getNet]]
        }
    }
}
note "$regrouped registers over $fanout_limit sinks: their new loads dealt out again, $removed_buffers synthesis buffers below them removed, $clone_count new copies"
if {$clone_count} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco1_clone* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement
}

# CLOCK
# A new flop joins the leaf net nearest to it among the leaves of its own clock net's tree,
# found from that net down through the tree's buffers: a leaf of another gate's branch would
# clock it wrongly.
proc tree_leaves {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set sinks 0
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
                }
            } elseif {[regexp {^INV} [[$inst getMaster] getName]]} {
                error "eco patch: the tree below [$root getName] has an inverter, [$inst getName]"
            } else {
                incr sinks
            }
        }
        if {$sinks} {
            set driver [$net getFirstOutput]
            set box [[$driver getInst] getBBox]
            lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $sinks]
        }
    }
    return $leaves
}
# A leaf takes new flops up to the largest number of sinks that the tree builder gave any
# leaf of the same tree, so that no leaf buffer drives more than the tree was built for.
set trees {}
set leaf_loads {}
set leaf_sinks {}
set clock_leaves 0
set new_clock_buffers {}
set leaf_reach [expr {[setting_from_env ECO_LEAF_REACH_UM 15] * $dbu}]
set leaf_limit {}
dict for {inst root_name} $clock_pins {
    if {![dict exists $trees $root_name]} {
        set root [$block findNet $root_name]
        if {$root eq "NULL"} { error "eco patch: no clock net $root_name" }
        set leaves [tree_leaves $root]
        dict set trees $root_name $leaves
        set most 0
        foreach leaf $leaves {
            dict set leaf_sinks [[lindex $leaf 0] getName] [lindex $leaf 3]
            set most [expr {max($most, [lindex $leaf 3])}]
        }
        dict set leaf_limit $root_name $most
        note "clock $root_name: [llength $leaves] leaf nets, at most $most sinks on one"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf [dict get $trees $root_name] {
        lassign $leaf net lx ly
        if {[dict get $leaf_sinks [$net getName]] >= [dict get $leaf_limit $root_name]} continue
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    # A leaf with room farther than the reach would give the flop a long clock wire, and with
    # it a late clock: on trial a3, flops so joined were clocked up to 209 ps after their chain
    # neighbours at FF, and hold repair could not mend their shift paths.
    if {$best ne "" && $best_distance > $leaf_reach} { set best "" }
    if {$best eq ""} {
        # No leaf with room within reach: a new leaf buffer, of the nearest leaf buffer's
        # master and fed from the same net, stands halfway between that buffer and the flop,
        # and takes it and the new flops that follow near it.
        set nearest ""
        set nearest_distance 0
        foreach leaf [dict get $trees $root_name] {
            lassign $leaf net lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $net
                set nearest_distance $distance
            }
        }
        set sibling [[$nearest getFirstOutput] getInst]
        set input_net [[$sibling findITerm A] getNet]
        set leaf_name eco1_clock_leaf[incr clock_leaves]
        set buffer [odb::dbInst_create $block [$sibling getMaster] $leaf_name]
        [$buffer findITerm A] connect $input_net
        touch $input_net
        set best [odb::dbNet_create $block ${leaf_name}_net]
        $best setSigType CLOCK
        [$buffer findITerm Y] connect $best
        lassign [location $sibling] sx sy
        $buffer setLocation [expr {($sx + $x) / 2}] [expr {($sy + $y) / 2}]
        $buffer setPlacementStatus PLACED
        lappend new_clock_buffers $buffer
        dict set trees $root_name [concat [dict get $trees $root_name] [list [list $best [expr {($sx + $x) / 2}] [expr {($sy + $y) / 2}] 0]]]
        dict set leaf_sinks [$best getName] 0
    }
    attach [find_term $inst CLK] $best
    dict incr leaf_loads [$best getName]
    dict incr leaf_sinks [$best getName]
}
set worst_leaf 0
dict for {name count} $leaf_loads { set worst_leaf [expr {max($worst_leaf, $count)}] }
note "$clock_leaves new leaf buffers"
if {$clock_leaves} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_clock_buffers $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement
}
note "[dict size $clock_pins] new flops on [dict size $leaf_loads] leaf nets, at most $worst_leaf new on one"

# SCAN ENABLE AND CHAINS
# A new flop takes the scan-enable net of the nearest released scan flop, and joins the
# chain of its clock domain that is shortest at that moment, after the flop of that chain
# nearest to it.
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [dict exists $released [$inst getName]]} {
        lappend scan_flops $inst
    }
}
proc chain_of {port_index} {
    global block
    set net [[$block findBTerm scan_in\[$port_index\]] getNet]
    set flops {}
    while 1 {
        set loads [chain_sinks $net]
        if {[llength $loads] != 1} { error "eco patch: chain $port_index has [llength $loads] scan loads below [$net getName]" }
        set load [lindex $loads 0]
        if {[[$load getMTerm] getName] ne "SI"} break
        set inst [$load getInst]
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    return $flops
}
set chains {}
set chain_count [expr {$scan_chains_core + 1}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    dict set chains $chain [chain_of $chain]
}
note "chains after removal: [join [lmap chain [dict keys $chains] { llength [dict get $chains $chain] }] { }]"
set flop_chain {}
dict for {chain flops} $chains {
    foreach flop $flops { dict set flop_chain [$flop getName] $chain }
}
# Each flop's place and clock tree root, looked up once.
set flop_infos {}
proc flop_info {flop} {
    global flop_infos
    set name [$flop getName]
    if {![dict exists $flop_infos $name]} {
        set net [[$flop findITerm CLK] getNet]
        dict set flop_infos $name [list {*}[location $flop] [expr {$net eq "NULL" ? "" : [tree_root $net]}]]
    }
    return [dict get $flop_infos $name]
}
dict for {register inst} $new_flops {
    lassign [location $inst] x y
    set nearest ""
    set nearest_distance 0
    foreach flop $scan_flops {
        lassign [location $flop] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $flop
            set nearest_distance $distance
        }
    }
    attach [find_term $inst SE] [[$nearest findITerm SE] getNet]

    set domain [clock_root [$inst findITerm CLK]]
    set candidates [expr {$domain eq "core_clk" ? [lsearch -all -inline -not -exact [dict keys $chains] $scan_chain_fab] : [list $scan_chain_fab]}]
    set shortest [lindex [lsort -integer [lmap chain $candidates { llength [dict get $chains $chain] }]] 0]
    # The flop before it is taken on the same clock tree where the chain has one, so that the
    # shift path between them sees little skew.
    set tree [tree_root [[$inst findITerm CLK] getNet]]
    set after ""
    set after_distance 0
    foreach same_tree {1 0} {
        foreach chain $candidates {
            set flops [dict get $chains $chain]
            if {[llength $flops] != $shortest} continue
            # Not after a chain's last flop, whose QN goes to the scan_out port: a new flop
            # there would stand between that flop and the port, and lengthen the port's path.
            foreach flop [lrange $flops 0 end-1] {
                lassign [flop_info $flop] fx fy root
                if {$same_tree && $root ne $tree} continue
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                if {$after eq "" || $distance < $after_distance} {
                    set after $flop
                    set after_distance $distance
                    set after_chain $chain
                }
            }
        }
        if {$after ne ""} break
    }
    set net [[$after findITerm QN] getNet]
    foreach load [chain_sinks $net] { attach $load [output_net $inst QN eco1_qn_] }
    attach [find_term $inst SI] $net
    set flops [dict get $chains $after_chain]
    set index [lsearch -exact $flops $after]
    dict set chains $after_chain [linsert $flops [expr {$index + 1}] $inst]
}
set lengths [lmap chain [dict keys $chains] { llength [dict get $chains $chain] }]
note "chains after the new flops: [join $lengths { }]"
set out [open $build_dir/reports/scan_chains.txt w]
puts $out [format "%-6s %7s" chain flops]
dict for {chain flops} $chains { puts $out [format "%-6d %7d" $chain [llength $flops]] }
close $out

# WIRES
# Every net whose pins changed loses its wire, and gets guides and a route in the ECO's route.
set unwired 0
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr unwired
}
note "[dict size $touched] nets changed, $unwired wires removed"

# CLONE LIST
# Each register that has copies, with the sinks that each copy drives, as the cloning stage
# writes it.
set list_file [open $build_dir/clone_list.txt w]
puts $list_file "# written by flow/eco/apply_patch.tcl: each register, its copies, and the sinks each drives"
set listed 0
dict for {original members} $groups {
    set members [lmap member $members { expr {[$block findInst $member] eq "NULL" ? [continue] : $member} }]
    if {[llength $members] < 2} continue
    set total 0
    set lines {}
    foreach member $members {
        set inst [$block findInst $member]
        set net [[$inst findITerm QN] getNet]
        set count [sinks_below $net]
        incr total $count
        lappend lines "  copy $member $count sinks"
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} { lappend lines "    [[$term getInst] getName]/[[$term getMTerm] getName]" }
        }
    }
    puts $list_file "register $original [[[$block findInst [lindex $members 0]] getMaster] getName] $total sinks [llength $members] copies"
    puts $list_file [join $lines \n]
    incr listed
}
close $list_file
note "clone_list.txt: $listed registers with copies"

set names [open $build_dir/reports/patch_nets.txt w]
puts $names "# written by flow/eco/apply_patch.tcl: nets whose pins the patch changed"
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] ne "NULL"} { puts $names $name }
}
close $names
# The released cells that the patch removed, for the sign-off's frozen placement, which
# fails on any start cell that is gone unless it is listed.
set gone [lsort [lmap name [dict keys $released] { expr {[$block findInst $name] eq "NULL" ? [string map {\\ ""} $name] : [continue]} }]]
set handle [open $build_dir/frozen_except.toml w]
puts $handle "# written by flow/eco/apply_patch.tcl: the [llength $gone] released cells that the cone patch removed"
puts $handle "\[frozen\]"
puts $handle "except = \["
foreach name $gone { puts $handle "  '$name'," }
puts $handle "\]"
puts $handle "reason = \"the cone patch removes the registers that the patched RTL no longer has, the copies of registers that lost every load, and the released gates that then drive nothing (reports/swept.txt)\""
close $handle
note "[llength $gone] released cells removed"

# The released cells that stay, for the repair, which must not move them.
set handle [open $build_dir/released_cells.txt w]
foreach name [dict keys $released] {
    if {[$block findInst $name] ne "NULL"} { puts $handle $name }
}
close $handle

set handle [open $build_dir/reports/swept.txt w]
puts $handle "# written by flow/eco/apply_patch.tcl: released gates that the sweep removed"
puts $handle [join $swept_names \n]
close $handle
foreach name $held_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} { $net setDoNotTouch 1 }
}
close $report
write_checkpoint patched

source flow/settings.tcl
suppress_message STA 1212

# ROUTED GCD
foreach library [cell_libraries TT] {
    if {[string match *_RVT_* $library]} { read_liberty $library }
}
read_db $::env(GCD_ROUTED)
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# Fill leaves no room for the new buffers.
remove_fillers

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}

# BUFFERS AND SIZES
set buffered 0
foreach name {_152_ _163_ net98} {
    incr buffered
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $name -buffer_name eco_buffer$buffered -net_name eco_net$buffered
}

set resized 0
foreach inst [$block getInsts] {
    if {$resized == 2} break
    if {[[$inst getMaster] getName] ne "AO21x1_ASAP7_75t_R"} continue
    replace_cell [$inst getName] AO21x2_ASAP7_75t_R
    incr resized
}

# LEGALISATION
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [cell_state $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# TOUCHED NETS
# Every net on a new, resized or moved cell loses its wire and gets guides from the
# incremental global route; every other net keeps its wire.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
puts "gcd eco: $buffered buffers, $resized cells resized, [dict size $touched] nets without wires"
write_db $::env(GCD_ECO)

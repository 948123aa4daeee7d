proc find_macros {master_name pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != $count} {
        error "expected $count $master_name macros matching $pattern, found [llength $found]"
    }
    set named [lsort -dictionary -index 0 [lmap inst $found { list [$inst getName] $inst }]]
    return [lmap pair $named { lindex $pair 1 }]
}

# Every macro pin is a small M4 square on the west edge. The router reaches a pin that lies
# off the M4 tracks only by off-grid jogs: in full-4 the register file's pins stood 16 nm off
# (DRT-0418 on all 208 of them) and 1,166 router violations were left at its edge. The
# macro is therefore raised to the next position that puts its first signal pin on a track.
proc place_at {inst x y orientation} {
    set layer [[ord::get_db_tech] findLayer M4]
    set origins [[[ord::get_db_block] findTrackGrid $layer] getGridY]
    set track_first [lindex $origins 0]
    set track_pitch [expr {[lindex $origins 1] - $track_first}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$term getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set offset [expr {($centre - $track_first) % $track_pitch}]
        if {$offset != 0} {
            lassign [$inst getOrigin] origin_x origin_y
            $inst setPlacementStatus PLACED
            $inst setOrigin $origin_x [expr {$origin_y + $track_pitch - $offset}]
        }
        break
    }
    $inst setPlacementStatus FIRM
}

set banks [find_macros fakeram_256x128 *re_buffer* 2]
set demap_ram [find_macros fakeram7_64x256 *demap* 1]
set llr_rams [find_macros fakeram7_64x256 *decoder* 4]
set regfile [find_macros fakeregfile_64x64 *decoder* 1]

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set llr_width [expr {[[[lindex $llr_rams 0] getMaster] getWidth] / double($dbu)}]
set llr_height [expr {[[[lindex $llr_rams 0] getMaster] getHeight] / double($dbu)}]
set regfile_width [expr {[[$regfile getMaster] getWidth] / double($dbu)}]

# DECODER RAMS
# Every macro has its pins on its left edge (M4), so R0 faces them west and MY east.
# The LLR RAMs form two facing pairs flush with the south and east edges, each pair
# sharing one channel.
set llr3_x [expr {$core_right - $llr_width}]
set llr2_x [expr {$llr3_x - $llr_channel - $llr_width}]
set llr1_x [expr {$llr2_x - $back_gap - $llr_width}]
set llr0_x [expr {$llr1_x - $llr_channel - $llr_width}]
set demap_x [expr {$llr0_x - $back_gap - $llr_width}]

# RE BANKS AND DEMAPPER RAM
# The banks sit in the south-west corner facing east. What is left of the row widens
# the demapper channel, where the demapper's logic starts.
set spare [expr {$demap_x - $core_left - 2 * $bank_width - $bank_channel - $demap_channel_min}]
if {$spare < 0} {
    error [format "core is %.1f um too narrow for the macro row along the south edge" [expr {-$spare}]]
}
set bank0_x $core_left
set bank1_x [expr {$core_left + $bank_width + $bank_channel}]
set demap_channel [expr {$demap_x - $bank1_x - $bank_width}]

place_at [lindex $banks 0] $bank0_x $core_bottom MY
place_at [lindex $banks 1] $bank1_x $core_bottom MY
place_at $demap_ram $demap_x $core_bottom R0
place_at [lindex $llr_rams 0] $llr0_x $core_bottom MY
place_at [lindex $llr_rams 1] $llr1_x $core_bottom R0
place_at [lindex $llr_rams 2] $llr2_x $core_bottom MY
place_at [lindex $llr_rams 3] $llr3_x $core_bottom R0

# DECISION REGISTER FILE
# Flush with the east edge above LLR3, facing the decoder.
place_at $regfile [expr {$core_right - $regfile_width}] [expr {$core_bottom + $llr_height + $regfile_gap}] R0

set out [open $build_dir/reports/floorplan.txt a]
puts $out [format "bank channel   %10.2f um" $bank_channel]
puts $out [format "demap channel  %10.2f um" $demap_channel]
foreach inst [concat $banks $demap_ram $llr_rams $regfile] {
    set box [$inst getBBox]
    puts $out [format "%-40s %-6s %8.2f %8.2f %8.2f %8.2f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out

# CHANNEL BLOCKAGES
# The bank channel is too narrow for both supply straps, so its rows are cut out and it
# serves RE0's pins as a routing channel only.
set channel_left [[[lindex $banks 0] getBBox] xMax]
set channel_right [[[lindex $banks 1] getBBox] xMin]
set channel_top [expr {[[[lindex $banks 0] getBBox] yMax] + round($macro_halo * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $channel_top || [$box xMax] <= $channel_left || [$box xMin] >= $channel_right} continue
    lassign [$row getOrigin] origin_x origin_y
    set row_site [$row getSite]
    set pitch [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    odb::dbRow_destroy $row
    set left_sites [expr {($channel_left - $origin_x) / $pitch}]
    if {$left_sites > 0} {
        odb::dbRow_create $block ${name}_west $row_site $origin_x $origin_y $orient $direction $left_sites $pitch
    }
    set right_x [expr {$origin_x + (($channel_right - $origin_x + $pitch - 1) / $pitch) * $pitch}]
    set right_sites [expr {([$box xMax] - $right_x) / $pitch}]
    if {$right_sites > 0} {
        odb::dbRow_create $block ${name}_east $row_site $right_x $origin_y $orient $direction $right_sites $pitch
    }
}

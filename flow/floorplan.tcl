source flow/common.tcl

open_design $build_dir/synth.v SS
set_layer_parasitics
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# CORE SIZE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
# The outline was derived from the first synthesis at the planned utilization and is
# fixed since RTL freeze, so a later RTL change moves the utilization and not the die.
set core_width $frozen_core_width
set core_height $frozen_core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set out [open $build_dir/reports/floorplan.txt w]
puts $out [format "cell area      %10.1f um2" $cell_area]
puts $out [format "macro area     %10.1f um2" $macro_area]
puts $out [format "core           %10.3f x %.3f um (%.1f um2)" $core_width $core_height [expr {$core_width * $core_height}]]
puts $out [format "utilization    %10.1f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $out
puts [exec cat $build_dir/reports/floorplan.txt]

# MACROS
source flow/macros.tcl

# PINS
source flow/pins.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
source flow/pdn.tcl

# SCAN FLOPS
source flow/scan_swap.tcl

# CHECKS
global_connect
set unconnected {}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            lappend unconnected [$inst getName]/[[$term getMTerm] getName]
        }
    }
}
if {[llength $unconnected]} {
    error "[llength $unconnected] supply pins are unconnected, for example [lrange $unconnected 0 4]"
}

write_checkpoint floorplan

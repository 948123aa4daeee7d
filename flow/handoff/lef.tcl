source flow/common.tcl
source flow/handoff/settings.tcl

open_design $final_db TT
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# One obstruction a layer over the whole occupied area, since the block leaves no
# routing channel that the chip could use.
set abstract $build_dir/abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract

# SUPPLY PINS
# write_abstract_lef takes the M9 straps, which the grid made pins, and leaves out the M8
# straps over the macros, which are special wires only. They are added here.
proc microns {value} {
    global dbu
    return [format %.3f [expr {$value / double($dbu)}]]
}

foreach net {VDD VSS} {
    set straps($net) {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M8" || [$shape getWireShapeType] ne "STRIPE"} continue
            lappend straps($net) "        RECT  [microns [$shape xMin]] [microns [$shape yMin]] [microns [$shape xMax]] [microns [$shape yMax]] ;"
        }
    }
    if {![llength $straps($net)]} { error "$net has no M8 strap in $final_db" }
}

# M8 UNDER THE M9 STRAPS
# Every rail stack lands a small M8 pad under an M9 strap, so M8 is obstructed along each strap.
set under_straps {}
foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} continue
                lappend under_straps "     RECT  [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
            }
        }
    }
}

# REWRITE
# Obstructions are kept on M1 to M7 only, so the chip can reach the supply pins on M8 and M9.
set kept_layers {M1 M2 M3 M4 M5 M6 M7}
set input [open $abstract]
set output [open $handoff_dir/$design_top.lef w]
set pin ""
set section ""
set layer ""
while {[gets $input line] >= 0} {
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
        set section pin
    } elseif {[regexp {^  OBS} $line]} {
        set section obstruction
    } elseif {$section eq "obstruction" && [regexp {^    LAYER (\S+) ;} $line -> layer]} {
        if {$layer ni $kept_layers} continue
    } elseif {$section eq "obstruction" && [regexp {^\s+RECT} $line]} {
        if {$layer ni $kept_layers} continue
    } elseif {$section eq "obstruction" && [regexp {^  END$} $line]} {
        puts $output "    LAYER M8 ;"
        puts $output [join $under_straps \n]
        set section ""
    } elseif {$section eq "pin" && $pin in {VDD VSS} && [regexp {^    END$} $line]} {
        puts $output "      LAYER M8 ;"
        puts $output [join $straps($pin) \n]
    }
    puts $output $line
}
close $input
close $output

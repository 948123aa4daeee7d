source flow/handoff/settings.tcl

read_lef $tech_lef
read_lef $handoff_dir/$design_top.lef

set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} { error "$design_top.lef has no macro $design_top" }
foreach net {VDD VSS} {
    set mterm [$master findMTerm $net]
    if {$mterm eq "NULL"} { error "$design_top.lef has no $net pin" }
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict incr layers [[$box getTechLayer] getName]
        }
    }
    puts "$net: $layers"
    foreach layer {M8 M9} {
        if {![dict exists $layers $layer]} { error "$net has no $layer shape in $design_top.lef" }
    }
}
puts "[llength [$master getMTerms]] pins, [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um"

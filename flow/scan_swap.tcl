# Every plain rising-edge flop becomes the scan flop of the same drive. Both have only QN,
# so the function is unchanged while scan_en is low. The reset synchroniser's set flops have
# no scan twin, and the first stage of each sync_2ff stays a plain flop so that no chain
# passes through it.

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R)$} $master_name -> drive flavour]} continue
    set name [$inst getName]
    if {[regexp {(^|\.)stage1(\$|\[|$)} $name]} {
        lappend kept $name
        continue
    }

    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

set out [open $build_dir/reports/scan.txt w]
puts $out "scan flops       $swapped"
puts $out "plain flops kept [llength $kept]"
foreach name $kept { puts $out "  $name" }
close $out
puts "scan: $swapped flops swapped, [llength $kept] synchroniser first stages kept"

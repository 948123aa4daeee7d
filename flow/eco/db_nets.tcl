# Lists the start database's driven nets, its flops and their clones, for the cone patch:
#   net NAME            a net with a driver (an output pin or an input port)
#   flop INSTANCE MASTER
source flow/common.tcl
set start [setting_from_env ECO_START $build_dir/final.odb]
set out [setting_from_env ECO_DB_NETS $build_dir/eco1/db_nets.txt]
read_db $start
set block [ord::get_db_block]
set handle [open $out w]
puts $handle "# written by flow/eco/db_nets.tcl from $start"
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set driven [expr {[$net getFirstOutput] ne "NULL"}]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set driven 1 }
    }
    if {$driven} { puts $handle "net [$net getName]" }
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG)} $master]} { puts $handle "flop [$inst getName] $master" }
}
close $handle

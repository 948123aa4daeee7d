source flow/settings.tcl

proc fail {message} {
    puts "check-fanout: FAIL, $message"
    exit 1
}

set database [setting_from_env DB $build_dir/final.odb]
set fanout_limit 24
if {![file exists $database]} { fail "no database $database" }
if {[catch {read_db $database} message]} { fail "cannot read $database: $message" }
set block [ord::get_db_block]

# SINKS OF EVERY REGISTER
# Sinks are counted through buffers, as the cloning stage counts them, so a buffer tree
# that the repair or the hold fixing hangs on a register does not hide its fanout.
set rows {}
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set sinks 0
        set buffers 0
        set pending [list [$output getNet]]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            incr sinks [llength [$net getBTerms]]
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                set load [$term getInst]
                if {![regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
                    incr sinks
                    continue
                }
                incr buffers
                foreach next [$load getITerms] {
                    if {[$next isOutputSignal] && [$next getNet] ne "NULL"} { lappend pending [$next getNet] }
                }
            }
        }
        lappend rows [list $sinks $buffers [$inst getName]]
    }
}
if {![llength $rows]} { fail "no registers in $database" }

# WORST TEN
set rows [lsort -integer -decreasing -index 0 $rows]
puts [format "%6s %8s  %s" sinks buffers register]
foreach row [lrange $rows 0 9] {
    lassign $row sinks buffers name
    puts [format "%6d %8d  %s" $sinks $buffers [string map {\\ ""} $name]]
}

# VERDICT
set over [llength [lmap row $rows { expr {[lindex $row 0] > $fanout_limit ? 1 : [continue]} }]]
set figure "worst register drives [lindex $rows 0 0] sinks, $over of [llength $rows] registers over $fanout_limit"
if {$over} { fail $figure }
puts "check-fanout: PASS, $figure"

source flow/settings.tcl

proc fail {message} {
    puts "check-slvt: FAIL, $message"
    exit 1
}

set database [setting_from_env DB $build_dir/final.odb]
if {![file exists $database]} { fail "no database $database" }
if {[catch {read_db $database} message]} { fail "cannot read $database: $message" }

# COUNT BY FLAVOUR
# Taps, fill and decap are left out by their LEF class (WELLTAP, SPACER).
set counts [dict create]
foreach vt $vt_flavours { dict set counts [dict get $vt_suffix $vt] 0 }
set total 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    if {![regexp "_ASAP7_75t_([join [dict values $vt_suffix] |])\$" $name -> suffix]} {
        lappend unknown $name
        continue
    }
    dict incr counts $suffix
    incr total
}

if {[llength $unknown]} { fail "[llength $unknown] cells of no known flavour, for example [lindex $unknown 0]" }
if {$total == 0} { fail "no placed standard cells in $database" }

foreach vt $vt_flavours {
    set count [dict get $counts [dict get $vt_suffix $vt]]
    puts [format "%-6s %8d %6.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
puts [format "%-6s %8d" total $total]

# VERDICT
set share [expr {double([dict get $counts [dict get $vt_suffix SLVT]]) / $total}]
set figure [format "SLVT %.1f%% of %d placed standard cells (limit %.0f%%)" [expr {100 * $share}] $total [expr {100 * $slvt_cell_share}]]
if {$share > $slvt_cell_share} { fail $figure }
puts "check-slvt: PASS, $figure"

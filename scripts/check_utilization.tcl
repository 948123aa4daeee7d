source flow/settings.tcl

proc fail {message} {
    puts "check-utilization: FAIL, $message"
    exit 1
}

proc open_block {file} {
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $file} message] || [$db getChip] eq "NULL"} { fail "cannot read $file: $message" }
    return $db
}

set start_database [setting_from_env START_DB $build_dir/floorplan.odb]
set netlist [setting_from_env SYNTH $build_dir/synth.v]
set end_database [setting_from_env DB $build_dir/final.odb]
set start_tolerance 0.01
set end_limit 0.80

foreach file [list $start_database $netlist $end_database] {
    if {![file exists $file]} { fail "no file $file" }
}

# FLOORPLAN
# The flow sizes the core from the synthesised netlist before taps and scan flops go in,
# so the cells are counted in the netlist and given the area of their LEF masters.
set db [open_block $start_database]
set dbu [[$db getTech] getDbUnitsPerMicron]
set core [[[$db getChip] getBlock] getCoreArea]
set start_core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
if {$start_core_area <= 0} { fail "$start_database has no core area" }

set cell_area 0.0
set macro_area 0.0
set instances 0
set modules 0
set ends 0
set areas [dict create]
set input [open $netlist]
while {[gets $input line] >= 0} {
    if {[regexp {^\s*module\s} $line]} { incr modules }
    if {[regexp {^\s*endmodule} $line]} { incr ends }
    if {![regexp {^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($} $line -> master_name]} continue
    if {![dict exists $areas $master_name]} {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            close $input
            fail "$netlist instantiates $master_name, which no LEF in $start_database defines"
        }
        dict set areas $master_name [list [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}] [$master isBlock]]
    }
    lassign [dict get $areas $master_name] area is_block
    if {$is_block} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    incr instances
}
close $input
if {$modules != 1 || $ends != 1} { fail "$netlist is not one flat module ($modules modules, $ends ends)" }
if {$instances == 0} { fail "$netlist has no cell instances" }

set start [expr {($cell_area + $macro_area) / $start_core_area}]
puts [format "start  %-28s cells %9.1f  macros %9.1f  core %9.1f um2  %5.1f%%" \
    [file tail $start_database] $cell_area $macro_area $start_core_area [expr {100 * $start}]]

# FINAL DATABASE
# Fill and decap are left out, because they only occupy what the rest leaves free.
set db [open_block $end_database]
set dbu [[$db getTech] getDbUnitsPerMicron]
set block [[$db getChip] getBlock]
set core [$block getCoreArea]
set end_core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
if {$end_core_area <= 0} { fail "$end_database has no core area" }
set standard_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set standard_area [expr {$standard_area + $area}]
    }
}
set end [expr {($standard_area + $tap_area + $macro_area) / $end_core_area}]
puts [format "end    %-28s cells %9.1f  taps %7.1f  macros %9.1f  core %9.1f um2  %5.1f%%" \
    [file tail $end_database] $standard_area $tap_area $macro_area $end_core_area [expr {100 * $end}]]

# VERDICT
set figure [format "start %.1f%% (target %.0f +- %.0f%%), end %.1f%% (limit %.0f%%)" [expr {100 * $start}] \
    [expr {100 * $core_utilization}] [expr {100 * $start_tolerance}] [expr {100 * $end}] [expr {100 * $end_limit}]]
if {abs($start - $core_utilization) > $start_tolerance || $end > $end_limit} { fail $figure }
puts "check-utilization: PASS, $figure"

set eco_dir $::env(ECO_KEEP_DIR)
set spoil_dir $::env(SPOIL_DIR)

proc read_lines {path} {
    set handle [open $path]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    return $lines
}

# HELD NET ONE TRACK LONGER
# The first held net with a segment comes back in the scratch output with that segment
# longer by an M2 pitch.
set longer ""
foreach line [read_lines $eco_dir/held_wires.txt] {
    lassign $line name items
    set previous ""
    for {set index 0} {$index < [llength $items]} {incr index} {
        set item [lindex $items $index]
        if {[lindex $item 0] eq "point" && [lindex $previous 0] eq "point"} {
            lassign $previous - - x0 y0
            lassign $item kind id x y
            if {$x != $x0} {
                set x [expr {$x > $x0 ? $x + 36 : $x - 36}]
            } else {
                set y [expr {$y > $y0 ? $y + 36 : $y - 36}]
            }
            lset items $index [list $kind $id $x $y {*}[lrange $item 4 end]]
            set longer [list $name $items]
            break
        }
        set previous $item
    }
    if {$longer ne ""} break
}
if {$longer eq ""} { error "spoil: no held net with a segment" }

# CHANGED NET OFF ITS PINS
# Each via of the first changed net down to a cell's pin moves 0.5 um off the pin.
set routed [read_lines $eco_dir/routed_nets.txt]
lassign [lindex $routed 0] name items
set moved 0
for {set index 1} {$index < [llength $items]} {incr index} {
    set item [lindex $items $index]
    set previous [lindex $items $index-1]
    if {[lindex $item 0] eq "tech_via" && [lindex $item 2] eq "VIA12" && [lindex $previous 0] eq "point"} {
        lassign $previous kind id x y
        lset items $index-1 [list $kind $id $x [expr {$y + 500}] {*}[lrange $previous 4 end]]
        incr moved
    }
}
if {$moved == 0} { error "spoil: changed net $name has no via to a pin" }
lset routed 0 [list $name $items]

set handle [open $spoil_dir/routed_nets.txt w]
puts $handle [join [concat $routed [list $longer]] \n]
close $handle
puts "spoil: held net [lindex $longer 0] one track longer, $moved pin vias of changed net $name moved off their pins"

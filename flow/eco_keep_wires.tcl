# Wires as items and shapes, for the ECO route that keeps every other wire.

# A wire's items in the order of its encoding: path, junction, short and virtual wire starts
# with their layer, wire type and rule, points with their junction ids, vias, patch
# rectangles and terminals. Two wires are equal exactly when their items are.
proc wire_items {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set items {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set id [$decoder getJunctionId]
        switch $opcode \
            $odb::dbWireDecoder_PATH {
                lappend items [list path [[$decoder getLayer] getName] [$decoder getWireType] {}]
            } $odb::dbWireDecoder_JUNCTION {
                lappend items [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType] {}]
            } $odb::dbWireDecoder_SHORT {
                lappend items [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType] {}]
            } $odb::dbWireDecoder_VWIRE {
                lappend items [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType] {}]
            } $odb::dbWireDecoder_POINT {
                lappend items [list point $id {*}[$decoder getPoint]]
            } $odb::dbWireDecoder_POINT_EXT {
                lappend items [list point $id {*}[$decoder getPoint_ext]]
            } $odb::dbWireDecoder_VIA {
                lappend items [list via $id [[$decoder getVia] getName]]
            } $odb::dbWireDecoder_TECH_VIA {
                lappend items [list tech_via $id [[$decoder getTechVia] getName]]
            } $odb::dbWireDecoder_RECT {
                # The decoder's getRect takes references, which Tcl cannot pass, so the
                # offsets from the last point are read from the wire's data.
                set offsets {}
                for {set k 0} {$k < 4} {incr k} { lappend offsets [$wire getData [expr {$id + $k}]] }
                lappend items [list rect $id {*}$offsets]
            } $odb::dbWireDecoder_ITERM {
                lappend items [list iterm [[$decoder getITerm] getName]]
            } $odb::dbWireDecoder_BTERM {
                lappend items [list bterm [[$decoder getBTerm] getName]]
            } $odb::dbWireDecoder_RULE {
                lset items end end [[[$decoder getRule] getNonDefaultRule] getName]
            } default {
                error "wire of [[$wire getNet] getName]: opcode $opcode not known"
            }
    }
    return $items
}

# A wire's shapes: {segment LAYER X1 Y1 X2 Y2} with the extensions and the rule's width,
# {via NAME X Y} for a block via, {tech_via NAME X Y} and {rect LAYER X1 Y1 X2 Y2}. The
# wire's own getShape gives segments and vias. It is called only on a point that ends a
# segment: on a path's first point it reads past the wire's end and aborts the session.
proc wire_shapes {wire} {
    set shapes {}
    set layer ""
    set started 0
    foreach item [wire_items $wire] {
        switch [lindex $item 0] {
            path {
                set layer [lindex $item 1]
                set started 0
            }
            junction - short - virtual {
                error "wire of [[$wire getNet] getName]: [lindex $item 0] paths are not read"
            }
            point {
                lassign $item kind id x y
                if {$started} {
                    set shape [$wire getShape $id]
                    set box [$shape getBox]
                    lappend shapes [list segment [[$shape getTechLayer] getName] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                set started 1
            }
            via - tech_via {
                lassign $item kind id name
                set shape [$wire getShape $id]
                lappend shapes [list $kind $name {*}[$shape getViaXY]]
                set via [expr {$kind eq "via" ? [$shape getVia] : [$shape getTechVia]}]
                set top [[$via getTopLayer] getName]
                set layer [expr {$layer eq $top ? [[$via getBottomLayer] getName] : $top}]
                set started 1
            }
            rect {
                lassign $item kind id dx1 dy1 dx2 dy2
                lappend shapes [list rect $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
            }
        }
    }
    return $shapes
}

# A shape's metal on routing layers, as {LAYER X1 Y1 X2 Y2}: the segment or patch itself, or
# the via's boxes above and below its cut.
proc metal_boxes {shape} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    if {[lindex $shape 0] in {segment rect}} { return [list [lrange $shape 1 end]] }
    lassign $shape kind name x y
    set via [expr {$kind eq "via" ? [$block findVia $name] : [$tech findVia $name]}]
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} continue
        lappend boxes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
    return $boxes
}

# The spacing that a net's non-default rule asks on each routing layer where it is wider than
# the layer's own, as a dict of layer and {rule spacing, layer spacing}; empty without a rule.
proc rule_spacings {net} {
    set rule [$net getNonDefaultRule]
    set spacings {}
    if {$rule eq "NULL"} { return $spacings }
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL" || [$layer_rule getSpacing] <= [$layer getSpacing]} continue
        dict set spacings [$layer getName] [list [$layer_rule getSpacing] [$layer getSpacing]]
    }
    return $spacings
}

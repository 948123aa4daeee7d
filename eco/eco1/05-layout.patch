--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -1069,6 +1069,119 @@
 - The traceback's word is the payload itself, with no second pass over a
   table.
 
+ECO 1 on the database
+---------------------
+
+ECO 1 changes release 1.1's final database, not its RTL's layout: ``make
+eco1`` builds it in its own build folder from release 1.1's build, which it
+reads and never writes. Each step below is a stage with its own checkpoint,
+redone when its inputs' content changes.
+
+1. Synthesis. The patched RTL goes through flow/synth.tcl as it stands, with
+   each flop's register name recorded beside the netlist
+   (flow/eco/synth_names.tcl): a dump of the flops and the wires that they
+   drive before the script's ``opt -purge``, and the names that
+   ``write_verilog`` gives to internal cells. Release 1.1's RTL through the
+   same script gives its netlist byte for byte, so its names belong to the
+   released database's flops.
+2. Cone patch (flow/eco/cone_patch.py). Registers of the two netlists match
+   by name. Every net gets a signature, its values under 8,192 random
+   patterns of the leaves (register outputs, ports, macro and clock-gate
+   outputs). A sink (a flop's or clock gate's input, a macro's input, an
+   output port) whose signature differs from the released one takes the
+   patched RTL's fan-in cone; a net of that cone whose signature equals that
+   of a released net that the database still drives reuses that net. Equal
+   signatures are a guess, so every equality that the patch rests on is
+   proved by ABC on one miter of both netlists' cones (``&fraig -x`` and
+   ``&sat -a``). An equality that is not proved is dropped and the patch made
+   again, until every one that it uses is proved.
+3. Apply (flow/eco/apply_patch.tcl), on release 1.1's final database without
+   its fill: the new gates and flops (each flop as its scan twin), the
+   removed registers out of their chains, and a sweep of the released gates
+   that then drive nothing. A reused net is taken at the source of its tree
+   of buffers and hold cells, and a new load on it moves to the nearest net
+   of that tree. The new cells start at their neighbours' centre and then
+   get a global placement of their own (density 0.62) with every released
+   cell fixed, and are legalised with every released cell locked. No
+   register drives more than 24 sinks: the new loads are dealt to the
+   register's copies with room, and new copies are made where none has room,
+   each keeping a load for its scan chain. A new flop joins a leaf buffer of
+   its own clock tree, found from its RTL clock net, with room within
+   15 um, or else a new leaf buffer placed beside the nearest leaf of that
+   tree; it takes the scan enable of the nearest released flop and joins the
+   shortest chain of its domain on the same clock tree, never after a
+   chain's last flop. Every net whose pins changed loses its wire.
+   clone_list.txt is written again.
+4. Repair (flow/eco/repair.tcl) of slew, capacitance, setup and hold on
+   placement estimates, with new cells legalised around the others. A
+   released cell that repair sizes to another width takes its released master
+   back, and repair runs again without sizing, so that no released cell
+   moves or changes.
+5. Route of the changed nets alone, around every other wire
+   (flow/eco/groute.tcl, flow/eco/route_rounds.sh and flow/eco_keep_*.tcl).
+   A released net whose M2 wire runs over a new cell loses its wire and is
+   routed with the changed nets, since such wires left the new cells' pins
+   no room. Guides come from a global route of the nets without wires. The
+   router runs in a scratch session where every other net is special, and
+   the routed wires are spliced into the database. Where a round leaves
+   violations, the nets that they name lose their wires and the next round
+   routes them alone, around every other wire. Each round's check finds
+   every wire that it held unchanged and every routed net's pins joined.
+6. A second repair (flow/eco/retime.tcl): the same repair, with the same
+   rules for released cells, on the routed ECO with every net's parasitics
+   extracted from its wires, in a build folder of its own (retime). Run
+   eco1-2 showed why: the patch's nets, routed around the held wires, came
+   out longer than their placement estimates, so the repair's +17.8 ps of
+   setup became -125.2 ps once routed, with 603 pins over their slew limit
+   at SS. The nets that this repair changes are routed with every net that
+   step 5 routed, around the released wires alone, as in step 5. Routed
+   alone around every other wire, as run eco1-2 tried three ways, their
+   pins had no room under the M2 that step 5 had routed for the patch.
+7. Threshold swaps on the routed database, as in release 1.1, in the same
+   folder.
+8. A third repair (flow/eco/mend.tcl) on the swapped database's extracted
+   parasitics, by the same rules, in a folder of its own (mend). Run eco1-3
+   showed why: routing the patch's nets again with the second repair's undid
+   that repair (-118.0 ps once routed), and after the swaps 4 endpoints
+   missed setup by up to 43.3 ps and 116 pins their slew limit at SS. Only
+   the nets that this repair changes are routed, around every other wire;
+   its margins are 10 ps of setup and 10% of slew, it runs without an
+   incremental global route, whose end took the wires of nets that the
+   repair left as they were (run eco1-4), and its setup passes do not size,
+   since a released cell sized and then taken back keeps placement estimates
+   on its nets (run eco1-5). Before the repair, each released driver of x1
+   or weaker drive on a path within the setup margin, whose net of at most
+   two loads holds 15 fF or more, gets an SLVT BUFx4 beside it (run eco1-6:
+   released OR3x1 gates drove 18 to 22.5 fF of wire on every failing path).
+   After it, each scan-enable or test-mode leaf of the test-control trees
+   that the patch grew past 48 loads is split into leaves of at most 32,
+   driven from the old leaf's own input net, and connected to the supplies
+   before it becomes dont_touch (run eco1-5: one leaf drove 86 loads; run
+   eco1-7: global_connect skips dont_touch cells). A held net whose M2 comes
+   within 0.045 um along its track, or 0.0125 um across it, of an M2 pin or
+   obstruction of a cell that the ECO placed is routed with the changed
+   nets: the router does not judge the tech LEF's M2 end-of-line keep-out
+   (0.031 um ahead, 0.0125 um to the sides) between a held wire and a cell,
+   and run eco1-3's sign-off found three such places. Threshold swaps, fill
+   and GDS follow in that folder.
+
+Targets of ECO 1, as the sign-off's frozen check reports them on the ECO's
+final database against release 1.1's. They were set from the patch before the
+ECO's first sign-off run: its 13,930 new gates with about 700 new flops and
+copies, its 11,912 removed cells, its 18,400 changed nets, and room for the
+buffers of the repair and the nets that they change:
+
+=========================  ==================================================
+Figure                     Target
+=========================  ==================================================
+cells added                at most 20,000
+cells removed              at most 12,000, each listed with its reason in
+                           signoff/gossamer_lbt_eco1.frozen.toml
+cells moved                0 (the placement of every released cell is kept)
+nets rerouted              at most 26,000
+pins, pin order, outline   unchanged
+=========================  ==================================================
+
 Open items
 ----------
 

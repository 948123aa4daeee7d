ECO 1 on release 1.1's database
===============================

Each trial below ran some of the ECO's stages on release 1.1's final
database (run full-12's build, which equals full-10's byte for byte), in a
build folder of its own, from the working tree of this session; each run of
the whole ECO has a row in runs/README.rst. Slack is ``core_clk`` at SS from
the stage's own report: placement estimates for every net during the repair
(flow/eco/repair.tcl), extracted parasitics after the route.

Cone patch
----------

=====  ===========================================  =====================================================
trial  what changed                                 result
=====  ===========================================  =====================================================
p1     structural signatures (cell, pin and the     12,876 registers taken as changed and 96,259 new gates:
       inputs' signatures)                          ABC maps the unchanged logic differently in the two
                                                    syntheses, so structure does not match; not used
p2     functional signatures (8,192 random          1,128 registers changed, 416 added, 217 removed;
       patterns a leaf, with biased words)          13,918 new gates, 1,877 released nets reused
p3     every equality that the patch uses proved    round 1: 11 of 35,150 equalities not proved, all of
       by ABC on a miter (``&fraig -x``, ``&sat``)  them reused nets whose signatures matched by chance
                                                    (one tied a decoder register to the AHB address
                                                    decode); round 2: all 35,151 proved, 13,930 new gates,
                                                    1,883 released nets reused, 47 s in all
=====  ===========================================  =====================================================

Apply and repair
----------------

=====  ===========================================  =====================================================
trial  what changed                                 result
=====  ===========================================  =====================================================
a1     new cells at their neighbours' centre,       11,502 released gates swept, 404 flops removed (copies
       released cells locked                        included); 98 registers over 24 sinks (worst 392), to
                                                    be cloned; estimated setup -2,315 ps before repair,
                                                    -111.5 ps after, hold -99.6 ps; the unwired nets'
                                                    global route overflowed (54,882 over the layers,
                                                    bins of about 28 by 20 um at 79% of their area)
a2     reused nets taken above the release's        setup -459 ps before repair (was -2,315 ps); 281 new
       buffers and hold cells; new loads spread     copies, no register over 24 sinks; one new leaf
       along their buffer trees; copies keep a      buffer where the decoder's tree was full
       load for the chain
a3     a global placement of the new cells alone    bins at most 69%; after repair 4 endpoints fail, worst
       with every released cell fixed, density      -123.9 ps at ``scan_out[3]`` (a new flop after a
       0.62                                         chain's last flop); hold +10.0 ps, but 108 released
                                                    cells sized by the design repair had to take their
                                                    masters back, which left setup TNS -18.6 ns and hold
                                                    -44.7 ps
a4     no new flop after a chain's last; timing     the resizer stops at once (RSZ-3006 in the setup
       repair with released cells dont_touch        repair, RSZ-3009 in the hold repair) wherever it would
                                                    buffer in front of a dont_touch pin; dropped
a5     repair in passes: every move, released       setup -34.8 ps (TNS -0.06 ns) after the setup passes;
       cells sized to another width taken back,     the hold repair then left -90.2 ps and cost setup
       then a pass without sizing up                (-66.3 ps, TNS -13.9 ns): new flops on full leaves far
                                                    away were clocked up to 209 ps after their chain
                                                    neighbours at FF
a6     a new flop joins a leaf within 15 um, or a   30 new leaf buffers; hold +10.0 ps, setup +17.8 ps,
       new leaf buffer beside the nearest leaf's;   no pin over its slew or capacitance limit, on
       a setup pass without sizing after the hold   placement estimates; this is the repair of run eco1-1
       repair
=====  ===========================================  =====================================================

Route
-----

The router's checker over the changed nets' extent, which is the whole die,
held 39.5 GB before it was stopped, as much as a route of the whole design,
so the keeping route runs without it (``ECO_KEEP_CHECKER=0``) and the
sign-off's drc judges the layout.

=====  ===========================================  =====================================================
trial  database                                     result
=====  ===========================================  =====================================================
r1     trial a1 (21,944 changed nets, 133,695       held nets made special in 92 s; 31 GB resident at a
       held), congested placement                   tenth of the first pass; stopped for trial a3's
r2     trial a3 (21,964 changed nets, 133,572       no overflow in the global route (22 s); the router
       held)                                        peaked at 42.8 GB by its own count; violations
                                                    21,432 after the first pass, then 7,081, 6,570,
                                                    1,788, 1,314, 1,065, 917, 820, 807, 796, 744, 730
                                                    and 697 after the fourteenth, most of them M2
                                                    shorts and end-of-line keep-outs at new cells' pins
                                                    under held M2 wires; stopped
=====  ===========================================  =====================================================

From r2 on, a released net whose M2 wire runs over a new cell loses its wire
in the guides' stage and is routed with the changed nets (flow/eco/groute.tcl):
4,584 nets on run eco1-1's database, which then routes 25,513 nets around
129,194 held ones.

Two faults of the route were found on the installed flow's gcd example
(outside the repository) before ECO 1's next route, with the ECO's three
buffers and two resized cells and one router pass a round:

- The splice, written in Tcl, stopped on the third round's wires: the wire
  encoder refuses its four-argument ``addPoint`` from Tcl, and with three
  arguments Tcl calls the overload that takes the extension for a property,
  so a routed point with an extension could not be rebuilt. ECO 1's 25,000
  nets would have met one. The splice now runs in Python
  (flow/eco_keep_splice.py), where the four-argument call works, and the
  check compares every spliced wire with the scratch session's items.
- A round's violations now free their nets for the next round
  (flow/eco/free_violations.tcl, flow/eco/route_rounds.sh). On gcd with one
  pass a round: 42 violations after round 1, 17 after round 2 on the 12
  freed nets, 29 after round 3, where the rounds stop since they did not
  fall; with the default 24 passes the 14 nets route clean in one round.

The Python splice was then tried at the block's scale on full-13's routed
database (release 1.1's route stage), outside the flow: every sixth routed
net, 24,879 nets with 3,271 points with an extension and 46 paths with a
rule, had its wire written as the scratch session writes it and then
destroyed; the splice rebuilt all of them in 13 s, and each decoded to its
original items.

The stage that frees a round's nets (flow/eco/free_violations.tcl) was tried
on full-13's routed database with a made-up router report of three
violations: one naming a net whose name holds escaped brackets, one naming
only an obstruction (freed by its box) and one naming a pin. It freed the two
nets that they name and gave them guides, in 5.5 minutes, most of it the
search by box over every wire. Read as a Tcl list, the first name had lost its
escapes and matched no net, so the sources are now split on blanks. A box
that crosses no wire stops the stage, as it must.

Run eco1-2
----------

eco1-2 ran ``make eco1`` on full-13's build of release 1.1 (main's working
tree from commit 1c31632 on, the Makefile's threads: 8, the router on 12).
Its patch, apply and repair stages gave eco1-1's figures: 13,930 new gates,
11,912 released cells removed, 697 new flops on 60 leaf nets and 30 new leaf
buffers, chains of 2,372 flops (seven on ``core_clk``) and 917 (``fab_clk``),
495 registers with copies in clone_list.txt; setup +17.8 ps and hold
+10.0 ps after the repair on placement estimates. The apply stage's list of
removed cells equals the committed signoff/gossamer_lbt_eco1.frozen.toml.

Checks on the way, each with a copy of signoff/gossamer_lbt_eco1.toml whose
odb is the stage's database (``signoff run --only``, sign-off 1.6d):

- patched.odb (after apply): equiv 6 of 6 items pass (692 s), gatesim 24 of
  24 (2,407 s);
- eco_repaired.odb (after the repair, before the route): frozen 5 of 5
  (pins, pin order, outline, placement, and every listed removal matched),
  with cells added 15,786, removed 11,912, resized 0, moved 0 and nets
  rerouted 16,822 at that point; placement, size and structure pass.

Round 1 of the route freed 4,585 released nets with M2 over a new cell and
routed 25,513 nets around 129,194 held ones: 20,292 violations after the
first pass, then 6,876, 5,654, 276, 41, 6, 2, 2 and 0 after the ninth, in
3,471 s; the router peaked at 42.7 GB resident (44,802,272 kB), with up to
2.9 GB swapped out while the two checks above ran beside it. The splice wrote
25,513 wires, and the check found every held wire unchanged and every routed
net's pins joined.

Extracted, the routed ECO missed: setup -125.2 ps (TNS -52.6 ns) and hold
-8.2 ps at SS, 603 pins over their slew limit at SS and 22 at TT, most of
them inputs on new nets and the scan enables of new flops (up to 435.6 ps
against 320 ps). The patch's nets, routed around the held wires, came out
longer than the repair's placement estimates. The threshold swaps were
stopped, since they mend no slew, and a second repair on the routed ECO's
extracted parasitics was added (flow/eco/retime.tcl, ``make eco1-retime``,
in the folder retime), whose changed nets are routed around every other wire
as in round 1.

Its first try extracted the parasitics in its own session. The extraction
reorders the database's wires into junction and short paths, which the
scripts that keep wires do not read (flow/eco_keep_wires.tcl), and the
guides' stage stopped on the first such wire. The repair now reads the SPEF
that the route stage's report extracted from the same database, which gave
the same slack, and leaves the wires as they are. The wire reader's gap
stays: a routed database that has been through an extraction in a writing
session cannot be routed again around its wires.

The second repair (retime, 1,093 s) read those parasitics and gave setup
+25.2 ps, hold +10.0 ps and no pin over its slew or capacitance limit at any
corner, with the changed nets estimated: 730 cells new, resized or moved
(60 released cells sized back to their released master after the design
repair, 43 after the first setup pass), 1,458 nets changed. Its guides'
stage freed 1,581 held nets with M2 over the new, moved or resized cells,
and the route took 3,268 nets around 152,148 held ones:

- round 1: 11,055 violations after the first pass, then 3,175, 2,528, 358,
  117 and down to 8 after the 24th pass (3,711 s, 40.2 GB resident at the
  peak, no swap);
- round 2: the 10 nets of those violations freed and routed again, 2 left
  after 24 passes: a short on M2 between inputs B2 and C1 of an AO222x2 of
  the patch (``eco1__143457_``), whose two nets this repair had changed, and
  a short on M3 between a changed net and VSS nearby;
- round 3 was stopped: it routed the same three nets around the same held
  wires, and its rounds would have ended on no fewer violations, which fails
  the stage.

The cell's neighbours' M2 wires, routed for the patch with its pins, held,
left the pins no way out once their nets were routed again. Two ways to give
such pins room were tried, each from the second repair on:

- the M2 over every cell with a pin on a net to route freed as over a new
  cell: 7,942 such cells, since the nets of many sinks that the repair
  buffered (scan enables among them) reach far, and 18,947 held nets freed,
  20,634 nets to route. Stopped before its router's first pass: with round
  1's 25,513 nets it would go far past the ECO's target of 26,000 nets
  rerouted, and it would route released nets again for no pin of theirs;
- the held nets whose M2 comes within 0.1 um (about three M2 tracks) of a
  pin of a net to route freed in the repair's session
  (flow/eco/retime.tcl as of commit 31e295c, ``ECO_PIN_ROOM_UM``; the
  list went to retime/reports/pin_room_nets.txt), the guides' stage freeing the M2 over
  new, moved and resized cells as before. Tried first, outside the flow, on
  the first repair's database: 20,929 nets to route with 88,693 pins there
  would have freed 28,631 held nets, in 4 minutes. In the flow it freed
  17,128 held nets near the 9,955 pins of the second repair's 1,687 nets to
  route, far more than the three or so a pin that the first repair's
  database gave: the second repair's nets are those of many sinks, whose
  pins (scan enables, flops' inputs) lie in the densest rows. This is run
  eco1-2's third attempt at the second repair's route; it would reroute
  released nets for no pin of theirs too, and was let run to learn whether
  the rounds then end clean and what it costs in slack and nets rerouted. Its
  router had 26,431 violations after the first pass and 21,747 at 70% of the
  second when it was stopped with the session.

What is open for the next run, from retime/eco_grouted.odb or from the second
repair: the route of the second repair's nets (this attempt, or a narrower
one that frees held wires only where a round's violations stand), then the
threshold swaps, fill, GDS and the ECO's sign-off. The frozen figure for nets
rerouted is not yet known on a routed ECO; with this attempt it would likely
go past the target of 26,000.

Run eco1-3
----------

The build folders of full-13 and eco1-2 were gone with their machine, so
release 1.1 was built again from an empty folder (run full-14, every stage
figure equal to full-12's, 2 h 45 min on this machine), and eco1-3 ran
``make eco1`` on it from commit 4b5e7df (the Makefile's threads: 8, the
routers on 12). That commit changes the second repair's route: every net
that the first route routed loses its wire after the second repair, so that
the patch's nets and the second repair's are routed together around the
released wires alone, as the first route's nets were (flow/eco/retime.tcl;
the first route's rounds list their nets in reports/eco_routed_nets.txt).
The new part of retime.tcl was first tried outside the flow on the installed
flow's gcd example: 20 listed nets lost their wires, and a list that names
no net, a name that is no net of the database, and no list each stopped the
session with its message.

Stage times: synth of the patched RTL 292 s, names 235 s, patch 41 s, apply
178 s, repair 382 s, guides 126 s, route 2,125 s, second repair 411 s, its
guides 108 s, its route 2,232 s.

- Patch, apply and repair gave eco1-2's figures: setup +17.8 ps and hold
  +10.0 ps on placement estimates, no slew or capacitance miss, 2,095 cells
  new, resized or moved and 3,353 nets changed by the repair; the apply
  stage's list of removed cells equals the committed one. The guides' stage
  freed 4,584 released nets with M2 over a new cell.
- Route: 25,513 nets around 129,194 held, 25,757 violations after the first
  pass, then 7,142, 5,840, 295, 41, 6, 2, 2 and 0 after the ninth (1,753 s
  in the router, peak 44,944,948 kB resident, no swap). Extracted: setup
  -125.2 ps (TNS -52.6 ns), hold -8.2 ps, 603 pins over their slew limit at
  SS and 22 at TT, as on eco1-2.
- Second repair, on those parasitics: setup +25.2 ps, hold +10.0 ps, no
  slew or capacitance miss (730 cells new, resized or moved, 1,458 nets
  changed, 60 and 43 released cells sized back), as on eco1-2. Of the
  first route's 25,513 nets, 24,950 still had wires and lost them (the rest
  had lost theirs to the repair); 26,637 nets were then without wires, and
  the guides' stage freed 682 released nets with M2 over a cell that this
  repair added, moved or resized. Global route of the 27,319 nets: no
  overflow.
- Its route: 27,319 nets around 128,097 held, 28,568 violations after the
  first pass, then 7,818, 6,275, 437, 35, 20, 18, 18, 1 and 0 after the
  tenth (1,849 s in the router, peak 45,001,756 kB resident and 155,328 kB
  swapped); the check found every held wire unchanged and every routed
  net's pins joined.
- Extracted, it misses again: setup -118.0 ps (TNS -27.9 ns), hold +4.5 ps,
  141 pins over their slew limit at SS, 15 at TT and 9 at FF. The worst
  slews (up to 462.6 ps against 320 ps) are inputs of the patch's gates
  and the scan enables of its syndrome flops.

So routing the patch's nets again undoes the second repair: the repair
judged the nets that it changed on placement estimates and the rest on the
first route's wires, and a new route of all of them takes new detours
around the released wires, as long as the first route's were. A repair
that holds after the route must judge the changed nets on lengths that the
route will keep: on the guides of a global route that sees the held wires,
or with placement estimates scaled by the detour that the first route
measured. That is the next attempt; it was not run.

The threshold swaps (446 s) moved 2,187 cells to SLVT, 8 barred for hold,
and changed no wire: setup -43.3 ps (TNS -0.12 ns), hold +4.5 ps, 116 pins
over their slew limit at SS, 15 at TT and 9 at FF. Fill and GDS followed,
and the ECO's sign-off ran on the result (below).

Sign-off of eco1-3
------------------

``make eco1-signoff THREADS=15`` ran on the final database from 02:00 to
03:07 (the sign-off command with 13 jobs, the own checks on two threads
beside it). Its lines:

::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  bench        16 of 16 items passed, 90 s
    PASS  placement    4 of 4 items passed, 95 s
    PASS  design       14 of 14 items passed, 109 s
    PASS  coverage     3 of 3 items passed, 166 s
    PASS  gatesim      24 of 24 items passed, 645 s
    PASS  frozen       5 of 5 items passed, 653 s
    PASS  equiv        6 of 6 items passed, 667 s
    PASS  mutants      2 of 2 items passed, 753 s
    PASS  crossings    6 of 6 items passed, 813 s
    PASS  power        4 of 4 items passed, 1271 s
    FAIL  electrical   7 of 13 items passed, 1701 s
    PASS  parasitics   3 of 3 items passed, 1709 s
    FAIL  slack        41 of 42 items passed, 1716 s
    PASS  corners      11 of 11 items passed, 1717 s
    PASS  drc          3 of 3 items passed, 1798 s
    PASS  lvs          7 of 7 items passed, 1931 s
    PASS  rtl          6 of 6 items passed, 1976 s
    PASS  grid         7 of 7 items passed, 2442 s
    PASS  ir           2 of 2 items passed, 2608 s
    PASS  exceptions   3 of 3 items passed, 3074 s
    PASS  clocks       16 of 16 items passed, 3075 s
    PASS  constrained  19 of 19 items passed, 3075 s
    PASS  sdc          21 of 21 items passed, 3075 s
    PASS  macros       15 of 15 items passed, 3216 s
    FAIL  routing      5 of 6 items passed, 3953 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL gossamer_lbt_eco1 (not signed off): 26 passed; failed: routing, slack, electrical, record; not applicable: antenna, rebuilt, levels, faults

The failing items:

::

    fail setup/func/SS: -0.043284 ns (at least 0), u_polar_decoder.pointers[16]$_SDFFCE_PN0P_/QN
      to u_polar_decoder.u_node.g_path[0].g_lane[6].u_pe.b[1]$_SDFF_PP0_/D; 4 of 36566 endpoints
      miss, by 0.1192 ns in all
    fail slew/func/SS: 116 pins over; worst _237713_/A1 0.4626 ns (at most 0.32)
    fail slew/func/TT: 15 pins over; worst _237713_/A1 0.4037 ns (at most 0.32)
    fail slew/func/FF: 9 pins over; worst _237713_/A1 0.3798 ns (at most 0.32)
    (and the same three in the shift mode)
    fail rules/Lef58EolKeepOut/M2: 9 ...: _008907_ and
      inst:eco1_clone237_u_polar_decoder.u_walker.queue[0][2]$_SDFFCE_PN0P_ at 181.982 85.698 um ...
    error run: runs/signoff.csv has no row for gossamer_lbt_eco1: run once with --record, and commit it

frozen's figures (report.json): cells added 16,495, removed 11,912, resized
1,123, moved 0, nets rerouted 38,815. The last misses the ECO's target of
26,000 by far: the route itself rerouted 27,319 nets, so frozen's count
takes in more than the routed nets (the nets that the removed cells drove
are the likely rest; not checked). The router's own count after both
routes was 0, where sign-off's routing check finds 9 M2 end-of-line
keep-out faults at one register copy of the patch.

The own checks on the ECO database, all ended:

::

    check-fanout-bad           pass     15 s
    check-fanout               pass      6 s
    check-slvt-bad             pass     16 s
    check-slvt                 pass      5 s
    check-stage-balance-bad    pass    106 s
    check-stage-balance        pass    131 s
    check-utilization-bad      pass     10 s
    check-utilization          pass      9 s
    scan-shift-bad             pass    342 s
    scan-shift                 pass    369 s
    xcheck-bad                 pass     61 s
    xcheck                     pass     16 s

No record of the ECO's figures is in runs/signoff.csv, since no ECO run has
signed off, so the record check fails: this run was not made with
``SIGNOFF_ARGS=--record``.


The routing check's 9 markers lie at three places, not one (corrected after
the run, from routing/violations.txt): three released nets, held by both
routes, whose M2 wires end in a VIA23 0.027 um short of a new flop
(SDFHx1, LVT, flipped), on the track of the flop's M2 obstruction that
starts 0.016 um inside its edge. The tech LEF's M2 end-of-line keep-out
reaches 0.031 um ahead of a line end; the router, whose session holds such
nets as special wires, does not judge them against cells.

frozen's count of nets rerouted was read against the databases after the
run (a script outside the flow that hashed every net's wire items in
release 1.1's final database and in eco1-3's): 11,719 nets of release 1.1
are gone, 16,495 nets are new and 10,672 kept nets have other wires,
38,886 in all against frozen's 38,815. So frozen counts removed and new
nets as rerouted, and the patch alone, with no released net routed again,
comes to 28,214: the target of 26,000 was set from the 18,400 changed nets,
and no route of this patch can meet it.

Run eco1-4
----------

A third repair on eco1-3's swapped database (commit d1bccaa,
flow/eco/mend.tcl, ``make eco1-mend`` and the stages after it in the
folder mend): the repair of flow/eco/repair.tcl on the swapped database's
extracted parasitics, with only the nets that it changes routed, around
every other wire. The held nets whose M2 came within 0.04 um along the
track of a cell's outline that the ECO placed lost their wires too, for the
end-of-line faults above.

- Its first start, with margins of 30 ps and 30% of slew, was stopped in
  its design repair: it found 677 pins to mend where 116 miss, and buffered
  484 nets, since every net that it does not change is judged on its
  extracted wires. The margins became 10 ps and 10%.
- Repair (472 s): 23 slew faults found at 10%, 32 buffers in 20 nets, 3
  and 5 released cells sized back; setup +10.8 ps and hold +10.0 ps on the
  extracted parasitics with the changed nets estimated, no slew or
  capacitance miss. 221 cells new or resized (220 new buffers, 1 patch
  buffer resized in place), 430 nets changed.
- 817 held nets lost their wires for the end-of-line reach, the three of
  eco1-3's faults among them. Global route of 1,282 nets (110 s): no
  overflow. 35 of them had lost their wires to the repair session's
  incremental global route although the repair left their pins and cells
  as they were: three clock leaves of the decoder and three scan-enable
  nets of up to 87 sinks among them.
- Route (1,297 s): 1,282 nets around 154,354 held, 4,139 violations after
  the first pass, then 586, 393, 31, 16, 14, 14 and 0 after the eighth
  (962 s in the router, peak 39,538,456 kB resident, no swap: the first
  router session of the ECO within the 40 GB bound).
- Extracted: setup -34.5 ps (TNS -0.15 ns), hold +7.4 ps, 94 pins over
  their slew limit at SS, 39 at TT and 21 at FF. The scan enables of the
  syndrome flops, whose net of 87 sinks was one of the 35, rose from 408 to
  459 ps at SS: routed again around every held wire, it came out longer.
  The worst path is eco1-3's (``pointers[16]`` to ``g_path[0]``'s PE
  inputs), through a released OR3x1 that drives 20.6 fF.
- Threshold swaps (486 s): 28 cells, setup -34.5 ps (TNS -0.13 ns), 87
  slew pins at SS, 39 at TT and 21 at FF; fill and GDS (275 s) followed. Its sign-off was not run, since the flow's own reports
  already showed setup and slew missed.

Two causes, each mended for the next run in flow/eco/mend.tcl: the
incremental global route around the repair is left out (the repair judges
its changed nets on placement estimates, and the guides' stage routes every
net without a wire), and the end-of-line reach is measured from the M2 pins
and obstructions of the ECO's cells (0.045 um along the track and 0.0125 um
across it) in place of their outlines.

Run eco1-5
----------

The third repair again from eco1-3's swapped database, from commit 1befe56
(no incremental global route around the repair; the end-of-line reach
measured from the ECO cells' M2 pins and obstructions).

- Repair (591 s): as eco1-4's, setup +10.8 ps and hold +10.0 ps with the
  changed nets estimated, 221 cells new or resized, 430 nets changed; 5
  released cells sized back after the first setup pass.
- The end-of-line reach freed exactly eco1-3's three nets (``_008907_``,
  ``_081415_``, ``_136124_``) among 4,331 M2 pins and obstructions of the
  ECO's cells; 433 nets were without wires. The guides' stage freed 495
  held nets whose M2 runs over the 220 new buffers, and routed 928 nets
  globally with no overflow (138 s).
- Route (1,112 s): 928 nets around 154,708 held, 3,244 violations after the
  first pass, then 433, 266, 17, 4, 4 and 0 after the seventh (798 s in
  the router, peak 30,468,820 kB resident, no swap).
- Extracted: setup -44.1 ps (TNS -0.15 ns), hold +7.5 ps, 87 pins over
  their slew limit at SS, 40 at TT and 26 at FF. The 87 at SS are the 86
  SE pins of one scan-enable leaf, ``scan_en_tree_1_418``, and its output:
  the apply stage had hung new flops and copies on that leaf, a BUFx4 that
  the release built for at most 32 loads, which now drove 86 (113 fF). Its net
  ran over a new buffer, so the guides' stage freed it, and its route
  around every held wire gave 403 ps at the far pins where eco1-3 had 322
  ps on the falling edge. The worst setup path is eco1-3's, unchanged:
  ``pointers[16]`` to a PE input of ``g_path[0]`` through a released OR3x1
  that drives 22.5 fF of wire.
- Threshold swaps (482 s): no cell to swap (the failing paths are SLVT
  already); fill and GDS followed. Its sign-off was not run, since the
  flow's own reports showed setup and slew missed.

Two causes, each mended for the next run in flow/eco/mend.tcl: test-control
leaves with more than one and a half times the tree's fanout are split into
leaves of at most 32 loads, driven from the old leaf's own input net (4
leaves on eco1-3's database: 86, 58, 58 and 49 loads); and every setup pass
runs without sizing, since the first pass's sizing of released cells, taken
back afterwards, leaves placement estimates on their nets.

Run eco1-6
----------

The third repair from commit 107344e (test-control leaves split; setup
passes without sizing), on eco1-3's swapped database. Its first start
stopped at the route: a trial repair outside the flow, run beside it, left
43.2 GB available where the router session asks for 44 GB, and the route
was started again alone.

- Repair (439 s): setup +10.8 ps and hold +10.0 ps with the changed nets
  estimated, no released cell sized back after the setup passes; 224 cells
  new or resized, 444 nets changed. Four scan-enable leaves were split (86,
  58, 58 and 49 loads into leaves of 21 to 29), with 6 new leaves; the
  end-of-line reach freed the same three nets; 461 nets without wires. The
  guides' stage freed 523 held nets with M2 over the new cells and routed
  984 nets globally with no overflow.
- Route (1,170 s): 984 nets around 154,662 held, 3,511 violations after the
  first pass, then 577, 362, 24, 9, 9 and 0 after the seventh (842 s in the
  router, peak 30,642,964 kB resident, no swap).
- Extracted: no pin over its slew or capacitance limit at any corner; hold
  +7.5 ps; setup -34.0 ps (TNS -0.12 ns) on 5 endpoints, all of the family
  of eco1-3's worst path: ``pointers[16]`` through released OR3x1 gates
  that each drive 18 to 22.5 fF of wire to an OA211x2 58 um away, ending
  at PE inputs of ``g_path[0]`` (lanes 5 to 7) and at ``pointers[82]``.
  In release 1.1 the net of one of them held 16.7 fF (+6.4 ps at
  sign-off); the ECO's routes around the held wires made it 22.0 fF.
- Threshold swaps (539 s): no cell to swap; setup -34.0 ps. Fill and GDS
  followed. Its sign-off was not run.

The repair swapped the OA211x2's pins on those paths, which its placement
estimate of the net judged enough; without pin swaps and with estimates at
1.5 times the platform's wire RC (a trial outside the flow; the ECO's
routed nets of 20 um and more carry 1.35 times their half-perimeter
estimate at the median and 1.57 at the 75th percentile), it left the OR3x1
nets alone and still reported +10.8 ps, with 57 slew pins over on its
estimates. So the next run buffers those drivers itself (flow/eco/mend.tcl,
weak drivers): before the repair, each released driver of x1 or weaker
drive on a path within the setup margin, whose net of at most two loads
holds 15 fF or more, gets an SLVT BUFx4 beside it; four such buffers took
the worst slack from -43.3 to -12.2 ps in a session outside the flow on
eco1-3's swapped database.

Run eco1-7
----------

The third repair from commit bfeba21 (weak drivers buffered before the
repair), on eco1-3's swapped database.

- Repair (453 s): 9 paths within 10 ps of setup on the extracted
  parasitics, 4 weak drivers of long nets on them buffered (the released
  OR3x1 gates ``_231960_``, ``_231919_``, ``_231989_`` and ``_231849_``),
  which took the start from -43.3 to -12.1 ps; the repair then gave
  +10.8 ps and hold +10.0 ps with the changed nets estimated, and no slew or
  capacitance miss. 229 cells new or resized, 442 nets changed; the same 4
  scan-enable leaves split into 10 and the same 3 nets freed for the end of
  line; 467 nets without wires. The guides' stage freed 564 held nets with
  M2 over the new cells and routed 1,031 nets globally with no overflow
  (102 s).
- Route (1,279 s): 1,031 nets around 154,624 held, 3,910 violations after
  the first pass, then 638, 434, 42, 25, 25 and 0 after the seventh (880 s
  in the router, peak 31,696,148 kB resident, no swap).
- Extracted: setup -9.8 ps (TNS -0.02 ns), hold +7.5 ps; 6 pins over their
  slew limit at SS, 4 at TT and 3 at FF, all loads of one released net,
  ``_050613_``: a released BUFx2 (SLVT) at (275.8, 52.9) um drives 8 NAND2
  and AO22 inputs 40 to 60 um away (up to 405.9 ps at SS). The guides'
  stage had freed that net because its M2 ran over a new cell, and its
  route around every held wire came out longer; no repair judged it after
  that.

- Threshold swaps (448 s): 17 cells to SLVT on the setup paths, none for
  slew (the net's driver is SLVT already); setup -9.8 ps on one endpoint,
  ``pointers[82]``, through the patch's gates (an AO221x1 behind a BUFx3
  that drives 35.8 fF), which the repair could not widen since its setup
  passes no longer size; the 6 slew pins stay. Fill and GDS (292 s)
  followed.

Sign-off of eco1-7
------------------

``make eco1-signoff THREADS=15`` ran on the final database from 06:39 to
07:35, without ``--record``. Its lines:

::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 47 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  bench        16 of 16 items passed, 96 s
    PASS  design       14 of 14 items passed, 138 s
    PASS  placement    4 of 4 items passed, 238 s
    PASS  coverage     3 of 3 items passed, 238 s
    FAIL  grid         6 of 7 items passed, 419 s
    PASS  frozen       5 of 5 items passed, 744 s
    PASS  equiv        6 of 6 items passed, 749 s
    PASS  gatesim      24 of 24 items passed, 759 s
    PASS  lvs          7 of 7 items passed, 854 s
    PASS  mutants      2 of 2 items passed, 893 s
    PASS  drc          3 of 3 items passed, 964 s
    PASS  crossings    6 of 6 items passed, 1066 s
    PASS  power        4 of 4 items passed, 1363 s
    ERROR ir           0 of 1 items passed, 1363 s
    FAIL  electrical   7 of 13 items passed, 1805 s
    PASS  parasitics   3 of 3 items passed, 1809 s
    FAIL  slack        41 of 42 items passed, 1812 s
    PASS  corners      11 of 11 items passed, 1812 s
    PASS  macros       15 of 15 items passed, 1888 s
    PASS  rtl          6 of 6 items passed, 1909 s
    PASS  exceptions   3 of 3 items passed, 2774 s
    PASS  constrained  19 of 19 items passed, 2774 s
    PASS  clocks       16 of 16 items passed, 2774 s
    PASS  sdc          21 of 21 items passed, 2774 s
    PASS  routing      6 of 6 items passed, 3308 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL gossamer_lbt_eco1 (not signed off): 25 passed; failed: grid, ir, slack, electrical, record; not applicable: antenna, rebuilt, levels, faults

The failing items:

::

    fail pins: 12 supply pins are on no net of their kind (global_connect ties cells that
      were added late): scan_en_tree_1_536_eco1_1/VDD, scan_en_tree_1_536_eco1_1/VSS, ...
    error run (ir): the current of scan_en_tree_1_536_eco1_1, scan_en_tree_1_533_eco1_1,
      scan_en_tree_1_410_eco1_1 and 3 more cannot be counted, since their supply pins are on
      no supply net
    fail slew/func/SS: 6 pins over; worst _228715_/A 0.4059 ns (at most 0.32)
    fail slew/func/TT: 4 pins over; worst _228715_/A 0.361 ns (at most 0.32)
    fail slew/func/FF: 3 pins over; worst _228715_/A 0.3415 ns (at most 0.32)
    (and the same three in the shift mode)
    fail setup/func/SS: -0.009794 ns (at least 0), u_reset_sync.g_copy[7].delay2$_DFF_P_/QN
      to u_polar_decoder.pointers[82]$_SDFFCE_PN0P_/D; 1 of 36566 endpoints miss
    error run (record): runs/signoff.csv has no row for gossamer_lbt_eco1

Against eco1-3's sign-off: routing now passes (0 violations, 0 shorts, 0
of 155,902 nets open; the three end-of-line places are gone), setup went
from -43.3 ps on 4 endpoints to -9.8 ps on 1, and slew from 116, 15 and 9
pins to 6, 4 and 3, all on one net. Hold passes at every corner (+7.5 ps
at FF), and so do clock slew (47.8 ps at TT) and port skew. New failures:
grid and ir, from the six scan-enable leaves that the third repair added:
global_connect skips a dont_touch cell (ODB-0383, seen again in a session
on the final database, where the same cells took VDD and VSS once their
dont_touch was lifted for the call), and the leaves were made dont_touch as
they were created. flow/eco/mend.tcl now connects them first (after this
run). Its repair stage then ran alone, on the same inputs, in a scratch
folder: the same 4 weak drivers, 4 leaves split into 10, 3 nets freed and
467 nets without wires as eco1-7, and the six new leaves on VDD and VSS.
Run eco1-8 (below) then took it to GDS.

frozen's figures: cells added 16,734, removed 11,912, resized 1,140, moved
0, nets rerouted 39,272 (eco1-3: 16,495, 11,912, 1,123, 0 and 38,815). The
own checks all pass, each with its bad-input run: SLVT 14.3% of 154,105
cells; utilization 54.7% at the start and 61.6% at the end; stage spread
157.3 ps against 180.8 ps; worst register fanout 24; scan shift through all
eight chains; the four-state reset.

What is left, for the next run: the nets that the guides' stage frees for
the M2 over new cells are routed again without being judged (one such
released net carries all six slew pins), so a repair must judge them after
they are freed, on estimates scaled to the detours measured above, or the
freeing must spare nets whose drivers cannot be widened; and the setup
passes should size the patch's own cells while leaving released ones alone
(the one setup miss is behind a patch BUFx3). Release 1.2 waits for a
signed-off ECO.

Run eco1-8
----------

``make eco1-gds`` again from commit af29bea (the new leaves connected to
the supplies before they become dont_touch), on the same inputs. Every
figure of the stages equals eco1-7's: 1,031 nets routed with 0 violations
after 7 passes (1,236 s), setup -9.8 ps (TNS -0.02 ns) and 6 slew pins at
SS once routed, 17 cells to SLVT, setup -9.8 ps after the swaps. Only
sign-off's grid check ran on its final database (``signoff run
signoff/gossamer_lbt_eco1.toml --only grid``, SIGNOFF PARTIAL): 7 of 7
items pass, the six new leaves' supply pins among them. The rest of the
sign-off was not run on eco1-8.

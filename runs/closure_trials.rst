Closure trials: placement, routing rules and the router's memory
================================================================

These trials decided the flow of full-5. All of them take full-4's
synthesized netlist (frozen RTL 2c6a95e) so that they compare with full-4
stage by stage. Their floorplan is that of commit b5419a4, with the register
file raised 32 nm so that its pins lie on the M4 tracks.

Placement trials
----------------

full-4's router left 14,142 violations after two passes, 6,300 of them on M2
(end-of-line keep-out 4,065, end-of-line spacing 962, shorts 801) and 2,200 on
M3. They sat where signal pins stand densest, above the LLR RAMs (up to 18.7
pins per um2 of free area in a 20 um bin, against 14 to 16 elsewhere), while
the cell density there was no higher than elsewhere (50 to 62%). A further
1,166 sat at the register file's pins, all 208 of which the router reported
off the track grid (DRT-0418). Three placements from commit 124868f's flow
(four threads):

======  ===================================  =========  ========  ===================
trial   placement                            WNS (ps)   TNS (ns)  movable area (um2)
======  ===================================  =========  ========  ===================
full-4  no padding, adjustment 0.25          -37.6      -1.45     19,602 (1)
x3      no padding, adjustments by layer     -38.3      -2.36     19,602
x2      one site of padding a side           -71.6      -8.11     23,984
x1      as x2, with -routability_driven      -71.6      -8.11     23,984
======  ===================================  =========  ========  ===================

(1) As the placer counts it, with its pin-density adjustment.

x1 and x2 are identical to the last digit: in this OpenROAD the flag changes
nothing, so routability-driven placement is not a lever here. Padding costs
about 33 ps of setup at placement. The cloning stage and the tree made it up,
but after the repair on global-route parasitics trial-5 stood 19.6 ps behind
full-4 (trial-5 below), which the ECO stage has to recover.

trial-5
-------

trial-5 carried x1's placement on with commit 124868f's flow: padding, the
global router's adjustments of 0.50 on M2 and 0.35 on M3, leaf clusters of
25 um, and the router in a session of its own.

===============  ================  ================
stage            full-4            trial-5
===============  ================  ================
cloned           -24.5 ps          -20.7 ps
tree, repaired   -32.7 ps, +5.0    -25.7 ps, +8.2
global route     -445.5 ps (2)     -75.3 ps
repaired         -8.2 ps, +9.8     -27.8 ps, +6.4
pin access       16 min            18 s
router, pass 0   61,678 at 100%    23,198 at 90% (3)
===============  ================  ================

(2) Every endpoint on scan enable, as in full-3.

(3) The router counts violations only at the end of some steps; trial-5 was
stopped at 90% of pass 0 to free the memory for full-5. full-4 ran pass 0 on
six threads in 80 minutes, trial-5 reached 90% on twelve in 26.5 minutes.

No register-file pin was reported off the grid. Padding and the adjustments
cut the first pass's violations to well under half, which is what full-5
keeps. Pin access took 18 s in trial-5 against 16 minutes in full-4, whose
register-file pins were off the grid; the change is not explained further.

The router's memory
-------------------

The router's resident memory in trial-5, read from /proc every 30 s, on
twelve threads with nothing but the layout loaded (3.1 GB before the first
pass):

=====================  ==========
pass 0 progress        memory
=====================  ==========
10%                    15.2 GB
20%                    25.7 GB
60%                    35.3 GB
90%                    41.7 GB (peak 43.1 GB)
=====================  ==========

The memory grows with the pass's progress, not with time. To tell held
allocations from freed memory kept in the allocator's per-thread arenas, the
same pass ran once with ``MALLOC_ARENA_MAX=2``: it held 14.6 GB before 10%,
as much as the default, and pin access took 3 min 49 s instead of 18 s. The
memory is therefore the router's own data, which grows as the pass commits
its work, and not fragmentation. A session without timing libraries saves the
5.7 GB that full-4's route stage held before its first pass. The route stage
needs about 43 GB; ``flow/memory_check.sh`` makes the route and ECO stages
fail before they start unless ``ROUTE_MEMORY_GB`` (43) is available, and the
README says so. A run of the router beside CI or another run will not fit.

Not measured: the end of trial-5's pass 0 and any later pass, so the
convergence of the router with these rules is first seen in full-5.

full-5's restarts
-----------------

full-5 takes the rebalanced lanes and every change above from synthesis. Four
starts stopped early, each on a fault that its log showed:

- The derived outline grew with the lanes' cell area (16,734 against 16,527
  um2) to a core of 335.070 x 152.280 um, over the die-area goal of 52,772
  um2. The floorplan now takes the frozen core, 333.828 x 151.740 um, at 54.4%
  starting utilization.
- With ``scan_en`` timed in one cycle and its tree built only in the tree
  stage, placement's repair met 14,417 failing endpoints at -1,973.6 ps, the
  worst an SE pin (``u_polar_decoder.u_node.read_row[399]``), behind the
  buffer chain that repair_design strings. The tree is now built in placement
  too, before repair_design (651 buffers in 8 levels, 141.8 ps worst slew and
  546.9 ps delay at SS), and after it placement stood at -324.8 ps and, after
  timing repair, -106.4 ps (worst path in the survivor sort, ending on an
  unrepaired INVx1 at 235 ps slew).
- The cloning stage stopped at ODB-0373, since copies joined the tree's
  dont_touch leaf nets; it now lifts the mark for the cloning and sets it again
  before its repair.

The stage balance on the second placed database (parasitics from placement,
before cloning) pointed at the accumulate stage:

===========  =========  ================================
stage        delay      worst path
===========  =========  ================================
scaling      731.1 ps   beat_q[1]
despread     842.3 ps   u_lane0.despread_i[9]
products     531.5 ps   u_lane1.energy_rows[60]
sum          679.6 ps   u_lane3.energy_pair[14]
candidate    688.3 ps   u_lane2.metric_high[11]
accumulate   804.0 ps   lane_metric[73]
threshold1   596.4 ps   u_lane2.scaled_sum[23]
threshold2   672.9 ps   u_lane2.difference_carry
compare      484.6 ps   u_lane2.compare_carry
mask         522.6 ps   mask_outcome[2]
===========  =========  ================================

A fourth start (commit 11b1e52) placed at -47.4 ps (TNS -1.86 ns) and cloned
at -13.0 ps (451 registers, 1,189 copies, chains of 2,331 flops on
``core_clk`` and 917 on ``fab_clk``), and its tree stage stopped at ODB-0362:
the tree built in placement is dont_touch and could not be taken down. The
script now lifts the marks first (commit 74d06d6). The floorplan check on
that start's cloned database passed every item but one: chains of 2,331 and
917 flops, and supply_pins failed on 1,250 pins of the tree's buffers, because
global_connect passes over dont_touch cells. The tree now joins its supply
pins before it marks the buffers (commit 2c1776d), and full-5 starts again from
placement at that commit.

The despread stage shortens with cloning (full-4: 846.9 ps placed, 598.4 ps
routed), so the accumulate stage, which added the lower half's carry into the
upper half, was the one to move. The candidate stage now makes both upper sums
and the accumulate stage selects one (commit 11b1e52).

On the placed database of the fourth start (commit 11b1e52; parasitics from
placement, before cloning), against the second start:

===========  ==============  ==============
stage        second start    11b1e52
===========  ==============  ==============
scaling      731.1 ps        670.7 ps
despread     842.3 ps        735.1 ps
products     531.5 ps        547.8 ps
sum          679.6 ps        642.6 ps
candidate    688.3 ps        611.7 ps
accumulate   804.0 ps        487.2 ps
threshold1   596.4 ps        654.2 ps
threshold2   672.9 ps        615.7 ps
compare      484.6 ps        505.8 ps
mask         522.6 ps        525.2 ps
spread       357.6 ps        247.9 ps
===========  ==============  ==============

Without the despread stage the spread is 183.5 ps, against a limit of
180.8 ps after routing.

full-6: the closure's run to GDS
--------------------------------

full-5's router stopped with the session that started it, and its build
folder did not survive, so full-6 started again from an empty build folder on
a clean checkout of commit 0ddaaac, whose flow up to the router is that of
full-5 (commit 2c1776d): every stage up to global route repeated full-5's
figures to the tenth of a picosecond on the same thread counts (placed -47.4
ps, cloned -13.0 ps, -42.6 ps and hold +9.9 ps after the repair at global
route). The stage times: synthesis 334 s, floorplan 28 s, placement 312 s,
cloning 526 s, tree 581 s, global route 1,711 s.

The router, on twelve threads, converged in eight passes and 3,665 s:

======  ===========  ==================
pass    violations   memory at its end
======  ===========  ==================
0       47,315       41.3 GB
1       7,673        43.3 GB
2       5,290        42.2 GB
3       79           41.6 GB
4       12           41.5 GB
5       8            41.5 GB
6       8            41.5 GB
7       0            41.5 GB
======  ===========  ==================

Its peak was 47.8 GB (``DRT-0267``), on a machine of 48.3 GB; the available
memory read every minute fell below 1 GB during pass 1, and no swap was used.

On parasitics extracted from the routing (the ECO stage's first report), the
routed database stood at -67.5 ps (TNS -4.57 ns), hold -12.5 ps (TNS -36.7
ps, worst ``u_polar_decoder.u_llr_ram0.u_macro/wd_in[117]``) and 54 pins over
the slew limit at SS, none at TT or FF.

The ECO stage, three attempts:

1. The stage as written (repair, legalisation, incremental global route and
   the router in one session) stopped at ``STA-0574``: ``tee`` runs its command
   as a list, so ``$router_iterations`` reached ``detailed_route`` unsubstituted.
   The repair before it, on the worst endpoint alone, took setup from -61.9 to
   -9.0 ps (270 cells resized, 234 of them to a faster threshold) and hold to
   +10.0 ps with 27 buffers.
2. With the command built as a list, the repair over every failing endpoint
   and a 10 ps setup margin reached +10.0 ps setup and +10.0 ps hold on
   estimates (9 buffers, 227 cells resized, 193 hold buffers), and the
   incremental global route stopped at ``GRT-0116`` with 3 overflow on M6 and
   no report. With ``-allow_congestion`` and the router in a session of its
   own on the repaired checkpoint (commit 3676962), the router counted
   2,240,589 violations at 50% of its first pass, at 45.8 GB with no memory
   left, against 47,315 in the route stage's whole first pass. It was stopped:
   it could not finish within the memory, and the count says that it was
   routing against the existing wires rather than around them. The cause was
   not found.
3. The stage now swaps threshold voltages only, on the routed database,
   since the kit's LVT, RVT and SLVT cells share outlines and pin shapes: no
   cell moves and no wire changes. Setup by ``repair_timing -sequence
   vt_swap`` over every failing endpoint: -67.5 to -47.8 ps (TNS -4.57 to
   -0.15 ns, 393 to 19 endpoints, 451 cells swapped, on the swapped nets'
   placement estimates). Hold by swapping cells on failing hold paths to RVT
   where their setup slack allows: none could be, since the 10 endpoints under
   2 ps are SRAM inputs driven by a register with no cell between. Slew misses
   at SS fell from 54 to 37 with the swaps; the stage does not repair them.
   In the resizer's session each swap removed the wires of its cell's nets
   (1,402 nets lost theirs, with or without an open incremental global route,
   and without one the first swap crashed in the global router's callback),
   which the stage's own count of routed nets caught. The timing session now
   writes the swaps to a list, and a session without timing or global routing
   makes them on the routed database (flow/eco_apply.tcl) and checks that no
   cell moved and every routed net keeps its wire.

full-7: the SRAM clocks, the macro power stacks and an ECO that routes
-----------------------------------------------------------------------

full-6's reports named three causes, each fixed in the flow for full-7:

- Every one of the 92 clock pins over the 60 ps slew limit at TT hung on one
  of the four leaf nets that also carried an SRAM clock pin (25 fF each, up
  to 56 um of wire from the leaf buffer): the RE banks' leaf (both banks'
  pins and 30 write-data registers), the register file's (both its clocks),
  and two of the LLR macros'. The macros' own pins stood at 188.7 ps. The
  tree stage now gives each SRAM clock pin a BUFx8 of its own beside the
  pin, fed from the net above the nearest flop's leaf (flow/cts.tcl), so
  that a macro is clocked through one buffer stage, as the leaf's flops are.
- The M5.W.3 markers were the M5 pads of the macros' supply stacks: five
  cuts at 114 nm make a pad 480 nm wide, an even multiple of M5's 24 nm
  minimum width. Four cuts make it 366 nm (flow/pdn.tcl). The database of
  full-6 held 1,336 such pads; the 88 markers came from the 109 windows that
  the deck ran on.
- The ECO stage routes (below).

full-7 started from an empty build folder on a clean checkout of commit
4183ffe. The tree stage ran from commit 1c18394 (a fix to its SRAM buffer
lookup, made before the stage started) and the ECO stage from commit bdd4707
(its scripts only); every earlier stage's inputs are the same at that commit.
Thread counts as full-6: 8, the router 12.

Up to cloning the figures repeat full-6's (placed -47.4 ps, cloned -13.0 ps).
After the tree and its repair: -14.2 ps (TNS -0.39 ns), hold +9.9 ps
(full-6: -18.1 ps, +4.3 ps). Global route: no overflow (M2 59.1%, M3 54.3%
of the capacity left by the adjustments), -100.7 ps and hold -21.0 ps before
its repair, -43.0 ps (TNS -3.07 ns) and hold +10.0 ps after. The router
converged in six passes and 3,087 s at a peak of 46.5 GB:

======  ===========
pass    violations
======  ===========
0       46,429
1       7,746
2       5,268
3       151
4       1
5       0
======  ===========

Stage times: synthesis 290 s, floorplan 22 s, placement 274 s, cloning
383 s, tree 527 s, global route 1,412 s.

On parasitics extracted from the routing (reports/eco.txt): setup -78.7 ps
(TNS -6.40 ns), hold -1.3 ps (one endpoint), 80 pins over the slew limit at
SS, none at TT or FF. Sign-off's clocks check on the routed database
(``signoff run --only clocks``) passed every item: clock slew 43.2 ps at TT at
worst (``u_lane1.product[0]``), none of 17,240 pins over (full-6: 109.1 ps on
92), port skew 32.5 ps on ``core_clk`` at SS against 45.2 ps. The hold miss of
full-6 at ``u_llr_ram0``'s ``wd_in`` is gone with the late macro clock that
caused it.

The ECO stage (flow/eco.tcl and the three scripts after it), four attempts:

1. The first start stopped at once: make had read the Makefile of the run's
   first commit, whose ECO stage still listed flow/eco_apply.tcl.
2. Repair on extracted parasitics, over every failing endpoint, with a 10 ps
   setup margin: setup +10.1 ps and hold +10.0 ps on the changed nets'
   placement estimates, no slew or capacitance miss (817 cells new, resized
   or moved, 1,878 nets to route again). The router was then to route the
   changed nets alone, around the kept wires, with the kept nets' guides
   cleared (with them, on full-6's repaired database, track assignment had
   taken up all 151,121 nets again). It stopped at its memory check: 40 GB
   free, against 43 GB, since a sign-off run of the clocks check still ran
   beside it.
3. Started again alone: the router's memory grew with the kept wires in each
   region, to 42.5 GB at a fifth of its first pass (the route stage: 25.6 GB
   there), and the machine swapped 12 GB and left 90% of its cores idle. It
   was stopped.
4. The router now routes every net again from its guides: the kept nets from
   the global-route stage's, which the route stage followed, and the changed
   nets from a global route of their own in a session without timing (the
   global router on a routed database routes only the nets without wires).

   The repair (the same as attempt 2): 817 cells new, resized or moved,
   1,878 nets to route again, setup +10.1 ps and hold +10.0 ps on the
   changed nets' placement estimates, no slew or capacitance miss. The
   global route of the 1,889 nets without wires took 11 s, with no overflow.
   The router converged in seven passes (46,787 violations after the first,
   then 7,825, 5,361, 122, 1, 1 and 0) in 58 min 50 s on twelve threads, at a
   peak of 47.6 GB without swap; the stage took 4,554 s in all.

   On parasitics extracted again (reports/eco.txt), against the routed
   database: setup -110.8 ps (TNS -1.38 ns, 74 endpoints) against -78.7 ps
   (TNS -6.40 ns); hold +6.4 ps against -1.3 ps; 6 pins over the slew limit
   at SS against 80; capacitance met.

The worse WNS comes from the repair's estimates. The worst path after the
ECO, ``u_polar_decoder.u_node.read_row[391]`` to the ``a[1]`` input of the PE
in ``g_path[7].g_lane[1]``, stood at -0.4 ps on the routed database. The
repair replaced the SLVT ``INVx1`` on it (``_227939_``) with an RVT ``INVx2``,
whose larger input and the rerouted wires raised the load of the
``OA211x2`` before it from 24.5 fF to 30.0 fF (slew 203.6 to 252.4 ps) and the
inverter's own delay from 117.0 to 184.0 ps. The repair had judged that
change on placement estimates for the changed nets, which were short of the
routed wires by more than its 10 ps margin. The clock arrivals at both ends
moved by under 3 ps. Estimating the changed nets from an incremental global
route instead of placement, and a wider setup margin, are the next steps;
neither has been run.

Sign-off of full-7 (runs/signoff_full7.rst) ends SIGNOFF OPEN: 26 checks
pass, among them drc, clocks, routing, lvs and ir, and slack (setup at SS)
and electrical (6 slew pins at SS) fail only on their pending rows. The own
checks pass but the stage balance (183.8 ps against 180.8 ps, as full-6;
read without the wires' parasitics, see full-8 below).

full-8: the ECO again, on full-7's routed database
---------------------------------------------------

full-8 is full-7 to the route stage (its build folder's checkpoints and
stamps from synthesis to the routed database, copied), with the ECO stage of
commit 73779e0 and finish run on it by ``make eco`` and ``make gds`` (8
threads, router on 12). Every stage before the ECO was up to date against
commit 73779e0's inputs, so make ran only the ECO and finish.

What full-7's ECO showed, read on its databases with one corner (SS) loaded,
each on its own extracted SPEF:

- Every one of the 74 failing endpoints after the ECO had a changed cell on
  its worst path, and the paths that lost most had SLVT cells sized up into
  other flavours: ``INVx1`` SLVT to ``INVx2`` RVT (-10.4 to -110.8 ps),
  ``NAND2x1`` SLVT to ``NAND2x2`` RVT, ``BUFx2`` SLVT to ``BUFx3`` LVT.
  The resizer chose them on the changed nets' placement estimates; at SS
  these flavours are slower, and the routed loads were larger.
- The stage-balance check had read every routed database without its wires:
  ``extract_parasitics`` alone leaves the timing graph unannotated. With the
  extraction written to a SPEF and read back (commit f1e40e1), full-7's final
  database gives 492.7 to 716.5 ps, spread 223.8 ps, not 183.8 ps. The
  longest stages are despread (716.5 ps) and scaling (674.7 ps), the
  shortest compare (492.7 ps).

The changes of commit 73779e0:

- Cells that the ECO's setup repair adds or resizes come from the SLVT
  library alone (RVT and LVT are dont_use for that step).
- Setup margin 25 ps (was 10), slew and capacitance margins 20% (were 15%).
- The stages longer than the shortest plus a fifth of the period get a
  maximum delay without clock latency, for the repair's session only, so
  that the repair shortens them (flow/pipeline_stages.tcl holds the stage
  list, shared with the check).
- Changed nets estimated from their incremental global routes were tried
  first, on a copy of full-7's routed database: the resizer stopped with
  RSZ-0074 in repair_design, and again in rebuffering when only repair_timing
  used them, on nets that the global router had no route for (it leaves nets
  with wires alone). Placement estimates stay.

The ECO stage took 4,108 s. Repair: repair_design 675 buffers in 400 nets
and 28 cells resized; the stage exceptions on scaling (673.6 ps) and
despread (713.5 ps), both to 670.3 ps; setup repair over 726 endpoints, 111
cells sized up, 429 buffers (55 to split loads), 144 pin swaps, ending
after 1,200 moves with 15 endpoints still under the margin (the worst of
them a shortened despread register at +14.1 ps); 212 hold buffers. In all
1,444 cells new, resized or moved and 2,742 nets to route again. The router
converged in eight passes (47,622 violations after the first, then 7,855,
5,229, 140, 19, 1, 1 and 0) in 49 min 8 s on twelve threads, peak 47.8 GB,
no swap.

==========================  ===========  ===========  ===========
figure (reports/eco.txt)    routed       repaired     ECO routed
==========================  ===========  ===========  ===========
core_clk setup WNS, SS      -78.7 ps     +20.4 ps     -94.2 ps
core_clk setup TNS          -6.40 ns     0            -1.47 ns
hold WNS, worst corner      -1.3 ps      +10.0 ps     +7.0 ps
slew misses at SS           80           0            2
stage spread                224.0 ps     154.5 ps     156.2 ps
==========================  ===========  ===========  ===========

The repaired column is on placement estimates for the changed nets. The
stages after the ECO's route (reports/eco_stages.txt): scaling 641.4 ps,
despread 646.2 ps, compare 490.0 ps, mask 514.3 ps; the stage-balance check
on the final database passes at 156.2 ps.

Setup is still open. The 51 failing endpoints are PE inputs of
``g_path[0]`` (and a few of paths 1, 5, 6 and 7) behind the survivor
pointers, and each worst path has a changed cell on it. The worst,
``pointers[22]`` to the ``b[5]`` input of the PE in ``g_path[0].g_lane[3]``,
was -59.6 ps on the routed database (from ``pointers[13]``). The repair
sized two SLVT buffers on it up (``BUFx2`` to ``BUFx3``, 56.2 to 49.6 ps at
``_231708_``), but the rerouted wires of nets that the repair left alone
grew: the RVT ``OR3x1`` ``_232171_`` drove 9.5 fF before and 15.2 fF after
(96.4 to 118.8 ps), and the slower slew took the ``OA211x2`` after it from
92.5 to 117.0 ps. The whole design is routed again, so every net's wire may
change, and on a path of ten nets that moved this one by tens of
picoseconds. Placement estimates of wire capacitance, against the
extraction, on 1,112 sampled nets of the final database: ratio of sums
1.07, median 0.98, deciles 0.67 to 1.25; the estimate has no bias, so the
loss comes from the reroute's spread and not from a scale.

Sign-off of full-8 (runs/signoff_full8.rst) ends SIGNOFF OPEN: 26 checks
pass, and slack (-94.2 ps, 51 endpoints) and electrical (2 slew pins at SS,
0.3207 and 0.3200 ns against 0.32) fail only on their pending rows. All 16
own checks pass, the stage balance at 156.2 ps among them.

The stage balance is closed at its cause in the layout, the longest stages'
delays, by the third attempt (after full-3's pipeline and the lane
rebalance of commits 3abeb8c, f58d938 and 11b1e52). Setup after the ECO has
now been missed by three well-founded ECO attempts (full-6's threshold
swaps, full-7's and full-8's repair with a whole-design reroute), and the
record above names the cause: the reroute moves the wires of nets that the
repair left alone. A route of the changed nets alone that keeps every other
wire, within the machine's memory, is the step that this record points to.

full-9: a wider ECO margin (trial)
----------------------------------

full-9 ran the ECO stage of commit 6b09278 on a copy of full-8's checkpoints
to the routed database with ``ECO_SETUP_MARGIN=60`` and
``ECO_SLEW_MARGIN=30``, to see whether a margin wider than the reroute's
spread would hold the repaired paths. The stage took 5,744 s. The repair
reached only +4.3 ps on its estimates (645 endpoints still under the margin)
and changed 2,832 cells and 5,533 nets, twice full-8's; repair_design
inserted 1,452 buffers in 793 nets. The router converged in six passes
(47,000 violations after the first, then 7,865, 5,575, 155, 4 and 0) in 53
minutes, peak 47.7 GB. On the extracted ECO database (reports/eco.txt):
setup -105.9 ps (TNS -1.29 ns), hold +6.2 ps, 55 slew misses at SS and 4 at
TT, and a stage spread of 181.6 ps against 180.8 ps. Every figure but TNS
is worse than full-8's: the wider margin changed more nets, and more
rerouted wires moved. The margin stays at 25 ps and 20%; full-9 was neither
finished nor signed off.

full-10: threshold swaps on the ECO's routed database
-----------------------------------------------------

full-10 is full-8 up to the ECO's routed database (``eco.odb``, made by the
ECO stage of commit 73779e0), with a second ECO round and the finish stage
of commit 44438a3 run on it: ``make -o eco signoff``, so that make took the
ECO's checkpoint as it stood (the ECO scripts of commit 6b09278 and later
differ from 73779e0's only by the make variables for the margins, at the
same values, and a higher cap on repair moves that full-8's repair did not
reach).

The cause that full-8's record names, the reroute's spread, leaves the
routed paths with cells that the repair never looked at: full-8's 51
failing paths held 248 RVT and LVT cells, about half of the 22 cells on
each. The kit's LVT, RVT and SLVT cells share outlines and pin shapes, so a
swap to SLVT on the routed database moves no cell and changes no wire, and
the parasitics extracted from the routing stay exact. A check on full-8's
worst path showed that ``replace_cell`` keeps a net's extracted parasitics
(the swapped NOR2's output net kept its 0.371 fF of wire) and that the path
gained 7.9 ps from that one swap. full-6's ECO had swapped thresholds too,
from the routed database before any repair, and reached -47.8 ps on
placement estimates for the swapped nets; here the swaps come after the
repair and its route, on extracted parasitics throughout.

The stage (flow/eco_swap.tcl, flow/eco_apply.tcl, flow/eco_swap_report.tcl)
swaps each cell of every path under +10 ps at any corner, and the driver of
each pin over its slew limit, to its SLVT twin, and takes back every swap
that brings a hold path under +5 ps at any corner; the flow's constraints
leave ``scan_en`` and ``test_mode`` free, so shift paths count. Three
attempts on the same checkpoint:

1. The first found no cell: a register's name in the database has its
   brackets escaped, so the lookup by the timer's name missed every
   launching register, and no path's cells were collected. The swap list was
   a single slew swap. The stage now takes the database cell from the
   timer's.
2. With that fixed, and registers left out (the repair's dont-use list bars
   SLVT flops), 279 swaps took setup from -94.2 to -19.6 ps (TNS -1.468 to
   -0.052 ns) and cleared both slew misses. 12 endpoints stayed under the
   target with every cell between their registers already SLVT: four PE
   inputs behind ``pointers[22]``, an LVT ``SDFHx2`` with 92.8 ps from clock
   to output at SS, whose clock arrives 70 ps after the capture clock, and
   eight copies of ``_264109_``, RVT ``SDFHx2`` capture registers with 45 ps
   of setup time behind a 219 ps input slew.
3. Registers on those paths may now take SLVT too, checked against hold like
   every swap.

Attempt 3, the stage as committed (680 s on eight threads):

================================  ===========  ===========  ===========
figure (reports/eco_swap.txt)     ECO routed   swaps        extracted
                                                            again
================================  ===========  ===========  ===========
core_clk setup WNS, worst corner  -94.2 ps     +6.4 ps      +6.4 ps
core_clk setup TNS                -1.468 ns    0            0
hold WNS, worst corner            +7.0 ps      +5.6 ps      +5.6 ps
slew misses (SS, TT, FF)          2, 0, 0      0, 0, 0      0, 0, 0
SLVT share                        12.8%        13.1%        13.1%
stage spread                      156.2 ps     n/a          156.2 ps
================================  ===========  ===========  ===========

Swaps: 358 in the first round (67 endpoints under +10 ps), then one each in
the next two, and none in the fourth, where one endpoint stayed under the
target with nothing left to swap; no swap was taken back for hold, and
none was needed for slew. In all 360 cells changed flavour, and all 150,600
routed nets kept their wires (the apply session counts them). The swaps
column is the swap session's own timing on the extraction that it started
from; the last column is a new extraction of the swapped database.

The finish stage then ran on the swapped database, and its sign-off
(runs/signoff_full10.rst) ends SIGNOFF PASS, 28 checks passed: setup +6.4 ps
at SS (the same path as the swap session's worst), hold +5.6 ps at FF on a
scan shift path between two PE registers, no pin over its slew or
capacitance limit at any corner, and every other check as in full-8. All 16
own checks pass.

Closure came from the second ECO round, not from routing the changed nets
alone: the repair with a whole-design reroute brought TNS from -6.40 to
-1.47 ns, and the swaps, which the reroute cannot move, took the rest on
exact parasitics. The route of the changed nets alone around the kept wires
(the step that full-8's record pointed to) was not tried. The swap stage
depends on paths that still hold RVT or LVT cells: the margin left is 6.4 ps,
and a path made wholly of SLVT cells would need resizing and a route again.

full-11: the ECO stage rebuilt with the committed scripts
----------------------------------------------------------

full-10 took full-8's ECO checkpoint with ``make -o eco``, because the ECO's
stamp no longer matched the scripts of commit 6b09278 and later. full-11
checks that the committed flow builds the same checkpoint: ``make gds
THREADS=8`` on a checkout of commit 3afbe6a, in a build folder holding
full-8's checkpoints up to the routed database. make found every stage up to
the route up to date and ran the ECO (4,626 s; the repair again changed
1,444 cells and 2,742 nets, and the router again counted 47,622 violations
after its first pass, peak 47.7 GB), the swap stage (740 s) and finish (353
s). The figures of reports/eco.txt and reports/eco_swap.txt equal full-8's
and full-10's line for line; ``eco.odb`` equals full-8's byte for byte, the
swap list and ``eco_swapped.odb`` and ``final.odb`` equal full-10's, and
``final.gds`` differs only in the dates of its BGNLIB record and of 239
BGNSTR records (its 25,565,602 records compared one by one). full-11 was
not signed off again, since its final database is full-10's.

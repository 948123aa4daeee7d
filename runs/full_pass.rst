First full pass
===============

Three runs took the full design past the clock tree. full-1 was built from
commit 6628234 without setup repair, to reach the tree and the router
quickly. full-2 was built from commit 92adfb1 (the RTL of commit dbc18f2, with
the reset copies) with bounded setup repair at placement and after the tree.
full-3 was built from the decoder pipelining of commit 2c6a95e, which became
the frozen RTL, and is the run taken to GDS. Thread counts were pinned (8, 6
and 4).

Reset distribution
------------------

After full-1's clock tree the worst paths were not in the datapath. The single
last stage of the reset synchroniser drove every synchronous reset and the
five clock-gate enables through one buffer tree, and each gate's enable is
checked against the gate's early clock pin. From full-1's
reports/cts_setup.txt and cts_skew.txt::

   Startpoint: u_reset_sync.delay2  Endpoint: u_decoder_gate.u_icg/ENA   -873.0 ps
   Startpoint: u_reset_sync.delay2  Endpoint: u_lane_gate0.u_icg/ENA     about -740 ps
    489.18 source latency u_core_control.decoder_clock_on$_SDFFE_PP0P_/CLK ^
   -182.30 target latency u_decoder_gate.u_icg/CLK ^
    320.68 setup skew

The test-mode bypass (``test_mode ? ~core_rst_n : delay2``) drove the same
tree from the port, about 1,650 ps through 20 buffers against the 904.2 ps
bound that both SDCs then gave ``core_rst_n``.

Fixes, in the RTL (commit dbc18f2) and the constraints (commit ec30348):

- The last reset stage is built thirteen times from the same input, one copy
  for each group of units and one for each gate enable, each with its own
  test-mode multiplexer. Yosys merges equal registers, so each copy is its own
  register with a kept output; a synthesis of the synchroniser alone showed
  five flops for four copies before the full run.
- The one-period bound on ``core_rst_n`` now ends at the synchroniser's set
  pins. In test mode the tester holds the reset over whole shift cycles, so
  the bypass has half the 10 ns shift period.

============================  ===============  ===============
core_clk, SS, after the tree  full-1           full-2
============================  ===============  ===============
setup WNS                     -873.0 ps        -309.0 ps
setup TNS                     -2,699.4 ns      -662.0 ns
hold WNS after repair         +5.4 ps          +5.0 ps
worst endpoint                decoder gate     decoder operand
                              enable (reset)   (channel LLR)
cells after the tree          149,495          149,481
SLVT share                    13.3%            16.0%
============================  ===============  ===============

full-2 also had setup repair, bounded to 400 moves on the worst endpoint, at
placement (-550.7 to -329.8 ps) and after the tree (-366.9 to -309.0 ps).
full-1 had none, so part of the difference is repair and not the reset fix.
The reset paths no longer appear among the worst endpoints of full-2.

Decoder channel LLRs
--------------------

With the reset paths gone, full-2's worst endpoints after the tree were all
in the decoder, and every group started at the channel LLRs. From full-2's
reports/cts_setup.txt::

   Startpoint: u_polar_decoder.u_node.g_channel[0].channel_pick4[1]
   Endpoint:   u_polar_decoder.u_node.operand[1][301]       -309.03 ps
   Endpoint:   u_polar_decoder.ram_write_data[932]          -306.90 ps

The channel LLRs were converted (sat6), picked and spread to all 64 PEs, and
joined the PE inputs in M4, so the PE started about 550 ps into the cycle.
Commit 9097366 moves them into the operand register in M3, with the
demapper's macro taking the decoder's read request straight from the
decoder's request flops so that the word is registered a cycle earlier.
Commit 2c6a95e keeps the crossbar's parent-level and own-slot selects per
path. The decode cycle count is unchanged (1,476), and the bench, coverage and
mutant checks pass on the result. The worst endpoint of each register group,
from the placed databases (before setup repair for full-2; after it for
full-3):

========================================  ==========  ==========
group                                     full-2      full-3
========================================  ==========  ==========
u_polar_decoder.u_node.operand            -550.7      (2)
u_polar_decoder.ram_write_data            -520.6      -18.5
u_polar_decoder.u_node.level_llr          -515.9      -14.7
u_polar_decoder.u_node.penalty_source     -487.5      met
u_polar_decoder.pair_llr1_zero            -475.9      met
worst endpoint of the design              -550.7      -37.6 (1)
========================================  ==========  ==========

(1) u_polar_decoder.u_node.g_path[0].g_lane[2].u_pe.a, after 400 repair
moves. full-2 after the same repair: -329.8 ps.

(2) The operand registers are now named after the PE ports they drive
(u_pe.a, u_pe.b), which lead the list.

After the tree full-3 stands at -30.7 ps (TNS -64.8 ps, three failing
endpoints in the builder's code-type registers and one PE operand) with hold
at +6.1 ps after repair.

Routing
-------

full-1's global route had no overflow (M2 at 49.8%, M3 at 54.5% of the derated
tracks, 1,491,582 um of wire, 1,328,759 vias). Its detailed route on eight
threads grew to 42.6 GB in the first pass, which had reached 60% with 44,160
violations, and the kernel stopped it for want of memory. The route stage now
runs on six threads and, by default, the router's passes 0 and 1.

full-3's global route left the design at -378.9 ps and hold at -10.7 ps by the
route stage's own report, but every endpoint in that report is a scan-enable
pin. The flow leaves ``scan_en`` free with a four-cycle multicycle, and
repair_design had strung its 15,000 loads on a chain of 37 buffers that
reaches 4,360 ps at global-route parasitics. Sign-off holds ``scan_en`` by case
analysis in both modes, so it does not time this chain, and the flow's own
slack figure at global route says nothing about the functional paths. From a
report on full-3's grouted.odb::

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_polar_decoder.u_builder.mask_word[13]$_SDFFE_PP0P_/SE   -379.62 ps
       37 buffers (BUFx16f and BUFx24), 41 to 96 loads each

Its detailed route on six threads grew the same way as full-1's (38.7 GB at
30% of the first pass against 38.8 GB on eight threads), so the thread count
is not what sets the router's memory at this size. A 24 GB swap file was added
to the machine during the run, and the first pass ended after 72.7 minutes at
a peak of 47.8 GB with 97,924 violations. The second pass (pass 1) took
77.6 minutes and left 35,651 violations; the route stage took 10,497 s in all.
The routed database keeps those violations, so the layout checks of the
sign-off run are expected to fail on them.

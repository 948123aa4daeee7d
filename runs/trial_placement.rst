Trial placement of the full design
==================================

The first synthesis of the whole RTL gave far more logic than the plan's
estimate, and the placed slow-corner slack missed the target by about two thirds of
a period.

Size
----

=====================  ============  ==============
figure                 plan          trial-1
=====================  ============  ==============
synthesized cells      about 50,000  158,343
of which buffers                     20,438
flops                                15,812
cell area              8,000 um2     18,524 um2
core at 54%            277 x 126 um  345.8 x 157.1 um
placed cells                         161,056
SLVT share                           15.5%
=====================  ============  ==============

The four DMRS lanes alone take about 28,800 cells (accumulators, bundle sums
and the pipelined multiplies of each lane), the demapper about 8,700, and the
decoder most of the rest. ``PE_PER_PATH`` stayed at 8. Synthesized alone,
the decoder gives:

====  ===========  ======  ==================================
P     cells        flops   worst-case cycles (N = 512, K = 152)
====  ===========  ======  ==================================
4     42,011       4,874   2,155
8     60,011       7,310   1,476
16    90,613 (1)   --      1,176
====  ===========  ======  ==================================

(1) generic gates: the mapped run ran out of memory in Yosys's share pass.

At 4 the decoder takes 2,155 cycles, which the requirements accept at that
setting (about 2,150). 8 is the planned value and meets the 1,750-cycle bound.
Placed counts at each value have not been made.

Slack
-----

From build/gossamer_lbt/reports/place.txt of trial-1::

   global placement and scan chains
     core_clk setup wns -119607.5 ps tns -1278458001.9 ps   hold wns     29.3 ps
   repair_design and legalisation
     core_clk setup wns   -652.4 ps tns -2219108.4 ps   hold wns     29.5 ps
   repair_timing and detailed placement
     core_clk setup wns   -648.8 ps tns -1958405.0 ps   hold wns     29.5 ps
     fab_clk  setup wns    673.3 ps tns        0.0 ps   hold wns     39.6 ps
   core_clk wns -648.8 ps against a target of -45.0 ps: missed

Worst endpoints by register group (worst slack, failing endpoints), read from
the trial-1 database with the SS libraries::

   -648.8   768 u_polar_decoder.ram_write_data
   -608.6  1440 u_polar_decoder.u_node.level_llr
   -547.2    47 u_polar_decoder.pair_llr1_one
   -527.5   369 u_polar_decoder.u_node.penalty_source
   -419.3   223 u_polar_decoder.u_node.operand
   -410.2     2 u_lane2.despread_bundle
   -377.8     1 u_lane3.energy_term
   -363.7     1 u_re_buffer.address
   -359.4     8 u_demapper.merge_data

The worst path starts at the decoder's node-control register
``u_node.kind4`` and reaches the LLR macro write data at 1,504 ps against
855 ps. About 550 ps of it is a chain of seven BUFx2 cells, each driving ten
loads, that repair left on the control fanout; the rest is the PE result
selection. The lanes miss on the despread and energy stages, which met with
LVT in the unit synthesis but not with the placed mix of RVT.

Two paths in the flow's own timing were not functional: ``scan_en`` and
``core_rst_n`` (through the ``test_mode`` reset bypass) reached thousands of
flops under a one-period bound, because the flow leaves the test inputs free.
The flow now gives them a four-cycle multicycle in its own variant of the SDC;
sign-off holds them by case analysis.

What was tried
--------------

- trial-2 removed the synthesis buffers at the floorplan so that repair could
  rebuild the control fanout as trees. Slack after ``repair_design`` fell to
  -1,083.3 ps, so the step was taken out again.
- trial-1c cloned every register whose sinks, counted through buffers, exceeded
  24 (543 registers, 1,265 copies, 3,662 buffers removed). Fanout then met the
  24-sink target, but the worst slack moved from -648.8 to -673.2 ps, since the
  copies' inputs were buffered again and timing was not repaired after it.

What follows
------------

- The decoder's node engine needs another pipeline stage between the
  node-control registers and the PE result selection, and its control
  registers cloned per macro quadrant ahead of repair.
- The lanes' despread and energy stages need to be split or mapped to LVT.
- ``PE_PER_PATH`` has to be chosen from placed counts at 4 and 8 against the
  1,750-cycle goal (the decoder takes 1,476 cycles at 8).
- The outline must be redrawn for the real cell area: the RE banks over the
  demapper's macro do not fit the core's height, so every macro now stands on
  the south edge and the demapper's channel came out 84 to 97 um wide.

Not checked in these runs: routing (no global route), IR drop, the floorplan
check on the real design's database, and equivalence after the scan swap.

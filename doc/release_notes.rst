Gossamer-LBT release 1.2
========================

Release 1.2 is the block as the flow builds it from the commit that adds
this section (the repository holds no tags; releases are named by commit).
It differs from release 1.1 in three ways, each in the README's status: the
decoder takes DCI 2_0 as the NR standard codes it (the polar sequence and CRC
interleaving), a COMMIT in the fabric cycle after another is refused and
flagged, and the RB mask is registered once.

Its figures come from two runs of the same sources:

- full-16 (runs/full16.rst): ``make gds`` from an empty build folder on
  commit cb82a79, then ``make signoff THREADS=15 SIGNOFF_ARGS=--record``,
  ``make handoff`` and ``signoff run --release`` on the same build.
- full-17 (runs/full17.rst): ``make gds`` from an empty build folder on a
  clean clone of commit cb0e643. Its ``final.def`` and ``final.v`` equal
  full-16's byte for byte, its ``final.gds`` equals full-16's in every record
  but the dates, and every stage report equals full-16's line for line.

No sign-off run has been made on full-17's own build. The sign-off runs of
full-16 judge the layout that both runs build. Later commits than cb82a79
changed no input of any stage up to GDS, nor the RTL, testbench, vectors,
constraints or sign-off configuration. They changed the documents, the run
records, runs/signoff.csv (full-16's figures) and signoff/pending (two rows
met), and they added the formal proofs.

Verdict
-------

The block is **signed off**. full-16's sign-off run ends SIGNOFF PASS (28
checks pass, 6 not applicable, record among them since ``--record`` wrote
the figures), and all 15 own checks pass. ``signoff run --release`` on the
same build ends SIGNOFF PASS on the release bars (29 checks pass, record
among them; 5 not applicable). Setup is +11.1 ps at SS and hold +5.6 ps at
FF, no pin is over its slew or capacitance limit at any corner, clock slew
is 55.7 ps at TT against 60 ps, and the static drop is 1.06% on VDD and
0.99% on VSS. The start utilization is 54.7%.

Views
-----

``make handoff`` builds the views listed for release 1.1 below, from the
finish stage's database, each read back once (the integration notes,
section Views). They were built on full-16, and the SDC read-back in plain
OpenSTA gives sign-off's worst slacks (+11.11 ps setup at SS, +5.59 ps hold
at FF).

Open items
----------

Each of the first three has its figure and cause in signoff/pending.

- Cell count: 148,487 logic cells after routing, against the requirements'
  estimate of about 50,000.
- Router memory: the route stage's router peaked at 41.1 GB resident and the
  ECO's at 42.5 GB on full-16 (41.2 and 42.6 GB on full-17), against 40 GB.
  Both fit a 48 GB machine without swap.
- The flow's own SDC gives ``test_mode`` a four-cycle multicycle, which the
  testbench's protocol check stands behind.
- The specification's open items: the RNTI check is weaker than 24 bits
  (the interface notes, DCI coding, give the cases), and the polar sequence
  and interleaving tables have no second source written independently of
  py3gpp.
- Survivors of the mutant draws that no proof covers: the path list's
  ``decisions`` guard, the code parameters' constant and the rb_mapper
  select (the verification note, Surviving mutants).
- The setup margin at sign-off is 11.1 ps and the clock slew's 4.3 ps.

Gossamer-LBT release 1.1
========================

Release 1.1 (commit 36212f2; the repository holds no tag for it) is the
block as the flow builds it from that commit, signed off. Later sources
differ from it (the README's status).
Its figures come from one run, full-12: ``make signoff`` from an empty build
folder on a clean checkout of commit 36212f2, then ``make handoff`` on the
same build and ``signoff run --release`` (runs/release_1_1.rst). Later
commits changed no input of any stage up to GDS: before the hand-off, that
checkout was brought to the hand-off SDC's commit, and make found every
stage up to GDS up to date by content. They changed the documents, the
hand-off SDC's scripts, the ECO 1 files and signoff/pending's own rows. The README's
targets table gives them against the requirements.

Verdict
-------

The block is **signed off**. full-12's sign-off run ends SIGNOFF PASS
(29 checks pass, record among them, and 5 are not applicable), and all 16 own checks pass. Setup is +6.4 ps at SS and hold
+5.6 ps at FF, no pin is over its slew or capacitance limit at any corner,
clock slew is 43.0 ps at TT, and the static drop is 1.05% on VDD and 0.97% on
VSS. Sign-off's record check finds full-12's figures within 2% of full-10's.
``signoff run --release`` on the same build, with its own output folder, ends
SIGNOFF PASS on the release bars (29 checks pass, 5 not applicable).

full-12 builds byte for byte the databases of the runs that first closed the
block: its synthesis and routed database are full-7's, its ECO database is
full-8's, and its sign-off figures are full-10's.

Views
-----

``make handoff`` builds them in ``$(BUILD_DIR)/handoff`` from the finish
stage's database, each read back once by the tool that uses it (the
integration notes, section Views):

- ``gossamer_lbt.gds``: the layout with the flow's fill, decap and tap cells;
  the eight macros are empty cells, since the kit's SRAM views have no layout.
- ``gossamer_lbt.lvs.v`` (supply pins and physical cells) and
  ``gossamer_lbt.v`` (for simulation and timing).
- ``gossamer_lbt.lef``: the abstract, with signal pins on their layers and
  edges, VDD and VSS on M8 and M9, and obstructions over M1 to M7.
- ``gossamer_lbt_SS.lib``, ``gossamer_lbt_TT.lib``, ``gossamer_lbt_FF.lib``:
  timing models from the routed block, one session a corner.
- ``gossamer_lbt.spef``: parasitics extracted from the routing.
- ``func_SS.sdc`` to ``shift_FF.sdc``: one file a mode and corner, with the
  port budgets written as numbers against each clock's reference pin, so that
  they read in a plain OpenSTA session without the sign-off command's helper.
  Read back on full-12's netlist and SPEF, they give sign-off's worst setup and
  hold slack in both modes at SS and FF.
- ``pin_order.txt`` and ``clone_list.txt``: the north pin order and every
  cloned register with its copies and their sinks.

Figures that rest on the kit's SRAM and register-file views, which have
typical timing only, are estimates.

Open items
----------

None is a check of the sign-off command. Each has its figure and cause in
signoff/pending.

- Cell count: 149,283 logic cells after routing against the requirements'
  estimate of about 50,000.
- Router memory: the route stage's router peaked at 41.3 GB resident and the
  ECO's at 42.7 GB, against 40 GB (runs/router_memory.rst). Both fit a 48 GB
  machine without swap.
- Setup after placement: -47.4 ps against the plan's bound of -45 ps for the
  trial netlist, which the requirements do not set.
- The flow's own SDC gives ``test_mode`` a four-cycle multicycle, which the
  testbench's protocol check stands behind.
- The specification's own open items: the frozen set uses the
  polarization-weight order, not the standard's polar sequence, and the
  payload has no CRC interleaver. ECO 1 (eco/eco1) is the fix, and it is not
  part of this release.
- The setup margin at sign-off is 6.4 ps.

Gossamer-LBT release 1.0
========================

Release 1.0 is the block as the flow builds it from this commit: the RTL,
its testbench and model, the constraints for ``func`` and ``shift``, the flow
from synthesis to GDS, the sign-off configuration and the hand-off views.
Its figures come from run full-6 (an empty build folder on a clean checkout
of commit 0ddaaac, whose stages up to global route are those of this commit,
with the ECO stage of commit 5a595d1), recorded in runs/README.rst,
runs/closure_trials.rst and runs/signoff_full6.rst, and in the README's
targets table.

Verdict
-------

The block is **not signed off**. ``make signoff`` on full-6 ended SIGNOFF
FAIL. Routing (0 router violations), LVS, static IR drop (VDD 1.01%, VSS
0.97%), timing constraints, crossings, equivalence, the testbench on the RTL
and both netlists, coverage (99.47% of lines, 98.40% of branches) and mutants
pass. The scan-shift simulation passes through all eight chains, and every
register drives at most 24 sinks.

Views
-----

``make handoff`` builds them in ``$(BUILD_DIR)/handoff`` from the finish
stage's database, each read back once by the tool that uses it (the
integration notes, section Views):

- ``gossamer_lbt.gds``: the layout with the flow's fill, decap and tap cells;
  the eight macros are empty cells, since the kit's SRAM views have no layout.
- ``gossamer_lbt.lvs.v`` (supply pins and physical cells) and
  ``gossamer_lbt.v`` (for simulation and timing).
- ``gossamer_lbt.lef``: the abstract, with signal pins on their layers and
  edges, VDD and VSS on M8 and M9, and obstructions over M1 to M7.
- ``gossamer_lbt_SS.lib``, ``gossamer_lbt_TT.lib``, ``gossamer_lbt_FF.lib``:
  timing models from the routed block, one session a corner.
- ``gossamer_lbt.spef``: parasitics extracted from the routing.
- ``func.sdc`` and ``shift.sdc``: the constraints as sign-off reads them.
- ``pin_order.txt`` and ``clone_list.txt``: the north pin order and every
  cloned register with its copies and their sinks.

Figures that rest on the kit's SRAM and register-file views, which have
typical timing only, are estimates.

Open items
----------

Each has its figure and cause in signoff/pending.

- Setup -47.8 ps at SS on 14 endpoints; hold -12.5 ps at FF on 5 endpoints,
  the ``wd_in`` pins of ``u_llr_ram0``, each driven straight by a register.
- 37 pins over the 0.32 ns slew limit at SS.
- Clock slew 109.1 ps against 60 ps at TT on 92 clock pins.
- DRC: M5.W.3, 88 markers on the power grid's VSS shapes over an RE bank
  macro (one rule beyond a stock block's).
- Stage balance after routing: spread 183.8 ps against 180.8 ps, as the
  check read it then. That check left the wires' parasitics out of every
  routed database until commit f1e40e1; with them, full-7, which shares
  full-6's placement, spreads 223.8 ps.
- Setup after placement: -47.4 ps against -45 ps.
- Cell count: 149,252 logic cells after routing against about 50,000.
- The specification's own open items: the frozen set uses the
  polarization-weight order, not the standard's reliability table, and the
  payload has no CRC interleaver.

The ECO stage swaps threshold voltages on the routed database only, because
a repair with buffers could not be routed again within the machine's memory
(runs/closure_trials.rst); setup, hold and slew wait for an ECO that can.

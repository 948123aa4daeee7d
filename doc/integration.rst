Gossamer-LBT integration notes
==============================

Gossamer-LBT is a flat hard block of 338.148 x 156.060 um on ASAP7, with its
signal pins on the north and west edges, its supply on M8 and M9, and eight
SRAM macros inside. The modem places two instances, one per carrier. These
notes give what the chip needs to place, connect, time and test it. What a
port does is in the interface notes (Gossamer-LBT interface, section Ports),
and how the block computes its results is in the specification.

The block is signed off on run full-16 (SIGNOFF PASS with every own check
passing, runs/full16.rst), a run from an empty build folder of the sources
with the NR polar sequence, CRC interleaving and the RB mask registered once,
and the views below are built from its final database. These sources are
release 1.2 (the release notes); full-17 builds the same layout from a clean
clone (runs/full17.rst). Release 1.1 (commit 36212f2, run full-12) is the
previous release. Every figure names the run that made it.

Views
-----

``make handoff`` writes every view into ``$(BUILD_DIR)/handoff`` from the
database that the flow's finish stage writes (``final.odb``), and from the
same run's clone list. Each view has its own short script under
``flow/handoff``, is content-stamped like a flow stage, and is read back once,
when it is written, by the tool that uses it. A view that does not read back
fails the target. The read-back shows that a view can be used, and checks
nothing else, except that the SDC's read-back also times the block (section
Constraints). ``make handoff-bad`` shows the Liberty read-back failing on a
view cut off halfway, and ``make handoff-sdc-bad`` the SDC read-back failing
on an SDC that still sources the sign-off command's SDC helper.

=====================  ===========================  ===========================
view                   file                         read back by
=====================  ===========================  ===========================
layout                 gossamer_lbt.gds             KLayout (one top cell)
netlist for LVS        gossamer_lbt.lvs.v           OpenROAD, linked on the LEF
netlist for timing     gossamer_lbt.v               OpenROAD, linked on the LEF
abstract               gossamer_lbt.lef             OpenROAD (VDD and VSS on
                                                    M8 and M9)
timing models          gossamer_lbt_SS.lib,         OpenSTA
                       gossamer_lbt_TT.lib,
                       gossamer_lbt_FF.lib
parasitics             gossamer_lbt.spef            OpenSTA, on the netlist
constraints            func_SS.sdc, func_TT.sdc,    OpenSTA, on the netlist
                       func_FF.sdc, shift_SS.sdc,   and the SPEF
                       shift_TT.sdc, shift_FF.sdc
pin order              pin_order.txt                --
register copies        clone_list.txt               --
=====================  ===========================  ===========================

On full-4 the whole target took 8 min 25 s with three jobs of one thread
each; on full-6, with two jobs of one thread beside the sign-off run, about
seven minutes; on full-7, three jobs beside the sign-off run, about six; on
full-10, three jobs of four threads alone, about five; on full-12, with the
stand-alone SDC and three jobs of four threads beside a sign-off run of four
jobs, 10 min 34 s; on full-15, three jobs of four threads beside a CI run,
about 8 minutes; on full-16, the same, about 10 minutes. The extraction (123 s
on full-10) and the three models (104 to 107 s, in parallel) are most of it.
The SDC stage runs two OpenROAD and two OpenSTA sessions a corner. On
full-10's views it took about six and a half minutes, with the three corners
side by side on two threads each.

- The GDS is the layout as sign-off reads it: the flow's fill, decap and tap
  cells are in it. The flow draws no metal fill. The eight macros are empty
  cells, because the kit's SRAM views (fakeram and fakeregfile) have no
  layout.
- The LVS netlist has the supply pins and every physical cell. The timing
  netlist has neither, because ``write_verilog`` keeps fill, decap and tap
  cells, which have no Liberty view, and its 22 physical masters are left out
  by name.
- The abstract has every signal pin on its layer and edge, the M9 straps and
  the M8 straps as VDD and VSS pins, one obstruction over the occupied area on
  each of M1 to M7, and an M8 obstruction under each M9 strap, where the rail
  via stacks land their M8 pads. ``write_abstract_lef`` writes the M9 straps,
  which the power grid makes pins, but not the M8 straps, which are special
  wires only. The script adds them from the database's M8 stripes.
- The timing models are written by ``write_timing_model`` from the routed
  block with the SPEF below, clocks propagated, one corner a session. With
  several corners loaded, the fast model would get the slow clock-to-output
  and lose its hold constraints. The constraints are ``func.sdc`` without its
  ``set_driving_cell`` line, because the model would count that driver on the
  clock ports into every arc. The script writes that variant for each run.
  Each model has setup and hold at every timed input, clock-to-output at
  every output, and the clock tree's insertion delay on ``core_clk`` and
  ``fab_clk``.
- The SPEF is one OpenRCX extraction with the platform's rule set. The kit
  has one rule set, so the same file serves SS, TT and FF. Coupling under
  0.1 fF is grounded. The platform's layer RC for estimates gives M8 and M9
  no resistance, which the flow adds for its own estimates. The extraction
  rules carry their own, and no signal net uses M8 or M9.
- The SDC files are the constraints that sign-off reads, written out for
  each mode and corner so that they stand alone. They are for block-level
  timing on the netlist and the SPEF (section Constraints).

In full-4's SPEF 1,983 drivers have no parasitics. Two are ports, one of them
the unread ``ahb_htrans[0]``, and the other 1,981 are cell outputs that drive
no load. The read-back of full-6's SPEF counts 480 such drivers, and so does
full-10's; they were not sorted by kind.

Placement
---------

The modem holds two instances, one per carrier, each with its own clocks,
resets, AHB-Lite port and scan ports. Nothing is shared between them.

- Allowed orientations are R0, MX, MY and R180. A rotation by 90 degrees
  would turn the M9 supply pins and every routing layer across their
  preferred direction.
- The outline is 6,262 sites wide and 578 rows of 0.270 um high, so the block
  sits on the chip's placement grid when its origin does.
- The block asks for a halo of 2.16 um on every side, the same as the block keeps
  from its own edge to its core and around its macros. No chip cell is placed
  in it, and it leaves room for the chip's routes to the pins on M4 and M5.
- The north edge is meant to face the downlink front end, which drives the
  RE stream and takes the mask and DCI results, and the west edge the
  AHB-Lite fabric, the clock and reset sources and the test controller.

Pins
----

Every signal pin is 0.024 x 0.240 um, on a routing track, reaching 0.240 um
into the block from its edge. North pins are on M5 and west pins on M4. The
order is that of ``pin_order.txt``, which the floorplan reads, and the chip
must keep it.

The north edge holds 487 pins, west to east, at a pitch of 0.672 to 0.720 um:

==================  =====  =============  =============
ports               pins   first at x     last at x
==================  =====  =============  =============
re_valid            1      3.180
re_ready            1      3.852
re_first            1      4.524
re_last             1      5.196
re_data[0:127]      128    5.868          92.604
mask_outcome_valid  1      93.276
mask_outcome[0:3]   4      93.948         96.012
mask_valid          1      96.684
mask_from_dci       1      97.404
mask_rb[0:216]      217    98.076         245.532
dci_valid           1      246.204
dci_candidate[0:1]  2      246.924        247.596
dci_payload[0:127]  128    248.268        335.004
==================  =====  =============  =============

The west edge holds 108 pins, north to south, at a pitch of 0.576 to
0.624 um. They stop above the RE buffer banks, so none lands beside a macro.

==================  =====  =============  =============
ports               pins   first at y     last at y
==================  =====  =============  =============
core_clk            1      152.892
core_rst_n          1      152.316
fab_clk             1      151.692
fab_rst_n           1      151.116
ahb_hsel            1      150.540
ahb_haddr[0:11]     12     149.916        143.388
ahb_htrans[0:1]     2      142.812        142.188
ahb_hwrite          1      141.612
ahb_hsize[0:2]      3      141.036        139.836
ahb_hwdata[0:31]    32     139.212        120.828
ahb_hready          1      120.204
ahb_hreadyout       1      119.628
ahb_hrdata[0:31]    32     119.052        100.620
ahb_hresp           1      99.996
scan_en             1      99.420
test_mode           1      98.844
scan_in[0:7]        8      98.220         94.092
scan_out[0:7]       8      93.468         89.340
==================  =====  =============  =============

Coordinates are pin centres in um from the block's lower left corner in R0,
as in full-4's abstract.

Clocks and resets
-----------------

=========  ===========  ========  ====================  ===================
clock      frequency    period    setup uncertainty     hold uncertainty
=========  ===========  ========  ====================  ===================
core_clk   1105.92 MHz  904.2 ps  27 ps                 10 ps
fab_clk    400 MHz      2.5 ns    75 ps                 10 ps
=========  ===========  ========  ====================  ===================

The two clocks are asynchronous to each other. Every crossing between them
is a four-phase handshake with two-flop synchronisers inside the block. The
crossings need the ``core_clk`` period to lie between one eighth and two
thirds of the ``fab_clk`` period, 0.36 at the rated clocks (Gossamer-LBT
specification, section Crossings). The chip needs no other relation between
them.

- ``core_rst_n`` may be asserted and released at any time. It is taken into a
  two-flop synchroniser, and the core is in reset from the third ``core_clk``
  edge after it falls until the fourth edge after it rises, however short the
  pulse. ``core_clk`` must run for the reset to take effect.
- ``fab_rst_n`` is the AHB HRESETn. It must be released synchronously to
  ``fab_clk``, because it is timed as an ordinary ``fab_clk`` input with the
  AHB budget below.

Each reset can be asserted alone. A core reset drops the symbol in flight
without a result, and the core has no configuration until the next commit. A
fabric reset returns the registers to their defaults while the core finishes
the symbol in flight. The behaviour at the ports is in the interface notes
(Gossamer-LBT interface, section Resets) and the crossings' part in the
specification (Gossamer-LBT specification, section Crossings).

Port budgets
------------

In ``func`` each port has the budget below outside the block, counted from
the mean clock arrival at the block's registers (section Constraints gives
the register that each clock counts from). Every minimum is 0. The
block is timed with a BUFx2_ASAP7_75t_R driving every input and 3.0 fF on
every output. The chip's drivers must be at least as strong and its loads
no larger, or the budgets shrink.

================================  ====  ========  ===========================
ports                             dir   clock     outside the block, at most
================================  ====  ========  ===========================
re_valid, re_first, re_last,      in    core_clk  360 ps
re_data
re_ready                          out   core_clk  360 ps
mask_*                            out   core_clk  400 ps
dci_*                             out   core_clk  450 ps
scan_in[0:6]                      in    core_clk  450 ps
scan_out[0:6]                     out   core_clk  450 ps
ahb_hsel, ahb_haddr, ahb_htrans,  in    fab_clk   1.0 ns
ahb_hwrite, ahb_hsize,
ahb_hwdata, ahb_hready
fab_rst_n                         in    fab_clk   1.0 ns
ahb_hreadyout, ahb_hrdata,        out   fab_clk   1.1 ns
ahb_hresp
scan_in[7]                        in    fab_clk   1.0 ns
scan_out[7]                       out   fab_clk   1.1 ns
================================  ====  ========  ===========================

``core_rst_n`` has one core period (904.2 ps) to the synchroniser and no hold
check. ``scan_en`` and ``test_mode`` are held at 0 in ``func`` and are not
timed there. Every functional input and output has a register next to its
pin.

Constraints
-----------

The hand-off holds one SDC for each mode and corner, from ``func_SS.sdc`` to
``shift_FF.sdc``. Each stands alone. It sources nothing, and a plain OpenSTA
session with the hand-off netlist, the SPEF and the kit's cell and SRAM
Liberty reads it. There is one file a corner rather than one file with a
corner variable, because the port delays differ by corner and a file of plain
numbers reads the same in any timer.

``flow/handoff/sdc.tcl`` writes them, and the first line of each file says
so. It reads the mode's constraints (``constraints/func.sdc`` or
``constraints/shift.sdc``) in an OpenROAD session on the hand-off netlist and
SPEF at one corner, as the sign-off command reads them, with the command's
SDC helper loaded. It then writes the constraints out again line by line:

- Clocks, case analysis, drivers, loads, derates and every exception stay as
  the constraints state them, each with its comment.
- The flow's own branches (``flow_test_free``) are taken as sign-off takes
  them, without that variable. ``func`` keeps its case analysis on
  ``scan_en`` and ``test_mode``. The flow's multicycle on ``test_mode``, its
  false paths through the test controls and its 5 ns bound on ``core_rst_n``
  through the test-mode bypass are left out.
- ``set_propagated_clock`` is added for both clocks. The sign-off command
  sets it itself after reading the constraints.
- Each port delay becomes a number, as below.
- In ``shift``, the enables of the five clock gates are set to don't care,
  as below.

The helper counts each port budget from one register clock pin, the one
nearest the clock's mean arrival over the block's registers. The timer then
takes that pin's late arrival for the ``-max`` delays and its early arrival
for the ``-min`` delays. The hand-off SDC writes each input delay as the
budget plus that arrival, and each output delay as the budget less it, so
every ``-min`` output delay is negative. Full-10's references are the same
in both modes, and they are the pins that sign-off chose:

========  ======  =================================================  =========  =========  =========
clock     corner  register clock pin                                 early      late       mean
========  ======  =================================================  =========  =========  =========
core_clk  SS      ``_264115__clone4/CLK``                            377.07 ps  435.20 ps  406.13 ps
core_clk  TT      ``_264112__clone15/CLK``                           282.13 ps  324.69 ps  303.41 ps
core_clk  FF      ``u_polar_decoder.pointers[6]$_SDFFCE_PN0P_/CLK``  228.69 ps  262.34 ps  245.51 ps
fab_clk   SS      ``u_ahb_regs.dmrs_id[24]$_SDFF_PN0_/CLK``          169.38 ps  195.91 ps  182.63 ps
fab_clk   TT      ``u_cdc_config.snapshot[191]$_DFFE_PP_/CLK``       127.43 ps  147.09 ps  137.26 ps
fab_clk   FF      ``u_ahb_regs.payload[52]$_SDFFE_PN0P_/CLK``        103.73 ps  119.21 ps  111.47 ps
========  ======  =================================================  =========  =========  =========

The mean is the average, over the clock's registers, of each register's
early and late arrival.

In ``shift``, ``test_mode`` holds the SE pin of the five clock gates
(ICGx1_ASAP7_75t_R, ``u_decoder_gate.u_icg`` and ``u_lane_gate0.u_icg`` to
``u_lane_gate3.u_icg``) at 1. With the kit's Liberty, OpenSTA then lets only
the falling clock edge through the gates, and the registers behind them lose
``core_clk``. The sign-off command times with its own mended copy of the
cell's Liberty. The hand-off SDC sets the five SE pins to don't care
instead, which lets both edges through. OpenSTA notes each of the five pins
with warning 1521 (propagated logic value 1 differs from constraint value of
X), which is expected. Without that line, the read-back of full-10's
``shift_SS.sdc`` fails, with ``check_setup`` naming 23,468 unconstrained
pins.

In OpenSTA the SDC is read as follows, after the kit's cell Liberty of the
corner and the three SRAM views::

    read_verilog gossamer_lbt.v
    link_design gossamer_lbt
    read_sdc func_SS.sdc
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1
    read_spef gossamer_lbt.spef

The two variables turn on the recovery, removal and clock gating checks,
which sign-off times as well. The one SPEF serves every corner.

Read-back
~~~~~~~~~

``make handoff`` reads every SDC back in that way, in ``sta`` with
``flow/handoff/read_sdc.tcl``, and prints the worst setup and hold slack of
each mode and corner. The read-back fails on a missing file, an error or
warning while the SDC is read, a ``source`` line in the SDC, and a pin that
``check_setup`` finds unconstrained. It lets two kinds of pin pass, because
they have nothing to time against a clock. These are an input or endpoint
whose paths only ``set_max_delay`` bounds (``core_rst_n``, and in ``shift``
the D pin of ``u_ingress.final_index[0]``, which the test-mode reset
drives), and a pin that the mode's constants keep from every path. The
target ``make handoff-sdc-bad`` shows it failing on an SDC that still
sources the sign-off command's SDC helper.

The figures below are full-16's. The read-back ran on full-16's hand-off
netlist and SPEF, and sign-off on its own extraction of the same database.
Sign-off's figures are the items of its slack check on full-16
(runs/full16.rst). Each is the worst of the setup and output setup items, or
of the hold and output hold items. At TT and FF in ``func`` the worst setup
path ends at ``scan_out[6]``, so the figure there is the output setup item
(the setup item at FF is +203.4 ps, on a register).

=====  ======  ========  ==========  ==========
mode   corner  check     read-back   sign-off
=====  ======  ========  ==========  ==========
func   SS      setup     +11.11 ps   +11.11 ps
func   SS      hold      +7.35 ps    +7.35 ps
func   FF      setup     +194.77 ps  +194.77 ps
func   FF      hold      +5.59 ps    +5.59 ps
shift  SS      setup     +567.42 ps  +567.42 ps
shift  SS      hold      +7.35 ps    +7.35 ps
shift  FF      setup     +740.32 ps  +740.32 ps
shift  FF      hold      +5.59 ps    +5.59 ps
=====  ======  ========  ==========  ==========

Every worst path is the one that sign-off reports, and the two agree to the
0.01 ps shown, since the SDC's numbers are the reference pin's own early and
late arrivals. The worst hold path at FF runs from ``ram_write_data[922]``
into the write data of ``u_llr_ram3``. This is a read-back of a view, and
not a second timing sign-off. It shows that the hand-off SDC times the block
as sign-off did on full-16, and checks nothing beyond that. ``make
handoff-bad`` and ``make handoff-sdc-bad`` failed on full-16's views as they
must.

Supply
------

VDD and VSS enter the block on M9. Each has 56 vertical straps, 0.8 um wide,
from about y = 2.1 um to 153.9 um, at a pitch of 6.0 um. The VSS straps are
centred at x = 3.66 + 6k um and the VDD straps at x = 4.86 + 6k um, for k = 0
to 55. The chip's M9 grid must meet these straps, either on the same
centres or from above. The M8 straps, 1.6 um wide at a pitch of 10 um over
the macros, are pins too, but the block does not need them to be fed.

Static drop adds through the hierarchy. The block's limit is 3% of the supply
from its M9 pins to any cell or macro, so the chip must keep its own drop to
those pins within what remains of the modem's budget after that 3%. In
full-16's sign-off the block used 1.06% on VDD (7.43 mV) and 0.99% on
VSS, with all 56 M9 pin shapes as the source, since the register file has a
grid of its own; full-3 had 4.03% on VDD at the register file. The chip
should budget for the 1.06%, which rests on the macros' estimated power
(section Estimates).

Test
----

In ``shift`` both clocks run at 100 MHz (10 ns), with ``scan_en`` and
``test_mode`` high. ``test_mode`` opens every clock gate and drives the core
reset straight from ``core_rst_n``. The chip's test controller changes
``test_mode`` only while ``core_rst_n`` holds the core in reset, for two
``core_clk`` edges before the change and four after (the interface notes, Test
mode): the block's implementation gives paths from ``test_mode`` four cycles
on that condition.

- There are eight chains, each within one clock domain, so no lockup latch is
  needed: chains 0 to 6 on ``core_clk`` (``scan_in[0:6]`` to
  ``scan_out[0:6]``) and chain 7 on ``fab_clk``.
- The shift budgets are 2.0 ns outside the block on every ``scan_in`` and
  ``scan_out``. The tester holds ``core_rst_n`` steady around capture edges.
- In full-6 the seven ``core_clk`` chains hold 2,331 flops each and the
  ``fab_clk`` chain 917, stitched again after the register copies are made;
  the scan-shift simulation shifts 2,395 bits through each of the eight
  chains of the final netlist without a mismatch.
- The chains are in the netlist only. No scan description file is part of the
  hand-off.

Register copies
---------------

Registers that drive more than 24 sinks are copied between placement and the
clock tree (Gossamer-LBT specification, section Timing). In full-6, 451
registers got 1,189 copies. ``clone_list.txt`` gives, for each register, its
master and sink count, then the original and its copies in chain order, each
with the sinks it drives::

   register _258671_ SDFHx1_ASAP7_75t_L 171 sinks 8 copies 19 buffers removed
     copy _258671_ 23 sinks
       _255687_/C
       ...
     copy _258671__clone1 22 sinks

The list is needed wherever the final netlist is compared with or changed
against the synthesized one. Equivalence checking must map every copy to its
register. An ECO on a cloned register must be made on each of its copies, and
a sink can move between copies only with the list brought up to date. The
list comes from the same run as the views and is valid for that run only.

Estimates
---------

The SRAMs (fakeram_256x128, fakeram7_64x256 and fakeregfile_64x64) have a
typical Liberty view only, which is used at every corner with a 10% derate.
These figures rest on it and are estimates:

- setup and hold slack at SS and FF on paths into and out of the macros, such
  as full-6's hold miss of -12.5 ps at FF at the ``wd_in`` pins of
  ``u_llr_ram0`` (met in full-7, +6.4 ps at worst, once each SRAM clock pin
  had a buffer of its own);
- the block's power, 74.5 mW in full-16's sign-off (74.3 mW in release
  1.1's), in which each macro
  instance counts at a fixed figure of the sign-off configuration (5.0 mW for
  a RE bank, 4.0 mW for a 64x256 SRAM, 2.0 mW for the register file);
- the static drop, 1.06% on VDD in full-16 (1.05% in release 1.1), which
  follows
  from that power;
- the SS and FF models' clock insertion delay, which includes the macros'
  clock pins. No port arc passes through a macro.

Open items
----------

Every item below is on the pending list, with the run that gave its figure;
none of them is a check of the sign-off command, whose run on full-16 passed,
nor of the project's own checks, which all pass on full-16. The
specification's own open items (Gossamer-LBT specification, section Open
items) apply as well.

==================  ===========================================================
item                figure
==================  ===========================================================
cell count          148,487 logic cells after routing against about 50,000
                    planned (full-16)
router memory       41.1 GB resident in the route stage's router and 42.5 GB
                    in the ECO stage's against 40 GB (full-16); both fit a
                    48 GB machine without swap
==================  ===========================================================

Setup (+11.1 ps at SS), hold (+5.6 ps at FF), slew and capacitance (no pin
over at any corner), routing (0 violations), clock slew (55.7 ps at TT at
worst, against 60 ps), DRC, LVS and the static drop pass in full-16's
sign-off, and the start utilization (54.7%) and stage balance (spread 157.7
ps against 180.8 ps) in its own checks. The block's setup margin at SS is
11.1 ps: a chip that times it flat on other parasitics has little room.
The flow's four-cycle multicycle on ``test_mode`` rests on the rule in
section Test, which the testbench checks; the handed-off SDC does not contain
it.

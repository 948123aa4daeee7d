# Gossamer-LBT

Gossamer-LBT is the LBT outcome detector of an NR-U handset modem. It takes the
control symbol of one unlicensed carrier of up to 80 MHz (four 20 MHz RB sets at
30 kHz, 217 RBs), detects the group-common PDCCH DMRS in each RB set, decodes
DCI format 2_0 with a CRC-aided polar list decoder (L = 8, N up to 512), and
drives a 217-bit RB mask for the downlink front end. The block is hardened flat
on ASAP7 at 1105.92 MHz with eight SRAM macros. The modem holds two copies, one
per carrier.

![routed layout](runs/layout.png)

The picture is the routed database of run full-4 (commit 495729e, the frozen
RTL), each cell coloured by its unit, drawn by `make picture`
(scripts/layout_picture.py); see runs/README.rst.

## Status

The block is **not signed off**. The RTL is frozen at commit 2c6a95e (see the
specification's RTL freeze section); at freeze the die is 338.148 x 156.060 um
with a core of 333.828 x 151.740 um.

Run full-3 took the frozen RTL to GDS with the flow of commit c2d6c77, and its
whole `signoff run` (both modes, SS, TT and FF) ended SIGNOFF FAIL. After
fixes to the sign-off configuration and the testbench, and reruns on the same
GDS, every logic and function check passes: bench, gatesim, coverage, mutants,
equiv, rtl, structure, crossings, size, design, sdc, constrained, exceptions,
corners, parasitics, macros, grid, placement, power and goals. Routing, drc,
lvs, slack, electrical, clocks and ir fail, with their figures in
signoff/pending and runs/signoff_full3.rst. The block is flat, so sign-off's
own timing is the flat timing.

The flow has changed since full-3 and full-4, each change from a line of their
reports (runs/signoff_full3.rst, runs/closure_trials.rst):

- RTL: the lane pipeline is rebalanced (commits 3abeb8c, f58d938 and
  11b1e52), with the same 10-cycle latency. Bench, coverage and mutants pass on it. A
  mutant in the new carry chain (`bit_generate[13]` stuck at 0) survived until
  the bench gained near-threshold vectors (tests/cases/threshold_edge.vec, in
  the run `saturation_threshold_rate`); with them the mutants check caught 27
  of 30 and 16 of 20, on the tree of commit cf08b43 (lanes of f58d938). On
  full-5d's placed database (commit 11b1e52, parasitics from placement, before
  cloning) the stages span 487.2 to 735.1 ps, a spread of 247.9 ps, or 183.5
  ps without the despread stage, which cloning shortened by 248 ps in full-4;
  the figure after routing, which the requirement judges, comes from full-5.
- Power grid: rail stacks of one cut a level at the 114 nm pitch, and a grid
  of its own for the register file without M8 straps. The outline is fixed at
  the frozen core in the flow.
- Placement and routing: macros on the M4 track grid, one site of padding a
  side, global-route adjustments of 0.50 on M2 and 0.35 on M3, leaf clusters of
  25 um, buffer trees for `scan_en` and `test_mode`, global and detailed routing
  as stages of their own, the router run to convergence, and an ECO stage that
  repairs on extracted parasitics at SS, TT and FF before the finish.
- In trial-5 (full-4's netlist with these placement and routing rules) the
  router's first pass left 23,198 violations at 90% against full-4's 61,678.

Run full-5 (commit 2c1776d: the rebalanced RTL and all of the above; its four
earlier starts are in runs/closure_trials.rst) is under way: placed at -47.4
ps, -18.1 ps after the tree, no global-route overflow, and -42.6 ps (hold
+9.9 ps) after the repair on global-route parasitics, where its router
started. None of its figures are in the table below yet, since they are the
flow's own. ci-7 (commit edc35ec) passed both CI jobs in
1,337 s. The detailed router needs about 43 GB (trial-5's peak in its first pass, on twelve threads); the route and ECO
stages check for `ROUTE_MEMORY_GB` (43) of available memory before they start,
so they must not run beside CI or another run.

| target | requirement | measured | source |
|---|---|---|---|
| outcome latency | at most 12 cycles | 10 cycles | bench `test=workload`; full-3 sign-off (goals) |
| decoder cycles, N = 512, K = 152, E = 864 | at most 1,750 | 1,476 cycles | bench `test=worst_decode` and `test=workload`; full-3 sign-off |
| bench on the RTL and both netlists | every run passes | 12 of 12 runs on the RTL; gatesim 24 of 24 | full-3 sign-off and its gatesim rerun (testbench of commit d54c018) |
| RTL coverage | 90% of lines and branches | 99.47% of lines, 98.40% of branches | ci-7, commit edc35ec (rebalanced lanes), and the function checks on commit 11b1e52 |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 16 of 20 control, with the near-threshold vectors; 26 of 30 before them, the survivor in the new outcome carry | function checks on the tree of commit cf08b43; ci-7, commit edc35ec |
| core_clk setup after placement (SS, 5% OCV, 27 ps) | WNS no worse than -45 ps | -37.6 ps, TNS -1.4 ns | full-3 and full-4 (flow report) |
| core_clk setup and hold at sign-off | 0 | full-4: setup -59.5 ps at SS (245 endpoints, TNS -3.24 ns), hold met (missed); full-3: setup -126.2 ps (967 endpoints), hold -0.55 ps at FF | full-4 timing checks on its routed database; full-3 sign-off |
| core_clk setup at global route, after its repair | -- | -8.2 ps, TNS -25.6 ps, hold +9.8 ps | full-4 (flow report, global-route parasitics) |
| slew, capacitance | Liberty limits at every corner | full-4: 238 pins over 0.32 ns at SS, half of them scan-enable pins, 120 at FF; capacitance met (missed); full-3: 1,677 pins at SS, 3 outputs over 23.04 fF | full-4 timing checks; full-3 sign-off |
| cells | about 50,000 placed | 148,415 logic cells after routing, 138,363 from synthesis (missed); `PE_PER_PATH` = 4 would leave about 2.5 times the estimate | `make cells-by-unit` on full-4's synthesized and routed netlists (commit 495729e) |
| utilization | 54% at the start | 54.0% at the start, 59.4% at the end | `make check-utilization` on full-3 |
| SLVT share | at most 25% of cells | 11.6% (full-3), 11.2% of 148,415 cells (full-4) | `make check-slvt` on full-3's final and full-4's routed database |
| stage balance, re_last to outcome | within 20% of the period after routing | 259.9 to 666.6 ps, spread 406.7 ps against 180.8 ps (missed) | `make check-stage-balance` on full-3's routed database |
| register fanout | at most 24 sinks after routing | worst 24 sinks, none of 16,792 registers over, with 1,177 copies listed in clone_list.txt; full-3, without the cloning stage, had 441 registers over 24 | `make check-fanout` on full-4's routed database and on full-3 |
| scan | 8 chains, balanced per domain, shift through every chain | 7 chains of 2,098 to 2,099 flops on core_clk, 917 on fab_clk; shift passes. full-4: 2,159 to 2,520 (missed); full-5d after cloning and restitching: 7 chains of 2,331 and 917 (scan shift not run on it) | floorplan check and `make scan-shift` on full-3 and full-4's tree database; floorplan check on full-5d's cloned database |
| routing | routed, clean | 14,147 shorts, about 35,600 router violations after two passes (missed); 14,142 router violations after two passes in full-4 | full-3 sign-off; full-4 router report |
| DRC, LVS | no class of error beyond a stock block's | 20 rules (55,900 V8.S.1-2 and 6,543 M7.W.2 markers from the rail stacks); LVS 518 shorts (missed) | full-3 sign-off, 109 of 544 windows |
| static IR drop | at most 3% | VDD 4.03% at the register-file macro, VSS passes; power 78.6 mW (missed); the register file has a grid of its own in the flow, not yet run | full-3 power and ir rerun |
| CI time | aim 20 to 30 minutes | 22.3 minutes on six threads, both jobs passed (22.9 in ci-5, 21.9 in ci-6); ci-4 took 35.9 minutes | ci-7, `.ci/run` on a clean clone of commit edc35ec with `CI_THREADS=6` |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL | full-3 |

The flow's slack figures are the flow's own (reports/*.txt of each run) and
are not sign-off figures.

Closed: the specification, interface notes, integration notes, review table
and verification note; the bit-exact model and its vectors; the full RTL at
`PE_PER_PATH` = 8; the testbench, all twelve runs of which pass on the RTL
(and, up to the lane change, on both netlists); coverage; mutants; the
constraints for both modes; the flow from synthesis to GDS with the designed
floorplan, pins, power grid, eight scan chains, register cloning, buffer trees
for the test controls, clock trees, hold repair and an ECO stage; a complete
sign-off run on the frozen design's GDS; `make signoff`, which runs the
sign-off command and the own checks with one summary; `make handoff`, which
builds every view for the chip and reads each back; the own checks, each seen
to fail on its bad input; RTL freeze.

Open, each with its figure in signoff/pending: the cell count, 148,415 logic
cells after routing in full-4 against the requirement's estimate of about
50,000 (the specification's size section counts them by unit), where
`PE_PER_PATH` = 4, the smallest setting the requirements accept, would save
about 18,000 cells and still leave about 2.5 times the estimate; routing, DRC
and LVS, setup, hold, slew, clock slew and the register file's IR drop, whose
fixes in the flow (padding and routing rules, rail stacks of one cut, the
register file's own grid, the ECO stage, the test control trees, smaller leaf
clusters) have not yet been through a routed run and sign-off; stage balance
on the lane path after routing; the scan-shift simulation on a restitched
netlist; the flow-only multicycle on `test_mode`, which has no testbench
assertion; release 1.0, which waits for the closure's final run. The polar
code's reliability order and the missing CRC interleaver are open items of
the specification.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronisers behind wrappers |
| macros/ | behavioural models of the 64x256 SRAM and the 64x64 register file |
| model/ | bit-exact Python reference model, vector generator, model self-checks, decoder schedule count, reliability ROM generator |
| tests/cases/ | vectors written by model/gen_cases.py |
| tb/ | the top-level testbench and the benches of the own checks |
| constraints/ | SDC for the `func` and `shift` modes, and the north pin order |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | own checks (floorplan, scan shift, SLVT share, stage balance, fanout, utilization, four-state reset) and the sign-off summary |
| signoff/ | sign-off configuration, the locked limits, and the pending list |
| doc/ | specification, interface notes, design review, verification |
| runs/ | run table, run records, layout picture, report excerpts |

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make,
with the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: both CI jobs, as `.ci/run` calls them |
| `make ci-function` | `signoff run` of lock, design, bench, coverage and mutants; model self-checks and vector check |
| `make ci-flow` | synthesis, floorplan and global placement, then `signoff run --early` on the placed database, the floorplan check and its bad-input run side by side |
| `make place` | synthesis, floorplan, scan, placement to build/gossamer_lbt/placed.odb |
| `make gds` | on to register cloning (clone_list.txt, the hand-off list of copies and their sinks), the clock tree, routing, the ECO repair on extracted parasitics, fill and GDS (build/gossamer_lbt/final.gds) |
| `make handoff` | the views for the chip from the finish stage's database, each read back once: GDS, netlists for LVS and timing, abstract LEF, Liberty at SS, TT and FF, SPEF, SDC, pin order and clone list, in build/gossamer_lbt/handoff; see doc/integration.rst |
| `make signoff` | everything to GDS, then `signoff run` and every own check, with one summary; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make model` | model self-checks and the vector check |
| `make xcheck` | four-state reset simulation in Icarus on the synthesized netlist |
| `make picture` | runs/layout.png from build/gossamer_lbt/final.odb, cells coloured by unit |
| `make cells-by-unit` | cells by top-level unit in the synthesized and routed netlists (build/gossamer_lbt/reports/cells_by_unit.txt) |

Make variables: `THREADS` (8), `ROUTE_THREADS` (12, also for the ECO stage),
`ROUTER_ITERATIONS` (64, the router's last pass, so it runs to convergence),
`ECO_ROUTER_ITERATIONS` (the same, for the router in the ECO stage),
`ROUTE_MEMORY_GB` (43, checked before the router starts),
`REPAIR_SETUP` (1; 0 skips setup repair for a quick pass) and `BUILD_DIR`.
Runs repeat exactly only at the same thread counts; full-3 and full-4 ran
synthesis, placement and the tree on 4 threads (full-4's cloning too) and
routing on 6; full-5 runs every stage to global route on 8 and the router on 12.

CI runs synthesis and the floorplan on one thread beside the function job,
which takes the other threads, and gives placement and its checks every
thread once the function job is done. `CI_THREADS` caps the total (all cores
by default). In ci-5, capped at six threads, the function job took 838 s, of
which signoff's mutants took 804 s on five cores. Placement then took 279 s
and `signoff run --early` 256 s, so the run took 22.9 minutes. The three parts
are the critical path and none can be cut without weakening what CI checks,
so the 20-minute aim is not met on six threads. A run on the whole machine has
not been measured since the change.

`make` keeps a stage's result while the content of its inputs is unchanged
(build/ may be a link to a cache folder), so a fresh checkout rebuilds only what
changed.

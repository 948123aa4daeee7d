# Gossamer-LBT

Gossamer-LBT is the LBT outcome detector of an NR-U handset modem. It takes the
control symbol of one unlicensed carrier of up to 80 MHz (four 20 MHz RB sets at
30 kHz, 217 RBs), detects the group-common PDCCH DMRS in each RB set, decodes
DCI format 2_0 with a CRC-aided polar list decoder (L = 8, N up to 512), and
drives a 217-bit RB mask for the downlink front end. The block is hardened flat
on ASAP7 at 1105.92 MHz with eight SRAM macros. The modem holds two copies, one
per carrier.

![routed layout](runs/layout.png)

The picture is the final database of run full-10 (RTL of commit 2c6a95e with
the lane change of commit 11b1e52; full-7's flow to the routed database,
full-8's ECO stage, the threshold-swap stage of commit 44438a3), each cell
coloured by its unit, drawn by `make picture` (scripts/layout_picture.py);
see runs/README.rst.

## Status

The block is **signed off** on run full-10: its sign-off run ends
**SIGNOFF PASS** (28 checks pass, 6 not applicable, none open), and all 16
own checks pass. Setup is +6.4 ps at SS, hold +5.6 ps at FF, and no pin is
over its slew or capacitance limit at any corner. The requirements' cell
estimate is missed (149,283 against about 50,000), and setup after placement
is -47.4 ps against the plan's bound of -45 ps for the trial netlist (5% of the
period), which is not a target of the requirements. Each stays on its row in
signoff/pending, and neither is a check of the sign-off command.

Run full-10 is run full-8 up to the ECO's routed database (full-8 is full-7
up to its routed database with the ECO stage of commit 73779e0; full-7
started from an empty build folder on a clean checkout of commit 4183ffe,
with its tree stage from commit 1c18394; runs/closure_trials.rst), with the
swap stage and the finish stage of commit 44438a3 run on it. `make -o eco
signoff THREADS=14 SIGNOFF_ARGS=--record` ran on a checkout of commit
44438a3: `-o eco` makes make take the ECO's checkpoint as it stood, because
the ECO's scripts changed after full-8 (commit 6b09278) by make variables for
its margins, at the same values, and a higher cap on repair moves that
full-8's repair did not reach. Run full-11 then ran `make gds THREADS=8` on
a checkout of commit 3afbe6a with full-8's checkpoints up to the routed
database: make ran the ECO stage again with the current scripts (4,626 s,
router peak 47.7 GB), and its `eco.odb` is byte for byte full-8's, so
full-10's inputs are what the committed flow builds. Its swap and finish
stages then gave the same swap list and a byte-identical `final.odb`; the
GDS differs only in the dates of its library and 239 cell header records.
Release 1.0 (tag `v1.0`) is run full-6, not signed off;
doc/release_notes.rst describes it.

Full-10 in brief (runs/closure_trials.rst has the whole record):

- Full-8's ECO had routed the whole design again, and 51 endpoints failed by
  up to 94.2 ps (TNS -1.47 ns), because the new wires of nets that the
  repair had left alone came out longer. Those 51 paths held 248 RVT and LVT
  cells.
- A second ECO round (flow/eco_swap.tcl) swaps cells on the failing paths,
  their registers among them, to SLVT, on parasitics extracted from the
  routed database. The kit's flavours share outlines and pins, so no cell
  moves and no wire changes, and the extraction stays exact. A swap that
  takes a hold path under +5 ps at any corner is taken back.
- 360 cells changed flavour (SLVT 12.8% to 13.1%); all 150,600 routed nets
  kept their wires. Setup went from -94.2 to +6.4 ps, hold from +7.0 to +5.6
  ps, and both slew misses went, all on a new extraction, and sign-off gave
  the same figures.
- The route of the changed nets alone, around the kept wires, which full-8's
  record pointed to, was not tried.
- The margin is small: 6.4 ps at SS. The swap stage can mend only paths that
  still hold RVT or LVT cells.

| target | requirement | measured (full-10 unless named) | source |
|---|---|---|---|
| outcome latency | at most 12 cycles | 10 cycles | bench `test=workload`; full-10 sign-off (goals) |
| decoder cycles, N = 512, K = 152, E = 864 | at most 1,750 | 1,476 cycles | bench `test=worst_decode` and `test=workload`; full-10 sign-off |
| bench on the RTL and both netlists | every run passes | 16 of 16 bench items, gatesim 24 of 24 | full-10 sign-off (bench, gatesim) |
| RTL coverage | 90% of lines and branches | 99.47% of lines, 98.40% of branches | full-10 sign-off (coverage) |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 16 of 20 control; the survivors are listed in doc/verification.rst | full-10 sign-off (mutants) |
| core_clk setup after placement (SS, 5% OCV, 27 ps); the plan's bound for the trial netlist, not a target of the requirements | WNS no worse than -45 ps (5% of the period) | -47.4 ps, TNS -1.86 ns (missed by 2.4 ps) | full-7's placement, which full-8 and full-10 share (flow report) |
| core_clk setup at sign-off | 0 | +6.4 ps at SS, worst `u_polar_decoder.pointers[22]` to a PE b input of `g_path[0]`; +155.4 ps at TT, +220.4 ps at FF; full-8 -94.2 ps on 51 endpoints | full-10 sign-off (slack) |
| hold at sign-off | 0 | met at every corner in both modes, +5.6 ps at FF on a scan shift path between PE registers; full-8 +7.0 ps | full-10 sign-off (slack) |
| slew, capacitance | Liberty limits at every corner | no pin over at any corner in either mode, worst slew 0.2793 ns at SS against 0.32 ns; full-8 2 pins over at SS | full-10 sign-off (electrical) |
| clock slew | at most 60 ps at TT | 43.0 ps at worst, none of 17,240 clock pins over | full-10 sign-off (clocks) |
| cells | about 50,000 placed | 149,283 logic cells after the ECO, 141,310 from synthesis (missed); `PE_PER_PATH` = 4 would leave about 2.5 times the estimate | `make check-slvt` on full-10; `make cells-by-unit` on full-7's synthesis, which full-10 shares |
| utilization | 54% at the start | 54.7% at the start, 60.4% at the end | `make check-utilization` on full-10 |
| SLVT share | at most 25% of cells | 13.1% of 149,283 cells (full-8 12.8%) | `make check-slvt` on full-10 |
| stage balance, re_last to outcome | within 20% of the period after routing | 490.0 to 646.2 ps, spread 156.2 ps against 180.8 ps; full-7 223.8 ps once the check read the wires | `make check-stage-balance` on full-10 (extracted) |
| register fanout | at most 24 sinks after routing | worst 24 sinks, none of 17,240 registers over, 1,189 copies in clone_list.txt | `make check-fanout` on full-10 |
| scan | 8 chains, balanced per domain, shift through every chain | 7 chains of 2,331 flops on core_clk, 917 on fab_clk; shift passes through all eight | floorplan check and `make scan-shift` on full-10 |
| routing | routed, clean | 0 router violations after the route stage and after the ECO's route; the swaps change no wire; sign-off's routing check passes | full-10 sign-off (routing) |
| DRC, LVS | no class of error beyond a stock block's | no rule beyond a stock block's in 109 of 544 windows; LVS passes | full-10 sign-off (drc, lvs) |
| static IR drop | at most 3% | VDD 1.05%, VSS 0.97% (estimates: the SRAM views) | full-10 sign-off (power, ir) |
| CI time | aim 20 to 30 minutes | 11.5 minutes (688 s) capped at twelve threads, both jobs passed; 9.4 minutes (565 s) on the whole machine (ci-9) | ci-12, `.ci/run` on a clean clone of commit 3afbe6a with an empty HOME |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass, 6 not applicable | full-10, `make -o eco signoff` (4,369 s) |

Of full-10's own checks, 16 of 16 pass. Each bad-input run fails its check,
as it must (runs/signoff_full10.rst).

Closed: the specification, interface notes, integration notes, review table
and verification note; the bit-exact model and its vectors; the full RTL at
`PE_PER_PATH` = 8; the testbench, with the `test_mode` protocol check behind
the flow's four-cycle multicycle on `test_mode`; coverage; mutants; the
constraints for both modes; the flow from synthesis to GDS, with an ECO stage
that repairs and routes again and a second round of threshold swaps; sign-off
(SIGNOFF PASS on full-10): setup and hold, slew and capacitance, the stage
balance, clock slew, routing, DRC, LVS and static IR drop; the scan chains
after cloning; register fanout; the hand-off views (`make handoff`, built on
full-10) and doc/integration.rst; release 1.0 (tag `v1.0`,
doc/release_notes.rst), not signed off. No release has been cut from
full-10, and `signoff run --release` has not been run on it.

Open, each with its figure and cause in signoff/pending: the cell count
(about three times the estimate of 50,000) and setup after placement (2.4 ps
over the plan's -45 ps bound for the trial netlist, which the requirements do
not set). The setup margin at sign-off is 6.4 ps. The
polar code's reliability order and the missing CRC interleaver are open
items of the specification.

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
The detailed router runs with jemalloc preloaded (Debian's libjemalloc2), which
hands back each batch's memory between the router's batches (runs/router_memory.rst).

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: both CI jobs, as `.ci/run` calls them |
| `make ci-function` | `signoff run` of lock, design, bench, coverage and mutants; model self-checks and vector check |
| `make ci-flow` | synthesis, floorplan and global placement, then `signoff run --early` on the placed database, the floorplan check and its bad-input run side by side |
| `make place` | synthesis, floorplan, scan, placement to build/gossamer_lbt/placed.odb |
| `make gds` | on to register cloning (clone_list.txt, the hand-off list of copies and their sinks), the clock tree, global and detailed routing, the ECO (repair on extracted parasitics with SLVT cells, the outcome path's longest stages shortened, guides for the changed nets, the whole design routed again from its guides, a report on parasitics extracted again), a second ECO round of threshold swaps to SLVT on the failing paths with hold take-backs, made without moving a cell or a wire (flow/eco_swap.tcl), fill and GDS (build/gossamer_lbt/final.gds) |
| `make handoff` | the views for the chip from the finish stage's database, each read back once: GDS, netlists for LVS and timing, abstract LEF, Liberty at SS, TT and FF, SPEF, an SDC for each mode and corner that stands alone, pin order and clone list, in build/gossamer_lbt/handoff; see doc/integration.rst |
| `make signoff` | everything to GDS, then `signoff run` and every own check beside it, with one summary; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make bench-test-mode-bad` | the testbench's `test_mode` protocol check run once with `test_mode` changed while the core runs, which must fail |
| `make model` | model self-checks and the vector check |
| `make xcheck` | four-state reset simulation in Icarus on the synthesized netlist |
| `make picture` | runs/layout.png from build/gossamer_lbt/final.odb, cells coloured by unit |
| `make cells-by-unit` | cells by top-level unit in the synthesized and routed netlists (build/gossamer_lbt/reports/cells_by_unit.txt) |

Make variables: `THREADS` (8), `ROUTE_THREADS` (12),
`ROUTER_ITERATIONS` (64, the router's last pass, so it runs to convergence),
`ROUTE_MEMORY_GB` (44, the memory that a detailed-router session needs, checked
free before it starts; the session is stopped with a message once it holds the
memory and swap that were free at its start, and its peak resident size goes
to reports/router_memory_NAME.txt; see runs/router_memory.rst), `ECO_SETUP_MARGIN` (25, the ECO's setup
margin in ps), `ECO_SLEW_MARGIN` (20, its slew and capacitance margins in
percent), `REPAIR_SETUP` (1; 0 skips setup repair for a quick pass) and
`BUILD_DIR`.
Runs repeat exactly only at the same thread counts; full-3 and full-4 ran
synthesis, placement and the tree on 4 threads (full-4's cloning too) and
routing on 6; full-6 ran every stage to global route on 8, the router on 12,
and the ECO and finish stages on 14; full-7 and full-8 ran every stage on 8
and both routers on 12, and full-10 the swap and finish stages on 8.

CI runs synthesis and the floorplan on one thread beside the function job,
which takes the other threads, and gives placement and its checks every
thread once the function job is done. `CI_THREADS` caps the total (all cores
by default). In ci-5, capped at six threads, the function job took 838 s, of
which signoff's mutants took 804 s on five cores. Placement then took 279 s
and `signoff run --early` 256 s, so the run took 22.9 minutes. The three parts
are the critical path and none can be cut without weakening what CI checks,
so the 20-minute aim is not met on six threads. On the whole machine (15
threads) ci-9 took 565 s.

`make` keeps a stage's result while the content of its inputs is unchanged
(build/ may be a link to a cache folder), so a fresh checkout rebuilds only what
changed.

# Gossamer-LBT

Gossamer-LBT is the LBT outcome detector of an NR-U handset modem. It takes the
control symbol of one unlicensed carrier of up to 80 MHz (four 20 MHz RB sets at
30 kHz, 217 RBs), detects the group-common PDCCH DMRS in each RB set, decodes
DCI format 2_0 with a CRC-aided polar list decoder (L = 8, N up to 512), and
drives a 217-bit RB mask for the downlink front end. The block is hardened flat
on ASAP7 at 1105.92 MHz with eight SRAM macros. The modem holds two copies, one
per carrier.

![routed layout](runs/layout.png)

The picture is the final database of run full-6 (the release run: RTL of
commit 2c6a95e with the lane change of commit 11b1e52, flow of commit
5a595d1), each cell coloured by its unit, drawn by `make picture`
(scripts/layout_picture.py); see runs/README.rst.

## Status

The block is **not signed off**: release 1.0's sign-off run ends SIGNOFF FAIL, with
setup, hold, slew, clock slew and one DRC rule open, and the stage balance
missed by 3.0 ps. Routing, LVS, static IR drop and every logic and function
check pass.

Run full-6 is the release run. It started from an empty build folder on a
clean checkout of commit 0ddaaac. Its ECO stage stopped six times, on faults
of the stage script and on a reroute that could not finish, each fixed or
replaced (commits 3676962 to 5a595d1, recorded in runs/closure_trials.rst),
and the ECO and finish stages ran from commit 5a595d1. Every stage's inputs
up to the router are the same at commit 5a595d1, and the stamps key on their
content, so `make signoff` on a clean checkout of that commit should rebuild
the same database; such a run has not been made. `make signoff
SIGNOFF_ARGS=--record` ran on that database (sign-off on 12 threads, the own
checks beside it on 2) and `make handoff` built the views.

Full-6 in brief (runs/closure_trials.rst has the whole record):

- Placement -47.4 ps, after cloning -13.0 ps, after the tree -18.1 ps (hold
  +4.3 ps), global route without overflow and -42.6 ps (hold +9.9 ps) after its
  repair, all on the flow's own estimates.
- The detailed router converged to 0 violations in eight passes (47,315 after
  the first) in 3,665 s on twelve threads, at a peak of 47.8 GB.
- Routed and extracted: setup -67.5 ps, hold -12.5 ps, 54 slew misses at SS.
  A repair with buffers met setup and hold on estimates, but its reroute could
  not finish (2.2 million violations at half its first pass, with the memory
  spent), so the ECO stage now swaps threshold voltages on the routed database
  without moving a cell or a wire: setup -47.8 ps and 37 slew misses after it.
- The hold misses (-12.5 ps at FF, 5 endpoints) are register-to-SRAM inputs of
  `u_llr_ram0` with no cell between, which only a buffer and a reroute mend.

| target | requirement | measured (full-6 unless named) | source |
|---|---|---|---|
| outcome latency | at most 12 cycles | 10 cycles | bench `test=workload`; full-6 sign-off (goals) |
| decoder cycles, N = 512, K = 152, E = 864 | at most 1,750 | 1,476 cycles | bench `test=worst_decode` and `test=workload`; full-6 sign-off |
| bench on the RTL and both netlists | every run passes | 12 of 12 on the RTL, gatesim 24 of 24 | full-6 sign-off (bench, gatesim) |
| RTL coverage | 90% of lines and branches | 99.47% of lines, 98.40% of branches | full-6 sign-off (coverage) |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 16 of 20 control; the survivors are listed in doc/verification.rst | full-6 sign-off (mutants) |
| core_clk setup after placement (SS, 5% OCV, 27 ps) | WNS no worse than -45 ps | -47.4 ps, TNS -1.86 ns (missed by 2.4 ps) | full-6 (flow report) |
| core_clk setup at sign-off | 0 | -47.8 ps at SS, 14 of 35,992 endpoints, TNS -0.148 ns (missed); worst `u_polar_decoder.pointers[1]` to a PE b input | full-6 sign-off (slack) |
| hold at sign-off | 0 | -12.5 ps at FF in func and shift, 5 endpoints at `u_llr_ram0` wd_in (missed) | full-6 sign-off (slack) |
| slew, capacitance | Liberty limits at every corner | 37 pins over 0.32 ns at SS (worst 0.339 ns), none at TT or FF; capacitance met (missed) | full-6 sign-off (electrical) |
| clock slew | at most 60 ps at TT | 109.1 ps on 92 of 17,240 clock pins, worst `u_re_buffer.u_bank0.write_data[0]` (missed) | full-6 sign-off (clocks) |
| cells | about 50,000 placed | 149,252 logic cells after routing, 141,310 from synthesis (missed); `PE_PER_PATH` = 4 would leave about 2.5 times the estimate | `make cells-by-unit` on full-6 |
| utilization | 54% at the start | 54.7% at the start, 60.3% at the end | `make check-utilization` on full-6 |
| SLVT share | at most 25% of cells | 12.7% of 149,252 cells | `make check-slvt` on full-6 |
| stage balance, re_last to outcome | within 20% of the period after routing | 404.8 to 588.6 ps, spread 183.8 ps against 180.8 ps (missed by 3.0 ps); full-3 406.7 ps | `make check-stage-balance` on full-6 (extracted) |
| register fanout | at most 24 sinks after routing | worst 24 sinks, none of 17,240 registers over, 1,189 copies in clone_list.txt | `make check-fanout` on full-6 |
| scan | 8 chains, balanced per domain, shift through every chain | 7 chains of 2,331 flops on core_clk, 917 on fab_clk; shift passes through all eight | floorplan check and `make scan-shift` on full-6 |
| routing | routed, clean | 0 router violations; sign-off's routing check passes | full-6 sign-off (routing) |
| DRC, LVS | no class of error beyond a stock block's | one rule beyond a stock block's, M5.W.3 with 88 markers on the power grid's VSS shapes over an RE bank macro, in 109 of 544 windows (missed); LVS passes | full-6 sign-off (drc, lvs) |
| static IR drop | at most 3% | VDD 1.01%, VSS 0.97%; power 74.2 mW (estimates: the SRAM views) | full-6 sign-off (power, ir) |
| CI time | aim 20 to 30 minutes | 9.4 minutes (565 s) on the whole machine (15 threads), both jobs passed; 22.3 to 25.9 minutes capped at six threads beside a run (ci-5 to ci-8) | ci-9, `.ci/run` on a clean clone of commit 3ab22b5 with an empty HOME |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL (21 checks pass; routing, ir and lvs fail only because their pending rows were no longer needed; with the rows removed, `signoff run --only lvs,ir,routing` on the same build passes all three; drc, slack, clocks and electrical stay open) | full-6, `make signoff` (2,354 s) |

The own checks of the release run all pass but two: the stage balance above,
and the fanout check's bad-input run, whose spoiler stopped at a dont_touch
net of the scan-enable tree (ODB-0372). That spoiler was fixed afterwards
(commit 3ab22b5) and its run then failed the check on the same database, as it
must; the release run's summary keeps the failure.

Closed: the specification, interface notes, integration notes, review table
and verification note; the bit-exact model and its vectors; the full RTL at
`PE_PER_PATH` = 8; the testbench, with the `test_mode` protocol check behind
the flow's four-cycle multicycle on `test_mode`; coverage; mutants; the
constraints for both modes; the flow from synthesis to GDS; routing, LVS and
static IR drop at sign-off; the scan chains after cloning; register fanout;
the hand-off views (`make handoff`) and doc/integration.rst; release 1.0
(tag `v1.0`, doc/release_notes.rst), not signed off.

Open, each with its figure and cause in signoff/pending: setup (-47.8 ps) and
hold (-12.5 ps) at sign-off, slew at SS (37 pins), clock slew at TT (92
pins), DRC (M5.W.3, 88 markers from the power grid over an RE bank), the stage balance (3.0 ps over), setup after placement (2.4 ps
over the -45 ps target), and the cell count (149,252 against about 50,000).
The polar code's reliability order and the missing CRC interleaver are open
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

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: both CI jobs, as `.ci/run` calls them |
| `make ci-function` | `signoff run` of lock, design, bench, coverage and mutants; model self-checks and vector check |
| `make ci-flow` | synthesis, floorplan and global placement, then `signoff run --early` on the placed database, the floorplan check and its bad-input run side by side |
| `make place` | synthesis, floorplan, scan, placement to build/gossamer_lbt/placed.odb |
| `make gds` | on to register cloning (clone_list.txt, the hand-off list of copies and their sinks), the clock tree, global and detailed routing, the ECO's threshold-voltage swaps on extracted parasitics, fill and GDS (build/gossamer_lbt/final.gds) |
| `make handoff` | the views for the chip from the finish stage's database, each read back once: GDS, netlists for LVS and timing, abstract LEF, Liberty at SS, TT and FF, SPEF, SDC, pin order and clone list, in build/gossamer_lbt/handoff; see doc/integration.rst |
| `make signoff` | everything to GDS, then `signoff run` and every own check beside it, with one summary; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make bench-test-mode-bad` | the testbench's `test_mode` protocol check run once with `test_mode` changed while the core runs, which must fail |
| `make model` | model self-checks and the vector check |
| `make xcheck` | four-state reset simulation in Icarus on the synthesized netlist |
| `make picture` | runs/layout.png from build/gossamer_lbt/final.odb, cells coloured by unit |
| `make cells-by-unit` | cells by top-level unit in the synthesized and routed netlists (build/gossamer_lbt/reports/cells_by_unit.txt) |

Make variables: `THREADS` (8), `ROUTE_THREADS` (12),
`ROUTER_ITERATIONS` (64, the router's last pass, so it runs to convergence),
`ROUTE_MEMORY_GB` (43, checked before the router starts; full-6's router
peaked at 47.8 GB on a 48 GB machine, so nothing else may run beside it),
`REPAIR_SETUP` (1; 0 skips setup repair for a quick pass) and `BUILD_DIR`.
Runs repeat exactly only at the same thread counts; full-3 and full-4 ran
synthesis, placement and the tree on 4 threads (full-4's cloning too) and
routing on 6; full-6 ran every stage to global route on 8, the router on 12,
and the ECO and finish stages on 14.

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

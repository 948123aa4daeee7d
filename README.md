# Gossamer-LBT

Gossamer-LBT is the LBT outcome detector of an NR-U handset modem. It takes the
control symbol of one unlicensed carrier of up to 80 MHz (four 20 MHz RB sets at
30 kHz, 217 RBs), detects the group-common PDCCH DMRS in each RB set, decodes
DCI format 2_0 with a CRC-aided polar list decoder (L = 8, N up to 512), and
drives a 217-bit RB mask for the downlink front end. The block is hardened flat
on ASAP7 at 1105.92 MHz with eight SRAM macros. The modem holds two copies, one
per carrier.

![routed layout](runs/layout.png)

The picture is the final database of run full-10, which full-12 (release 1.1)
builds again byte for byte, each cell coloured by its unit, drawn by `make
picture` (scripts/layout_picture.py); see runs/README.rst. ECO 1's final
database on run eco1-7 is runs/layout_eco1.png (`make eco1-picture`).

## Status

Release 1.1 (tag `v1.1`) is **signed off** on run full-12: `make signoff`
from an empty build folder on a clean checkout of commit 36212f2, with the
Makefile's thread counts, ends **SIGNOFF PASS** (29 checks pass, 5 not applicable, none open), and all 16
own checks pass. Sign-off's record check finds its figures within 2% of
runs/signoff.csv. Setup is +6.4 ps at SS, hold +5.6 ps at FF, and no pin is
over its slew or capacitance limit at any corner. `make handoff` built every
view on the same build, and the hand-off SDC reads back in a plain OpenSTA
session with sign-off's worst slacks. `signoff run --release` on full-12
ends SIGNOFF PASS. Every figure below is full-12's unless it names another
run; runs/release_1_1.rst is the run's record.

full-12 rebuilds byte for byte the databases of the runs that first closed
the block: its synthesis and routed database are full-7's, and its ECO
database is full-8's, so its final database and sign-off figures are
full-10's (runs/closure_trials.rst has how full-10 closed: a whole-design
reroute in the ECO, then 360 cells swapped to SLVT on the failing paths
without moving a cell or a wire). Both routers now run with jemalloc, which
hands memory back between the router's batches: the route stage peaked at
41.3 GB resident and the ECO's router at 42.7 GB, as the kernel counts them,
against 46.5 and 47.6 GB by the router's own count with glibc before, so a
48 GB machine without swap builds the block (runs/router_memory.rst).

Open, each on its row in signoff/pending, none a check of the sign-off
command: the cell count (149,283 against the requirements' estimate of about
50,000), the router sessions' memory (41.3 and 42.7 GB against 40 GB), and
setup after placement (-47.4 ps against the plan's bound of -45 ps for the
trial netlist, which the requirements do not set). The setup margin at
sign-off is 6.4 ps. Release 1.0 (tag `v1.0`) is run full-6, not signed off.

ECO 1, which makes the decoder take DCI 2_0 as the NR standard codes it (the
polar sequence of 3GPP TS 38.212, Table 5.3.1.2-1, and CRC interleaving with
I_IL = 1, Table 5.3.1.1-1), is designed, reviewed and verified on its RTL
(doc/design_review.rst, section ECO 1; doc/verification.rst, section ECO 1),
and is **not signed off**. Its patches are in eco/eco1, and `make eco1`
builds every stage of the ECO on release 1.1's final database (the
specification's section "ECO 1 on the database"): the patch, a first repair
and route, a second repair and route, threshold swaps, and a third repair
(flow/eco/mend.tcl) whose changed nets alone are routed around every other
wire. Its latest run, eco1-7 (runs/eco1.rst), ran the third repair from
commit bfeba21 on eco1-3's database (run full-14, a rebuild of release 1.1
whose stage figures all equal full-12's). `make eco1-signoff` on its final
database (sign-off 1.6d) ends **SIGNOFF FAIL** (25 checks pass; grid, ir,
slack, electrical and record fail). Setup at SS misses by 9.8 ps on 1 of
36,566 endpoints (eco1-3: -43.3 ps on 4), on a path through the patch's
gates to `u_polar_decoder.pointers[82]`; 6 pins are over their slew limit at
SS, 4 at TT and 3 at FF (eco1-3: 116, 15 and 9), all loads of one released
net that the third route freed and routed again longer (worst 405.9 ps
against 320 ps); the six scan-enable leaves that the third repair added have
their supply pins on no net, so the grid check fails and the static IR-drop
check cannot count their current (global_connect skips dont_touch cells;
flow/eco/mend.tcl now connects them before they become dont_touch: run
eco1-8 from commit af29bea repeated every stage figure of eco1-7, and
sign-off's grid check, run alone on its database, passes 7 of 7; the rest of
the sign-off was not run on it); and runs/signoff.csv has no row for the
ECO, since none has signed off. frozen passes (pins, pin order, outline, the
placement of every released cell) with cells added 16,734 and removed 11,912
(targets 20,000 and 12,000), moved 0, resized 1,140 and nets rerouted
39,272; the nets rerouted miss the ECO's own target of 26,000, which no
route of this patch can meet, since frozen counts the 11,719 nets that it
removes and the 16,495 that it adds (signoff/pending). equiv (6 of 6 against
the patched RTL's synthesis), gatesim (24 of 24 on the final netlist, the
standard-coded vectors among them), routing (no violation, short or open;
eco1-3 had 9 end-of-line faults), hold, clocks, DRC, LVS, crossings, bench,
coverage, mutants and goals pass, and so do all 12 own checks on the ECO
database (scan shift through every chain, fanout with the clone list, stage
balance, SLVT share, utilization, four-state reset). Release 1.2 is open:
its clean run (release 1.1's stages to GDS, 2 h 45 min on this machine; its
sign-off, 80 minutes on full-12; the ECO's stages, about 2 h 40 min with the
third repair; and the ECO's sign-off, over an hour) takes about 7.5 hours in
one command. Release 1.1's block decodes only codewords built with the
polarization-weight order and without CRC interleaving, as its specification
states.

| target | requirement | measured (full-12 unless named) | source |
|---|---|---|---|
| outcome latency | at most 12 cycles | 10 cycles | bench `test=workload`; full-12 sign-off (goals) |
| decoder cycles, N = 512, K = 152, E = 864 | at most 1,750 | 1,476 cycles | bench `test=worst_decode` and `test=workload`; full-12 sign-off |
| bench on the RTL and both netlists | every run passes | 16 of 16 bench items, gatesim 24 of 24 | full-12 sign-off (bench, gatesim) |
| RTL coverage | 90% of lines and branches | 99.47% of lines, 98.40% of branches | full-12 sign-off (coverage) |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 16 of 20 control; the survivors are listed in doc/verification.rst | full-12 sign-off (mutants) |
| core_clk setup after placement (SS, 5% OCV, 27 ps); the plan's bound for the trial netlist, not a target of the requirements | WNS no worse than -45 ps (5% of the period) | -47.4 ps, TNS -1.86 ns (missed by 2.4 ps) | full-12's placement, which equals full-7's (flow report) |
| core_clk setup at sign-off | 0 | +6.4 ps at SS, worst `u_polar_decoder.pointers[22]` to a PE b input of `g_path[0]`; +153.7 ps at TT and +201.7 ps at FF, each at an output (+220.4 ps at FF on a register); full-8 -94.2 ps on 51 endpoints | full-12 sign-off (slack) |
| hold at sign-off | 0 | met at every corner in both modes, +5.6 ps at FF on a scan shift path between PE registers; full-8 +7.0 ps | full-12 sign-off (slack) |
| slew, capacitance | Liberty limits at every corner | no pin over at any corner in either mode, worst slew 0.2793 ns at SS against 0.32 ns; full-8 2 pins over at SS | full-12 sign-off (electrical) |
| clock slew | at most 60 ps at TT | 43.0 ps at worst, none of 17,240 clock pins over | full-12 sign-off (clocks) |
| cells | about 50,000 placed | 149,283 logic cells after the ECO, 141,310 from synthesis (missed); `PE_PER_PATH` = 4 would leave about 2.5 times the estimate | `make check-slvt` on full-12; `make cells-by-unit` on full-7's synthesis, which full-12 shares |
| utilization | 54% at the start | 54.7% at the start, 60.4% at the end | `make check-utilization` on full-12 |
| SLVT share | at most 25% of cells | 13.1% of 149,283 cells (full-8 12.8%) | `make check-slvt` on full-12 |
| stage balance, re_last to outcome | within 20% of the period after routing | 490.0 to 646.2 ps, spread 156.2 ps against 180.8 ps; full-7 223.8 ps once the check read the wires | `make check-stage-balance` on full-12 (extracted) |
| register fanout | at most 24 sinks after routing | worst 24 sinks, none of 17,240 registers over, 1,189 copies in clone_list.txt | `make check-fanout` on full-12 |
| scan | 8 chains, balanced per domain, shift through every chain | 7 chains of 2,331 flops on core_clk, 917 on fab_clk; shift passes through all eight | floorplan check and `make scan-shift` on full-12 |
| routing | routed, clean | 0 router violations after the route stage and after the ECO's route; the swaps change no wire; sign-off's routing check passes | full-12 sign-off (routing) |
| DRC, LVS | no class of error beyond a stock block's | no rule beyond a stock block's in 109 of 544 windows; LVS passes | full-12 sign-off (drc, lvs) |
| static IR drop | at most 3% | VDD 1.05%, VSS 0.97% (estimates: the SRAM views) | full-12 sign-off (power, ir) |
| CI time | aim 20 to 30 minutes | 11.5 minutes (688 s) capped at twelve threads, both jobs passed; 9.4 minutes (565 s) on the whole machine (ci-9) | ci-12, `.ci/run` on a clean clone of commit 3afbe6a with an empty HOME |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass (record among them), 5 not applicable | full-12, `make signoff` from an empty build folder on a clean checkout of commit 36212f2 (sign-off 4,801 s) |
| router memory | a session at most 40 GB resident (the project's bound) | 41.3 GB in the route stage, 42.7 GB in the ECO's route (missed); no swap used | full-12, reports/router_memory_*.txt |

Of full-12's own checks, 16 of 16 pass, and each bad-input run fails its
check, as it must (runs/release_1_1.rst).

Closed: the specification, interface notes, integration notes, review table
and verification note; the bit-exact model and its vectors; the full RTL at
`PE_PER_PATH` = 8; the testbench, with the `test_mode` protocol check behind
the flow's four-cycle multicycle on `test_mode`; coverage; mutants; the
constraints for both modes; the flow from synthesis to GDS, with an ECO stage
that repairs and routes again and a second round of threshold swaps; sign-off
(SIGNOFF PASS on full-12, a clean run): setup and hold, slew and capacitance,
the stage balance, clock slew, routing, DRC, LVS and static IR drop; the scan
chains after cloning; register fanout; the hand-off views (`make handoff`,
built on full-12), with an SDC that reads in plain OpenSTA, and
doc/integration.rst; release 1.1 (tag `v1.1`, doc/release_notes.rst); ECO 1's
design, review, model, RTL and bench (eco/eco1, `make eco1-function`).

Open, each with its figure and cause in signoff/pending: the cell count
(about three times the estimate of 50,000), the router sessions' memory (41.3
and 42.7 GB against 40 GB) and setup after placement (2.4 ps over the plan's
-45 ps bound for the trial netlist, which the requirements do not set). The
setup margin at sign-off is 6.4 ps. ECO 1 is built to GDS (run eco1-7) and
not signed off: its sign-off misses setup at SS by 9.8 ps on one endpoint,
the slew limit on 6 pins of one net, and the grid and IR checks at six new
scan-enable leaves whose supply pins are on no net (mended in the flow; the
grid check alone passes on run eco1-8); its nets rerouted (39,272) miss the ECO's own target
of 26,000, which no route of the patch can meet (signoff/pending). A repair
that judges the nets freed for the route, and release 1.2, are open.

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
ECO 1's model imports py3gpp 0.6.0 from PyPI (AGPL-3.0) for the standard's
polar sequence and interleaving pattern and, in its tests, for the standard's
encoder, and its table check reads the same two tables from the files of
sionna-no-rt 2.2.0 (Apache-2.0, installed with `--no-deps`). The two are not
independent (sionna's interleaver code is py3gpp's), and no independently
written package with both tables was found, so that stays an open item of
the ECO's specification.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: both CI jobs, as `.ci/run` calls them |
| `make ci-function` | `signoff run` of lock, design, bench, coverage and mutants; model self-checks and vector check |
| `make ci-flow` | synthesis, floorplan and global placement, then `signoff run --early` on the placed database, the floorplan check and its bad-input run side by side |
| `make place` | synthesis, floorplan, scan, placement to build/gossamer_lbt/placed.odb |
| `make gds` | on to register cloning (clone_list.txt, the hand-off list of copies and their sinks), the clock tree, global and detailed routing, the ECO (repair on extracted parasitics with SLVT cells, the outcome path's longest stages shortened, guides for the changed nets, the whole design routed again from its guides, a report on parasitics extracted again), a second ECO round of threshold swaps to SLVT on the failing paths with hold take-backs, made without moving a cell or a wire (flow/eco_swap.tcl), fill and GDS (build/gossamer_lbt/final.gds) |
| `make eco1-src` | ECO 1's patches (eco/eco1) applied to a copy of the released sources in build/gossamer_lbt_eco1/src, whose vectors the patched model writes |
| `make eco1-model` | on that copy: the model's tests, the vector check, the table check and the builder check, each with its bad-input run |
| `make eco1-function` | sign-off's lock, design, bench, coverage and mutants on the patched copy (signoff/gossamer_lbt_eco1.toml) |
| `make eco1` | ECO 1 on release 1.1's final database in build/gossamer_lbt_eco1, a stage each with its checkpoint: the patched RTL's synthesis with its register names, the cone patch, the apply stage, repair on placement estimates, guides, the route of the changed nets around every other wire in rounds, then in build/gossamer_lbt_eco1/retime a second repair on the routed ECO's extracted parasitics with the route of its changed nets around every other wire (`make eco1-retime`, `eco1-regroute`, `eco1-reroute`) and threshold swaps (`make eco1-swap`), then in build/gossamer_lbt_eco1/mend a third repair on the swapped database's extracted parasitics (weak drivers of long nets buffered, overloaded scan-enable leaves split, held wires that end at an ECO cell's M2 freed) with only its changed nets routed around every other wire (`make eco1-mend`, `eco1-mend-groute`, `eco1-mend-route`), threshold swaps (`make eco1-mend-swap`), fill and GDS (mend/final.gds) |
| `make eco1-signoff` | `signoff run` with signoff/gossamer_lbt_eco1.toml and the own checks on the ECO's database, with one summary; `make eco1-handoff` builds its hand-off views |
| `make router-session-bad` | a session that grows past its limit under flow/router_session.py, which must be stopped with a message |
| `make handoff` | the views for the chip from the finish stage's database, each read back once: GDS, netlists for LVS and timing, abstract LEF, Liberty at SS, TT and FF, SPEF, an SDC for each mode and corner that stands alone, pin order and clone list, in build/gossamer_lbt/handoff; see doc/integration.rst |
| `make signoff` | everything to GDS, then `signoff run` and every own check beside it, with one summary, then the same for ECO 1 (`make eco1-signoff`, which builds the ECO first); `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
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
percent), `ECO_MEND_SETUP_MARGIN` and `ECO_MEND_SLEW_MARGIN` (10 and 10, the
same for ECO 1's third repair), `ECO_ROUTE_ITERATIONS` (24, ECO 1's router passes a round) and
`ECO_ROUTE_ROUNDS` (4, its rounds at most), `REPAIR_SETUP` (1; 0 skips setup
repair for a quick pass), `BUILD_DIR` and `ECO1_DIR`.
Runs repeat exactly only at the same thread counts; full-3 and full-4 ran
synthesis, placement and the tree on 4 threads (full-4's cloning too) and
routing on 6; full-6 ran every stage to global route on 8, the router on 12,
and the ECO and finish stages on 14; full-7 and full-8 ran every stage on 8
and both routers on 12, full-10 the swap and finish stages on 8, and full-12
(release 1.1) every stage at the Makefile's counts (8, routers on 12).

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

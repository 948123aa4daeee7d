# Gossamer-LBT

Gossamer-LBT is the LBT outcome detector of an NR-U handset modem. It takes the
control symbol of one unlicensed carrier of up to 80 MHz (four 20 MHz RB sets at
30 kHz, 217 RBs), detects the group-common PDCCH DMRS in each RB set, decodes
DCI format 2_0 with a CRC-aided polar list decoder (L = 8, N up to 512), and
drives a 217-bit RB mask for the downlink front end. The block is hardened flat
on ASAP7 at 1105.92 MHz with eight SRAM macros. The modem holds two copies, one
per carrier.

![routed layout](runs/layout.png)

The picture is the final database of run full-16, each cell coloured by its
unit, drawn by `make picture` (scripts/layout_picture.py); see
runs/README.rst. runs/layout_eco1.png is ECO 1's final database on run eco1-7.

## Status

The sources differ from release 1.1 (commit 36212f2; this repository holds no tag for it) in three ways. The decoder
takes DCI 2_0 as the NR standard codes it: the polar sequence of 3GPP TS
38.212, Table 5.3.1.2-1, and CRC interleaving with I_IL = 1, Table
5.3.1.1-1 (the specification, CRC interleaver section). A COMMIT written in
the fabric cycle after another is refused and sets `STATUS.commit_overrun`,
where it used to replace the snapshot unflagged (the interface notes,
section Commit). And the RB mask is registered once, in `mask_rb`, with the
mask bits and the four available-set bits formed from shared terms, which
puts the start utilization at 54.7% in the frozen outline (commit b3be44f;
runs/full16.rst). All of it goes through the layout in one new run
from the RTL, full-16: `make gds` from an empty build folder on commit
cb82a79, at the Makefile's thread counts, then `make signoff THREADS=15
SIGNOFF_ARGS=--record` on the same build. Every figure below is full-16's
unless it names another run.

The block as the sources build it is **signed off** on full-16: the sign-off
command, run on commit cb82a79, ends **SIGNOFF PASS** (28 checks pass; 6 are
not applicable, record among them, since `--record` wrote full-16's figures
into runs/signoff.csv), with setup +11.1 ps at SS, hold +5.6 ps at FF, and no
pin over its slew or capacitance limit at any corner, and all 15 own checks
beside it pass, check-utilization at 54.7% among them. `make handoff`
built every view on full-16, and the hand-off SDC read back in plain
OpenSTA gives sign-off's worst slacks (+11.11 ps setup at SS, +5.59 ps hold
at FF). `signoff run --release` on the same build, with its own output
folder, ends **SIGNOFF PASS** on the release bars (29 checks pass, record
among them; 5 not applicable), started on commit caf12fa (runs/full16.rst).
full-17 rebuilt the same sources from a clean clone of commit cb0e643 in an
empty build folder: every stage's report equals full-16's line for line,
`final.def` and `final.v` equal full-16's byte for byte, and `final.gds`
equals it in every record but the dates (runs/full17.rst). No sign-off run
has been made on full-17's own build. These sources are **release 1.2**
(doc/release_notes.rst), named by the commit that adds its notes, since the
repository holds no tags.

The decoder's function was first built as ECO 1 on release 1.1's database
(runs eco1-1 to eco1-8, runs/eco1.rst), which never signed off: eco1-7
missed setup by 9.8 ps on one endpoint and the slew limit on 6 pins of one
net, and the frozen check's count of rerouted nets could not meet the ECO's
own target. The new runs do not need the ECO's scripts and patches. They
stay in the tree, outside the build and CI: flow/eco/, eco/eco1 (the
patches), signoff/gossamer_lbt_eco1.toml with its frozen list,
flow/eco_keep_*, scripts/eco_source.sh and scripts/spoil_eco_keep.tcl. They
run at commit 338016d, where `make eco1` builds the ECO on release 1.1's
database and `make eco1-signoff` signs it off.

Release 1.1 is signed off on run full-12 (runs/release_1_1.rst,
doc/release_notes.rst): `make signoff` from an empty build folder on a
clean checkout of commit 36212f2 ended SIGNOFF PASS. Its block decodes only
codewords built with the polarization-weight order and without CRC
interleaving.

| target | requirement | measured (full-16 unless named) | source |
|---|---|---|---|
| outcome latency | at most 12 cycles | 10 cycles | bench `test=workload`; sign-off (goals) |
| decoder cycles, N = 512, K = 152, E = 864 | at most 1,750 | 1,482 cycles (release 1.1: 1,476) | bench `test=worst_decode` and `test=workload`; sign-off (goals) |
| bench on the RTL and both netlists | every run passes | 16 of 16 bench items, gatesim 24 of 24 | sign-off (bench, gatesim) |
| RTL coverage | 90% of lines and branches | 99.49% of lines, 98.73% of branches | sign-off (coverage) |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 15 of 20 control; the survivors are listed in doc/verification.rst, and `make formal` proves that three of them (one of all modules, two of control) cannot change the block's behaviour | sign-off (mutants); `make formal` |
| core_clk setup after placement (SS, 5% OCV, 27 ps); the plan's bound for the trial netlist, not a target of the requirements | WNS no worse than -45 ps (5% of the period) | -32.4 ps, TNS -1.27 ns (full-15: -91.4 ps) | flow report after placement |
| core_clk setup at sign-off | 0 | +11.1 ps at SS, worst a PE's `beta` register of `g_path[3]` to `ram_write_data[381]`; +154.6 ps at TT, +194.8 ps at FF | sign-off (slack) |
| hold at sign-off | 0 | met at every corner in both modes, +5.6 ps at FF from `ram_write_data[922]` into the write data of `u_llr_ram3` | sign-off (slack) |
| slew, capacitance | Liberty limits at every corner | no pin over at any corner in either mode, worst slew 0.2909 ns at SS against 0.32 ns | sign-off (electrical) |
| clock slew | at most 60 ps at TT | 55.7 ps at worst, none of 17,246 clock pins over (full-15: 42.9 ps) | sign-off (clocks) |
| cells | about 50,000 placed | 148,487 logic cells after routing, 141,119 from synthesis (missed); `PE_PER_PATH` = 4 would leave about 2.5 times the estimate | `make cells-by-unit`, `make check-slvt` |
| utilization | 54% at the start | 54.7% at the start (the check allows 53% to 55%; full-15: 55.2%), 60.3% at the end | `make check-utilization` |
| SLVT share | at most 25% of cells | 14.5% of 148,487 cells | `make check-slvt` |
| stage balance, re_last to outcome | within 20% of the period after routing | 483.3 to 640.9 ps, spread 157.7 ps against 180.8 ps | `make check-stage-balance` (extracted) |
| register fanout | at most 24 sinks after routing | worst 24 sinks, none of 17,246 registers over, 1,213 copies of 462 registers in clone_list.txt | `make check-fanout` |
| scan | 8 chains, balanced per domain, shift through every chain | 7 chains of 2,331 or 2,332 flops on core_clk, 917 on fab_clk; shift passes through all eight | floorplan check and `make scan-shift` |
| routing | routed, clean | 0 router violations after the route stage and after the ECO stage's route; the swaps change no wire; sign-off's routing check passes | sign-off (routing) |
| DRC, LVS | no class of error beyond a stock block's | no rule beyond a stock block's in 109 of 544 windows; LVS passes | sign-off (drc, lvs) |
| static IR drop | at most 3% | VDD 1.06%, VSS 0.99% (estimates: the SRAM views) | sign-off (power, ir) |
| CI time | aim 20 to 30 minutes | 13.6 minutes (814 s) on the whole machine, both jobs passed, the formal proofs in the function job | ci-18, `.ci/run` on a clean clone of commit 686845f with an empty HOME |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass, 6 not applicable | `make signoff THREADS=15 SIGNOFF_ARGS=--record` on commit cb82a79 (sign-off 4,517 s) |
| router memory | a session at most 40 GB resident (the project's bound) | 41.1 GB in the route stage, 42.5 GB in the ECO stage's route (missed); no swap used | reports/router_memory_*.txt |

Closed: the specification, interface notes, integration notes, review table
and verification note; the bit-exact model with the NR polar sequence and
CRC interleaving, its vectors and its table checks; the full RTL at
`PE_PER_PATH` = 8, with the consecutive-COMMIT rule and the RB mask
registered once; the testbench, with the `test_mode` protocol check behind
the flow's four-cycle multicycle on `test_mode`, the consecutive-COMMIT test
and runs inside one 16-RB row in the guard-band vector; coverage; mutants,
with a proof that three survivors cannot change the block's behaviour;
the constraints for both modes; the flow from synthesis to GDS, with an ECO
stage that repairs and routes again and a second round of threshold swaps;
sign-off of full-16 (SIGNOFF PASS) with every own check: setup and hold,
slew and capacitance, the start utilization, the stage balance, clock slew,
routing, DRC, LVS and static IR drop; the scan chains after cloning;
register fanout; the hand-off flow (`make handoff`) and doc/integration.rst;
release 1.1 (commit 36212f2) and release 1.2 (doc/release_notes.rst).

Open, each with its figure and cause in signoff/pending: the cell count
(about three times the estimate of 50,000) and the router sessions' memory
(41.1 and 42.5 GB against 40 GB). The setup margin at sign-off is 11.1 ps
and the clock slew's 4.3 ps. Release 1.2 rests on full-16's sign-off runs
and on full-17, which builds full-16's layout from a clean clone; full-17's
own build has no sign-off run.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronisers behind wrappers |
| macros/ | behavioural models of the 64x256 SRAM and the 64x64 register file |
| model/ | bit-exact Python reference model, vector generator, model self-checks, decoder schedule count, reliability ROM generator |
| tests/cases/ | vectors written by model/gen_cases.py |
| tb/ | the top-level testbench and the benches of the own checks |
| formal/ | properties of the polar sequencer and the re_ingress miter for `make formal` |
| constraints/ | SDC for the `func` and `shift` modes, and the north pin order |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | own checks (floorplan, scan shift, SLVT share, stage balance, fanout, utilization, four-state reset) and the sign-off summary |
| signoff/ | sign-off configuration, the locked limits, and the pending list |
| doc/ | specification, interface notes, design review, verification |
| runs/ | run table, run records, layout picture, report excerpts |
| eco/ | ECO 1's patches on release 1.1's sources, with flow/eco/ and signoff/gossamer_lbt_eco1.toml; run at commit 338016d, outside the build and CI |

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
read_slang, SymbiYosys (`sby`, with ABC's `pdr`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make,
with the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.
The detailed router runs with jemalloc preloaded (Debian's libjemalloc2), which
hands back each batch's memory between the router's batches (runs/router_memory.rst).
The model imports py3gpp 0.6.0 from PyPI (AGPL-3.0) for the standard's
polar sequence and interleaving pattern and, in its tests, for the standard's
encoder, and its table check reads the same two tables from the files of
sionna-no-rt 2.2.0 (Apache-2.0, installed with `--no-deps`);
scripts/python_packages.sh installs both. The two are not independent
(sionna's interleaver code is py3gpp's), and no independently written
package with both tables was found, so that stays an open item of the
specification.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: both CI jobs, as `.ci/run` calls them |
| `make ci-function` | `signoff run` of lock, design, bench, coverage and mutants; model self-checks and vector check; the formal proofs and their bad-input runs |
| `make ci-flow` | synthesis, floorplan and global placement, then `signoff run --early` on the placed database, the floorplan check and its bad-input run side by side |
| `make place` | synthesis, floorplan, scan, placement to build/gossamer_lbt/placed.odb |
| `make gds` | on to register cloning (clone_list.txt, the hand-off list of copies and their sinks), the clock tree, global and detailed routing, the ECO (repair on extracted parasitics with SLVT cells, the outcome path's longest stages shortened, guides for the changed nets, the whole design routed again from its guides, a report on parasitics extracted again), a second ECO round of threshold swaps to SLVT on the failing paths with hold take-backs, made without moving a cell or a wire (flow/eco_swap.tcl), fill and GDS (build/gossamer_lbt/final.gds) |
| `make router-session-bad` | a session that grows past its limit under flow/router_session.py, which must be stopped with a message |
| `make handoff` | the views for the chip from the finish stage's database, each read back once: GDS, netlists for LVS and timing, abstract LEF, Liberty at SS, TT and FF, SPEF, an SDC for each mode and corner that stands alone, pin order and clone list, in build/gossamer_lbt/handoff; see doc/integration.rst |
| `make signoff` | everything to GDS, then `signoff run` and every own check beside it, with one summary; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make bench-test-mode-bad` | the testbench's `test_mode` protocol check run once with `test_mode` changed while the core runs, which must fail |
| `make model` | the model's self-checks, the vector check, and the table and builder checks with their bad-input runs |
| `make formal` | proves with SymbiYosys two properties of the polar sequencer (formal/polar_sequencer_check.sv) and a miter of re_ingress against one of its mutants (formal/re_ingress_miter.sv), which show that three surviving mutants cannot change the block's behaviour (doc/verification.rst, Formal properties) |
| `make formal-bad` | each of those properties on a spoiled input, which must fail |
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
and both routers on 12, full-10 the swap and finish stages on 8, and full-12
(release 1.1), full-15, full-16 and full-17 every stage at the Makefile's counts (8,
routers on 12).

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

# Gossamer-LBT

Gossamer-LBT is the LBT outcome detector of an NR-U handset modem. It takes the
control symbol of one unlicensed carrier of up to 80 MHz (four 20 MHz RB sets at
30 kHz, 217 RBs), detects the group-common PDCCH DMRS in each RB set, decodes
DCI format 2_0 with a CRC-aided polar list decoder (L = 8, N up to 512), and
drives a 217-bit RB mask for the downlink front end. The block is hardened flat
on ASAP7 at 1105.92 MHz with eight SRAM macros. The modem holds two copies, one
per carrier.

![placed layout](runs/placed.png)

The picture is the placed database of run full-3 (commit 905ddcb, the frozen RTL), drawn by scripts/layout_picture.py; see runs/README.rst.

## Status

The block is **not signed off**. The RTL is frozen at commit 2c6a95e (see the
specification's RTL freeze section); at freeze the die is 338.148 x 156.060 um
with a core of 333.828 x 151.740 um. The frozen RTL meets the placement
target (run full-3) and has been taken through the clock tree, two router
passes (35,651 violations left), fill and GDS. The whole `signoff run` and
the own checks on that GDS (`make signoff`) were started and had not
finished at this commit, so no sign-off figure of the frozen design is
recorded yet.

| target | requirement | measured | source |
|---|---|---|---|
| outcome latency | at most 12 cycles | 10 cycles | bench `test=workload`, commit 905ddcb |
| decoder cycles, N = 512, K = 152, E = 864 | at most 1,750 | 1,476 cycles | bench `test=worst_decode` and `test=workload`, commit 905ddcb |
| bench on the RTL | every run passes | 12 of 12 runs | `signoff run --only bench`, commit 905ddcb |
| RTL coverage | 90% of lines and branches | 99.46% of lines, 98.40% of branches | `signoff run --only coverage`, commit 905ddcb |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 16 of 20 control | `signoff run --only mutants`, commit 905ddcb |
| core_clk setup after placement (SS, 5% OCV, 27 ps) | WNS no worse than -45 ps | -37.6 ps, TNS -1.4 ns | full-3, commit 905ddcb |
| core_clk setup after the tree | 0 at sign-off | -30.7 ps, TNS -0.065 ns; hold +6.1 ps | full-3 |
| placed cells | about 50,000 | 140,845 (missed) | full-3 |
| utilization at start | 54% | 54.0% | full-3 floorplan report |
| SLVT share | at most 25% of cells | 11.6% after the tree | full-3 |
| stage balance, re_last to outcome | within 20% of the period after routing | stages 354.1 to 796.0 ps, spread 441.9 ps against 180.8 ps, after the tree (missed) | `make check-stage-balance` on full-3's tree database |
| CI time | aim 20 to 30 minutes | 33.4 minutes from an empty build, both jobs passed, with a routing run on the same machine | ci-2, commit 84aeeb2 |
| routing and GDS | routed, no overflow, clean | GDS streamed; 35,651 router violations after two passes (missed) | full-3 |
| static IR drop | at most 3% | 4.82% VDD, 3.20% VSS by the flow's own estimate over all M9 straps (sign-off's ir not yet run) | full-3 finish.log |
| sign-off | SIGNOFF PASS | whole run started, not finished | full-3 |

The flow's slack figures are the flow's own (reports/place.txt and
reports/cts.txt of each run); they use placement parasitics and are not
sign-off figures. The block is flat, so sign-off's own timing is the flat
timing.

Closed: the specification, interface notes, review table and verification
note; the bit-exact model and its vectors; the full RTL at `PE_PER_PATH` = 8;
the testbench, all twelve runs of which pass; coverage; mutants; the
constraints for both modes; the flow from synthesis to GDS with the designed
floorplan, pins, power grid, eight scan chains, clock trees and hold repair;
placed timing within the -45 ps target; `make signoff`, which runs the
sign-off command and the own checks with one summary; RTL freeze.

Open, each with its figure in signoff/pending: the cell count, about three
times the plan, with `PE_PER_PATH` = 4 the only smaller setting and that one
over the cycle goal; stage balance on the lane path; the last 30.7 ps of setup
after the tree; detailed routing, which runs two of the router's passes by
default because at this size each pass takes over an hour and the router
needs more than the machine's 47 GB, so the routed database keeps the
violations that those passes leave; and every sign-off
check that the full run fails. The polar code's reliability order and the
missing CRC interleaver are open items of the specification.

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
| `make ci-flow` | synthesis, floorplan and global placement, `signoff run --early` on the placed database, floorplan check |
| `make place` | synthesis, floorplan, scan, placement to build/gossamer_lbt/placed.odb |
| `make gds` | on to the clock tree, routing, fill and GDS (build/gossamer_lbt/final.gds) |
| `make signoff` | everything to GDS, then `signoff run` and every own check, with one summary; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make model` | model self-checks and the vector check |
| `make xcheck` | four-state reset simulation in Icarus on the synthesized netlist |

Make variables: `THREADS` (8), `ROUTE_THREADS` (6), `ROUTER_ITERATIONS` (1, the
router's last pass, so passes 0 and 1),
`REPAIR_SETUP` (1; 0 skips setup repair for a quick pass) and `BUILD_DIR`.
Runs repeat exactly only at the same thread counts; full-3 ran synthesis,
placement and the tree on 4 threads and routing on 6.

`make` keeps a stage's result while the content of its inputs is unchanged
(build/ may be a link to a cache folder), so a fresh checkout rebuilds only what
changed.

# Gossamer-LBT

Gossamer-LBT is the LBT outcome detector of an NR-U handset modem. It takes the
control symbol of one unlicensed carrier of up to 80 MHz (four 20 MHz RB sets at
30 kHz, 217 RBs), detects the group-common PDCCH DMRS in each RB set, decodes
DCI format 2_0 with a CRC-aided polar list decoder (L = 8, N up to 512), and
drives a 217-bit RB mask for the downlink front end. The block is hardened flat
on ASAP7 at 1105.92 MHz with eight SRAM macros. The modem holds two copies, one
per carrier.

![placed layout](runs/placed.png)

The picture is the placed database of run ci-1 (commit ed4c5cd; see runs/README.rst).

## Status

The block is **not signed off**. RTL, model, testbench, constraints and the
flow to placement are in place; the trial netlist is placed on the designed
floorplan, but its slow-corner setup slack is far from the target, so the
clock tree, routing, GDS and the full `signoff run` have not been done.

| target | requirement | measured | source |
|---|---|---|---|
| outcome latency | at most 12 cycles | 9 cycles | bench `test=workload`, FIGURE outcome_latency_cycles |
| decoder cycles, N = 512, K = 152, E = 864 | at most 1,750 | 1,476 cycles | bench `test=worst_decode` and `test=workload` |
| bench on the RTL | every run passes | 11 of 12 runs (worst_decode: three near-threshold codewords differ from the model) | `signoff run --only bench` |
| RTL coverage | 90% of lines and branches | 99.4% of lines, 98.2% of branches | `signoff run --only coverage` |
| mutants | 26 of 30, 14 of 20 control | 24 of 30 (missed), 15 of 20 control, with the three failing codewords left out; not judged while they fail | `signoff run --only mutants` |
| placed cells | about 50,000 | 161,056 (missed) | trial-1 |
| core_clk setup after placement (SS, 5% OCV, 27 ps) | WNS no worse than -45 ps | -648.8 ps (missed) | trial-1 |
| utilization at start | 54% | 54.1% | ci-1 floorplan check |
| SLVT share | at most 25% of cells | 15.5% | `make check-slvt` on the placed database |
| register fanout | at most 24 sinks after routing | 24 after cloning (placement only) | `make check-fanout` on the cloned database |
| stage balance, re_last to outcome | within 20% of the period after routing | 637.6 ps spread against 180.8 ps, placed (missed) | `make check-stage-balance` (placed, not routed) |
| floorplan, pins, macro orientation, chains, layers | as planned | all pass | ci-1 floorplan check |
| constraints and taps before routing | `signoff run --early` | PARTIAL, 4 of 4 checks pass | ci-1 |
| CI time | aim 20 to 30 minutes | 30.5 minutes from an empty build | ci-1 |
| clock tree, routing, IR drop, DRC, LVS | sign-off clean | not run | |

The bench and coverage figures come from `signoff run --only
lock,design,bench,coverage` on the landed commit's RTL and vectors; the
mutant figure from a run on the same RTL with the three failing codewords left
out of the vectors, since the mutant check judges nothing while a run fails. The placement figures come
from trial-1 (runs/README.rst), a working tree between commits whose decoder RTL
was still changing; they give the size and the kind of path, and a placement of
a committed state is the next run. The four-state reset check passed 2,000
cycles after reset on the netlist of a 16:05 synthesis, and the scan-shift check
passed through all eight chains of trial-1 after cloning.

Closed: the specification, interface notes and review table; the bit-exact
model and its vectors; the full RTL at `PE_PER_PATH` = 8; the testbench, eleven of whose
twelve runs pass; coverage; the constraints for both modes; the flow to
placement with the designed floorplan, pins, power grid and eight scan chains;
the own checks for scan shift, SLVT share, stage balance, fanout with the clone
list, utilization, floorplan and four-state reset.

Open, each with its figure in signoff/pending: three near-threshold codewords on
which the RTL and the model disagree, placed slack far from the
-45 ps target, cell count about three times the plan, `PE_PER_PATH` not yet
chosen from placed counts, mutants below the bar, stage balance, and every
step from the clock tree on (tree, routing, GDS, the whole `signoff run`). The
polar code's reliability order and the missing CRC interleaver are open items of
the specification. RTL freeze has not been declared.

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
| scripts/ | own checks (floorplan, scan shift, SLVT share, stage balance, fanout, utilization, four-state reset) |
| signoff/ | sign-off configuration, the locked limits, and the pending list |
| doc/ | specification, interface notes, design review |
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
| `make model` | model self-checks and the vector check |
| `make xcheck` | four-state reset simulation in Icarus on the synthesized netlist |

`make` keeps a stage's result while the content of its inputs is unchanged
(build/ may be a link to a cache folder), so a fresh checkout rebuilds only what
changed.

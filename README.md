# Gossamer-LBT

Gossamer-LBT is the LBT outcome detector of an NR-U handset modem. It takes the
control symbol of one unlicensed carrier of up to 80 MHz (four 20 MHz RB sets at
30 kHz, 217 RBs), detects the group-common PDCCH DMRS in each RB set, decodes
DCI format 2_0 with a CRC-aided polar list decoder (L = 8, N up to 512), and
drives a 217-bit RB mask for the downlink front end. The block is hardened flat
on ASAP7 at 1105.92 MHz with eight SRAM macros. The modem holds two copies, one
per carrier.

![placed layout](runs/placed.png)

The picture is the placed database of the trial run (see runs/README.rst).

## Status

The block is **not signed off**. RTL, model, testbench, constraints and the
flow to placement are in place; the trial netlist is placed on the designed
floorplan, but its slow-corner setup slack is far from the target, so the
clock tree, routing, GDS and the full `signoff run` have not been done.

| target | requirement | measured | source |
|---|---|---|---|
| outcome latency | at most 12 cycles | 9 cycles | bench `test=workload`, FIGURE outcome_latency_cycles |
| decoder cycles, N = 512, K = 152, E = 864 | at most 1,750 | FIGURE_DECODE cycles | bench `test=worst_decode` and `test=workload` |
| bench on the RTL | every run passes | 12 of 12 runs | `signoff run --only bench` |
| RTL coverage | 90% of lines and branches | COVERAGE_FIGURE | `signoff run --only coverage` |
| mutants | 26 of 30, 14 of 20 control | MUTANT_FIGURE | `signoff run --only mutants` |
| placed cells | about 50,000 | PLACED_CELLS | trial placement |
| core_clk setup after placement (SS, 5% OCV, 27 ps) | WNS no worse than -45 ps | PLACED_WNS | trial placement |
| utilization at start | 54% | 54.0% | floorplan report |
| SLVT share | at most 25% of cells | SLVT_SHARE | `make check-slvt` on the placed database |
| register fanout | at most 24 sinks after routing | 24 after cloning (placement only) | `make check-fanout` on the cloned database |
| stage balance, re_last to outcome | within 20% of the period after routing | STAGE_SPREAD | `make check-stage-balance` (placed, not routed) |
| clock tree, routing, IR drop, DRC, LVS | sign-off clean | not run | |

Figures come from commit FIGURE_COMMIT and the runs listed in runs/README.rst.

What is open is listed, with its figure, in signoff/pending and tb/pending.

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

Run full-16: the RB mask registered once
========================================

full-16 lays out the sources of commit b3be44f, in which rb_mapper no longer
registers the RB mask that core_control's ``mask_rb`` registers a cycle
later, and forms the mask bits and the four available-set bits from shared
terms. It is a new run from the RTL with full-15's flow, outline and
settings: ``make gds`` on commit cb82a79 (stage inputs equal to b3be44f's)
from an empty build folder, at the Makefile's thread counts (8 threads, both
routers on 12). ``make signoff THREADS=15 SIGNOFF_ARGS=--record`` followed on
the same build.

Reason for the RTL change
-------------------------

On full-15 the own check check-utilization failed on the start figure::

    start  floorplan.odb                cells   17129.1  macros   10823.5  core   50655.1 um2   55.2%
    check-utilization: FAIL, start 55.2% (target 54 +- 1%), end 58.8% (limit 80%)

The outline is frozen and the die stands at its area goal's bound, so the
cells had to shed at least 93 um2. The synthesized netlist, with each cell's
area counted with the unit whose registers it drives, showed rb_mapper at
424.4 um2: a 217-bit mask register with its load enable, which only fed
core_control's ``mask_rb``, 868 8-bit compares of RB numbers against the
runs' bounds, and four 128-to-1 multiplexers for the available-set bits.
The runs that the mask is built from hold from the mapper's start until its
next start, so ``mask_rb`` can take the mask straight from them at the same
edge. Each step was synthesized alone before the run:

==========================================  ==============  =====
synthesis of the whole block                cells (um2)     start
==========================================  ==============  =====
full-15's sources                           17,129.1        55.2%
mask register removed                       17,020.7        55.0%
row and column terms shared by the bits     16,980.1        54.9%
one shifter for the available-set bits      16,905.8        54.7%
==========================================  ==============  =====

Both combinational rewrites were proven equal to the expressions they
replace, for all inputs, by a SAT miter in Yosys, which fails on a copy with
one compare changed. The miter was written for this change and is not in
the repository; the bench, which compares ``mask_rb`` with the model, stands for
the function from then on. The bench passes 16 of 16 runs on the new RTL. Its
mutants left one survivor in the new row terms (the first run inside row
13), which the guard-band vector now catches (commit cb82a79, the
verification note's RB mask test).

Stages
------

==========  ========  ==============================================================
stage       time      result
==========  ========  ==============================================================
synth       248 s     141,119 logic cells (full-15: 143,056), 16,905.8 um2
floorplan   19 s      the frozen outline; 54.7% at the start (55.2%)
place       247 s     setup -32.4 ps, TNS -1.27 ns at SS (placement parasitics;
                      full-15 -91.4 ps, -17.98 ns)
clone       447 s     462 registers cloned into 1,213 copies; -9.7 ps
cts         558 s     setup -32.2 ps, TNS -1.57 ns, hold +9.1 ps after hold repair
                      (full-15 -46.0 ps)
groute      1,057 s   -114.6 ps before and -26.4 ps (TNS -0.64 ns) after the repair
                      on global-route parasitics, no overflow (full-15 -39.8 ps)
route       2,687 s   0 violations; -50.8 ps extracted (TNS -2.81 ns; full-15
                      -61.9 ps)
eco         3,774 s   626 buffers in 348 nets and 241 more on the setup paths, 206
                      hold buffers, +20.1 ps estimated, 0 slew pins; the whole
                      design routed again, 0 violations; -41.2 ps extracted (TNS
                      -0.11 ns; full-15 -44.1 ps), hold +5.6 ps
eco_swap    647 s     162 cells to SLVT (full-15 440); +11.1 ps, hold +5.6 ps, no
                      pin over its slew or capacitance limit, extracted again
finish      354 s     final.odb and final.gds
==========  ========  ==============================================================

``make gds`` took 10,038 s. Placement now meets the plan's -45 ps bound for
the trial netlist, which full-15 missed by 46 ps.

Router sessions
---------------

===========  =======================  ==========  =======  ========================
session      peak resident            swap        time     full-15
===========  =======================  ==========  =======  ========================
route        41.1 GB (43,104,880 kB)  0           2,687 s  41.5 GB
eco_route    42.5 GB (44,601,684 kB)  0           2,845 s  43.0 GB
===========  =======================  ==========  =======  ========================

Both stay over the project's 40 GB bound (signoff/pending, router_memory).
Nothing else that needed memory ran while a router session started.

Cells
-----

``make cells-by-unit`` on full-16 (the specification's size section): 141,119
logic cells from synthesis, 148,487 after routing (137,630 synthesized cells
kept, 3,894 repair buffers, 3,586 hold buffers, 1,213 register copies, 920
clock-tree cells, 587 port buffers and 657 others), and 254,376
physical-only cells. rb_mapper has 583 cells (full-15: 4,031); core_control,
which now counts the mask logic that feeds ``mask_rb``, has 3,384 (2,090).

``make check-utilization`` on the placed and final databases::

    start  floorplan.odb                cells   16905.8  macros   10823.5  core   50655.1 um2   54.7%
    end    final.odb                    cells   19590.9  taps   117.0  macros   10823.5  core   50655.1 um2   60.3%
    check-utilization: PASS, start 54.7% (target 54 +- 1%), end 60.3% (limit 80%)

Sign-off
--------

``make signoff THREADS=15 SIGNOFF_ARGS=--record`` ran on commit cb82a79, so
make found every stage up to date. The sign-off command (1.6d) took 4,517 s
on 13 jobs and ends::

    PASS  slack        42 of 42 items passed, 1918 s
    PASS  electrical   13 of 13 items passed, 1913 s
    PASS  ir           2 of 2 items passed, 4164 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gossamer_lbt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===============================  ============================  ============================
figure                           full-16                       full-15
===============================  ============================  ============================
setup, SS                        +11.1 ps                      +8.5 ps
hold, FF                         +5.6 ps                       +5.3 ps
worst slew, SS                   0.2909 ns (limit 0.32)        0.3025 ns
clock slew, TT                   55.7 ps (limit 60)            42.9 ps
static drop, VDD and VSS         1.06% and 0.99%               1.06% and 0.99%
power, workload at TT            74.50 mW                      75.03 mW
cell area                        19,591 um2                    19,916 um2
wire length                      1,188,213 um                  1,210,430 um
===============================  ============================  ============================

The worst setup path runs from a PE's ``beta`` register in ``g_path[3]`` to
``ram_write_data[381]``, the row register of the LLR macros (+11.1 ps). The
worst hold path at FF runs from ``ram_write_data[922]`` into the write data
of ``u_llr_ram3`` (+5.6 ps). The worst clock pin's slew, 55.7 ps on a pointer register at TT,
is 12.8 ps above full-15's and 4.3 ps inside the limit. gatesim passes all
twelve runs on the synthesized and final netlists, equivalence proves every
output, register and macro input equal to the synthesized netlist, and the
bench passes 16 of 16 runs with 99.49% of lines and 98.73% of branches
covered and 27 of 30 and 15 of 20 mutants caught. The record check was not
compared, since ``--record`` wrote full-16's figures into runs/signoff.csv in
place of full-15's.

The own checks ran beside it on two threads: 15 of 15 pass, and each
bad-input run fails its check, as it must. The start utilization is 54.7%
and the end 60.3%, SLVT is 14.5% of 148,487 cells, the stage balance spreads
157.7 ps against 180.8 ps, the worst register drives 24 sinks, the scan
shift passes through all eight chains (seven of 2,331 or 2,332 flops on
``core_clk``, 917 on ``fab_clk``), and the four-state reset shows no unknown
output.

Hand-off
--------

``make -j3 handoff THREADS=4`` then ran on the same build (about 10 minutes,
beside ci-15). The SDC read-back in plain OpenSTA gives sign-off's worst
slacks::

    read-back func SS setup +11.11 ps, u_polar_decoder.u_node.g_path[3].g_lane[2].u_pe.beta$_SDFF_PP0_/QN to u_polar_decoder.ram_write_data[381]$_SDFFCE_PN0P_/D
    read-back func SS hold +7.35 ps, scan_in[2] to u_demapper.collect_data[21]$_SDFFE_PP0P_/SI
    read-back func FF hold +5.59 ps, u_polar_decoder.ram_write_data[922]$_SDFFCE_PN0P_/QN to u_polar_decoder.u_llr_ram3.u_macro/wd_in[154]

The bad-input targets then failed as they must: ``make handoff-bad`` on a
Liberty view cut in half (``unterminated string constant``) and ``make
handoff-sdc-bad`` on an SDC that sources the helper.

Release bars
------------

``signoff run signoff/gossamer_lbt.toml -D build=build/gossamer_lbt
--release --out build/signoff_release -j 15`` ran on the same build, started
on commit caf12fa (a run begun after the hand-off was cut off by the end of
a session and is not counted). It took 4,594 s and ends::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gossamer_lbt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compares every figure with runs/signoff.csv, which holds
full-16's own, and finds each equal. The slack, electrical, IR and mutant
figures are the sign-off run's above.

Release 1.1 run (full-12)
=========================

full-12 is the run that release 1.1 rests on. ``make signoff`` started from an
empty build folder (a new folder under /var/cache, linked as build/) on a
clean clone of commit 36212f2, with the Makefile's thread counts (8 threads,
both routers on 12) and without ``--record``, so that sign-off's record check
compared its figures with runs/signoff.csv, which holds full-10's. Nothing
else ran on the machine while a router session started or ran. The machine
has 15 cores, 47.2 GB of memory and a swap file of 24 GB, and neither router
session used swap.

Stages
------

==========  ========  ==============================================================
stage       time      result
==========  ========  ==============================================================
synth       300 s     141,310 cells; ``synth.v`` equals full-7's byte for byte
floorplan   21 s
place       317 s     setup -47.4 ps, TNS -1.86 ns at SS (placement parasitics)
clone       536 s
cts         641 s     setup -14.2 ps, hold +9.9 ps after hold repair
groute      1,502 s   -43.0 ps after the repair on global-route parasitics
route       3,141 s   0 violations; ``routed.odb`` equals full-7's byte for byte;
                      -78.7 ps extracted
eco         4,595 s   repair +20.4 ps estimated, 2,758 changed nets, the whole design
                      routed again; ``eco.odb`` equals full-8's byte for byte;
                      -94.2 ps extracted
eco_swap    683 s     360 cells to SLVT, the swap list equal to full-10's; +6.4 ps,
                      hold +5.6 ps at FF, extracted again
finish      340 s     ``final.odb`` equals full-10's byte for byte
sign-off    4,801 s   SIGNOFF PASS; own checks 16 of 16 beside it
==========  ========  ==============================================================

Router sessions
---------------

Each router session ran under flow/router_session.py with jemalloc
(runs/router_memory.rst). The peaks are ``ru_maxrss`` of the session, as the
kernel counts it (1 GB = 2^30 bytes).

===========  =======================  ==========  =======  =================================
session      peak resident            swap        time     start
===========  =======================  ==========  =======  =================================
route        41.3 GB (43,277,572 kB)  0           3,141 s  46.4 GB available, 44.0 GB needed
eco_route    42.7 GB (44,801,808 kB)  0           3,361 s  45.9 GB available, 44.0 GB needed
===========  =======================  ==========  =======  =================================

Both stay above the project's 40 GB bound for a router session, by 1.3 and
2.7 GB, and below what a 48 GB machine without swap gives (about 45.9 GB
available), so the run no longer depends on swap. full-7's route and ECO
sessions peaked at 46.5 and 47.6 GB by the router's count with glibc's
allocator, and the clean build that lost its ECO router to the kernel did so
at about 46.7 GB. The routed and ECO databases are byte for byte those of
full-7 and full-8, so jemalloc changed the memory and not the routing.

Sign-off
--------

``scripts/signoff_all.sh`` ran ``signoff run`` on 8 jobs and the own checks
beside it. For most of the run, ``signoff run --release`` ran beside it on 4
jobs, so its times are longer than full-10's (4,369 s).

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 38 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 52 s
    PASS  structure    7 of 7 items passed, 59 s
    PASS  bench        16 of 16 items passed, 81 s
    PASS  coverage     3 of 3 items passed, 115 s
    PASS  equiv        6 of 6 items passed, 174 s
    PASS  placement    4 of 4 items passed, 203 s
    PASS  gatesim      24 of 24 items passed, 1416 s
    PASS  crossings    6 of 6 items passed, 1734 s
    PASS  drc          3 of 3 items passed, 2069 s
    PASS  power        4 of 4 items passed, 2182 s
    PASS  mutants      2 of 2 items passed, 2250 s
    PASS  lvs          7 of 7 items passed, 2269 s
    PASS  grid         7 of 7 items passed, 2321 s
    PASS  rtl          6 of 6 items passed, 2852 s
    PASS  electrical   13 of 13 items passed, 2964 s
    PASS  parasitics   3 of 3 items passed, 2969 s
    PASS  slack        42 of 42 items passed, 2972 s
    PASS  corners      11 of 11 items passed, 2972 s
    PASS  ir           2 of 2 items passed, 3061 s
    PASS  exceptions   3 of 3 items passed, 4197 s
    PASS  constrained  19 of 19 items passed, 4197 s
    PASS  clocks       16 of 16 items passed, 4197 s
    PASS  sdc          21 of 21 items passed, 4198 s
    PASS  macros       15 of 15 items passed, 4354 s
    PASS  routing      6 of 6 items passed, 4769 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gossamer_lbt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures are full-10's to the last digit: setup +6.392 ps at SS (func),
+153.7 ps at TT, +201.7 ps at FF; hold +5.572 ps at FF, +11.8 ps at TT,
+20.4 ps at SS; clock slew 43.0 ps at TT; port skew 32.0 ps; static drop
1.05% (7.36 mV); power 74.298 mW; 149,283 placed cells, 141,310 from
synthesis; utilisation 60.4%; 0 router violations; coverage 99.47% of lines
and 98.40% of branches; mutants 90% and 80% (control).

The own checks::

    signoff                    pass   4801 s
    xcheck                     pass     22 s
    xcheck-bad                 pass     84 s
    check-floorplan            pass     26 s
    check-floorplan-bad        pass     24 s
    check-utilization          pass     11 s
    check-utilization-bad      pass     10 s
    check-slvt                 pass      9 s
    check-slvt-bad             pass     20 s
    check-stage-balance        pass    178 s
    check-stage-balance-bad    pass    143 s
    clone-bad                  pass      3 s
    check-fanout               pass      8 s
    check-fanout-bad           pass     18 s
    scan-shift                 pass    535 s
    scan-shift-bad             pass    457 s
    16 passed, 0 failed

Record check
------------

Without ``--record``, sign-off's record check compared full-12's figures
with runs/signoff.csv, which full-10 wrote, and passed all 19 items (a slack
within 2% of the period, every other figure within 2%)::

    listed                         0 figures are not in runs/signoff.csv (--record writes them)
    measured                       0 recorded figures were not measured
    bench_decode_cycles            1476, recorded as 1476 (within 29.5)
    bench_outcome_latency_cycles   10, recorded as 10 (within 0.2)
    bench_workload_end_ns          31846, recorded as 31846 (within 637)
    bench_workload_start_ns        29.8, recorded as 29.8 (within 0.596)
    cell_area_um2                  19655, recorded as 19655 (within 393)
    core_area_um2                  50655, recorded as 50655 (within 1.01e+03)
    die_area_um2                   52771, recorded as 52771 (within 1.06e+03)
    excepted_endpoints             34450, recorded as 34450 (within 0.02)
    exceptions                     16, recorded as 16 (within 0.02)
    hold_slack_ns                  0.005572, recorded as 0.005572 (within 0.0181)
    max_delays_ns                  5.9042, recorded as 5.9042 (within 0.118)
    period_ns                      0.9042, recorded as 0.9042 (within 0.0181)
    power_mw                       74.298, recorded as 74.298 (within 1.49)
    setup_slack_ns                 0.006392, recorded as 0.006392 (within 0.0181)
    synth_cells                    1.4131e+05, recorded as 1.4131e+05 (within 2.83e+03)
    timed_endpoints                72784, recorded as 72784 (within 1.46e+03)
    wire_length_um                 1.2015e+06, recorded as 1.2015e+06 (within 2.4e+04)

Release bars
------------

``signoff run --release --out build/signoff_release -j 4`` ran on the same
build, beside the sign-off run for most of its time, and ended::

    SIGNOFF PASS gossamer_lbt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with every check as in the sign-off run above (5,199 s).

Hand-off
--------

``make -j3 handoff THREADS=4`` then ran on the same build, after the checkout
was brought to the commit of the stand-alone hand-off SDC. make found every
stage from synthesis to finish up to date by content, so the hand-off rests
on full-12's own databases. It took 10 min 34 s. The SDC read-back in plain
OpenSTA gave sign-off's worst slacks::

    read-back func SS setup +6.39 ps, u_polar_decoder.pointers[22] to g_path[0].g_lane[5].u_pe.b[5]/D
    read-back func SS hold +20.43 ps, scan_in[1] to u_demapper.channel_q[6]/SI
    read-back func FF setup +201.67 ps, u_polar_decoder.u_paths.path_usable[3] to scan_out[6]
    read-back func FF hold +5.57 ps, g_path[0].g_lane[6].u_pe.b[5] to g_path[0].g_lane[5].u_pe.b[3]/SI
    read-back shift SS setup +566.64 ps, u_cdc_config.snapshot[2] to cfg_re_shift[2]/D
    read-back shift FF setup +745.20 ps, u_cdc_config.snapshot[2] to cfg_re_shift[2]/D

What was not run: the hand-off's bad-input targets (``make handoff-bad``,
``make handoff-sdc-bad``) on full-12's views; both ran on full-10's.

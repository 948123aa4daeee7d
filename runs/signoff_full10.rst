Sign-off of full-10
===================

full-10 is full-8 up to the ECO's routed database, with the threshold-swap
round and the finish stage of commit 44438a3 run on it (runs/closure_trials.rst,
section full-10). ``make -o eco signoff THREADS=14 SIGNOFF_ARGS=--record``
ran on a checkout of commit 44438a3: ``-o eco`` makes make take the ECO's
checkpoint as it stands, and make then ran the finish stage (332 s),
``signoff run`` on 12 threads and the own checks beside it on 2. Nothing
else ran beside it but ``make picture`` (24 s, one thread).

The sign-off command's lines
----------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 39 s
    PASS  design       14 of 14 items passed, 48 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  bench        16 of 16 items passed, 64 s
    PASS  coverage     3 of 3 items passed, 104 s
    PASS  grid         7 of 7 items passed, 233 s
    PASS  equiv        6 of 6 items passed, 540 s
    PASS  crossings    6 of 6 items passed, 629 s
    PASS  gatesim      24 of 24 items passed, 760 s
    PASS  lvs          7 of 7 items passed, 959 s
    PASS  mutants      2 of 2 items passed, 1003 s
    PASS  drc          3 of 3 items passed, 1006 s
    PASS  macros       15 of 15 items passed, 1768 s
    PASS  rtl          6 of 6 items passed, 1830 s
    PASS  power        4 of 4 items passed, 2090 s
    PASS  electrical   13 of 13 items passed, 2317 s
    PASS  parasitics   3 of 3 items passed, 2320 s
    PASS  slack        42 of 42 items passed, 2322 s
    PASS  corners      11 of 11 items passed, 2322 s
    PASS  placement    4 of 4 items passed, 2416 s
    PASS  exceptions   3 of 3 items passed, 3562 s
    PASS  constrained  19 of 19 items passed, 3562 s
    PASS  clocks       16 of 16 items passed, 3562 s
    PASS  sdc          21 of 21 items passed, 3563 s
    PASS  ir           2 of 2 items passed, 3752 s
    PASS  routing      6 of 6 items passed, 4336 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared

Its verdict: ``SIGNOFF PASS gossamer_lbt: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``, in 4,369 s. The pending list held
no row for any of its checks (commit 44438a3 removed the slack and
electrical rows before the run). runs/signoff.csv holds the 17 figures that
it recorded (setup +0.006392 ns, hold +0.005572 ns, power 74.298 mW, cell
area 19,655 um2, wire length 1.2015e+06 um).

Timing and limits, from its items:

- setup: +6.4 ps at SS in ``func``, ``u_polar_decoder.pointers[22]`` to the
  ``b[5]`` input of the PE of ``g_path[0].g_lane[5]``; +155.4 ps at TT and
  +220.4 ps at FF. full-8: -94.2 ps on 51 endpoints.
- hold: +5.6 ps at FF, a scan shift path between two PE registers
  (``g_path[0].g_lane[6].u_pe.b[5]`` to the ``SI`` of
  ``g_path[0].g_lane[5].u_pe.b[3]``), in both modes; +11.8 ps at TT and
  +20.4 ps at SS. full-8: +7.0 ps.
- slew: no pin over at any corner in either mode; worst 0.2793 ns at SS
  against 0.32 ns. Capacitance: worst 18.4 fF at FF against 23.04 fF.
  full-8: 2 pins over at SS.
- clock slew 43.0 ps at TT at worst, none of 17,240 pins over; port skew on
  ``core_clk`` 32.0 ps at SS against 45.2 ps, 7.1 ps on ``fab_clk``.
- static drop VDD 1.05% (7.36 mV at the demapper's LLR macro), VSS 0.97%.
- drc passes: no rule beyond a stock block's in 109 of 544 windows; 57,016
  markers in 18 rules that stock blocks break too are not judged. LVS
  passes (the kit has no LVS deck: metal and vias traced to the cells' pins,
  no devices extracted), and routing passes (0 violations, 0 opens of
  150,887 signal nets).
- coverage 99.47% of lines and 98.40% of branches; mutants 27 of 30 and 16
  of 20 control.
- power 74.3 mW on the workload at TT.

The slack check notes that paths touching the SRAM macros are estimates,
since their timing views are typical only; the power check notes that glitch
power is left out and the macros' power is what their views state.

The own checks
--------------

::

    summary of build/gossamer_lbt, commit 44438a3
    signoff                    pass   4369 s  build/gossamer_lbt/summary/signoff.log
    xcheck                     pass     23 s  build/gossamer_lbt/summary/xcheck.log
    xcheck-bad                 pass     63 s  build/gossamer_lbt/summary/xcheck-bad.log
    check-floorplan            pass     28 s  build/gossamer_lbt/summary/check-floorplan.log
    check-floorplan-bad        pass     26 s  build/gossamer_lbt/summary/check-floorplan-bad.log
    check-utilization          pass     14 s  build/gossamer_lbt/summary/check-utilization.log
    check-utilization-bad      pass     10 s  build/gossamer_lbt/summary/check-utilization-bad.log
    check-slvt                 pass      9 s  build/gossamer_lbt/summary/check-slvt.log
    check-slvt-bad             pass     20 s  build/gossamer_lbt/summary/check-slvt-bad.log
    check-stage-balance        pass    155 s  build/gossamer_lbt/summary/check-stage-balance.log
    check-stage-balance-bad    pass    135 s  build/gossamer_lbt/summary/check-stage-balance-bad.log
    clone-bad                  pass      4 s  build/gossamer_lbt/summary/clone-bad.log
    check-fanout               pass      8 s  build/gossamer_lbt/summary/check-fanout.log
    check-fanout-bad           pass     19 s  build/gossamer_lbt/summary/check-fanout-bad.log
    scan-shift                 pass    446 s  build/gossamer_lbt/summary/scan-shift.log
    scan-shift-bad             pass    444 s  build/gossamer_lbt/summary/scan-shift-bad.log
    signoff verdict: SIGNOFF PASS gossamer_lbt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    16 passed, 0 failed

- check-stage-balance: ``stages from 490.0 to 646.2 ps, spread 156.2 ps
  (limit 180.8 ps), parasitics extracted from the routing``; the swaps lay
  on decoder paths and left the outcome path's stages as full-8 had them.
- check-stage-balance-bad: ``FAIL, stage threshold2 matches no register``,
  as it must; check-fanout-bad: ``FAIL, worst register drives 104 sinks``,
  as it must.
- scan-shift: ``8 chains of up to 2331 flops shifted 2395 bits each``, 0
  mismatches, on the swapped netlist.
- check-utilization: start 54.7%, end 60.4%; check-slvt: 13.1% of 149,283
  cells (full-8: 12.8%); check-fanout: worst 24 sinks, none of 17,240
  registers over 24.

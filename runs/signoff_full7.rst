Sign-off of full-7
==================

full-7 is the closure run after release 1.0 (runs/README.rst,
runs/closure_trials.rst): the frozen RTL with the lane change of commit
11b1e52, from an empty build folder on a clean checkout of commit 4183ffe,
with the tree stage of commit 1c18394 and the ECO stage of commit bdd4707.
``make signoff THREADS=14 SIGNOFF_ARGS=--record`` ran ``signoff run`` on 12
threads and the own checks beside it on 2, on a checkout of commit ef292f0,
whose pending list no longer had the drc and clocks rows. ``make handoff``
(three jobs) and a CI run (``CI_THREADS=10``) ran beside it for part of the
time, which slowed it.

The sign-off command's lines
----------------------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 49 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  structure    7 of 7 items passed, 68 s
    PASS  bench        16 of 16 items passed, 80 s
    PASS  coverage     3 of 3 items passed, 116 s
    PASS  equiv        6 of 6 items passed, 171 s
    PASS  gatesim      24 of 24 items passed, 617 s
    PASS  mutants      2 of 2 items passed, 737 s
    PASS  grid         7 of 7 items passed, 1023 s
    PASS  power        4 of 4 items passed, 1363 s
    PASS  placement    4 of 4 items passed, 1627 s
    PASS  rtl          6 of 6 items passed, 1994 s
    OPEN  electrical   11 of 13 items passed, 2099 s
    PASS  parasitics   3 of 3 items passed, 2102 s
    OPEN  slack        41 of 42 items passed, 2104 s
    PASS  corners      11 of 11 items passed, 2104 s
    PASS  macros       15 of 15 items passed, 2163 s
    PASS  drc          3 of 3 items passed, 2690 s
    PASS  lvs          7 of 7 items passed, 2776 s
    PASS  crossings    6 of 6 items passed, 3044 s
    PASS  exceptions   3 of 3 items passed, 3607 s
    PASS  clocks       16 of 16 items passed, 3607 s
    PASS  constrained  19 of 19 items passed, 3607 s
    PASS  sdc          21 of 21 items passed, 3608 s
    PASS  ir           2 of 2 items passed, 3711 s
    PASS  routing      6 of 6 items passed, 4537 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared

Its verdict: ``SIGNOFF OPEN gossamer_lbt (not signed off): 26 passed; open:
slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults,
record``, in 4,568 s. Both open checks fail only on items of their pending
rows; no check failed outside the pending list. runs/signoff.csv holds the
17 figures it recorded (setup -0.11081 ns, hold +0.006446 ns, power 74.244
mW, cell area 19,570 um2, wire length 1.1989e+06 um).

The open checks' first lines:

- slack: ``setup/func/SS: -0.11081 ns (at least 0),
  u_polar_decoder.u_node.read_row[391]$_SDFF_PP0_/QN to
  u_polar_decoder.u_node.g_path[7].g_lane[1].u_pe.a[1]$_SDFF_PP0_/D; 74 of
  35992 endpoints miss, by 1.383 ns in all``. Hold passes at every corner in
  both modes (worst +6.4 ps at FF).
- electrical: ``slew/func/SS: 6 pins over; worst _229235_/A 0.3563 ns (at
  most 0.32)``, and the same in shift; none at TT or FF, capacitance met.

The checks that full-6 left open and full-7 passes:

- drc: 3 of 3 items; no rule beyond a stock block's in the 109 of 544 windows
  that the deck ran on (57,062 markers in 19 rules that stock blocks break
  too are not judged). full-6's M5.W.3 markers are gone with the macro
  stacks' four cuts.
- clocks: 16 of 16 items; clock slew 43.2 ps at TT at worst
  (``u_lane1.product[0]``), none of 17,240 pins over (full-6: 109.1 ps on 92);
  port skew on ``core_clk`` 32.5 ps at SS against 45.2 ps.
- hold, within slack: +6.4 ps at FF (full-6: -12.5 ps).

ir passes: VDD 1.05% (7.36 mV), VSS 0.97% (6.79 mV), fed over the 56 M9 pin
shapes (full-6: 1.01% and 0.97%). LVS passes (the GDS's metal and vias traced
to the cells' pins; the kit has no LVS deck).

The own checks
--------------

::

    summary of build/gossamer_lbt, commit ef292f0
    signoff                    pass   4568 s  build/gossamer_lbt/summary/signoff.log
    xcheck                     pass     25 s  build/gossamer_lbt/summary/xcheck.log
    xcheck-bad                 pass     94 s  build/gossamer_lbt/summary/xcheck-bad.log
    check-floorplan            pass     26 s  build/gossamer_lbt/summary/check-floorplan.log
    check-floorplan-bad        pass     34 s  build/gossamer_lbt/summary/check-floorplan-bad.log
    check-utilization          pass     10 s  build/gossamer_lbt/summary/check-utilization.log
    check-utilization-bad      pass     11 s  build/gossamer_lbt/summary/check-utilization-bad.log
    check-slvt                 pass     10 s  build/gossamer_lbt/summary/check-slvt.log
    check-slvt-bad             pass     19 s  build/gossamer_lbt/summary/check-slvt-bad.log
    check-stage-balance        FAIL     99 s  build/gossamer_lbt/summary/check-stage-balance.log
    check-stage-balance-bad    pass     86 s  build/gossamer_lbt/summary/check-stage-balance-bad.log
    clone-bad                  pass      3 s  build/gossamer_lbt/summary/clone-bad.log
    check-fanout               pass      9 s  build/gossamer_lbt/summary/check-fanout.log
    check-fanout-bad           pass     21 s  build/gossamer_lbt/summary/check-fanout-bad.log
    scan-shift                 pass    474 s  build/gossamer_lbt/summary/scan-shift.log
    scan-shift-bad             pass    512 s  build/gossamer_lbt/summary/scan-shift-bad.log
    signoff verdict: SIGNOFF OPEN gossamer_lbt (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    15 passed, 1 failed

- check-stage-balance: ``stages from 404.8 to 588.6 ps, spread 183.8 ps
  (limit 180.8 ps), parasitics extracted from the routing``, the same as
  full-6.
  The check read the routed database without its wires' parasitics until
  commit f1e40e1 (runs/closure_trials.rst, section full-8).
- check-fanout-bad: ``check-fanout: FAIL, worst register drives 104 sinks, 1
  of 17236 registers over 24``, as it must.
- scan-shift: ``8 chains of up to 2331 flops shifted 2395 bits each``, 0
  mismatches.
- check-utilization: start 54.7%, end 60.2%; check-slvt: 12.6% of 148,517
  cells; check-fanout: worst 24 sinks, none of 17,240 registers over 24.

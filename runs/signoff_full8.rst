Sign-off of full-8
==================

full-8 is full-7 to the route stage with the ECO stage of commit 73779e0
(runs/closure_trials.rst, section full-8). ``make signoff THREADS=14
SIGNOFF_ARGS=--record`` ran ``signoff run`` on 12 threads and the own checks
beside it on 2, on a checkout of commit 25f1446, whose inputs of every stage
equal commit 73779e0's. Nothing else ran beside it for the first hour; the
repair session of the margin trial full-9 (runs/README.rst) ran beside its
last ten minutes.

The sign-off command's lines
----------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 44 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 59 s
    PASS  structure    7 of 7 items passed, 69 s
    PASS  bench        16 of 16 items passed, 75 s
    PASS  placement    4 of 4 items passed, 125 s
    PASS  coverage     3 of 3 items passed, 151 s
    PASS  crossings    6 of 6 items passed, 304 s
    PASS  equiv        6 of 6 items passed, 333 s
    PASS  lvs          7 of 7 items passed, 604 s
    PASS  gatesim      24 of 24 items passed, 780 s
    PASS  grid         7 of 7 items passed, 849 s
    PASS  mutants      2 of 2 items passed, 1062 s
    PASS  drc          3 of 3 items passed, 1112 s
    PASS  rtl          6 of 6 items passed, 2163 s
    PASS  power        4 of 4 items passed, 2712 s
    OPEN  electrical   11 of 13 items passed, 3022 s
    PASS  parasitics   3 of 3 items passed, 3025 s
    PASS  macros       15 of 15 items passed, 3031 s
    OPEN  slack        41 of 42 items passed, 3031 s
    PASS  corners      11 of 11 items passed, 3031 s
    PASS  exceptions   3 of 3 items passed, 4243 s
    PASS  constrained  19 of 19 items passed, 4243 s
    PASS  clocks       16 of 16 items passed, 4243 s
    PASS  sdc          21 of 21 items passed, 4244 s
    PASS  ir           2 of 2 items passed, 4432 s
    PASS  routing      6 of 6 items passed, 4912 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared

Its verdict: ``SIGNOFF OPEN gossamer_lbt (not signed off): 26 passed; open:
slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults,
record``, in 4,947 s. Both open checks fail only on items of their pending
rows; no check failed outside the pending list. runs/signoff.csv holds the
17 figures it recorded (setup -0.094231 ns, hold +0.007009 ns, power 74.278
mW, cell area 19,655 um2, wire length 1.2015e+06 um).

The open checks' first lines:

- slack: ``setup/func/SS: -0.094231 ns (at least 0),
  u_polar_decoder.pointers[22]$_SDFFCE_PN0P_/QN to
  u_polar_decoder.u_node.g_path[0].g_lane[3].u_pe.b[5]$_SDFF_PP0_/D; 51 of
  35992 endpoints miss, by 1.468 ns in all`` (full-7: -110.8 ps, 74
  endpoints, -1.383 ns). Hold passes at every corner in both modes (+7.0 ps
  at FF; the worst hold at SS +20.3 ps, ``scan_in[1]`` to a demapper scan
  input).
- electrical: ``slew/func/SS: 2 pins over; worst _229976_/A1 0.3207 ns (at
  most 0.32), _231587_/A1 0.32 ns (at most 0.32)``, and the same in shift;
  none at TT or FF, capacitance met (full-7: 6 pins, worst 0.356 ns).

The other figures: clock slew 43.0 ps at TT at worst, none of 17,240 pins
over; port skew on ``core_clk`` 32.0 ps at SS against 45.2 ps; static drop
VDD 1.05% (7.36 mV at the demapper's LLR macro), VSS 0.97%; drc passes (no
rule beyond a stock block's in 109 of 544 windows; 57,016 markers in 18
rules that stock blocks break too are not judged); LVS and routing pass;
coverage 99.47% of lines and 98.40% of branches; mutants 27 of 30 and 16 of
20 control.

The own checks
--------------

::

    summary of build/gossamer_lbt, commit 25f1446
    signoff                    pass   4947 s  build/gossamer_lbt/summary/signoff.log
    xcheck                     pass     25 s  build/gossamer_lbt/summary/xcheck.log
    xcheck-bad                 pass     83 s  build/gossamer_lbt/summary/xcheck-bad.log
    check-floorplan            pass     26 s  build/gossamer_lbt/summary/check-floorplan.log
    check-floorplan-bad        pass     32 s  build/gossamer_lbt/summary/check-floorplan-bad.log
    check-utilization          pass     11 s  build/gossamer_lbt/summary/check-utilization.log
    check-utilization-bad      pass     12 s  build/gossamer_lbt/summary/check-utilization-bad.log
    check-slvt                 pass      7 s  build/gossamer_lbt/summary/check-slvt.log
    check-slvt-bad             pass     22 s  build/gossamer_lbt/summary/check-slvt-bad.log
    check-stage-balance        pass    174 s  build/gossamer_lbt/summary/check-stage-balance.log
    check-stage-balance-bad    pass    134 s  build/gossamer_lbt/summary/check-stage-balance-bad.log
    clone-bad                  pass      5 s  build/gossamer_lbt/summary/clone-bad.log
    check-fanout               pass      9 s  build/gossamer_lbt/summary/check-fanout.log
    check-fanout-bad           pass     14 s  build/gossamer_lbt/summary/check-fanout-bad.log
    scan-shift                 pass    533 s  build/gossamer_lbt/summary/scan-shift.log
    scan-shift-bad             pass    508 s  build/gossamer_lbt/summary/scan-shift-bad.log
    signoff verdict: SIGNOFF OPEN gossamer_lbt (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    16 passed, 0 failed

- check-stage-balance: ``stages from 490.0 to 646.2 ps, spread 156.2 ps
  (limit 180.8 ps), parasitics extracted from the routing``, the first pass
  of this check since it reads the wires' parasitics (commit f1e40e1);
  full-7's final database gives 223.8 ps with the same check.
- check-stage-balance-bad: ``FAIL, stage threshold2 matches no register``,
  as it must.
- check-fanout-bad: ``check-fanout: FAIL, worst register drives 104 sinks, 1
  of 17236 registers over 24``, as it must.
- scan-shift: ``8 chains of up to 2331 flops shifted 2395 bits each``, 0
  mismatches.
- check-utilization: start 54.7%, end 60.4%; check-slvt: 12.8% of 149,283
  cells; check-fanout: worst 24 sinks, none of 17,240 registers over 24.

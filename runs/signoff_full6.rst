Sign-off of full-6 (release 1.0)
================================

full-6 is the release run (runs/README.rst, runs/closure_trials.rst): the
frozen RTL with the lane change of commit 11b1e52, from an empty build folder
on a clean checkout of commit 0ddaaac, with the ECO stage of commit 5a595d1.
``make signoff THREADS=14 SIGNOFF_ARGS=--record`` ran ``signoff run`` on 12
threads and the own checks beside it on 2; the sign-off took 2,354 s, and
runs/signoff.csv holds the figures it recorded. The summary printed commit
3ab22b5, since that commit (the fanout check's bad-input script only) was
made while the run went on.

The sign-off command's lines
----------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 58 s
    PASS  size         2 of 2 items passed, 60 s
    PASS  structure    7 of 7 items passed, 76 s
    PASS  design       14 of 14 items passed, 78 s
    PASS  bench        16 of 16 items passed, 84 s
    PASS  grid         7 of 7 items passed, 97 s
    PASS  coverage     3 of 3 items passed, 114 s
    PASS  equiv        6 of 6 items passed, 329 s
    PASS  crossings    6 of 6 items passed, 396 s
    FAIL  lvs          7 of 8 items passed, 542 s
    PASS  macros       15 of 15 items passed, 828 s
    PASS  gatesim      24 of 24 items passed, 835 s
    PASS  power        4 of 4 items passed, 939 s
    OPEN  electrical   11 of 13 items passed, 989 s
    PASS  parasitics   3 of 3 items passed, 998 s
    OPEN  slack        39 of 42 items passed, 1001 s
    PASS  corners      11 of 11 items passed, 1002 s
    OPEN  drc          3 of 4 items passed, 1090 s
    PASS  mutants      2 of 2 items passed, 1122 s
    FAIL  ir           2 of 3 items passed, 1207 s
    PASS  exceptions   3 of 3 items passed, 1578 s
    OPEN  clocks       14 of 16 items passed, 1578 s
    PASS  constrained  19 of 19 items passed, 1578 s
    PASS  sdc          21 of 21 items passed, 1579 s
    PASS  rtl          6 of 6 items passed, 2066 s
    FAIL  routing      6 of 7 items passed, 2325 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared

Its verdict: ``SIGNOFF FAIL gossamer_lbt (not signed off): 21 passed; failed:
routing, ir, lvs; open: drc, slack, clocks, electrical``. routing, ir and lvs
failed on one item each, ``nothing fails under the pending row ...: remove the
row``: their checks passed, and the rows are removed from signoff/pending.

The open checks' first lines:

- drc: ``rule/M5.W.3: 88 of 'M5 horizontal width may not be an even integer
  multiple of its minimum width' at (39.66, 50.56) ... stock blocks have
  none``; 56,842 markers in 19 rules that stock blocks break too are not
  judged. The markers lie on VSS special wires of the power grid over the RE
  bank macro ``u_re_buffer.u_bank1.u_macro`` (read from final.odb).
- slack: ``setup/func/SS: -0.047766 ns ... 14 of 35992 endpoints miss, by
  0.1483 ns in all``; ``hold/func/FF`` and ``hold/shift/FF``: ``-0.012546 ns,
  u_polar_decoder.ram_write_data[117]$_SDFFCE_PN0P_/QN to
  u_polar_decoder.u_llr_ram0.u_macro/wd_in[117]; 5 of 35992 endpoints miss``.
- clocks: ``slew/func/TT: 109.11 ps (at most 60),
  u_re_buffer.u_bank0.write_data[0]$_SDFFE_PP0P_/CLK; 92 of 17240 pins over``,
  and the same in shift.
- electrical: ``slew/func/SS: 37 pins over; worst _230277_/B 0.3387 ns (at
  most 0.32)``, and the same in shift.
- ir (passes): VDD 1.01% (7.04 mV), VSS 0.97% (6.77 mV), fed over the 56 M9
  pin shapes; power 74.2 mW, an estimate since the SRAM views give no power.

The own checks
--------------

::

    summary of build/gossamer_lbt, commit 3ab22b5
    signoff                    FAIL   2354 s  build/gossamer_lbt/summary/signoff.log
    xcheck                     pass     21 s  build/gossamer_lbt/summary/xcheck.log
    xcheck-bad                 pass     78 s  build/gossamer_lbt/summary/xcheck-bad.log
    check-floorplan            pass     22 s  build/gossamer_lbt/summary/check-floorplan.log
    check-floorplan-bad        pass     21 s  build/gossamer_lbt/summary/check-floorplan-bad.log
    check-utilization          pass      9 s  build/gossamer_lbt/summary/check-utilization.log
    check-utilization-bad      pass      7 s  build/gossamer_lbt/summary/check-utilization-bad.log
    check-slvt                 pass      6 s  build/gossamer_lbt/summary/check-slvt.log
    check-slvt-bad             pass     14 s  build/gossamer_lbt/summary/check-slvt-bad.log
    check-stage-balance        FAIL     78 s  build/gossamer_lbt/summary/check-stage-balance.log
    check-stage-balance-bad    pass     86 s  build/gossamer_lbt/summary/check-stage-balance-bad.log
    clone-bad                  pass      4 s  build/gossamer_lbt/summary/clone-bad.log
    check-fanout               pass      8 s  build/gossamer_lbt/summary/check-fanout.log
    check-fanout-bad           FAIL      4 s  build/gossamer_lbt/summary/check-fanout-bad.log
    scan-shift                 pass    447 s  build/gossamer_lbt/summary/scan-shift.log
    scan-shift-bad             pass    395 s  build/gossamer_lbt/summary/scan-shift-bad.log
    13 passed, 3 failed

- check-stage-balance: ``stages from 404.8 to 588.6 ps, spread 183.8 ps
  (limit 180.8 ps), parasitics extracted from the routing``.
  The check read the routed database without its wires' parasitics until
  commit f1e40e1 (runs/closure_trials.rst, section full-8).
- check-fanout-bad failed because its spoiler stopped at ``ODB-0372`` (a copy's
  scan-enable pin on a dont_touch net of the scan_en tree), so no bad database
  was made. With the spoiler fixed (commit 3ab22b5), ``make check-fanout-bad``
  on the same database printed ``check-fanout: FAIL, worst register drives 104
  sinks, 1 of 17236 registers over 24`` and passed.
- scan-shift: ``8 chains of up to 2331 flops shifted 2395 bits each``, 0
  mismatches.
- check-utilization: start 54.7%, end 60.3%; check-slvt: 12.7% of 149,252
  cells; check-fanout: worst 24 sinks, none of 17,240 registers over 24.

After the rows were removed
---------------------------

``signoff run --only lvs,ir,routing`` on the same build, with the pending rows
of lvs, ir and routing removed (own ``--out``):

::

    PASS  lvs          7 of 7 items passed, 202 s
    PASS  ir           2 of 2 items passed, 767 s
    PASS  routing      6 of 6 items passed, 949 s

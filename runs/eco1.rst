ECO 1 on release 1.1's database
===============================

Each trial below ran some of the ECO's stages on release 1.1's final
database (run full-12's build, which equals full-10's byte for byte), in a
build folder of its own, from the working tree of this session; each run of
the whole ECO has a row in runs/README.rst. Slack is ``core_clk`` at SS from
the stage's own report: placement estimates for every net during the repair
(flow/eco/repair.tcl), extracted parasitics after the route.

Cone patch
----------

=====  ===========================================  =====================================================
trial  what changed                                 result
=====  ===========================================  =====================================================
p1     structural signatures (cell, pin and the     12,876 registers taken as changed and 96,259 new gates:
       inputs' signatures)                          ABC maps the unchanged logic differently in the two
                                                    syntheses, so structure does not match; not used
p2     functional signatures (8,192 random          1,128 registers changed, 416 added, 217 removed;
       patterns a leaf, with biased words)          13,918 new gates, 1,877 released nets reused
p3     every equality that the patch uses proved    round 1: 11 of 35,150 equalities not proved, all of
       by ABC on a miter (``&fraig -x``, ``&sat``)  them reused nets whose signatures matched by chance
                                                    (one tied a decoder register to the AHB address
                                                    decode); round 2: all 35,151 proved, 13,930 new gates,
                                                    1,883 released nets reused, 47 s in all
=====  ===========================================  =====================================================

Apply and repair
----------------

=====  ===========================================  =====================================================
trial  what changed                                 result
=====  ===========================================  =====================================================
a1     new cells at their neighbours' centre,       11,502 released gates swept, 404 flops removed (copies
       released cells locked                        included); 98 registers over 24 sinks (worst 392), to
                                                    be cloned; estimated setup -2,315 ps before repair,
                                                    -111.5 ps after, hold -99.6 ps; the unwired nets'
                                                    global route overflowed (54,882 over the layers,
                                                    bins of about 28 by 20 um at 79% of their area)
a2     reused nets taken above the release's        setup -459 ps before repair (was -2,315 ps); 281 new
       buffers and hold cells; new loads spread     copies, no register over 24 sinks; one new leaf
       along their buffer trees; copies keep a      buffer where the decoder's tree was full
       load for the chain
a3     a global placement of the new cells alone    bins at most 69%; after repair 4 endpoints fail, worst
       with every released cell fixed, density      -123.9 ps at ``scan_out[3]`` (a new flop after a
       0.62                                         chain's last flop); hold +10.0 ps, but 108 released
                                                    cells sized by the design repair had to take their
                                                    masters back, which left setup TNS -18.6 ns and hold
                                                    -44.7 ps
a4     no new flop after a chain's last; timing     running
       repair with released cells dont_touch
=====  ===========================================  =====================================================

Route
-----

The router's checker over the changed nets' extent, which is the whole die,
held 39.5 GB before it was stopped, as much as a route of the whole design,
so the keeping route runs without it (``ECO_KEEP_CHECKER=0``) and the
sign-off's drc judges the layout. The scratch session of the keeping route
on trial a1's database (21,944 changed nets, 133,695 held) made its held
nets special in 92 s and held 31 GB at a tenth of its first pass, on the
congested placement of trial a1; it was stopped for trial a3's.

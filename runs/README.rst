Runs
====

Each row is one run of the flow on the full design. Slack is the ``core_clk``
setup and hold slack at the SS corner with 5% OCV, 27 ps of setup and 10 ps of
hold uncertainty, scan flops and clock gates in, from the flow's own reports:
ideal clocks and placement parasitics at placement, propagated clocks after
the tree, global-route parasitics at global route. Hold after the tree is
after hold repair.

=========  ======================  ==========  =========  ===========  ========  ========  ===  =============================
run        source                  stage       WNS (ps)   TNS (ns)     hold      overflow  DRC  cells, area
=========  ======================  ==========  =========  ===========  ========  ========  ===  =============================
trial-1    working tree, 15:00     placed      -648.8     -1,958.4     +29.5 ps  n/a       n/a  161,056 placed; 31,209 um2
                                                                                                at 57.4% of the core
trial-1c   trial-1, cloned         cloned      -673.2     -2,202.6     +29.5 ps  n/a       n/a  1,265 register copies
trial-2    working tree, 16:05     repaired    -1,083.3   -3,836.6     +30.1 ps  n/a       n/a  138,943 synthesized; stopped
                                                                                                after repair_design
ci-1       commit ed4c5cd, clean   quick       (1)        (1)          +30.1 ps  n/a       n/a  139,113 synthesized; core
           checkout, make ci                                                                    332.9 x 151.2 um at 54.1%
ci-2       commit 84aeeb2, clean   quick       (1)        (1)          n/a       n/a       n/a  both jobs passed in 2,003 s
           checkout, .ci/run                                                                    beside a routing run
full-1     commit 6628234, no      tree        -873.0     -2,699.4     +5.4 ps   0         (2)  149,495 after the tree
           setup repair            global rt   -848.1     -2,893.2     -11.9 ps
full-2     commit 92adfb1 (RTL     placed      -329.8     -678.4       +29.6 ps  n/a       n/a  141,355 placed
           dbc18f2)                tree        -309.0     -662.0       +5.0 ps                  149,481 after the tree
                                   global rt   -357.2     -791.1       -3.4 ps   (3)       n/a  stopped for full-3
full-3     commit 905ddcb (frozen  placed      -37.6      -1.4         +29.4 ps  n/a       n/a  138,363 synthesized, 140,845
           RTL 2c6a95e)                                                                         placed; core 333.8 x 151.7 um
                                   tree        -30.7      -0.065       +6.1 ps                  148,889 after the tree
                                   routed      n/a        n/a          n/a       n/a       (4)  2 router passes, 10,497 s
                                   sign-off    -126.2     -26.45       -0.55 ps  n/a       (5)  SIGNOFF FAIL; see
                                                                       at FF                    signoff_full3.rst
ci-3       commit a0e5b80, clean   quick       (1)        (1)          n/a       n/a       n/a  both jobs passed in 2,203 s
           checkout, .ci/run                                                                    beside a routing run
ci-4       commit 1e90229, clean   quick       (1)        (1)          n/a       n/a       n/a  both jobs passed in 2,155 s
           checkout, .ci/run                                                                    beside a routing run
full-4     commit 495729e (frozen  placed      -37.6      -1.4         +29.4 ps  n/a       n/a  as full-3
           RTL; rail stacks of     cloned      -24.5      -0.077       +29.4 ps                 441 registers, 1,177 copies
           two columns at 78 nm)   tree        -32.7      -0.068       +5.0 ps
                                   global rt   -445.5     -301.7       -11.0 ps  (6)
                                   repaired    -8.2       -0.026       +9.8 ps                  at global-route parasitics
                                   routed      n/a        n/a          n/a       n/a       (7)  2 router passes, 12,956 s
                                                                                                in the route stage; GDS
                                   sign-off    -59.5      -3.24        +1.2 ps   n/a       n/a  (8)
ci-5       commit e9fed5a, clean   quick       (1)        (1)          n/a       n/a       n/a  both jobs passed in 1,376 s
           clone, .ci/run,                                                                      with CI_THREADS=6; see (9)
           CI_THREADS=6
eco-1      ECO stage of commit     extracted   -59.5      -3.24        +1.2 ps   n/a       n/a  full-4's routed database
           bd2c36c on full-4's     repaired    0.0        0.0          +10.0 ps                 390 slew and 146 hold
           routed database                                                                      buffers, 190 cells resized
                                   legalised   0.0        0.0          +10.0 ps                 753 cells moved at most 5 um
                                   ECO route   n/a        n/a          n/a       n/a       n/a  stopped out of memory (10)
x1, x2     commit 124868f flow,    placed      -71.6      -8.11        +29.8 ps  n/a       n/a  padding of one site; see
           full-4's netlist                                                                     closure_trials.rst
x3         as x1, no padding       placed      -38.3      -2.36        +29.4 ps  n/a       n/a  adjustments by layer
trial-5    x1 carried on           cloned      -20.7      -1.66        +29.9 ps                 as full-4
                                   tree        -25.7      -2.90        +8.2 ps
                                   global rt   -75.3      -21.4        +2.0 ps   n/a
                                   repaired    -27.8      -0.99        +6.4 ps
                                   route       n/a        n/a          n/a       n/a       n/a  23,198 at 90% of pass 0,
                                                                                                stopped; 43.1 GB
ci-6       commit 439a83d, clean   quick       (1)        (1)          n/a       n/a       n/a  both jobs passed in 1,317 s
           clone, .ci/run,                                                                      beside trial-5
           CI_THREADS=6
ci-7       commit edc35ec, clean   quick       (1)        (1)          n/a       n/a       n/a  both jobs passed in 1,337 s
           clone, .ci/run,                                                                      beside full-5
           CI_THREADS=6
ci-8       commit be714a0, clean   quick       (1)        (1)          n/a       n/a       n/a  both jobs passed in 1,552 s
           clone, .ci/run,                                                                      beside full-5
           CI_THREADS=6
ci-9       commit 3ab22b5, clean   quick       (1)        (1)          n/a       n/a       n/a  both jobs passed in 565 s
           clone, .ci/run, 15                                                                   on the idle machine
           threads
ci-10      commit ef292f0, clean   quick       (1)        (1)          n/a       n/a       n/a  both jobs passed in 804 s
           clone, .ci/run,                                                                      beside full-7's sign-off
           CI_THREADS=10
full-5d    commit 11b1e52 (lanes   placed      -47.4      -1.86        +30.1 ps  n/a       n/a  fourth start of full-5;
           rebalanced), 8          cloned      -13.0      -0.27        +30.2 ps                 stopped in the tree stage,
           threads                                                                              see closure_trials.rst
full-5     commit 2c1776d, 8       placed      -47.4      -1.86        +30.1 ps  n/a       n/a  as full-5d
           threads, router on 12   cloned      -13.0      -0.27        +30.2 ps                 451 registers, 1,189 copies
                                   tree        -18.1      -0.28        +4.3 ps                  after setup and hold repair
                                   global rt   -89.9      -10.8        -14.7 ps  0              M2 59.4%, M3 54.3% of the
                                                                                                capacity left by the
                                                                                                adjustments
                                   repaired    -42.6      -1.79        +9.9 ps                  router started 19:24; stopped
                                                                                                with the session, build
                                                                                                folder lost
full-6     commit 0ddaaac, clean   placed      -47.4      -1.86        +30.1 ps  n/a       n/a  as full-5 at every stage
           checkout, empty build,  cloned      -13.0      -0.27        +30.2 ps                 to global route (same
           8 threads, router on    tree        -18.1      -0.28        +4.3 ps                  flow, thread counts and
           12; ECO of commit       global rt   -89.9      -10.8        -14.7 ps  0              figures)
           5a595d1 and finish on   repaired    -42.6      -1.79        +9.9 ps
           14                      routed      -67.5      -4.57        -12.5 ps  n/a       0    extracted; 8 router passes,
                                                                                                3,665 s, peak 47.8 GB; 54
                                                                                                slew misses at SS
                                   ECO         -47.8      -0.15        -12.5 ps  n/a       0    451 threshold swaps, no
                                                                                                cell moved; 37 slew misses
                                                                                                at SS; see
                                                                                                closure_trials.rst
                                   sign-off    -47.8      -0.15        -12.5 ps  n/a       88   SIGNOFF FAIL: drc, slack,
                                                                                                clocks, electrical open;
                                                                                                routing, LVS, IR pass;
                                                                                                19,615 um2 of cells; see
                                                                                                signoff_full6.rst
full-7     commit 4183ffe, clean   placed      -47.4      -1.86        +30.1 ps  n/a       n/a  as full-6 to cloning; SRAM
           checkout, empty build,  cloned      -13.0      -0.27        +30.2 ps                 clock buffers and macro
           8 threads, router on    tree        -14.2      -0.39        +9.9 ps                  stacks of four cuts
           12; tree from 1c18394,  global rt   -100.7     -11.19       -21.0 ps  0
           ECO from bdd4707        repaired    -43.0      -3.07        +10.0 ps
                                   routed      -78.7      -6.40        -1.3 ps   n/a       0    extracted; 6 router passes,
                                                                                                3,087 s, peak 46.5 GB; 80
                                                                                                slew misses at SS
                                   ECO         -110.8     -1.38        +6.4 ps   n/a       0    817 cells changed, whole
                                                                                                design routed again (7
                                                                                                passes, peak 47.6 GB); 6
                                                                                                slew misses at SS; see
                                                                                                closure_trials.rst
                                   sign-off    -110.8     -1.38        +6.4 ps   n/a       0    SIGNOFF OPEN: slack and
                                                                       at FF                    electrical open; 26 checks
                                                                                                pass; see
                                                                                                signoff_full7.rst
full-8     full-7 to the route     routed      -78.7      -6.40        -1.3 ps   n/a       0    full-7's checkpoints
           stage; ECO of commit    repaired    +20.4      0            +10.0 ps                 1,444 cells changed (SLVT
           73779e0, finish, 8                                                                   only, 25 ps margin, stage
           threads, router on 12                                                                exceptions); placement
                                                                                                estimates
                                   ECO         -94.2      -1.47        +7.0 ps   n/a       0    whole design routed again
                                                                                                (8 passes, peak 47.8 GB);
                                                                                                2 slew misses at SS; stage
                                                                                                spread 156.2 ps
                                   sign-off    -94.2      -1.47        +7.0 ps   n/a       0    SIGNOFF OPEN: slack and
                                                                       at FF                    electrical open; 26 checks
                                                                                                pass; own checks 16 of 16;
                                                                                                see signoff_full8.rst
full-9     full-8 to the route     repaired    +4.3       0            +10.0 ps  n/a       n/a  2,832 cells changed, 5,533
           stage; ECO of commit                                                                 nets; placement estimates
           6b09278 with                                                                         (margin trial, not signed
           ECO_SETUP_MARGIN=60,                                                                 off)
           ECO_SLEW_MARGIN=30      ECO         -105.9     -1.29        +6.2 ps   n/a       0    6 router passes, peak 47.7
                                                                                                GB; 55 slew misses at SS,
                                                                                                4 at TT; stage spread
                                                                                                181.6 ps
ci-11      commit dbc055b, clean   quick       (1)        (1)          n/a       n/a       n/a  both jobs passed in 667 s
           clone, .ci/run,                                                                      beside make picture
           CI_THREADS=12
full-10    full-8 to the ECO's     ECO         -94.2      -1.47        +7.0 ps   n/a       0    full-8's ECO database,
           routed database; swap                                                                extracted
           stage and finish of     swapped     +6.4       0            +5.6 ps   n/a       0    360 cells to SLVT, no cell
           commit 44438a3, 8                                                                    moved, no wire changed; 0
           threads, sign-off on                                                                 slew misses; extracted
           12                                                                                   again
                                   sign-off    +6.4       0            +5.6 ps   n/a       0    SIGNOFF PASS: 28 checks
                                                                       at FF                    pass; own checks 16 of 16;
                                                                                                see signoff_full10.rst
ci-12      commit 3afbe6a, clean   quick       (1)        (1)          n/a       n/a       n/a  both jobs passed in 688 s
           clone, .ci/run,
           CI_THREADS=12
full-11    full-8 to the route     ECO         -94.2      -1.47        +7.0 ps   n/a       0    eco.odb byte-identical to
           stage; ECO, swap and                                                                 full-8's (4,626 s, peak
           finish of commit                                                                     47.7 GB)
           3afbe6a, 8 threads,     swapped     +6.4       0            +5.6 ps   n/a       0    final.odb identical to
           router on 12                                                                         full-10's; not signed off
                                                                                                again
full-12    commit 36212f2, clean   placed      -47.4      -1.86        +30.1 ps  n/a       n/a  release 1.1; every stage as
           checkout, empty build,  tree        -14.2      -0.39        +9.9 ps                  full-7, full-8 and full-10:
           Makefile's threads (8,  repaired    -43.0      -3.07        +10.0 ps  0              synth.v, routed.odb, eco.odb
           routers on 12),         routed      -78.7      -6.40        -1.3 ps   n/a       0    and final.odb byte-identical;
           jemalloc                                                                             router peaks 41.3 and 42.7
                                                                                                GB resident
                                   ECO         -94.2      -1.47        +7.0 ps   n/a       0
                                   swapped     +6.4       0            +5.6 ps   n/a       0    360 cells to SLVT
                                   sign-off    +6.4       0            +5.6 ps   n/a       0    SIGNOFF PASS (29 checks,
                                                                                                record too), release bars
                                                                                                pass; own checks
                                                                       at FF                    16 of 16; see
                                                                                                release_1_1.rst
eco1-1     ECO 1 of commit         apply       n/a        n/a          n/a       n/a       n/a  13,930 new gates, 11,912
           1bea101 on full-12's                                                                 released cells removed; 281
           final database, 8                                                                    new copies, 30 leaf buffers
           threads, router on 12   repaired    +17.8      0            +10.0 ps                 placement estimates; no pin
                                                                                                over its slew or capacitance
                                                                                                limit
                                   guides      n/a        n/a          n/a       0         n/a  4,584 released nets with M2
                                                                                                over a new cell freed
                                   route       n/a        n/a          n/a       n/a       n/a  25,513 nets around 129,194
                                                                                                held; 25,757 router
                                                                                                violations after the first
                                                                                                pass; lost with the machine,
                                                                                                build folder and all (11)
full-13    main's working tree     placed      -47.4      -1.86        +30.1 ps  n/a       n/a  release 1.1 built again on a
           from b8eb5af (release   tree        -14.2      -0.39        +9.9 ps                  new machine for ECO 1: every
           flow as 36212f2's),     repaired    -43.0      -3.07        +10.0 ps  0              figure as full-12's; stage
           empty build, the        routed      -78.7      -6.40        -1.3 ps   n/a       0    times about twice full-12's
           Makefile's threads (8,  ECO         -94.2      -1.47        +7.0 ps   n/a       0    (route 6,186 s, ECO 6,612 s;
           routers on 12)          swapped     +6.4       0            +5.6 ps   n/a       0    router peaks 41.3 and 42.8 GB
                                                                       at FF                    resident); 360 cells to SLVT;
                                                                                                final.odb and GDS written; not
                                                                                                signed off; see (12)
ci-13      commit 524b66c, clean   quick       (1)        (1)          n/a       n/a       n/a  both jobs passed in 1,439 s
           clone, .ci/run,                                                                      beside full-13's global
           CI_THREADS=6                                                                         route
full-14    commit 9185ef2, clean   placed      -47.4      -1.86        +30.1 ps  n/a       n/a  release 1.1 built again on
           tree, empty build,      tree        -14.2      -0.39        +9.9 ps                  another machine for ECO 1:
           ``make gds``, the       repaired    -43.0      -3.07        +10.0 ps  0              every figure as full-12's; in
           Makefile's threads (8,  routed      -78.7      -6.40        -1.3 ps   n/a       0    2 h 45 min (route 2,627 s,
           routers on 12)          ECO         -94.2      -1.47        +7.0 ps   n/a       0    ECO 3,496 s; router peaks
                                   swapped     +6.4       0            +5.6 ps   n/a       0    41.3 and 42.7 GB by the
                                                                       at FF                    kernel's count); not signed
                                                                                                off; see (14)
eco1-2     ECO 1 on full-13's      apply       n/a        n/a          n/a       n/a       n/a  as eco1-1: 13,930 new gates,
           final database, main's                                                               11,912 released cells removed
           tree from commit        repaired    +17.8      0            +10.0 ps                 placement estimates
           1c31632, 8 threads,     routed      -125.2     -52.60       -8.2 ps   n/a       0    25,513 nets around 129,194
           routers on 12                                                                        held, 0 router violations
                                                                                                after 9 passes; 603 slew pins
                                                                                                at SS, 22 at TT; see
                                                                                                runs/eco1.rst
                                   retimed     +25.2      0            +10.0 ps                 second repair on extracted
                                                                                                parasitics: 730 cells new,
                                                                                                resized or moved, 1,458 nets
                                                                                                changed, no slew pin over
                                   rerouted    n/a        n/a          n/a       n/a       n/a  third attempt: 18,815 nets
                                                                                                around 136,601 held (17,128
                                                                                                freed near pins to route);
                                                                                                stopped in pass 2; see (13)
eco1-3     ECO 1 on full-14's      repaired    +17.8      0            +10.0 ps                 as eco1-2, placement
           final database, main's                                                               estimates
           tree at commit          routed      -125.2     -52.60       -8.2 ps   0         0    25,513 nets around 129,194
           4b5e7df, 8 threads,                                                                  held, 0 router violations
           routers on 12                                                                        after 9 passes; 603 slew pins
                                                                                                at SS
                                   retimed     +25.2      0            +10.0 ps                 as eco1-2
                                   rerouted    -118.0     -27.88       +4.5 ps   0         0    the first route's nets again
                                                                                                with the second repair's:
                                                                                                27,319 around 128,097 held,
                                                                                                0 violations after 10 passes;
                                                                                                141 slew pins at SS; see (15)
                                   swapped     -43.3      -0.12        +4.5 ps   n/a       0    2,187 cells to SLVT; 116 slew
                                                                                                pins at SS, 15 at TT, 9 at FF
eco1-4     eco1-3's swapped        stopped     n/a        n/a          n/a       n/a       n/a  third repair at 30 ps and
           database, commit                                                                     30%: 677 pins to mend, 484
           d1bccaa, 8 threads,                                                                  nets buffered; stopped
           routers on 12           mended      +10.8      0            +10.0 ps                 at 10 ps and 10%: 220 new
                                                                                                buffers, 430 nets changed,
                                                                                                817 held nets freed near ECO
                                                                                                cells
                                   routed      -34.5      -0.15        +7.4 ps   0         0    1,282 nets around 154,354
                                                                                                held, 0 violations after 8
                                                                                                passes, 39.5 GB; 94 slew pins
                                                                                                at SS; see (16)
                                   swapped     -34.5      -0.13        +7.4 ps   n/a       0    28 cells to SLVT; 87 slew
                                                                                                pins at SS, 39 at TT, 21 at
                                                                                                FF; not signed off
eco1-5     eco1-3's swapped        mended      +10.8      0            +10.0 ps                 as eco1-4; 3 held nets freed
           database, commit                                                                     for the end of line, 495 over
           1befe56, 8 threads,                                                                  new buffers
           routers on 12           routed      -44.1      -0.15        +7.5 ps   0         0    928 nets around 154,708
                                                                                                held, 0 violations after 7
                                                                                                passes, 30.5 GB; 87 slew pins
                                                                                                at SS, one scan-enable leaf
                                                                                                of 86 loads; see (16)
                                   swapped     -44.1      -0.15        +7.5 ps   n/a       0    no cell to swap; not signed
                                                                                                off
eco1-6     eco1-3's swapped        mended      +10.8      0            +10.0 ps                 4 scan-enable leaves split
           database, commit                                                                     into 10; setup passes
           107344e, 8 threads,                                                                  without sizing
           routers on 12           routed      -34.0      -0.12        +7.5 ps   0         0    984 nets around 154,662
                                                                                                held, 0 violations after 7
                                                                                                passes, 30.6 GB; no slew pin
                                                                                                over
                                   swapped     -34.0      -0.12        +7.5 ps   n/a       0    no cell to swap; 5 endpoints
                                                                                                behind weak released OR3x1
                                                                                                drivers; not signed off
eco1-7     eco1-3's swapped        mended      +10.8      0            +10.0 ps                 4 weak released drivers
           database, commit                                                                     buffered first (-43.3 to
           bfeba21, 8 threads,                                                                  -12.1 ps), leaves split
           routers on 12           routed      -9.8       -0.02        +7.5 ps   0         0    1,031 nets around 154,624
                                                                                                held, 0 violations after 7
                                                                                                passes, 31.7 GB; 6 slew pins
                                                                                                at SS on one freed net
                                   swapped     -9.8       -0.01        +7.5 ps   n/a       0    17 cells to SLVT
                                   sign-off    -9.8       -0.01        +7.5 ps   n/a       0    SIGNOFF FAIL, 25 pass; grid,
                                                                       at FF                    ir, slack, electrical, record
                                                                                                fail; routing passes; see
                                                                                                (17)
eco1-8     as eco1-7, commit       swapped     -9.8       -0.01        +7.5 ps   n/a       0    every stage figure as
           af29bea                                                                              eco1-7's; sign-off's grid
                                                                                                check alone: 7 of 7 pass
full-15    commit 7773bfc's        placed      -91.4      -17.98       +32.1 ps  n/a       n/a  polar sequence, CRC
           stage inputs, empty     tree        -46.0      -3.19        +9.4 ps                  interleaving and the COMMIT
           build, ``make gds``,    repaired    -39.8      -1.33        +10.0 ps  0              mend in the RTL; 143,056
           the Makefile's threads  routed      -61.9      -4.92        -2.0 ps   n/a       0    synthesized, 150,893 after
           (8, routers on 12)      ECO         -44.1      -0.51        +6.6 ps   n/a       0    routing; 440 cells to SLVT;
                                   swapped     +8.5       0            +5.3 ps   n/a       0    router peaks 41.5 and 43.0
                                                                                                GB
                                   sign-off    +8.5       0            +5.3 ps   n/a       0    SIGNOFF PASS (28 checks,
                                                                       at FF                    record written); own checks
                                                                                                14 of 15 (utilization at
                                                                                                the start); see full15.rst
ci-14      commit df0201b, clean   quick       (1)        (1)          n/a       n/a       n/a  both jobs passed in 664 s
           clone, .ci/run, empty                                                                beside make handoff
           HOME
full-16    commit cb82a79 (RTL     placed      -32.4      -1.27        +30.1 ps  n/a       n/a  the RB mask registered once;
           b3be44f), empty build,  tree        -32.2      -1.57        +9.1 ps                  141,119 synthesized at 54.7%
           ``make gds``, the       repaired    -26.4      -0.64        +8.6 ps   0              of the core, 148,487 after
           Makefile's threads (8,  routed      -50.8      -2.81        -2.7 ps   n/a       0    routing; 162 cells to SLVT;
           routers on 12)          ECO         -41.2      -0.11        +5.6 ps   n/a       0    router peaks 41.1 and 42.5
                                   swapped     +11.1      0            +5.6 ps   n/a       0    GB
                                   sign-off    +11.1      0            +5.6 ps   n/a       0    SIGNOFF PASS (28 checks,
                                                                       at FF                    record written); own checks
                                                                                                15 of 15; see full16.rst;
                                   release     +11.1      0            +5.6 ps   n/a       0    --release: SIGNOFF PASS
                                                                       at FF                    (29 checks, record
                                                                                                compared)
ci-15      commit dd23f2a, clean   quick       (1)        (1)          n/a       n/a       n/a  both jobs passed in 674 s
           clone, .ci/run, empty                                                                beside make handoff
           HOME
ci-16      commit dc33e28, clean   quick       (1)        (1)          n/a       n/a       n/a  both jobs passed in 860 s,
           clone, .ci/run, empty                                                                the formal proofs in the
           HOME, CI_THREADS=10                                                                  function job; beside the
                                                                                                release-bar run on full-16
full-17    commit cb0e643, clean   placed      -32.4      -1.27        +30.1 ps  n/a       n/a  full-16 rebuilt: every stage
           clone, empty build,     routed      -50.8      -2.81        -2.7 ps   n/a       0    report equal line for line,
           ``make gds``, the       swapped     +11.1      0            +5.6 ps   n/a       0    final.def and final.v byte
           Makefile's threads                                                                   for byte, final.gds but its
                                                                                                dates; router peaks 41.2
                                                                                                and 42.6 GB; no sign-off
                                                                                                run; see full17.rst
ci-17      commit cb0e643, clean   quick       (1)        (1)          n/a       n/a       n/a  both jobs passed in 1,058 s,
           clone, .ci/run, empty                                                                with the re_ingress miter;
           HOME, CI_THREADS=7                                                                   beside full-17's first
                                                                                                stages
ci-18      commit 686845f, clean   quick       (1)        (1)          n/a       n/a       n/a  both jobs passed in 814 s
           clone, .ci/run, empty                                                                on the idle machine
           HOME, 15 threads
=========  ======================  ==========  =========  ===========  ========  ========  ===  =============================

(1) The CI job places quickly (global placement, repair_design and
legalisation, no timing repair) to check the floorplan, constraints and taps,
so its slack (-87,954 ps) says nothing about the design.

(2) full-1's detailed route was stopped by the kernel for want of memory
(42.6 GB on eight threads, 60% through the first pass, 44,160 violations).

(4) 35,651 violations by the router's own count after pass 1 (97,924 after
pass 0); sign-off's drc check is the judge.

(5) 20 rules beyond a stock block's in 109 of 544 windows, LVS 518 shorts;
the figures are in signoff_full3.rst.

(6) Every endpoint of full-4's report at global route before its repair is a
scan-enable pin, as in full-3; the repair that follows on global-route
parasitics removed the chain's violation with its first moves.

(7) The router's own count: 61,678 violations after pass 0 and 14,142 after
pass 1, against 97,924 and 35,651 in full-3. M3 shorts fell from 18,101 to
1,580 after pass 1 with the narrower rail stacks; M2 end-of-line keep-out
(4,065) and M3 shorts are now the largest groups. The route stage includes
the repair on global-route parasitics and ran beside a CI run, which made
pass 1 swap.

(8) signoff run --only parasitics,slack,electrical,clocks on full-4's
routed database (the same wires as its GDS, before fill): setup at SS over
245 of 35,096 endpoints, hold met at every corner; 238 pins over the slew
limit at SS (119 on scan enable), clock slew 76.0 ps at TT on 15 pins. The
rest of the sign-off run was not made on full-4.

(10) eco-1 ran the ECO stage on a copy of full-4's routed database with four
threads, one router pass (``ECO_ROUTER_ITERATIONS=0``) and a 30 GB limit on
memory. Its slack and slew counts come from reports/eco.txt, on parasitics
extracted from the routing, and after repair with the changed nets estimated
from placement. Before repair they equal full-4's sign-off figures (8).

==========================  ==========  ==========  ==========
figure                      extracted   repaired    legalised
==========================  ==========  ==========  ==========
core_clk setup WNS, SS      -59.5 ps    0.0 ps      0.0 ps
core_clk setup TNS          -3.24 ns    0           0
hold WNS, worst corner      +1.2 ps     +10.0 ps    +10.0 ps
slew misses, SS / TT / FF   238 / 119   0 / 0 / 0   n/a
                            / 120
capacitance misses          0           0           n/a
==========================  ==========  ==========  ==========

The router then took up the whole design, not only the 1,567 changed nets.
Pin access took 19 minutes, and pass 0 reached 27 GB at 10% and stopped at
the limit, 46 minutes into the stage. The repaired nets were therefore never
routed: slack after the ECO route, the router's violation count and the
DRT-1231 retry are unmeasured. A second run stopped before the router and
gave the legalised figures and eco_grouted.odb, in which the 1,567 changed
nets and 26 more have guides and no wires.

(11) eco1-1's machine was shut down while its router ran, and the build
folders went with it: release 1.1's database among them. eco1-2 starts from
a new build of release 1.1 (run full-13). Its figures are those that the
stages printed: the apply stage's counts, the repair stage's report on
placement estimates and the router's count after its first pass.

(13) eco1-2's second repair was routed three times (runs/eco1.rst): 3,268
nets in rounds that ended on 2 violations at one AO222x2 (stopped in round
3), 20,634 nets with the M2 over every cell with a pin to route freed
(stopped before the router's first pass), and 18,815 nets with the held M2
near those pins freed: 26,431 violations after its first pass (the patch's
route had 20,292), 21,747 at 70% of the second, stopped there with the session
at 21:06. Its build folder keeps the second repair and its guides
(retime/eco_grouted.odb), from which ``make eco1`` goes on.

(12) full-13 ran ``make gds`` in the main working tree from 09:04 while
later commits landed; none of them touches an input of the release flow's
stages (their RTL, constraints, scripts and the stage runner are those of
commit 36212f2, release 1.1's run), whose stamps hash their inputs. Stage times: synth 618 s,
floorplan 46 s, place 618 s, clone 1,058 s, cts 1,273 s, groute 2,785 s,
route 6,186 s (0 violations after the fifth pass; the router peaked at
43,294,468 kB resident, full-12's at 43,277,572 kB), eco 6,612 s (its router
at 0 violations after eight passes, peak 44,828,548 kB against full-12's
44,801,808 kB). Every slack, TNS, slew count and stage spread that the stages
reported equals full-12's. eco_swap took 1,059 s and finish 570 s, the last
stages' figures equal to full-12's too (360 cells to SLVT, +6.4 ps, hold
+5.6 ps, no slew or capacitance miss). full-13 was not signed off: its
databases are release 1.1's start for ECO 1.

(14) full-14 ran ``make gds`` from 21:24 on a clean working tree at commit
9185ef2, in an empty build folder, since the build folders of full-13 and
eco1-2 were gone with the machine. Later commits landed while it ran; none
of them touches an input of the release flow's stages, whose stamps hash
their inputs. Stage times: synth 284 s, floorplan 22 s, place 273 s, clone
422 s, cts 409 s, groute 1,605 s, route 2,627 s (0 violations after the
fifth pass; peak 43,340,508 kB resident), eco 3,496 s (peak 44,822,216 kB),
eco_swap 502 s and finish 292 s. Every slack, TNS and stage spread that the
stages reported equals full-12's (360 cells to SLVT, +6.4 ps, hold
+5.6 ps). The release's sign-off was not run on full-14: its database is
release 1.1's start for ECO 1's run eco1-3.

(15) eco1-3 is run eco1-2 again on full-14's database, with the second
repair's nets routed together with every net of the first route around the
released wires alone (commit 4b5e7df, runs/eco1.rst). Both routes ended
clean, but the second repair did not hold: a new route of all the patch's
nets takes new detours, and the repair had judged the nets that it changed
on placement estimates. Its sign-off ends SIGNOFF FAIL: setup -43.3 ps at
SS after the swaps, 116 slew pins at SS, 9 M2 end-of-line faults in
sign-off's routing check where the router counted none, and nets rerouted
38,815 against the ECO's target of 26,000. Stage times and the sign-off's
lines are in runs/eco1.rst.

(16) eco1-4 is a third repair on eco1-3's swapped database, on its extracted
parasitics, with only the nets that it changes routed around every other
wire (flow/eco/mend.tcl). Its route ended clean, but the repair session's
incremental global route had taken the wires of 35 nets that the repair
left as they were, clock leaves and scan enables among them, and their new
routes came out longer; and its end-of-line freeing, measured from the ECO
cells' outlines, freed 817 held nets for 3 faults. Both were mended for
eco1-5 (commit 1befe56, runs/eco1.rst). eco1-5's misses were one
scan-enable leaf that the patch had grown to 86 loads and eco1-3's worst
path, which its repair judged on placement estimates after sizing a released
cell and taking it back; both were mended for the next run (commit
107344e).

(17) eco1-6 (commit 107344e) met every slew limit but left setup at
-34.0 ps behind weak released OR3x1 drivers of long nets, which eco1-7
(commit bfeba21) buffers before its repair. eco1-7's sign-off (runs/eco1.rst)
passes routing, DRC, LVS, equiv, gatesim, frozen, hold and every own check,
and fails setup at SS by 9.8 ps on one endpoint, slew on 6 pins of one
released net that the third route freed and routed again, the grid and IR
checks (six new scan-enable leaves with their supply pins on no net, since
global_connect skips dont_touch cells; mended in flow/eco/mend.tcl after
the run) and record. frozen's nets rerouted: 39,272.

(3) full-2's global route was stopped with the rest of the run once full-3's
placement had met the target; its overflow was not read.

ci-1 ran ``.ci/run`` on a clean clone of commit ed4c5cd with an empty build
folder: both jobs passed in 1,828 s (30.5 minutes), with synthesis about 17
minutes of it. Its early sign-off run passed sdc, constrained, exceptions and
placement (taps) on the placed database, and the floorplan check passed every
item (ci_ed4c5cd_floorplan_check.txt, ci_ed4c5cd_floorplan.txt) and failed on
its deliberately wrong settings.

trial-1 and trial-2 were made from working trees between commits, whose
decoder RTL was still changing, so their figures show the size and the kind of
paths and are not a record of a committed state. The records:

- trial_placement.rst: trial-1, trial-1c and trial-2, the paths that miss and
  what follows from them.
- full_pass.rst: full-1, full-2 and full-3, the reset distribution, the
  decoder's channel LLR path and routing.
- signoff_full3.rst: full-3's whole sign-off run, its reruns, the own checks,
  and the flow changes that its figures called for (full-4).
- closure_trials.rst: placement trials, the router's memory, the lane
  rebalance, full-6, full-7 and full-8 with their ECO attempts, and full-10
  with the threshold-swap round that closed it, and full-11, the rebuild of
  its ECO checkpoint with the committed scripts.
- signoff_full6.rst, signoff_full7.rst, signoff_full8.rst and
  signoff_full10.rst: the sign-off runs of full-6 (release 1.0), full-7,
  full-8 and full-10 (SIGNOFF PASS), with the own checks.
- release_1_1.rst: full-12, the clean run of release 1.1, with each stage's
  time, the router sessions' memory, sign-off, the record check and the
  release bars.
- router_memory.rst: what the detailed router holds, and the trials on its
  memory.
- full15.rst: full-15, the first layout of the polar sequence, CRC
  interleaving and the COMMIT mend from the RTL, with its sign-off.
- full16.rst: full-16, the layout of the RB mask registered once, with the
  reason for that RTL change, its sign-off and the own checks.
- full17.rst: full-17, full-16's sources rebuilt from a clean clone, stage
  by stage against full-16.

The layout picture layout.png is full-16's final database, drawn by ``make
picture`` (scripts/layout_picture.py); layout_eco1.png is ECO 1's on run
eco1-7. Each standard
cell is coloured by the unit that it is counted with in the specification's
size section, the macros are outlined and named, and the north and west pin
edges are marked. The seven SRAMs stand on the south edge and the register
file on the east edge. The decoder's node engine fills the east half between
and above the LLR macros, its path list lies under the north edge, and the
lanes, the demapper and the AHB registers share the west half.

(9) ci-5 ran on a clean clone of commit e9fed5a with an empty HOME, capped at
six threads while other runs loaded the machine (load average 15 to 27 on 15
cores). The function job took 838 s (mutants 804 s on five cores).
Synthesis (644 s) and the floorplan (70 s) ran on one thread beside it, so
placement waited 123 s for the function job and then took 279 s on six
threads. ``signoff run --early`` took 256 s, with both floorplan checks
(about 30 s each) beside it. ci-4 had spent 335 s and 364 s on the two
floorplan checks one after the other, nearly all of it tracing the clock root
of each scan flop through the whole clock net.

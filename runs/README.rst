Runs
====

Each row is one run of the flow on the full design. Slack is the ``core_clk``
setup and hold slack at the SS corner with 5% OCV, 27 ps of setup and 10 ps of
hold uncertainty, scan flops and clock gates in, ideal clocks and placement
parasitics. Overflow and DRC counts need global and detailed routing, which no
run has reached yet.

=========  ======================  ==========  =========  ===========  ========  ========  ===  =============================
run        source                  stage       WNS (ps)   TNS (ns)     hold      overflow  DRC  cells, area
=========  ======================  ==========  =========  ===========  ========  ========  ===  =============================
trial-1    working tree, 15:00     placed      -648.8     -1,958.4     +29.5 ps  --        --   161,056 placed; 31,209 um2
                                                                                                at 57.4% of the core
trial-1c   trial-1, cloned         cloned      -673.2     -2,202.6     +29.5 ps  --        --   1,265 register copies
trial-2    working tree, 16:05     repaired    -1,083.3   -3,836.6     +30.1 ps  --        --   138,943 synthesized; stopped
                                                                                                after repair_design
ci-1       commit ed4c5cd, clean   quick       (1)        (1)          +30.1 ps  --        --   139,113 synthesized; core
           checkout, make ci                                                                    332.9 x 151.2 um at 54.1%
=========  ======================  ==========  =========  ===========  ========  ========  ===  =============================

(1) The CI job places quickly (global placement, repair_design and
legalisation, no timing repair) to check the floorplan, constraints and taps,
so its slack (-87,954 ps) says nothing about the design.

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

The layout picture placed.png is ci-1's placed database, drawn by
scripts/layout_picture.py with the power straps and upper metals hidden. The
seven SRAMs stand on the south edge and the register file on the east edge,
with the standard-cell area above them.

Router memory
=============

A clean build on a machine of the project's kind (15 cores, 48 GB, no swap)
lost the ECO's detailed router twice to the kernel's out-of-memory killer, 90%
through the router's second pass, at about 46.7 GB resident. The route
stage's own router had peaked at 46.5 GB by its own count on full-7 (45.4 GB
as the kernel counts, 1 GB = 2^30 bytes here and below). What the router
holds was measured before anything was changed.

All trials below ran on full-7's global-route checkpoint (the route stage's
input, 141,318 synthesized cells, 147,842 routed nets), with the route stage's
settings and ``-droute_end_iter`` cut short, alone on the machine. Resident
size was sampled every 10 s from ``/proc/PID/status`` (VmRSS, VmHWM), and
each figure names its source.

What the router holds
---------------------

The router splits each pass into four batches of workers, one per parity of
the worker grid, so that a batch covers a quarter of the die. Every worker of
a batch keeps its state until the batch ends, and the threads only share the
work out. Resident size therefore climbs through each batch and falls back at
its end, once the allocator returns the memory:

=========================  ========  ========  ========  ========
pass 0, jemalloc, 12        batch 1   batch 2   batch 3   batch 4
threads
=========================  ========  ========  ========  ========
peak (VmHWM)               29.3 GB   32.4 GB   37.8 GB   40.3 GB
ten seconds after its end  7.5 GB    6.9 GB    7.2 GB    10.9 GB
=========================  ========  ========  ========  ========

The router's own count after pass 0 was 4,190 MB with jemalloc and 41,247 MB
with glibc's allocator (full-7's route log): glibc kept the freed memory of
every batch. The peak, though, is one batch's live workers. In pass 1 the
first batch held 39.4 GB at 20% of the pass and was still growing, 10 GB above
pass 0's first batch at the same point, because every net is routed by then
and each worker carries the wires of its region. The trial was stopped there.

Trials
------

=============================  ==========================================  =================================
trial                          measured                                    verdict
=============================  ==========================================  =================================
glibc, arenas capped at two    pin access took 11:45 of CPU and 1:41       ruled out: ten times the CPU
(``MALLOC_ARENA_MAX=2``)       elapsed, against 1:16 and 0:09 uncapped     time in the allocator's locks;
                                                                           stopped before the first pass
jemalloc preloaded, 12         pass 0 peak 40.26 GB (VmHWM; the router's   kept: 2.0 GB off pass 0's peak,
threads                        count 41,231 MB against glibc's 43,353      the memory comes back between
                               MB), 16:09 elapsed against 15:35;           batches, and the routing is the
                               violations after each batch 8,998, 17,994,  same as glibc's, violation for
                               25,227, 32,709, as full-7's, and 46,429 at  violation
                               20% of pass 1, as full-7's
jemalloc, 6 threads            first batch 28.4 GB (VmHWM), against 29.3   ruled out: the thread count does
                               GB on 12 threads                            not set the peak
ECO route of the changed       full-7's ECO, with the kept nets' guides    ruled out in that form (recorded
nets alone, around the kept    cleared: 42.5 GB at a fifth of the first    in flow/eco_route.tcl)
wires                          pass, against 25.6 GB for the route stage
                               at the same point
=============================  ==========================================  =================================

So neither the allocator nor the thread count brings a router session under
40 GB. Both sessions route the whole design, and the batch of a quarter of
the die sets their peak. flow/router_session.py now runs each router session
with jemalloc, records its peak resident size as the kernel counts it
(``ru_maxrss``) in ``reports/router_memory_NAME.txt``, and stops it with a
message when it would hold more than the memory and swap free at its start.
The release run records the peaks of both sessions; signoff/pending keeps
the row ``router_memory`` while they stay over 40 GB.

A fourth way, built for ECO 1, routes the changed nets alone in a scratch
session in which every other net is special, with its wire as special
shapes, and splices the new wiring back (flow/eco_keep_*.tcl). It has run
only on the installed flow's gcd example, outside the repository (14 nets
routed around 420 held ones, 0 violations, every held wire unchanged, 1.4 GB),
and not yet on this block, so its memory here is unmeasured.

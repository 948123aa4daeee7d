Run full-17: full-16's sources rebuilt from a clean clone
=========================================================

full-17 rebuilds the block from a clean clone of commit cb0e643, whose
inputs to every stage up to GDS have the content of full-16's (commit
cb82a79). Later commits changed the documents, the run records, the formal
proofs, the Makefile's function targets and ``.ci/run``, and no stage input.
``make gds`` ran from an empty build folder (a new folder under /var/cache,
linked as build/), at the Makefile's thread counts (8 threads, both routers
on 12). The machine ran ci-17 beside the first stages and nothing else while
a router session started or ran. It ran about a third slower than on
full-16's day: the router's first pass took 3 h 10 min of CPU time against
2 h 29 min for the same work.

Stages
------

==========  ========  ========  ================================================
stage       full-17   full-16   result
==========  ========  ========  ================================================
synth       332 s     248 s     ``synth.v`` equal to full-16's byte for byte
floorplan   27 s      19 s      ``floorplan.odb`` equal byte for byte
place       342 s     247 s     report equal line for line
clone       622 s     447 s     report equal line for line
cts         780 s     558 s     report equal line for line
groute      1,218 s   1,057 s   report equal line for line
route       3,751 s   2,687 s   report equal line for line; the router's
                                violations pass by pass equal full-16's
                                (47,042, 7,826, 5,137, 145, 1, 1, 0); peak
                                41.2 GB resident (43,166,292 kB; full-16
                                43,104,880 kB)
eco         4,946 s   3,774 s   every report equal line for line (timing, slew
                                and capacitance at three corners, stages,
                                flavours, the router's violations); the
                                ECO's router peaked at 42.6 GB (44,719,004 kB;
                                full-16 44,601,684 kB)
eco_swap    749 s     647 s     the same 162 cells to SLVT (``eco_swaps.txt``
                                equal byte for byte), every report equal line
                                for line (+11.1 ps, hold +5.6 ps); the SPEF
                                differs only in its date line
finish      405 s     354 s     ``final.def`` and ``final.v`` equal byte for
                                byte; ``final.gds`` equal in every record but
                                the dates of its library and structures
==========  ========  ========  ================================================

``make gds`` took 13,174 s (full-16: 10,038 s).

From placement on, the databases differ from full-16's in 33 to 59 bytes
at equal size, where a few records lie in another order; the reports that
the flow writes from them are equal line for line.

The GDS was compared record by record with the dates of its BGNLIB and
BGNSTR records cleared: both files hold 25,395,077 records with the same
SHA-256. The comparison was an ad hoc script, not in the repository.

Sign-off
--------

No sign-off run has been made on full-17's build: one takes about 75 minutes
on full-16's day, longer on full-17's, and it could not end before these
records were written. The layout
is full-16's, whose sign-off run ends SIGNOFF PASS and whose release-bar run
ends SIGNOFF PASS too (runs/full16.rst). Release 1.2 rests on the two runs
(doc/release_notes.rst).

Verification
============

The top-level testbench (tb/gossamer_lbt_tb.sv) drives the block from vectors
that the reference model writes into tests/cases/, and compares every output
strobe with the model. It has twelve runs, which ``signoff run --only
bench,coverage,mutants`` builds in Verilator and runs from the project's root.

Results
-------

Figures from ``signoff run --only lock,design,bench,coverage,mutants`` on
commit 905ddcb (the frozen RTL of commit 2c6a95e with the vectors of commit
1bea60c).

=================================  ==========================  ==============
item                               limit                       result
=================================  ==========================  ==============
bench runs                         all pass                    12 of 12
RTL lines                          90%                         99.46%
RTL branches                       90%                         98.40%
mutants, all modules               26 of 30                    27 of 30
mutants, control logic             14 of 20                    16 of 20
worst-case decode (N = 512)        at most 1,750 cycles        1,476 cycles
outcome latency                    at most 12 cycles           10 cycles
=================================  ==========================  ==============

Threshold test
--------------

threshold_edge.vec (in the saturation_threshold_rate run) sets each lane's
pilots so that ``256 · M`` and ``ALPHA · E`` are exact chosen values, with no
DCI to decode. The generator builds the pilots from a target ``M/2`` and
``E/2`` and checks them against the model. It has two groups:

- ALPHA of 0, 1, 77, 128, 200 and 255, ``E/2`` from about 5,000 to
  4,100,000, and ``256 · M - ALPHA · E`` of -1, 0, +1 and +2 times
  ``2 · gcd(ALPHA, 256)``, the smallest step it can take. Equality must give
  0. At odd ALPHA a step of +1 leaves 0 in the adder, so a carry from bit 0
  runs through all three stages to the sign.
- 19 symbols in which the deciding carry is generated at bit 1 to 30, or
  killed with a carry arriving at bit 1 to 31, one lane each. The generator
  finds these by search, with a copy of the lane's Booth and carry-save
  arithmetic that says which bit decides.

The copy only chooses cases. Outcomes in the vectors come from the model, and
the generator stops if the copy and the model disagree on any lane.

The all-modules draw holds ``bit_generate[13]`` stuck at 0 in the lane's
``carry_middle``. In ``signoff run --only lock,design,bench,coverage,mutants``
on commit cf08b43 the saturation_threshold_rate run catches it, and the draws
give 27 of 30 and 16 of 20. The same mutant, applied by hand to a copy of the
lane, fails threshold_edge.vec on the ALPHA 128 symbol whose lane 0 is decided
at bit 13 (outcome 6 against 7).

Commit test
-----------

commit_pair.vec (in the framing_registers run) writes two COMMITs on
consecutive ``fab_clk`` cycles and reads ``STATUS`` in the data phase of the
second, once with the core idle and once while it decodes the longest
codeword. Each pair must read ``STATUS`` as 5 (``commit_busy`` and
``commit_overrun``) and admit one symbol, whose strobes and result registers
match the model; the bench then waits 1,500 cycles, in which ``re_ready`` must
stay low. With the ``cdc_config`` of commit 338016d, which takes the second
COMMIT as a new snapshot, both bursts read 1.

Simulator fault
---------------

Verilator 5.046 sign-extends ``$signed({1'b0, y})`` from the top bit of ``y``
when it inlines the function that contains it, so a 10 x 5 partial product
came out 32 h short in simulation. Three near-threshold codewords of
worst_decode then gave no DCI. The multipliers now zero-extend through a local
variable, which both Verilator and Yosys read alike. The netlist was never
affected.

Surviving mutants
-----------------

The all-modules draw passes by one mutant. The survivors of both draws, and
why no short test reaches them, as far as we have worked it out:

- rb_mapper, bit 5 of the select in ``cfg_set_end[8*second_high +: 8]``: the
  mutant only moves the index out of range, and Verilator keeps the low five
  bits of such an index, so it reads what the design reads. A four-state
  simulator would catch it with the existing guard-band patterns.
- re_ingress, reset value of ``port_last``: every reader is gated by
  ``port_valid``, and the first beat taken overwrites the register on the edge
  that sets ``port_valid``. No output sees the reset value.
- polar_code_params, the constant in ``16 K + 4 <= 7 E``: the mutated test
  differs only where 7E - 16K is 0 to 3. At aggregation levels 1 and 2 the
  difference is never below 4, and at 4 and 8 it needs K = 189 or 378, beyond
  the largest payload. Both sides of the boundary at levels 1 and 2 are in
  rate_match.vec.
- Control draw, slot 4's level-7 ``fetch_load2``: level 7 is written only at
  the root for N = 512, when at most two paths exist, so slot 4 is never used
  there.
- Control draw, ``settled`` inverted in cdc_status: the core may adopt a
  waiting configuration a few cycles earlier in the first 30 cycles after a
  core reset. The interface sets no earliest adoption time.
- Control draw, two mutants in the sequencer (``second_frozen`` during fetch
  steps, ``bottom`` when ``go`` arrives outside IDLE or DONE): we believe
  neither case can occur, but this has not been proved.

The five weak-signal codewords that catch a data bit inverted into an RE bank
were chosen by seed so that their decode turns on bit 1 of the scaled data.
A change to the model's noise or to the code construction makes those seeds
meaningless. The search that found them (the model run with that bit
inverted, keeping the seeds whose decode changes) is not in the repository,
so it would have to be written again.

ECO 1
-----

ECO 1's function is verified on the patched copy of the sources that ``make
eco1-src`` writes (eco/eco1), with the vectors that its model writes there.
``make eco1-function`` ran on commit 00e25aa, with four jobs, and again on
commit 6c002a3 on a new machine, where ``make eco1-src`` first installed the
two PyPI packages (scripts/eco1_packages.sh); both runs gave the figures
below, survivor for survivor:

- the model's 53 tests, the vector check (14 files), the table check (8 of 8,
  and its ``--bad`` run caught a swapped sequence pair, a changed and a
  swapped pattern entry) and the builder check (the released frozen-set
  builder with the new ROM gives the model's information set and build count
  for all 468 codes; its ``--bad`` run, two ranks swapped, fails on two codes);
- sign-off's lock, design, bench, coverage and mutants on the patched RTL:
  all pass. The bench's twelve runs pass (16 items), with the worst codeword
  at 1,482 cycles. Coverage is 99.49% of lines and 98.73% of branches.
  Mutants: 27 of 30 caught in the all-modules draw and 15 of 20 in the
  control draw, against bars of 85% and 70%.

The new vectors cover standard-coded DCI at every aggregation level with
repetition, puncturing and shortening, clean and noisy (dci_coding.vec, in
``test=saturation_threshold_rate``), six codewords made by py3gpp's own
encoder and rate matching where E >= N, RNTIs that differ from ``DCI_RNTI``
in bits 2 to 0 (which pass, as the specification's open item says) and above
them (which fail), DCI_SIZE of 0, 129, 140 and 255 (rnti.vec and crc_fail.vec,
in ``test=crc_fail_guard``), and two occasions back to back in which the
payload pass must clear bits above A (back_to_back.vec). Release 1.1's RTL
fails the DCI_SIZE rule five times and every run that decodes a DCI.

The survivors are those of release 1.1 above, plus one in the control draw:
``4'(r) < next_active`` stuck at 1 in the path list's ``decisions``, which
lets a slot outside the list copy its parent's decision bits. A slot takes
its parent's bits again on the step that makes it active, and only the chosen
path, always an active one, is traced back, so we believe that no output can
see it. This has not been proved.

On run eco1-2's database after the apply stage (patched.odb: the cone patch
in place, before its timing repair), sign-off's equiv and gatesim ran alone
(``signoff run --only equiv,gatesim`` with a copy of
signoff/gossamer_lbt_eco1.toml whose odb is that database, sign-off 1.6d):
equiv passes 6 of 6 items against the patched RTL's synthesis (692 s;
compared with scan_en = 0, the scan outputs not compared, as its notes say),
and gatesim passes 24 of 24 items on the database's netlist (2,407 s), the
standard-coded vectors among them. The repair after it adds buffers and
sizes cells only; the final netlist is judged again by the ECO's sign-off.

On run eco1-7's final database (runs/eco1.rst), the third repair's, ``make
eco1-signoff`` (sign-off 1.6d, the ECO's configuration, THREADS=15) ran
every check of the sign-off and the twelve own checks. equiv passes 6 of 6
items against the patched RTL's synthesis, gatesim 24 of 24 on the final
netlist, frozen 5 of 5 (pins, pin order, outline, the placement of every
released cell, and the listed removals), routing, DRC and LVS pass, and the
bench, coverage and mutants pass again on the patched RTL. The own checks
pass on the ECO database, each of them and each bad-input run: the
four-state reset, utilization (54.7% at the start on release 1.1's
floorplan, 61.6% at the end), the SLVT share (14.3% of 154,105 cells),
stage balance, fanout with the clone list, and scan shift through all eight
chains. Sign-off ends SIGNOFF FAIL: setup at SS (-9.8 ps on 1 endpoint),
slew (6 pins of one net at SS), grid and ir (six new scan-enable leaves
with their supply pins on no net) and record (no row for the ECO in
runs/signoff.csv); frozen's nets rerouted, 39,272, misses the ECO's own
target of 26,000. Run eco1-3's sign-off (runs/eco1.rst) had failed setup
(-43.3 ps), slew (116 pins) and routing (9 end-of-line faults). See the
README and runs/eco1.rst.

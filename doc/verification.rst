Verification
============

The top-level testbench (tb/gossamer_lbt_tb.sv) drives the block from vectors
that the reference model writes into tests/cases/, and compares every output
strobe with the model. It has twelve runs, which ``signoff run --only
bench,coverage,mutants`` builds in Verilator and runs from the project's root.

Results
-------

Figures from the sign-off run of run full-16 (``make signoff THREADS=15
SIGNOFF_ARGS=--record`` on commit cb82a79, runs/full16.rst).

=================================  ==========================  ==============
item                               limit                       result
=================================  ==========================  ==============
bench runs                         all pass                    12 of 12
RTL lines                          90%                         99.49%
RTL branches                       90%                         98.73%
mutants, all modules               26 of 30                    27 of 30
mutants, control logic             14 of 20                    15 of 20
worst-case decode (N = 512)        at most 1,750 cycles        1,482 cycles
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
COMMIT as a new snapshot, both bursts read 1. A copy of ``cdc_config`` that
flags a refused COMMIT and carries it out later fails the wait. The older
overrun check in framing_registers does not catch that copy, because it
counts commits against symbols only after both symbols.

RB mask test
------------

guard_bands.vec (in ``test=crc_fail_guard``) gives every pattern of
available sets, from the DCI and from the outcome bits, on four layouts of
wide sets. rb_mapper forms each mask bit from terms of its row of 16 RBs and
of its place in that row, so the vector also holds runs that begin and end
in one row: four patterns on sets of at most 11 RBs, and fifteen occasions
with sets 0 and 2 available, which put the first run in each of rows 0 to 13
and the second in each of rows 0 to 13. Without these occasions, the
all-modules draw of ``signoff run --only lock,design,bench,coverage,mutants``
on commit b3be44f's RTL left ``4'(h) == low[run][7:4]`` stuck at 0 in
``row_single`` alive, for the first run in row 13. With them,
``test=crc_fail_guard`` fails on that mutant (``mask_rb`` bits 208 and 209
missing) and passes with no mutant on.

Simulator fault
---------------

Verilator 5.046 sign-extends ``$signed({1'b0, y})`` from the top bit of ``y``
when it inlines the function that contains it, so a 10 x 5 partial product
came out 32 h short in simulation. Three near-threshold codewords of
worst_decode then gave no DCI. The multipliers now zero-extend through a local
variable, which both Verilator and Yosys read alike. The netlist was never
affected.

Under Verilator the kit's model of ``DFFASRHQNx1`` lets ``u_stage2`` of
``reset_sync`` take ``u_stage1``'s new value on the same edge. The bench
therefore sees the core leave reset one edge early, after the third
``core_clk`` edge, and a short pulse reset the units for one edge only.
Icarus with the kit's model, and Verilator with a behavioural model of the
flop, give the fourth edge that the specification states. No bench item
counts these edges, so no run fails on it.

Surviving mutants
-----------------

The all-modules draw passes by one mutant. The survivors of both draws, and
why no short test reaches them, as far as has been worked out:

- rb_mapper, bit 5 of the select in ``cfg_set_end[8*second_high +: 8]``: the
  mutant only moves the index out of range, and Verilator keeps the low five
  bits of such an index, so it reads what the design reads. A four-state
  simulator reads x there, and the guard-band patterns would then show x on
  ``mask_rb``; no four-state run of the bench has been tried.
- re_ingress, reset value of ``port_last`` inverted: the first beat taken
  overwrites the register on the edge that sets ``port_valid``. Until then
  only ``beat_last`` shows the reset value, while ``beat_valid`` is low, and
  its one reader, dmrs_lane, takes it only as ``beat_valid && beat_last``.
  The miter of the Formal properties section, below, proves that every other
  output of the mutant equals the design's, and ``beat_last`` too while
  ``beat_valid`` is high, so the mutant cannot change the block's behaviour.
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
- Control draw, the case match of ``if (issue_valid && fetching)`` stuck at
  0 in the logic of ``second_frozen``: on a fetch step the mutant takes the
  branch of the other steps, which changes ``second_frozen`` only on the
  last step of a pair op. Property ``fetch_kind`` (Formal properties, below)
  proves that no fetch step belongs to a pair op, so the mutant cannot
  change the block's behaviour.
- Control draw, one select of ``bottom``'s case multiplexer held off, which
  the draw names after the COMPLETE arm's ``if (!climb_found)``. The arms of
  LOAD, ENTER and COMPLETE all hold ``bottom``. With their select off, the
  multiplexer gives the default arm's value instead, which clears ``bottom``
  when ``go`` is high and holds it otherwise, so the mutant differs from the
  design only when ``go`` is high outside IDLE, RUN and DONE. Property
  ``go_idle`` proves that ``go`` is high only in IDLE or DONE, so the mutant
  cannot change the block's behaviour.
- Control draw, ``4'(r) < next_active`` stuck at 1 in the path list's
  ``decisions``, which lets a slot outside the list copy its parent's
  decision bits. A slot takes its parent's bits again on the step that makes
  it active, and only the chosen path, always an active one, is traced back,
  so no output is thought to see it. This has not been proved.

Formal properties
-----------------

``make formal`` (scripts/formal.sh) proves, with SymbiYosys's ``abc pdr``
engine, that three of the survivors above cannot change the block's
behaviour. In each proof the first cycle applies reset, and reset may come
again at any time.

Two properties of the polar sequencer, written in
formal/polar_sequencer_check.sv and bound into it. The model is the decoder
with its sequencer, its candidate sequence and the code parameters. The
frozen-set builder, the CRC walker, the node engine, the path list and the
memories are cut out, and their outputs are free inputs to the proof, so the
properties hold whatever those units do.

- ``go_idle``: the decoder starts the walk only while the sequencer is in
  IDLE or DONE. The decoder raises ``go`` only in its BUILD state and leaves
  DECODE only once the walk is done.
- ``fetch_kind``: no fetch step belongs to a pair op.

A miter, formal/re_ingress_miter.sv, of re_ingress against a copy whose
``port_last`` resets to 1, which the script writes from rtl/re_ingress.sv:

- ``same_outputs``: every output but ``beat_last`` is equal in both, in every
  cycle.
- ``same_last``: ``beat_last`` is equal while ``beat_valid`` is high.

In one run of ``make formal`` on commit df2ce8b, the sequencer's proof took
7 s and the miter's 38 s. ``make formal-bad`` runs each
property on a spoiled input and requires it to fail: ``go_idle`` with the
decoder also raising ``go`` in DECODE, ``fetch_kind`` with the first step of
a pair op fetching, ``same_outputs`` with the copy's ``port_valid`` also
resetting to 1, and ``same_last`` with the copy taking ``re_first`` for
``re_last``. Both targets run in ``make ci``.

The sequencer's properties say nothing about what the cut-out units compute;
they only rule out the two sequencer states in which the mutants differ from
the design. That a mutant can change nothing follows from each property
together with the reading of the mutant given in its entry above.

The five weak-signal codewords that catch a data bit inverted into an RE bank
were chosen by seed so that their decode turns on bit 1 of the scaled data.
A change to the model's noise or to the code construction makes those seeds
meaningless. The search that found them (the model run with that bit
inverted, keeping the seeds whose decode changes) is not in the repository,
so it would have to be written again.

Polar sequence and CRC interleaving
-----------------------------------

The decoder's ROMs hold the NR polar sequence and the CRC interleaver pattern
(the specification, CRC interleaver section). Beside the model's tests and the
vector check, ``make model`` runs two checks on them, each with a bad-input
run that must fail:

- the table check (model/check_tables.py), 8 items, whose ``--bad`` run swaps
  two neighbouring sequence entries, changes a pattern entry and swaps two
  neighbouring pattern entries;
- the builder check (model/check_builder.py), in which the frozen-set builder
  with the generated ROM must give the model's information set and build
  count for all 468 codes, and whose ``--bad`` run, with ranks 100 and 101
  swapped, fails on two codes.

Both need py3gpp 0.6.0 and sionna-no-rt 2.2.0, which
scripts/python_packages.sh installs.

The vectors cover standard-coded DCI at every aggregation level with
repetition, puncturing and shortening, clean and noisy (dci_coding.vec, in
``test=saturation_threshold_rate``), six codewords made by py3gpp's own
encoder and rate matching where E >= N, RNTIs that differ from ``DCI_RNTI``
in bits 2 to 0 (which pass at these clean, strong LLRs, as the
specification's Near misses says) and above them (which fail there),
DCI_SIZE of 0, 129, 140 and 255 (rnti.vec and crc_fail.vec, in
``test=crc_fail_guard``), and two occasions back to back in which the
payload pass must clear bits above A (back_to_back.vec). Release 1.1's RTL,
which used the polarization-weight order without interleaving, fails the
DCI_SIZE rule five times and every run that decodes a DCI.

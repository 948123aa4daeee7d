Gossamer-LBT specification
==========================

Gossamer-LBT is the LBT outcome detector of an NR-U handset modem. It takes the
control symbol of one unlicensed carrier of up to 80 MHz (four 20 MHz RB sets at
30 kHz, 217 RBs), detects the group-common PDCCH DMRS in each RB set, decodes DCI
format 2_0 with a CRC-aided polar list decoder, and drives a 217-bit RB mask
that tells the downlink front end which RB sets the gNB won. The modem holds two
copies, one per carrier. The block is hardened flat on ASAP7 at 1105.92 MHz
(nine times the 122.88 MHz sample rate), with about 151,000 logic cells after
routing and eight SRAM macros (see the size section below).

The decoder takes its frozen set from the polar sequence of the NR standard
and undoes the standard's CRC interleaving, so that it decodes DCI format 2_0
as a gNB codes it. Release 1.1 ordered reliability by the polarization weight
and had no CRC interleaver, so it decodes only codewords coded that way (see
the note on release 1.1 near the end).

Ports, registers and the behaviour seen at them are in the interface notes
(interface.rst). This document gives the function, the arithmetic, the units,
the clocking and the floorplan. Where the two meet, the interface notes are the
reference for what a port or register does, and this document for how a result
is computed.

Names
-----

=========================  ==================================================
item                       name
=========================  ==================================================
level and top module       ``gossamer_lbt`` (flat, the only level)
clocks                     ``core_clk`` 1105.92 MHz (904.2 ps), ``fab_clk``
                           400 MHz (2.5 ns), asynchronous to each other
modes                      ``func``; ``shift`` (both clocks 10 ns,
                           ``scan_en`` = 1, ``test_mode`` = 1)
resets                     ``core_rst_n`` asynchronous, ``fab_rst_n`` (AHB
                           HRESETn, released synchronously to ``fab_clk``),
                           both active low
port prefixes              ``re_``, ``mask_``, ``dci_``, ``ahb_``, ``scan_``
sizing parameter           ``PE_PER_PATH``, planned 8, allowed 4 to 16
=========================  ==================================================

Data flow
---------

One occasion is one control symbol. Software writes the configuration through
AHB-Lite and then commits it. The core adopts a commit only between occasions,
and each adopted commit admits exactly one symbol. After adoption the four DMRS
sequence generators run forward to their first pilot, and ``re_ready`` rises.

The stream delivers the CORESET's REs of all four subbands together, one RE of
each subband per beat, in increasing subcarrier order. A CORESET has
``N_RB`` = 6, 12, ..., 48 RBs per subband (``BUNDLES`` = ``N_RB`` / 6), so a
symbol has 12 · ``N_RB`` beats. Beat ``b`` carries subcarrier ``b mod 12`` of
CORESET RB ``b div 12``. Subcarriers 1, 5 and 9 of each RB are DMRS REs, the
other nine are data REs.

The units, in the order of the data:

1. ``re_ingress`` registers each beat, scales each RE to 10 bits, and tags it
   as pilot or data.
2. Four ``dmrs_lane`` units, one per subband, despread the pilots, accumulate
   the differential metric and the pilot energy, apply the threshold test, and
   keep a complex pilot sum per REG bundle.
3. ``re_buffer`` stores the data REs in two 256x128 SRAM banks.
4. After the symbol, ``demapper`` turns the data REs of each configured PDCCH
   candidate into 8-bit channel LLRs in codeword order, in one 64x256 SRAM.
5. ``polar_decoder`` decodes the candidates in order and stops at the first
   that passes its CRC.
6. ``rb_mapper`` forms the 217-bit RB mask from the DCI's available-RB-set
   field, or from the four outcome bits when no candidate passes.
7. The result goes out on the ``mask_`` and ``dci_`` ports and, through
   ``cdc_status``, to the AHB status registers.

``ahb_regs`` holds the configuration on ``fab_clk``. ``cdc_config`` carries a
committed configuration into the core and ``cdc_status`` carries each result
back. ``core_control`` sequences an occasion in the core.

An occasion comes at most once per slot (552,960 core cycles), so the block is
sized for latency and for the decoder's cycle count. The core handles one
occasion at a time: it adopts no new commit until the previous occasion's
result has been handed to ``cdc_status``.

Arithmetic
----------

All values are two's complement. The following operators are used throughout.

``rhu(x, s)``
   Round half up and shift right: ``floor((x + 2^(s-1)) / 2^s)`` for s > 0,
   and ``x`` for s = 0.

``sat(x, lo, hi)``
   ``min(max(x, lo), hi)``.

``sat10(x)`` = ``sat(x, -512, 511)``; ``sat8(x)`` = ``sat(x, -127, 127)``;
``sat6(x)`` = ``sat(x, -31, 31)``. The LLR saturations are symmetric so that a
negation never leaves the range.

RE scaling
   Each 16-bit I and Q value becomes ``sat10(rhu(x, RE_SHIFT))`` with
   ``RE_SHIFT`` from 0 to 7.

Gold sequence
   ``c(n)`` is the length-31 Gold sequence of the NR physical layer:
   ``x1(n+31) = x1(n+3) xor x1(n)``, ``x2(n+31) = x2(n+3) xor x2(n+2) xor
   x2(n+1) xor x2(n)``, ``x1(0) = 1`` and ``x1(1..30) = 0``, ``x2(i)`` bit i of
   ``c_init``, and ``c(n) = x1(n + 1600) xor x2(n + 1600)``.

DMRS detection
--------------

Sequence
   For a symbol at index ``SYMBOL`` of slot ``SLOT`` the DMRS seed is
   ``c_init = (2^17 · (14 · SLOT + SYMBOL + 1) · (2 · DMRS_ID + 1) +
   2 · DMRS_ID) mod 2^31``. Pilot ``k'`` (0, 1, 2 for subcarriers 1, 5, 9) of
   common RB ``n`` uses ``m = 3n + k'`` and the signs ``a = 1 - 2c(2m)``,
   ``b = 1 - 2c(2m+1)``. CORESET RB ``r`` of subband ``s`` is common RB
   ``FIRST_RB[s] + r``, so lane ``s`` starts at sequence step
   ``6 · FIRST_RB[s]`` after the 1,600-step warm-up.

Despreading
   A scaled pilot ``(I, Q)`` is multiplied by the conjugate of its QPSK symbol:
   ``pI = aI + bQ``, ``pQ = aQ - bI``. Both are 12 bits wide. An 11-bit form
   would wrap at ``I = Q = -512`` with ``a = b = -1`` (``pI`` = +1024), which a
   strong clipped signal produces on a quarter of its pilots.

Differential metric and energy
   Over the pilots ``k = 0 .. 3·N_RB - 1`` of the subband, in frequency order,
   ``M = sum over k >= 1 of pI(k-1)·pI(k) + pQ(k-1)·pQ(k)`` and
   ``E = sum over k of pI(k)^2 + pQ(k)^2``. This is the real part of
   ``p(k-1)* · p(k)``, the differential combining of the thesis on low-power
   differential coherent preamble detection (Section 2.5, and Section 3.2.3
   with its Equation 3.8), applied between neighbouring pilots in frequency.
   Neighbouring pilots are four subcarriers apart everywhere, so the channel
   phase cancels in each product.

   ``M`` is held in a 24-bit signed and ``E`` in a 24-bit unsigned
   accumulator. Both stop together: a pilot whose terms would take either
   accumulator out of its range is not added to either, nor is any later pilot
   of the symbol, and the lane's saturation flag is set. Without this, a strong
   burst that saturated the energy first and the metric later would read as a
   detection. The stop applies to ``M`` and ``E`` only; the bundle sums take
   every pilot of the symbol.

Threshold test
   The outcome bit of subband ``s`` is 1 when ``256 · M > ALPHA · E``, with the
   8-bit fraction ``ALPHA`` (``ALPHA`` / 256 of the pilot energy). This is the
   comparison with a threshold of the thesis (Section 3.2.3, Section 4.3.1),
   with the threshold scaled by the measured energy so that the test does not
   depend on the received level.

Bundle sums
   For each REG bundle ``j`` (CORESET RBs ``6j .. 6j+5``) the lane keeps
   ``H(j) = sum of (pI, pQ)`` over the bundle's 18 pilots, 17 bits each part.
   The demapper equalizes with it.

Latency
   From the edge that takes the beat with ``re_last`` to the edge at which
   ``mask_outcome_valid`` is high there are at most 12 core cycles. The path
   has ten registered stages after the ingress register, and their delays
   after routing must lie within 20% of the period of each other.

   ==========  ===================================  ==========================================
   stage       registers                            work
   ==========  ===================================  ==========================================
   scaling     ``beat_i``, ``beat_q``               shift, rounding and saturation to 10 bits
   despread    ``despread_i``, ``rotated_i``,       despreading, turn of ``y(k)`` and its
               ``energy_select_i`` (and Q)          Booth digits
   products    ``metric_rows``, ``energy_rows``     Booth rows and two carry-save levels, six
                                                    rows a product
   sum         ``metric_pair``, ``energy_pair``     six rows and the accumulator, four levels
                                                    down to two rows
   candidate   ``metric_low``, ``metric_high``,     bits 0 to 11 with their carry out, and
               ``metric_high_carry`` (and energy)   bits 12 to 23 without and with a carry in
   accumulate  ``metric_half``, ``energy_half``     selection by the carry, range test and
                                                    update
   threshold1  ``scaled_sum``, ``scaled_carry``     ``ALPHA · E/2`` in carry-save form
   threshold2  ``difference_generate``,             one row of full adders with ``256 · M/2``,
               ``difference_propagate``,            carry up to bit 14
               ``difference_carry``
   compare     ``compare_generate``,                carry from bit 14 to bit 26
               ``compare_propagate``,
               ``compare_carry``
   mask        ``mask_outcome``                     carry to bit 32 and the outcome, in
                                                    ``core_control``
   ==========  ===================================  ==========================================

   The test takes the sign of ``256 · M/2 - ALPHA · E/2 - 1`` in 33 bits, so
   the product is never resolved to one number. The accumulators are read in
   the sum stage and written three cycles later, which the pilot spacing of
   four beats allows.

Demapper
--------

Candidates
   A candidate is one PDCCH position of DCI 2_0: a subband, a first CCE
   (0 to 7) and an aggregation level ``AL`` of 1, 2, 4 or 8. The CORESET uses
   the non-interleaved CCE-to-REG mapping with bundles of six REGs, so CCE
   ``j`` is REG bundle ``j``, CORESET RBs ``6j .. 6j+5``. A candidate whose CCEs
   run past ``BUNDLES`` is skipped, as is one with ``K > E``. Every candidate
   is skipped when ``DCI_SIZE`` is 0 or above 128, because the decoder's tables
   and its walker cover ``K`` = 25 to 152 only. A skipped candidate counts as a
   CRC failure. Up to four candidates are enabled.

Bits and REs
   The candidate's data REs are taken in frequency order, 54 per CCE, and give
   ``E = 108 · AL`` coded bits. Data RE ``i`` gives bits ``2i`` and ``2i+1``.

Equalization and LLRs
   For a scaled data RE ``(yI, yQ)`` of bundle ``j`` with ``(HI, HQ) = H(j)``
   of its subband, ``zI = yI·HI + yQ·HQ`` and ``zQ = yQ·HI - yI·HQ``. The LLRs
   are ``L(2i) = sat8(rhu(zI, LLR_SHIFT))`` and
   ``L(2i+1) = sat8(rhu(zQ, LLR_SHIFT))``, with ``LLR_SHIFT`` from 0 to 31. A
   positive LLR favours bit 0.

Descrambling
   ``L(k)`` is negated where the scrambling sequence ``c(k)`` is 1, with the
   Gold sequence seeded by ``c_init = (SCRAMBLE_RNTI · 2^16 + SCRAMBLE_ID)
   mod 2^31`` and restarted at ``k = 0`` for every candidate.

Rate recovery
   The demapper undoes the rate matching of the NR polar code (the standard's
   bit selection after the 32-block sub-block interleaver) for the
   candidate's ``K``, ``E`` and ``N`` (see the decoder below). With
   ``J(n) = P(floor(32n/N)) · N/32 + (n mod N/32)`` and ``P`` = (0, 1, 2, 4, 3,
   5, 6, 7, 8, 16, 9, 17, 10, 18, 11, 19, 12, 20, 13, 21, 14, 22, 15, 23, 24, 25,
   26, 28, 27, 29, 30, 31), received bit ``k`` goes to codeword position:

   - ``J(k mod N)`` when ``E >= N`` (repetition);
   - ``J(k + N - E)`` when ``E < N`` and ``16K <= 7E`` (puncturing);
   - ``J(k)`` when ``E < N`` and ``16K > 7E`` (shortening).

   The channel LLR of position ``p`` starts at 0, or at +127 at a shortened
   position (``p = J(n)`` with ``n >= E``). Each LLR that goes to it is added
   in order of ``k``, with ``sat8`` after each addition. Repetition gives up to
   four LLRs a position (``A`` of 8 or less at aggregation level 8, where
   ``N`` = 256), and the order matters only there.

LLR store
   The demapper's 64x256 SRAM holds 16 words per candidate (candidate ``c`` at
   words ``16c .. 16c+15``), each of 32 LLRs of 8 bits. Word ``w`` holds
   positions ``16w .. 16w+15`` in its low half and ``N/2 + 16w .. N/2 + 16w +
   15`` in its high half, LLR ``j`` of a half in bits ``8j+7 .. 8j`` of that
   half, for ``w < N/32``. The decoder's first step reads pairs ``(i, i + N/2)``
   straight from it. The demapper writes every candidate before the decoder
   starts, so the macro is never shared in one cycle. The decoder's request
   flops drive the macro directly, and the word is registered in the demapper
   in the next cycle, the decoder's M2.

Polar decoder
-------------

Code parameters
   ``A`` = ``DCI_SIZE`` payload bits (1 to 128, see Candidates for other
   values), ``K = A + 24``, ``E`` from the aggregation level, and ``N = 2^n``
   with ``n = max(min(n1, n2, 9), 5)``, ``n2 = ceil(log2(8K))``, and
   ``n1 = ceil(log2 E) - 1`` when
   ``8E <= 9 · 2^(ceil(log2 E) - 1)`` and ``16K < 9E``, else ``ceil(log2 E)``.

Frozen set
   The pre-frozen set is empty for ``E >= N``. For puncturing it is
   ``{J(n) : n < N - E}`` together with ``{0 .. T - 1}``, where
   ``T = ceil((3N - 2E) / 4)`` when ``4E >= 3N`` and ``T = ceil((9N - 4E) / 16)``
   otherwise. For shortening it is ``{J(n) : n >= E}``. These are the sets of
   TS 38.212, section 5.3.1.2, with ``J`` from section 5.4.1.1. The information
   set is the ``K`` most reliable positions below ``N`` that are not
   pre-frozen. The other positions are frozen to 0.

   Reliability follows the polar sequence of TS 38.212, Table 5.3.1.2-1, whose
   1,024 entries run from the least to the most reliable position. The
   sequence for ``N`` is its entries below ``N`` in the same order, so the 512
   entries below 512, most reliable first, serve every ``N``: positions at or
   above ``N`` are passed over. One 512-entry table holds them
   (rtl/polar_reliability_rom.sv, generated by model/gen_reliability_rom.py).

Encoding, for reference
   The CRC is CRC-24C (``D^24 + D^23 + D^21 + D^20 + D^17 + D^15 + D^13 + D^12
   + D^8 + D^4 + D^2 + D + 1``) over 24 ones followed by ``a``, and its last 16
   bits are XORed with ``DCI_RNTI``, most significant bit first. The ``K`` bits
   ``c = (a(0) .. a(A-1), r(0) .. r(23))`` are interleaved as TS 38.212,
   section 5.3.1.1, sets out for downlink control (``I_IL`` = 1): with the
   164-entry pattern ``P`` of Table 5.3.1.1-1, the entries with
   ``P(j) >= 164 - K`` give, in table order, ``Π(k) = P(j) - (164 - K)`` for
   ``k = 0, 1, ..``, and ``c'(k) = c(Π(k))``. ``u`` carries ``c'`` on the
   information positions in increasing order, and the codeword is
   ``d = u · F^(⊗n)`` with ``F = [[1, 0], [1, 1]]`` (no bit reversal). There
   are no parity-check bits (``n_PC`` = 0).

Table source
   The model takes the sequence and the pattern from py3gpp 0.6.0 (AGPL-3.0),
   and model/check_tables.py checks both (the CRC interleaver section
   below). Where py3gpp differs from the standard as this document states it,
   the standard decides:

   - ``nrPolarEncode`` builds its frozen set from the sequence alone, without
     the pre-frozen positions, so it agrees with the standard only for
     ``E >= N``.
   - ``nrPolarEncode`` takes ``N = 2^nmax`` with ``nmax`` = 9 and interleaving
     off unless told otherwise. The model's tests call it with ``nmax =
     log2 N`` and ``iil`` on.
   - ``nrRateMatchPolar`` stops the interpreter when ``E < N``, so the model
     keeps its own rate matching and recovery.

Decoder input
   Each channel LLR is ``sat6`` of the 8-bit value.

Tree
   Successive cancellation runs over the tree of ``d``: a node of size ``2S``
   with LLRs ``α`` gives its left child ``f(α(i), α(i+S))`` and, once the left
   child's partial sums ``β_L`` are known, its right child
   ``g(α(i), α(i+S), β_L(i))``, for ``i < S``. ``f(a, b) = sign(a) · sign(b) ·
   min(|a|, |b|)`` (unscaled min-sum, sign(0) = +1) and
   ``g(a, b, u) = sat6(b + (1 - 2u) · a)``. The node's partial sums are
   ``(β_L xor β_R, β_R)``.

Rate-0 nodes
   A node whose leaves are all frozen is not descended. Each path adds
   ``S0 = sum of |α(i)| over α(i) < 0`` to its metric and takes ``β = 0``. The
   decoder uses the largest such nodes (a node is skipped when it is all frozen
   and its parent is not).

Path metrics
   A metric is 12 bits unsigned and every addition saturates at 4,095:
   ``PM' = min(PM + Δ, 4095)``. At a frozen leaf (one not inside a skipped
   node) with LLR ``λ``, ``Δ = |λ|`` when ``λ < 0``, else 0.

List
   The list holds up to ``L`` = 8 paths in slots 0 to 7. Decoding starts with
   one active path in slot 0, metric 0. At an information leaf each active
   path ``l`` with LLR ``λ`` offers two candidates ``(l, u)``, ``u`` = 0 and 1,
   with metric ``PM(l) + Δ(u)``, where ``Δ(u) = |λ|`` when ``u`` differs from the
   hard decision (1 when ``λ < 0``, else 0) and 0 otherwise. The candidates
   are ordered by metric, then by ``2l + u``. The first ``min(2A', 8)`` of them
   survive, ``A'`` being the number of active paths, and the survivor of rank
   ``r`` becomes slot ``r``: it takes all the state of its parent path ``l``
   and appends ``u``.

Selection
   After the last leaf, each active path's ``K`` information bits ``c'`` are
   checked against the CRC through the path's syndrome (the CRC interleaver
   section). The decoder chooses, of the paths that pass, the one with the
   smallest metric, then the smallest slot. The candidate passes when one does,
   and its payload is ``a(i) = c'(k)`` for ``Π(k) = i < A`` on the chosen path.

Candidate order
   Enabled candidates that are not skipped are decoded in index order, 0 to 3,
   whatever the outcome bit of their subband, and decoding stops at the first
   that passes.

Near misses
   The CRC accepts any of the eight final paths, so a codeword whose CRC was
   masked with another RNTI passes, with its payload, whenever the list ends
   holding it. The pattern puts parity bits 7 to 23 last and in order for
   every ``K``, so the 16 masked bits are the last 16 decoded bits and RNTI
   bit ``b`` masks decoded bit ``K - 1 - b``. Each of the last three leaves
   costs the path that takes the other value at most 31 in metric with 6-bit
   LLRs. Where the codewords nearest the sent one cost more than that, the
   eight paths end holding all eight values of the last three bits, and an
   RNTI that differs from ``DCI_RNTI`` only in bits 2 to 0 passes. Where
   they cost less, as at aggregation levels 1 and 2 with small channel
   LLRs, they fill the list instead. When one of them is the same payload
   masked with ``DCI_RNTI``, which happens for some RNTI differences above
   bit 2, the candidate passes. The RNTI check is thus weaker than 24 bits
   by an amount that depends on the code and the LLRs (the interface notes,
   DCI coding, give cases).

Cycle budget
   A codeword of ``N`` = 512 must take at most 1,750 core cycles at
   ``PE_PER_PATH`` = 8, from the first tree step to the verdict. The
   requirements accept about 2,150 cycles at 4 and 1,600 at 16. The schedule
   that meets the bound at 8 on the four single-port LLR macros is in the
   decoder schedule section below.

.. _decoder-schedule:

Decoder schedule
----------------

The eight list paths run in lockstep. A step applies ``PE_PER_PATH`` (``P``)
processing elements per path to one chunk of ``P`` outputs of one node, so 64
PEs work at once at ``P`` = 8. Each PE computes both ``f`` and ``g``. The order
of the steps depends only on the frozen set, and a sequencer walks the tree
with it.

The worst case is ``N`` = 512, ``K`` = 152 and ``E`` = 864.

For that case the standard's frozen set leaves 432 f and g operations after
Rate-0 nodes are skipped (2 of 256 outputs, 4 of 128, 8 of 64, 14 of 32, 22 of
16, 36 of 8, 62 of 4, 106 of 2 and 178 of 1), 65 skipped nodes and 152
information leaves. At eight outputs a step, the operations take 674 steps.

The schedule below merges some of these steps and issues 526 steps and 92
fetches for that case.

Storage
   Level ``s`` holds the ``2^s`` LLRs of the current node of that size, as 6-bit
   sign and magnitude. Levels 1 to ``log2(2P)`` (1 to 4 at ``P`` = 8, 30 LLRs a
   path) are in flops, one copy per slot. The larger levels up to 8 are in the
   four LLR macros, and the channel level is read from the demapper's macro.
   Level 0 is not stored.

   The four macros are addressed together as one row. Row ``(s, w)`` holds, for
   every slot ``k``, the LLRs ``P·w .. P·w + P - 1`` of level ``s`` and the LLRs
   ``2^(s-1) + P·w ..`` of the same level, which is exactly the pair
   ``α(i), α(i + S)`` that one step of a child reads, followed by two chunks of
   the partial sums ``B_s`` described below. Slot ``k`` takes 112 bits, so
   macro ``m`` holds slots ``2m`` and ``2m + 1`` in bits 0 to 223 and bits 224
   to 255 are written as 0.

   =====  ==============  =======
   level  rows (``P`` 8)  address
   =====  ==============  =======
   8      16              0-15
   7      8               16-23
   6      4               24-27
   5      2               28-29
   =====  ==============  =======

   At ``P`` = 4 levels 4 to 8 take 62 rows of 56 bits a slot. At ``P`` = 16 a
   slot takes 192 bits with no room for partial sums, a row fills six macros,
   and levels 6 to 8 take 14 rows.

Lazy copy
   Each path has a pointer per level (3 bits, levels 1 to 8) naming the slot
   that holds its LLRs. Every op writes into the slot of its own path and sets
   that pointer to its own slot, and a survivor takes its parent's pointers. An
   ``f`` op reads its own slot, because its parent node was written by the op
   just before it. A ``g`` op reads through the pointers.

Partial sums
   When the ``g`` op of level ``m`` runs, the partial sums ``β_L`` of the left
   child are stored as ``B_m`` in the path's own slot, under the same pointer as
   level ``m``. The partial sums of a left child ``X`` at level ``t`` follow
   from those stored on its right spine. With ``b`` the level where the spine
   ends (0 at a leaf, or the level of a skipped right child),
   ``β_X(i) = u_last ⊕ XOR over b <= m < t with bit m of i = 0 of
   B_m(i mod 2^m)``, where ``u_last`` is the last leaf's decision and is used
   only when ``b`` = 0. ``B_0`` and ``u_last`` are kept per path and copied at
   each survivor step. ``B_1`` to ``B_4`` are in flops (30 bits a slot).
   ``B_5`` to ``B_7`` share the rows of their level, so a skipped right child
   above the flop levels writes its rows too. Before each pair of ``g`` steps
   at levels 6 to 8, one fetch step per spine level reads the row that holds
   the needed chunk of ``B_m``. The ``g`` op forms ``β`` one chunk at a time.
   At ``P`` = 16 all of ``B_1`` to ``B_7`` are in flops.

Decisions
   The decision register file holds the information bits by traceback, not by
   copies. Word ``j`` (0 to 30) holds the information bits ``5j .. 5j + 4`` of
   every slot ``k`` in bits ``8k .. 8k + 4``, and in bits ``8k + 5 .. 8k + 7``
   the slot that held bits ``5j - 5 .. 5j - 1`` of the same path. A path's
   current five bits and that back pointer are in flops and are copied at each
   survivor step. After the verdict the chosen path is traced back from its
   last word, 31 cycles at most, to give its decoded bits, which the CRC
   walker then puts in payload order (the CRC interleaver section). Words 32
   to 53 hold the information positions in increasing order, seven 9-bit
   positions a word, and words 56 to 63 hold the information mask while it is
   built.

Pipeline
   A step goes through these stages, counted from the cycle ``t`` in which it
   is issued.

   =====  =====  =======================================================
   stage  cycle  work
   =====  =====  =======================================================
   I      t      sequencer issues the step, request flops are loaded
   M1     t+1    request at the LLR macros or the demapper's macro
   M2     t+2    macro output is registered
   M3     t+3    8:1 selection by pointer or channel LLRs after ``sat6``,
                 and ``β`` from the partial sums
   M4     t+4    PEs, whose results go to the flop levels, to ``B_s``, to
                 the row register or to the leaf registers
   M5     t+5    row written to the macros; penalty summed per path
   M6     t+6    penalty added to the path metric
   =====  =====  =======================================================

   An ``f`` step on the flop levels takes its operands in M3 straight from the
   PE results of the step before it, so consecutive ``f`` steps there follow
   each other in consecutive cycles.

Ports
   An op writing level ``s`` to the macros takes its chunks in the order
   ``0, H, 1, H + 1, ..`` with ``H = 2^s / 2P``, so that every two steps fill
   one row, which is written in M5 of the second. A step or fetch that reads
   the macros is not issued four cycles after a step that writes a row, so that
   the read and the write never meet on a port. A step that both reads and
   writes the macros therefore takes 1.5 cycles, and one that only reads or
   only writes takes one. The first step of an ``f`` op that reads a level
   written by the op before it waits until none of that op's writes is
   pending. The demapper's macro is read once a step, word ``⌊P·c / 16⌋`` for
   chunk ``c``.

Rate-0 nodes
   An op whose output is a skipped node sends its outputs to the penalty sum.
   When the left child is skipped, its ``f`` outputs and the ``g`` outputs of
   the right child (with ``β`` = 0) come from one pass of the same operands, so
   the left child costs no step of its own.

Leaf pairs
   A node of two leaves is one step that computes ``λ0 = f(a, b)`` and the
   two possible ``λ1 = g(a, b, 0)`` and ``g(a, b, 1)``. A frozen leaf then
   takes one cycle to add its penalty. An information leaf takes the survivor
   step, four stages of one cycle:

   - A: for each path the metric with the hard decision and with the other
     one, with a penalty still in M6 added in;
   - B: the 120 comparisons of (metric, ``2l + u``);
   - C: the rank of each candidate (a count of the comparisons it loses) and
     the candidate that each slot takes;
   - D: each slot copies its parent's pointers, metric, syndrome, decision
     bits, back pointer and second-leaf ``λ``, appends ``u``, and XORs the
     leaf's CRC column into the syndrome when ``u`` = 1.

   A zero LLR decides ``u`` = 0 whatever its sign bit. The op after a pair is a
   ``g`` op whose M3 must follow the last D, so it is issued 10 cycles after the
   pair with two information leaves, 6 with a frozen second leaf and 7 with a
   frozen first leaf.

Frozen set build
   Before the first tree step of a candidate the decoder clears the mask words,
   reads the reliability ROM one entry a cycle and marks each position that is
   below ``N`` and not pre-frozen until it has ``K`` of them, writes the sorted
   positions to the list words and loads the first two list words. It runs
   after the demapper's ``done`` and does not overlap it, and it is not part of
   the 1,750-cycle bound, which counts from the first tree step to the
   verdict.

   With ``r`` the rank at which the ``K``-th position is found, the build takes
   ``14 + min(r + 4, 512) + 6 · max(1, N/64) + 2K`` cycles, from the cycle that
   starts it to the one that signals done:

   - 1 start cycle and 8 cycles that clear the mask words;
   - the scan, one rank a cycle with three pipeline stages behind the ROM, and
     at most 512 cycles;
   - 4 cycles that drain the pipeline;
   - for each 64-bit mask word a fetch, three cycles of read latency and a last
     search that finds the word empty, 6 cycles, and 2 cycles a position;
   - 1 cycle that signals done.

   The standard's sequence places many positions below a small ``N`` late in
   the 512 ranks, so ``r`` is large there. Over every code the block supports
   the build takes 164 to 785 cycles. The longest is ``K`` = 152, ``E`` = 216,
   ``N`` = 256 with shortening (``r`` = 439), and the worst-case codeword of the
   bound takes 521. The first tree step comes 8 cycles after the build's last
   cycle. model/decoder_schedule.py gives the count of every code
   (``build_cycles``). model/check_builder.py simulates the released
   builder with the generated ROM over all 468 codes and fails unless each
   build takes that count and lists the model's information set. Its
   ``--bad`` run swaps two ranks of the ROM, which must fail it.

   The ROM holds all 512 ranks, 9 bits each. The polarization weight's
   complement symmetry, which let release 1.1 keep 256, does not hold for the
   standard's sequence.

Cycle count
   model/decoder_schedule.py walks the tree with the stage and port rules
   above and counts from the first step to the verdict, the cycle after the
   last survivor stage, decision write or penalty. The RTL's ``cycles``
   output gives the same count for every codeword simulated.

   ===============  ======  =======  ========
   ``P``            4       8        16
   ===============  ======  =======  ========
   N = 512 worst    2,161   1,482    1,182
   ===============  ======  =======  ========

   At ``P`` = 8 the count splits into 526 issued steps, 92 fetches, 136 cycles
   in which a step waits for a macro port and 714 cycles in which the sequencer
   waits for a survivor step. The worst case is still ``K`` = 152, ``E`` = 864:
   no other code the block supports takes more. Release 1.1's frozen set gave
   2,155, 1,476 and 1,176.

CRC interleaver
---------------

Decoded bit ``k`` of a path is ``c'(k) = c(Π(k))``, so the decoder cannot run
the CRC over the bits in the order it decides them. Each path keeps a 24-bit
syndrome instead. It is linear in the decided bits, and it is zero exactly when
the de-interleaved bits pass the CRC with the RNTI mask.

Syndrome
   Registers hold polynomials over GF(2), bit ``d`` being the coefficient of
   ``D^d``, and ``g`` is the CRC-24C polynomial. Bit ``c(i)`` of the CRC's input
   adds ``D^(K-1-i) mod g`` to the remainder that the CRC leaves over the 24
   ones and ``c``, payload and parity alike. Hence

   ``S = R · D^A + ρ + sum over k with c'(k) = 1 of D^(K-1-Π(k))  (mod g)``,

   where ``R`` is the register after the 24 leading ones (``D^24 · (D^23 +
   .. + D + 1) mod g``) and ``ρ`` is ``DCI_RNTI`` in bits 15 to 0. ``S`` is the
   CRC of the received payload XORed with the received parity and the RNTI
   mask, so a path passes when ``S`` = 0. For the table entry ``j`` that gives
   ``Π(k)``, ``K - 1 - Π(k) = 163 - P(j)``, the entry's degree ``δ(j)``. The
   column of a decoded bit depends on its entry alone, so one table serves
   every ``K``.

Tables
   =========================  =======  =====  =====================================
   ROM                        entries  width  contents
   =========================  =======  =====  =====================================
   ``polar_interleaver_rom``  164      8      ``δ(j) = 163 - P(j)`` in table order,
                                              255 past the end
   ``polar_crc_column_rom``   152      24     ``D^δ mod g`` for ``δ`` = 0 to 151,
                                              0 past the end
   =========================  =======  =====  =====================================

   model/gen_crc_rom.py writes both from the pattern. Entry ``j`` is kept for
   ``K`` when ``δ(j) < K``. Since ``K`` is at most 152, no kept entry has a
   degree above 151, and the column ROM stops there. A kept entry with ``δ(j) >= 24`` carries payload bit
   ``a(K - 1 - δ(j))``, and one with ``δ(j) < 24`` carries parity bit
   ``r(23 - δ(j))``, whose column is the unit vector ``D^δ``. The table holds
   the degree rather than ``P(j)`` because the degree addresses the column ROM
   directly.

Start value
   Every candidate of an occasion has the same ``A``, and a syndrome starts at
   ``S0 = (R · D^A mod g) XOR ρ``. A 24-bit register loaded with ``R`` when the
   build starts and stepped ``A`` times through the CRC's feedback with a zero
   input holds ``R · D^A`` after at most 128 cycles, inside the shortest build
   (164 cycles).

Paths
   Each slot's 24-bit CRC state of release 1.1 becomes its syndrome, so the
   path state does not grow. The list's initialisation sets every slot to
   ``S0``. In stage D of an information leaf, slot ``r`` takes its parent's
   syndrome, XORed with the leaf's column when it appends ``u`` = 1. After the
   last leaf a path passes when its syndrome is zero, the ``crc_clear`` test of
   release 1.1. The serial CRC step and the RNTI bit select go.

Walker
   The walker reads the interleaver ROM one entry a cycle from entry 0 and
   queues the degree of each kept entry, so that leaf ``k``'s column is ready
   at its stage D. It starts with the frozen-set build of each candidate and
   presents entry 0 in the build's second cycle. The build's first cycle
   clears the queue, its count, and the walker's address and registers, so
   that nothing of an earlier candidate is left in them. After entry 163 the
   walker stops, and it presents no entry until the next build starts it.

   - In cycle ``c`` the walker presents entry ``j`` to the ROM.
   - In cycle ``c + 1`` the degree is registered, and a kept entry is pushed
     into a queue of 9 degrees. A kept entry that finds the queue full is held,
     and the walker with it, until a stage D pops the queue. A push and a pop
     may fall in one cycle.
   - The head of the queue addresses the column ROM, and the column is
     registered, so a degree pushed in cycle ``c + 1`` gives a column that a
     stage D can use from cycle ``c + 3``.
   - Stage D of each information leaf takes the registered column and pops the
     queue.

Why the walker keeps ahead
   The path list takes at most one information leaf every four cycles, since a
   survivor step has four stages, and the walker reads one entry a cycle. The
   entries that ``K`` skips (``P(j) < 164 - K``) come in runs, which are long
   for small ``K``. Let ``j_k`` be the entry of leaf ``k`` and ``C_k`` the cycle
   of its stage D, counted from the build's first cycle, so that
   ``C_k >= C_0 + 4k``.

   - Unheld, the walker pushes entry ``j_k`` in cycle ``j_k + 2``, and its
     column can be used from ``j_k + 4``. That is in time when
     ``C_0 >= j_k + 4 - 4k`` for every ``k``. Over ``K`` = 25 to 152 the right
     side is at most 125 (``K`` = 25), and ``C_0`` comes after the build, which
     takes at least 164 cycles.
   - Held at leaf ``m``'s entry (``m >= 9``), the walker pushes it no later than
     leaf ``m - 9``'s stage D and reaches leaf ``k``'s entry ``j_k - j_m``
     cycles later. That is in time when ``j_k - j_m + 2 <= 4 · (k - m + 9)`` for
     every ``9 <= m <= k``. The tightest case is ``K`` = 42, whose leaves 9 and
     10 come from entries 65 and 101 with 35 skipped entries between them.
     Leaf 10's column is then ready 2 cycles before its stage D, and a queue
     of 8 would be 2 cycles late.

   model/decoder_schedule.py computes the margin for every code the block
   supports, at the bound (``walker_bound``, with the first stage D in the
   build's last cycle and one every four cycles after it) and with the
   schedule's leaf cycles (``walker_schedule``). The least margin is 2 cycles at the bound
   (``K`` = 42, ``E`` = 432) and 30 cycles with the schedule, where a queue of 5
   would do. The queue is sized for the bound, so that no change to the
   schedule can make the walker late, and the decoder's start does not wait
   for the walker.

Payload
   The traceback gives the chosen path's decoded bits in a word whose bit
   ``k`` is ``c'(k)``. Payload bits lie at ``k`` up to 134 (``K`` = 152), so the
   word keeps bits 0 to 139. The traceback shifts in 5 bits a decision word as
   in release 1.1 and drops the bits above. The walker then reads the table
   again from entry 0 to entry 163, without the queue. The pass clears the
   payload register in its first cycle, before it writes any payload bit, so
   that the bits at and above ``A`` read 0 whatever an earlier candidate or
   occasion left there. At each kept entry the word shifts down one bit, and
   when ``δ(j) >= 24`` its bit 0 is written to payload bit ``K - 1 - δ(j)``.
   This takes 165 cycles after the traceback, for the candidate that passes
   only, and is outside the bound. ``dci_payload`` keeps its bit order.

   Bit 0 of the word reaches all 128 payload bits, far over the 24 sinks that
   a register may drive, so the word holds bit 0 in six flops. Each copy loads what bit 0 would
   load, which at each shift of the pass is bit 1, and each feeds at most 22
   payload bits.

Storage
   ====================================  ======================================
   item                                  size
   ====================================  ======================================
   interleaver ROM                       1,312 bits (164 x 8)
   column ROM                            3,648 bits (152 x 24)
   reliability ROM                       4,608 bits (512 x 9), 2,304 more than
                                         release 1.1
   walker queue                          72 flops (9 x 8) and a 4-bit count
   walker address, entry and column      8 + 9 + 24 flops
   start value and its step count        24 + 8 flops
   traceback word                        145 flops (bit 0 six times), 17 more
                                         than release 1.1
   path syndromes                        8 x 24 flops, release 1.1's CRC states
   ====================================  ======================================

Table check
   model/check_tables.py fails unless every item below holds, and
   ``--bad`` runs it on three altered tables (two neighbouring entries of the
   sequence swapped, a pattern entry changed, two neighbouring pattern entries
   swapped), each of which must fail.

   - The sequence is a permutation of 0 to 1023 and the pattern one of 0 to
     163.
   - Both equal the tables of sionna-no-rt 2.2.0 (Apache-2.0), read from the
     package's files without importing it.
   - The sequence is nested: for ``N`` = 32 to 512 its entries below ``N`` are
     the generated ROM's entries below ``N`` and py3gpp's own order for ``N``.
   - Setting a bit of a position's index never makes the position less
     reliable.
   - With ``K`` = 164, each parity bit comes after every payload bit that it
     checks.
   - The generated ROMs hold ``163 - P(j)`` and ``D^δ mod g``, the columns
     found again by long division.

   sionna's interleaver code is the same as py3gpp's, and py3gpp names sionna
   as the origin of its ranking function, so the second source is not
   independent of the first (see the open items). A swap of two sequence
   entries can pass every structural item. With entries 481 and 482
   (positions 348 and 419) swapped, only the comparisons with sionna-no-rt and
   with py3gpp's own order fail.

RB mask
-------

RB set ``s`` covers common RBs ``SET_START[s] .. SET_END[s]``, and the sets
are in increasing order. When a candidate passes, set ``s`` is available when
payload bit ``a(AVAIL_POS + s)`` is 1 (``a(AVAIL_POS)`` is the field's first
bit in payload order, and a bit ``a(i)`` with ``i >= A`` counts as 0).
Otherwise set ``s`` is available when its outcome bit is 1. ``mask_rb[r]`` is 1
when RB ``r`` lies in an available set, or in the guard band between sets
``s`` and ``s+1`` (``SET_END[s] < r < SET_START[s+1]``) when both are
available. Every other bit is 0.

Clocks, resets and modes
------------------------

- ``core_clk`` clocks everything except ``ahb_regs`` and the fabric halves of
  the two crossings, which are on ``fab_clk``.
- Each DMRS lane and the decoder has its own clock gate (ICG cell), enabled
  while the unit has work or its domain is in reset, with the test enable tied
  to ``test_mode``. The reset term lets the flops behind a closed gate see
  reset at power-up.
- ``core_rst_n`` is asserted asynchronously into a two-flop synchroniser
  (DFFASRHQNx1). Its output passes through two more ``core_clk`` flops without
  reset, and only the last drives the synchronous resets and the clock-gate
  enables, so both edges of the core reset are timed. The last stage is built
  thirteen times from the same input: one copy for each group of units
  (control, rb_mapper and the core sides of the crossings; re_ingress and
  re_buffer; each of the four lanes; the demapper; the decoder) and one for
  each of the five clock-gate enables. All copies change on the same edge, so
  the reset timing below holds for every unit; the copies keep any one
  register from driving the whole core, and keep each gate's enable path to
  one register and one OR gate. The core is in reset from the third
  ``core_clk`` edge after ``core_rst_n`` falls until the fourth edge after it
  rises, however short the pulse. In ``test_mode`` the port drives the core
  reset directly, through a multiplexer beside each copy.
- ``fab_rst_n`` is the AHB HRESETn. The system releases it synchronously to
  ``fab_clk``, so it is a synchronous reset timed as a ``fab_clk`` input, and
  the slave takes a transfer in the first cycle after release.
- Every other flop has a synchronous reset, because the ASAP7 scan flops have
  no asynchronous one. The payload registers at the source side of each
  crossing have no reset (see the crossings below).
- ``shift`` mode: both clocks at 10 ns, ``scan_en`` and ``test_mode`` high.
  There are eight scan chains, each inside one domain so that no lockup latch
  is needed: chains 0 to 6 on ``core_clk`` and chain 7 on ``fab_clk``. No chain
  ends on a synchroniser's first stage. Scan flops are swapped in and stitched
  by placement in the flow, and the chains are stitched again once the
  register copies are made, so that the copies are on the chains and the
  chains of one domain differ by at most one flop.
- ``scan_en`` and ``test_mode`` reach their pins through buffer trees of
  their own, which the flow builds at the start of the clock tree stage and
  keeps out of every later repair. Every pin on the net is a load. Loads are
  grouped by location into leaves of at most 32 pins in a region of at most
  24 um half-perimeter. Each level above takes at most 12 buffers (4 once the
  region is wider than 150 um) in a region 2.5 times wider than the level
  below, until one buffer heads the tree near the centre of the loads.
  Repeaters at most 90 um apart carry the port to it. Leaves are LVT BUFx4 and
  the levels above BUFx8, upsized until every net of the tree has less than
  160 ps of slew at SS on placement parasitics, half the library's limit,
  because routed wires are longer than the estimate. Paths from ``scan_en``
  are timed in one ``core_clk`` cycle. ``test_mode`` has four cycles in the
  flow's constraints, because through the reset multiplexers it misses one.
  The four cycles hold because ``test_mode`` changes only with the core in
  reset, two edges before the change and four after (the interface notes,
  Test mode): then both inputs of every reset multiplexer assert the reset
  and the reset enables every clock gate, so no capture in those edges
  depends on ``test_mode``. The testbench checks that rule at every change,
  and ``make bench-test-mode-bad`` shows the check failing when
  ``test_mode`` changes with the core running.

The trees on full-4's cloned database, with placement parasitics (delay from
the port to the latest load):

=========  ======  ======  =======  =========  =============================
Tree       Loads   Levels  Buffers  Slew, SS   Delay, SS / TT / FF
=========  ======  ======  =======  =========  =============================
scan_en    16,786  8       620      139.5 ps   551.5 / 420.8 / 344.7 ps
test_mode  16      3       3        40.5 ps    147.0 / 108.2 / 86.7 ps
=========  ======  ======  =======  =========  =============================

Crossings
---------

Both crossings are four-phase level handshakes: the source raises a request
with its data held, the destination takes the data on the rising edge of its
synchronised request and raises an acknowledge, the source drops the request
when it sees the acknowledge, and the destination drops the acknowledge when
it sees the request low. Request and acknowledge each pass a two-flop
synchroniser. The idle state, request and acknowledge both low, is the reset
state of both halves.

The source payload registers have no reset, and a source changes them only
when its handshake is idle and has been idle since the destination could have
seen the request low. After a reset of the source domain, the source waits 16
of its own cycles and for a low synchronised acknowledge before it starts a
transfer. A reset of the source therefore never changes the data that the
destination is taking.

Each reset alone:

- A core reset clears the datapath and drops the symbol in flight, with no
  result. The core then has no configuration. A commit still in its handshake
  is taken once the reset ends. A commit that the core had already taken is
  lost with the symbol, or taken again once the reset ends when the reset
  came before the fabric saw the core's acknowledge. A result that the core
  had offered and the fabric had not yet taken may still be taken by the
  fabric, and is a complete result.
- A fabric reset returns the registers to their defaults and drops a commit
  that the core has not taken. The core finishes the symbol in flight with the
  configuration that it holds. A result that completes while the fabric is in
  reset waits in the core and is taken once the fabric is out of reset.

The crossings need a ``core_clk`` period below two thirds of the ``fab_clk``
period, and the rule for a commit under a core reset needs it above one
eighth. The rated clocks give 0.36.

- The upper limit comes from a fabric reset just after the fabric took a
  result. The fabric raises its acknowledge at the edge that takes the result.
  The core's synchroniser catches it within one ``core_clk`` cycle and passes
  it on one cycle later, and the core drops its request at the next edge, at
  most three ``core_clk`` cycles after the take. The fabric half of
  ``cdc_status`` has no settling time. A fabric reset at the next ``fab_clk``
  edge, held for one cycle, clears the acknowledge and the request
  synchroniser, which samples the request again two ``fab_clk`` cycles after
  the take. A request still high then is taken a second time, so three
  ``core_clk`` cycles must be shorter than two ``fab_clk`` cycles.
- Under a fabric reset the commit crossing needs less. The fabric writes a
  new snapshot two ``fab_clk`` cycles after its request fell at the earliest,
  and the core can take the request until two ``core_clk`` cycles after it
  fell, so a ``core_clk`` period below the ``fab_clk`` period is enough.
- The lower limit comes from a core reset just after the core took a commit.
  The reset clears the core's acknowledge and lasts at least two edges, and
  with the 16 settling cycles of ``cdc_status`` the core samples the request
  for its next take 16 ``core_clk`` cycles after the reset's first edge at
  the earliest. The fabric drops its request at most two ``fab_clk`` cycles
  after its synchroniser caught the acknowledge. Two ``fab_clk`` cycles must
  therefore be shorter than 16 ``core_clk`` cycles, or the core can also take
  the commit again when the reset came just after the fabric saw the
  acknowledge.

Floorplan
---------

The core is a rectangle of aspect 2.2:1 with the long edge north, at 54%
starting utilization of cells and macros. The first synthesis sets the cell
area; the flow derives the outline from it, and the outline is fixed at RTL
freeze.

::

   north pins:  re_*               | mask_*                    | dci_*
   +--------------------------------------------------------------------------+
   | ingress, scaling      | DMRS lanes 0-3, rb_mapper  | DCI output regs      |
   |--------------------------------------------------------------------------|
   | ahb  | RE0 RE1 >  demapper   | decoder PEs, sort, CRC, partial sums | dec |
   | regs |                       |                                      | RF  |
   | cdc  | demap LLR >           | LLR0 > channel < LLR1   LLR2 > channel < LLR3 |
   +--------------------------------------------------------------------------+
   west pins: ahb_*, clocks, resets, scan        (> and < mark a macro's pin edge)

- The north band holds the port registers, the lanes and the mask logic under
  their pins. About 487 pins share the north edge in the downlink front end's
  order (constraints/pin_order.txt). The decoder sits behind them and sends
  only the 128-bit payload north.
- Macro pins are on the macro's left edge (M4). Only R0, MX, MY and R180 are
  used, so a pin edge faces west or east, toward a channel that opens to the
  unit that uses it. The four decoder LLR macros stand in two facing pairs
  with a shared channel of about 20 um for their port registers and hold
  buffers.
- Signals are routed on M1 to M7. Power uses M1 and M2 rails and M8 and M9
  straps, joined by via stacks, with M4 connections to the macros. A rail
  stack has one cut a level (four columns over the macros) at the 114 nm
  pitch that V8 needs, so that its pads on M3 to M8 block few signal tracks
  and stay under M7's 640 nm width limit. Five columns would give 480 nm M5
  pads, which M5.W.3 forbids.
- Each macro stands where its first signal pin lies on an M4 track, so the
  router reaches every pin without an off-grid jog.
- Every cell keeps one site free on each side, for the M2 line ends of pin
  access. The global router holds back half of M2 and 35% of M3 for the same
  reason, and 25% of M4 to M7.

Power grid
----------

The static drop must stay within 3% of 0.7 V on each rail, with the SRAM power
raised by 4 mW per 64x256, 5 mW per 256x128 and 2 mW for the register file.

The register file (8.36 x 28 um, 18 VDD and 19 VSS bars on M4, 96 nm wide)
has a grid of its own without M8 straps. A bar's stack cannot pass an M8
strap of either net, and the bars have no M8 connection, so under the SRAMs'
grid only 4 of its 18 VDD bars reached M9, and the drop sat on the thin M4
between the two straps that cross the macro and its centre (VDD 4.03% in
full-3's sign-off). With a grid of its own, every bar has a four-column stack
under each M9 strap that crosses it (36 VDD and 38 VSS stacks). With it,
release 1.1's sign-off read 1.05% on VDD and 0.97% on VSS over the whole block.

Size
----

The requirements estimate about 50,000 placed cells plus the eight macros. The
block is about three times that. Cells are counted by unit with ``make
cells-by-unit`` (scripts/cells_by_unit.py), on full-16's synthesized netlist
and on its routed netlist (commit b3be44f, ``PE_PER_PATH`` = 8). Synthesis
flattens the design, so a register, macro or named wire carries
its unit in its name, and a wire one level up is traced to the instance that
drives it in the RTL. Every other cell is counted with the unit whose
registers its output reaches (the majority where it reaches several), and a
cell that drives nothing, such as a dummy load of the clock tree, with its
driver.

====================================  ===========  ===========
unit                                  synthesized  routed
====================================  ===========  ===========
``u_ingress``                         2,094        2,349
``u_lane0``                           7,904        8,190
``u_lane1``                           7,808        8,087
``u_lane2``                           7,720        7,989
``u_lane3``                           7,790        8,078
``u_re_buffer``                       1,473        1,654
``u_demapper``                        13,135       13,599
``u_polar_decoder``, of which         81,881       85,867
``u_polar_decoder.u_node``            49,144       52,259
``u_polar_decoder.u_paths``           22,625       22,961
``u_polar_decoder.u_builder``         3,064        3,107
``u_polar_decoder.u_sequencer``       1,425        1,485
``u_polar_decoder.u_walker``          1,881        1,855
LLR and decision macro wrappers       128          161
decoder's own logic                   3,614        4,039
``u_rb_mapper``                       583          592
``u_core_control``                    3,384        4,181
``u_ahb_regs``                        4,087        4,342
``u_cdc_config``                      2,088        2,237
``u_cdc_status``                      1,103        1,198
``u_reset_sync``                      35           41
five clock gates                      18           33
top level (ties)                      16           50
logic cells                           141,119      148,487
====================================  ===========  ===========

The units grow with these parts of the RTL:

- ``u_ingress`` holds the 128-bit port register and eight scalers, each of
  which rounds, shifts by ``RE_SHIFT`` and saturates a 16-bit value to 10 bits.
- Each DMRS lane has its own Gold generator, the 12-bit despreader, two pilot
  products and two energy squares, the 24-bit accumulators, the 24 by 8-bit
  threshold multiply and eight complex bundle sums. The multipliers take most
  of it.
- ``u_re_buffer`` holds the request and data registers of the two 128-bit
  banks and their bundle addressing.
- ``u_demapper`` holds the equalizer's products of 10-bit REs with 17-bit
  bundle sums, the rounding shift by ``LLR_SHIFT`` with ``sat8``, the
  descrambler, the rate-recovery index arithmetic and the saturating
  accumulation into 256-bit LLR words.
- ``u_node`` holds the 64 PEs (eight paths of ``PE_PER_PATH`` = 8), the 8:1
  pointer selection of 16 LLRs a path, the flop levels 1 to 4 (1,440 LLR flops
  with their write selection) and the 896-bit row register of the LLR macros.
  This is the part that scales with ``PE_PER_PATH``.
- ``u_paths`` holds the eight 12-bit metrics, the survivor sort's 120
  comparisons, and the copy of each slot's pointers, metric, CRC state,
  decision bits and back pointer from any of the eight parents.
- ``u_builder`` holds the reliability ROM of 512 ranks, the mask words and the
  sorted list of information positions.
- ``u_sequencer`` walks the tree with the stage and port rules.
- The macro wrappers hold 32 cells each in synthesis, and after routing also
  the hold buffers on the macros' inputs.
- The decoder's own logic holds the code parameters, the macro request
  registers and their multiplexers, the verdict, the traceback and the cycle
  count.
- ``u_rb_mapper`` forms the 217-bit mask from up to two runs of available
  sets. Each run gives 14 row terms and 16 column terms of its 8-bit bounds,
  which all 217 bits share, and the mask is registered only in
  ``u_core_control``'s ``mask_rb``.
- ``u_core_control`` holds the registers next to the output pins (the 217-bit
  mask, the 128-bit payload and the outcome bits) besides the occasion
  sequencer.
- ``u_ahb_regs`` holds the configuration registers, the four lanes' results
  and the payload as readable words, and the read multiplexer.
- ``u_cdc_config`` and ``u_cdc_status`` hold the 236-bit configuration and the
  349-bit result on both sides of their crossings.
- ``u_reset_sync``, the clock gates and the top level are thirteen reset
  copies, five ICG cells and tie cells.

``u_walker`` is the CRC walker with its two ROMs and the start value, and
``u_builder`` holds the reliability ROM of 512 ranks (the CRC interleaver
section).

The routed netlist keeps 139,429 of the synthesized cells and adds 4,177
repair buffers, 3,801 hold buffers, 1,268 register copies, 960 clock-tree
cells, 578 port buffers and 680 other cells. Its 256,565 physical-only cells
(107,309 decaps, 145,245 fillers and 4,011 taps) are not counted above.

``PE_PER_PATH`` stays at 8, the planned value, at which the RTL and the
outline are frozen. It gives 1,482 cycles (1,476 in release 1.1) against the
bound of 1,750. At 4 the decoder takes 2,161 cycles, 11 more than the about
2,150 that the requirements accept there (2,155 in release 1.1), and the decoder synthesized alone has about 18,000 fewer cells
(42,011 against 60,011, runs/trial_placement.rst). The block would then still be about 2.5 times the estimate,
so no accepted setting brings it near 50,000 cells.

Timing
------

- Setup is checked at SS, 0.63 V, 100 C with 5% OCV and 27 ps of uncertainty
  on ``core_clk`` (75 ps on ``fab_clk``), hold at SS, TT and FF with 10 ps.
  The SRAMs have a typical view only and carry a 10% derate.
- SRAM outputs are registered before any logic, and SRAM inputs come straight
  from flops. The one exception is the demapper's LLR macro, whose enable and
  address pass a multiplexer between the demapper's own request flops and the
  decoder's.
- Port budgets in ``func``: the RE stream 360 ps in and out, the mask 400 ps
  out, the DCI payload 450 ps out, AHB-Lite and ``fab_rst_n`` 1.0 ns in and
  1.1 ns out. Every functional port has a register next to its pin.
- Node-control and survivor-select registers that feed every PE and LLR write
  port are cloned from placed timing so that none drives more than 24 sinks.
  The flow clones every scan flop over that limit, between placement and the
  clock tree, and writes the copies and their sinks to clone_list.txt, the
  hand-off file.
- SLVT cells are at most 25% of all cells.
- After routing, an ECO stage extracts the routed wires, repairs slew,
  capacitance, setup and hold at SS, TT and FF on those parasitics with the
  margins above, and routes the design again: the nets whose pins changed or
  moved from new guides, every other net from the guides that the router
  followed the first time. Cells that the repair left alone keep their places.
  Cells that its setup repair adds or resizes are SLVT. Each stage of the
  ``re_last`` to outcome path that is longer than the shortest stage plus a
  fifth of the period gets, in the ECO's session alone, a maximum delay
  without clock latency, so that the repair shortens it; the sign-off
  constraints hold no such exception.
- A second ECO round then swaps threshold voltages on the ECO's routed
  database, on parasitics extracted from it: each cell of a path under +10 ps
  of setup at any corner, its launching and capturing registers among them,
  and the driver of each pin over its slew limit, takes the SLVT cell of the
  same function, which has the same outline and pins, so that no cell moves
  and no wire changes. A swap that takes a hold path, scan shift paths
  included, under +5 ps at any corner is taken back. Clock gates and the
  clock tree are left alone.

RTL freeze
----------

The RTL is frozen at commit 2c6a95e, whose rtl/ and macros/ are what the
flow hardens. From then on an RTL change needs a reason from a report, a
review or a failing test, and the change and its reason are recorded in
runs/. At freeze the die is 338.148 x 156.060 um (0.0528 mm2) with a core of
333.828 x 151.740 um, sized from the frozen RTL's synthesis at 54%
utilization of cells and macros.

Release 1.1
-----------

Release 1.1 is the previous release. Its decoder differs from this document in
three ways, and it decodes only codewords coded as its own
reference model codes them, not DCI from a gNB:

- Reliability follows the polarization weight ``W(i) = sum over bits j of i of
  2^(j/4)``, highest first, from a ROM of 256 ranks. Rank ``r`` of 256 or more
  is the complement of rank ``511 - r``, because ``W(511 - i) = W(511) -
  W(i)``.
- The ``K`` bits ``c`` go onto the information positions without
  interleaving. Each path runs the CRC over its decisions as they are made,
  with the RNTI taken off the last 16 parity bits as they are fed, and passes
  when its register ends at zero.
- The traceback's word is the payload itself, with no second pass over a
  table.

Open items
----------

- The tables' second source, sionna-no-rt, is not independent of py3gpp, and
  the table check's other items do not replace it (the CRC interleaver
  section, Table check). A search of the published Python packages for a
  copy of both tables written independently of py3gpp found none that the
  project can use:

  - neoradium 0.5.3 carries both tables, but its licence allows
    non-commercial research only.
  - pynrl1 0.0.6 (MIT) holds the PSS, the SSS, PBCH scrambling and
    modulation, and the DMRS of the PBCH and the PDSCH with their indices, and
    no channel coding.
  - pyphynr 0.3.0 (MIT) builds resource grids and waveforms and fills the
    PDCCH with random symbols, without channel coding.
  - py-polar-codes 1.2.2, plcoding 0.1.1 and polar-codes-py-uerj 1.0.0 (all
    MIT) construct a frozen set for any ``N`` from channel estimates
    (Bhattacharyya bounds, Gaussian approximation or the erasure channel) and
    carry neither the polar sequence nor the interleaving pattern.

  The tables still need a check against a source written independently of
  py3gpp.
- The RNTI check is weaker than 24 bits (Near misses). With ``A`` = 20,
  ``K`` = 44 and ``E`` = 432, a noise-free codeword masked with 0x4A31 passes with its payload under
  every ``DCI_RNTI`` from 0x4A30 to 0x4A37 and fails under 0x4A39. With noise
  of sigma 1.1 against a unit amplitude, 194 of 200 codewords pass with their
  payload under an RNTI that differs at random in bits 2 to 0, at 8 LLR units
  a unit amplitude. At 16 units, where the decoder's 6-bit LLRs saturate more
  often, 137 of 200 do, and 194 of 200 pass under their own RNTI
  (model/test_model.py).
- With 6-bit decoder LLRs, channel LLRs that often saturate at 31 can make the
  list lose the right path where a single path would keep it (17 of 60
  worst-case codewords at one noisy setting in the decoder's unit tests).
  ``LLR_SHIFT`` should keep channel LLRs well below 31.

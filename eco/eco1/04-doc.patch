diff --git a/doc/interface.rst b/doc/interface.rst
index ffcc835..dc4fcb7 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -3,7 +3,9 @@ Gossamer-LBT interface
 
 These notes give what is seen at the ports and registers of ``gossamer_lbt``,
 fully enough to verify the block from them. The arithmetic behind each result
-is in the specification.
+is in the specification. They describe the block with ECO 1 applied to the
+database of release 1.1, and the DCI coding section gives what differs from
+release 1.1 at the ports.
 
 Ports
 -----
@@ -85,6 +87,38 @@ For each symbol, in this order:
 The result is then offered to ``cdc_status``, and ``RESULT``, ``METRIC``,
 ``ENERGY`` and ``PAYLOAD`` are updated together in the fabric domain.
 
+DCI coding
+----------
+
+A candidate passes when it carries DCI format 2_0 coded as TS 38.212 sets out
+for downlink control, and scrambled as the specification gives:
+
+- CRC-24C over 24 ones and the payload, its last 16 bits masked with
+  ``DCI_RNTI`` (section 7.3.2);
+- the CRC interleaving of section 5.3.1.1 (``I_IL`` = 1);
+- the polar sequence of section 5.3.1.2, with no parity-check bits;
+- the rate matching of section 5.4.1, without coded-bit interleaving.
+
+``dci_payload`` and ``PAYLOAD0..3`` keep their bit order: bit ``i`` is
+``a(i)``, bit ``i`` of the DCI payload as section 7.3.1 maps the format's
+fields, before the CRC is attached and the bits are interleaved.
+
+A candidate also passes when its CRC was masked with an RNTI that differs
+from ``DCI_RNTI`` only in bits 2 to 0, almost always and with the right
+payload. List decoding spends three bits of the CRC on the choice among its
+eight paths, and those are the bits that RNTI bits 2 to 0 mask (the
+specification, Near misses). RNTIs that one carrier uses should differ above
+bit 2.
+
+Compared with release 1.1, the payload pass adds 165 core cycles after the
+verdict of a passing candidate, the time the decoder takes to de-interleave
+the payload. The frozen-set build and the decode follow the new frozen sets,
+so their lengths change with the code. For example the build of ``K`` = 33,
+``E`` = 108 takes 443 cycles against 452, and the longest codeword takes 1,482
+decoder cycles in ``RESULT`` against 1,476. Release 1.1 passes only codewords
+coded with its polarization-weight order and without CRC interleaving (the
+specification, Release 1.1).
+
 AHB-Lite
 --------
 
@@ -154,6 +188,11 @@ edges of the carrier that it uses.
 A COMMIT write with bit 0 clear has no effect. When no candidate passes, or
 after a framing error, ``RESULT.candidate`` and ``PAYLOAD0..3`` read 0.
 
+A ``DCI_SIZE`` of 0 or above 128 skips every candidate, as a candidate whose
+``K`` exceeds its ``E`` is skipped, and a skipped candidate counts as a CRC
+failure. No candidate is then decoded, ``dci_valid`` stays low, the mask
+comes from the outcome bits and the decoder cycles in ``RESULT`` read 0.
+
 Decoder cycles in ``RESULT`` are those of the last codeword that was decoded,
 saturating at 65,535, and 0 when none was.
 
diff --git a/doc/specification.rst b/doc/specification.rst
index 2baa4e0..3a415f3 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -10,6 +10,14 @@ copies, one per carrier. The block is hardened flat on ASAP7 at 1105.92 MHz
 (nine times the 122.88 MHz sample rate), with about 148,000 logic cells after
 routing and eight SRAM macros (see the size section below).
 
+This document gives the function of ECO 1, a functional ECO applied to the
+database of release 1.1. With it the decoder takes its frozen set from the
+polar sequence of the NR standard and undoes the standard's CRC interleaving, so
+that it decodes DCI format 2_0 as a gNB codes it. Release 1.1 itself orders
+reliability by the polarization weight and has no CRC interleaver, and it
+decodes only codewords coded that way (see the note on release 1.1 near the
+end).
+
 Ports, registers and the behaviour seen at them are in the interface notes
 (interface.rst). This document gives the function, the arithmetic, the units,
 the clocking and the floorplan. Where the two meet, the interface notes are the
@@ -193,8 +201,10 @@ Candidates
    (0 to 7) and an aggregation level ``AL`` of 1, 2, 4 or 8. The CORESET uses
    the non-interleaved CCE-to-REG mapping with bundles of six REGs, so CCE
    ``j`` is REG bundle ``j``, CORESET RBs ``6j .. 6j+5``. A candidate whose CCEs
-   run past ``BUNDLES`` is skipped, as is one with ``K > E``; a skipped
-   candidate counts as a CRC failure. Up to four candidates are enabled.
+   run past ``BUNDLES`` is skipped, as is one with ``K > E``. Every candidate
+   is skipped when ``DCI_SIZE`` is 0 or above 128, because the decoder's tables
+   and its walker cover ``K`` = 25 to 152 only. A skipped candidate counts as a
+   CRC failure. Up to four candidates are enabled.
 
 Bits and REs
    The candidate's data REs are taken in frequency order, 54 per CCE, and give
@@ -245,34 +255,55 @@ Polar decoder
 -------------
 
 Code parameters
-   ``A`` = ``DCI_SIZE`` payload bits (1 to 128), ``K = A + 24``, ``E`` from the
-   aggregation level, and ``N = 2^n`` with ``n = max(min(n1, n2, 9), 5)``,
-   ``n2 = ceil(log2(8K))``, and ``n1 = ceil(log2 E) - 1`` when
+   ``A`` = ``DCI_SIZE`` payload bits (1 to 128, see Candidates for other
+   values), ``K = A + 24``, ``E`` from the aggregation level, and ``N = 2^n``
+   with ``n = max(min(n1, n2, 9), 5)``, ``n2 = ceil(log2(8K))``, and
+   ``n1 = ceil(log2 E) - 1`` when
    ``8E <= 9 · 2^(ceil(log2 E) - 1)`` and ``16K < 9E``, else ``ceil(log2 E)``.
 
 Frozen set
    The pre-frozen set is empty for ``E >= N``. For puncturing it is
    ``{J(n) : n < N - E}`` together with ``{0 .. T - 1}``, where
    ``T = ceil((3N - 2E) / 4)`` when ``4E >= 3N`` and ``T = ceil((9N - 4E) / 16)``
-   otherwise. For shortening it is ``{J(n) : n >= E}``. The information set is
-   the ``K`` most reliable positions below ``N`` that are not pre-frozen. The
-   other positions are frozen to 0.
-
-   Reliability follows the polarization weight ``W(i) = sum over bits j of i
-   of 2^(j/4)``, highest first. The order is nested, so one 512-entry table
-   (rtl/polar_reliability_rom.sv, generated by model/gen_reliability_rom.py)
-   serves every ``N``: positions at or above ``N`` are passed over. This order
-   is not the reliability table of the NR standard, which we do not have in the
-   project; see the open items.
+   otherwise. For shortening it is ``{J(n) : n >= E}``. These are the sets of
+   TS 38.212, section 5.3.1.2, with ``J`` from section 5.4.1.1. The information
+   set is the ``K`` most reliable positions below ``N`` that are not
+   pre-frozen. The other positions are frozen to 0.
+
+   Reliability follows the polar sequence of TS 38.212, Table 5.3.1.2-1, whose
+   1,024 entries run from the least to the most reliable position. The
+   sequence for ``N`` is its entries below ``N`` in the same order, so the 512
+   entries below 512, most reliable first, serve every ``N``: positions at or
+   above ``N`` are passed over. One 512-entry table holds them
+   (rtl/polar_reliability_rom.sv, generated by model/gen_reliability_rom.py).
 
 Encoding, for reference
-   ``u`` carries the ``K`` bits ``a(0) .. a(A-1), r(0) .. r(23)`` on the
+   The CRC is CRC-24C (``D^24 + D^23 + D^21 + D^20 + D^17 + D^15 + D^13 + D^12
+   + D^8 + D^4 + D^2 + D + 1``) over 24 ones followed by ``a``, and its last 16
+   bits are XORed with ``DCI_RNTI``, most significant bit first. The ``K`` bits
+   ``c = (a(0) .. a(A-1), r(0) .. r(23))`` are interleaved as TS 38.212,
+   section 5.3.1.1, sets out for downlink control (``I_IL`` = 1): with the
+   164-entry pattern ``P`` of Table 5.3.1.1-1, the entries with
+   ``P(j) >= 164 - K`` give, in table order, ``Π(k) = P(j) - (164 - K)`` for
+   ``k = 0, 1, ..``, and ``c'(k) = c(Π(k))``. ``u`` carries ``c'`` on the
    information positions in increasing order, and the codeword is
-   ``d = u · F^(⊗n)`` with ``F = [[1, 0], [1, 1]]`` (no bit reversal). The CRC
-   is CRC-24C (``D^24 + D^23 + D^21 + D^20 + D^17 + D^15 + D^13 + D^12 + D^8 +
-   D^4 + D^2 + D + 1``) over 24 ones followed by ``a``, and its last 16 bits are
-   XORed with ``DCI_RNTI``, most significant bit first. There is no CRC
-   interleaver and no parity-check bit; see the open items.
+   ``d = u · F^(⊗n)`` with ``F = [[1, 0], [1, 1]]`` (no bit reversal). There
+   are no parity-check bits (``n_PC`` = 0).
+
+Table source
+   The model takes the sequence and the pattern from py3gpp 0.6.0 (AGPL-3.0),
+   and eco/eco1/check_tables.py checks both (the CRC interleaver section
+   below). Where py3gpp differs from the standard as this document states it,
+   the standard decides:
+
+   - ``nrPolarEncode`` builds its frozen set from the sequence alone, without
+     the pre-frozen positions, so it agrees with the standard only for
+     ``E >= N``.
+   - ``nrPolarEncode`` takes ``N = 2^nmax`` with ``nmax`` = 9 and interleaving
+     off unless told otherwise. The model's tests call it with ``nmax =
+     log2 N`` and ``iil`` on.
+   - ``nrRateMatchPolar`` stops the interpreter when ``E < N``, so the model
+     keeps its own rate matching and recovery.
 
 Decoder input
    Each channel LLR is ``sat6`` of the 8-bit value.
@@ -309,10 +340,11 @@ List
    and appends ``u``.
 
 Selection
-   After the last leaf, each active path's ``K`` information bits are checked
-   against the CRC. The decoder chooses, of the paths that pass, the one with
-   the smallest metric, then the smallest slot. The candidate passes when one
-   does, and its payload ``a`` is the chosen path's first ``A`` information bits.
+   After the last leaf, each active path's ``K`` information bits ``c'`` are
+   checked against the CRC through the path's syndrome (the CRC interleaver
+   section). The decoder chooses, of the paths that pass, the one with the
+   smallest metric, then the smallest slot. The candidate passes when one does,
+   and its payload is ``a(i) = c'(k)`` for ``Π(k) = i < A`` on the chosen path.
 
 Candidate order
    Enabled candidates that are not skipped are decoded in index order, 0 to 3,
@@ -320,19 +352,23 @@ Candidate order
    that passes.
 
 Near misses
-   A codeword whose CRC was masked with an RNTI one bit away from
-   ``DCI_RNTI`` can pass. Flipping the last information bit costs a path at
-   most 31 in metric with 6-bit LLRs, so that path stays on the list and the
-   CRC accepts it. List decoding spends about three bits of the CRC on the
-   choice among eight paths; the RNTI check is correspondingly weaker than
-   24 bits.
+   A codeword whose CRC was masked with an RNTI that differs from ``DCI_RNTI``
+   only in bits 2 to 0 passes almost always, and with its payload. The pattern
+   puts parity bits 7 to 23 last and in order for every ``K``, so the 16
+   masked bits are the last 16 decoded bits and RNTI bit ``b`` masks decoded
+   bit ``K - 1 - b``. Each of the last three leaves costs the path that takes
+   the other value at most 31 in metric with 6-bit LLRs, so the eight paths end
+   holding all eight values of the last three bits, and the CRC accepts the
+   one that the RNTI's low bits match. List decoding thus spends three bits of
+   the CRC on the choice among eight paths, and the RNTI check is that much
+   weaker than 24 bits. ECO 1 keeps this limit (see the open items).
 
 Cycle budget
    A codeword of ``N`` = 512 must take at most 1,750 core cycles at
-   ``PE_PER_PATH`` = 8, from the cycle the decoder starts on it to its CRC
-   verdict. The requirements accept about 2,150 cycles at 4 and 1,600 at 16.
-   The schedule that meets the bound at 8 on the four single-port LLR macros
-   is in the decoder schedule section below.
+   ``PE_PER_PATH`` = 8, from the first tree step to the verdict. The
+   requirements accept about 2,150 cycles at 4 and 1,600 at 16. The schedule
+   that meets the bound at 8 on the four single-port LLR macros is in the
+   decoder schedule section below.
 
 .. _decoder-schedule:
 
@@ -347,13 +383,12 @@ with it.
 
 The worst case is ``N`` = 512, ``K`` = 152 and ``E`` = 864.
 
-For that case the polarization-weight frozen set leaves 428 f and g
-operations after Rate-0 nodes are skipped (2 of 256 outputs, 4 of 128, 8 of
-64, 14 of 32, 22 of 16, 36 of 8, 62 of 4, 104 of 2 and 176 of 1), 63 skipped
-nodes and 152 information leaves. At eight outputs a step, the operations take
-670 steps.
+For that case the standard's frozen set leaves 432 f and g operations after
+Rate-0 nodes are skipped (2 of 256 outputs, 4 of 128, 8 of 64, 14 of 32, 22 of
+16, 36 of 8, 62 of 4, 106 of 2 and 178 of 1), 65 skipped nodes and 152
+information leaves. At eight outputs a step, the operations take 674 steps.
 
-The schedule below merges some of these steps and issues 523 steps and 92
+The schedule below merges some of these steps and issues 526 steps and 92
 fetches for that case.
 
 Storage
@@ -414,9 +449,11 @@ Decisions
    the slot that held bits ``5j - 5 .. 5j - 1`` of the same path. A path's
    current five bits and that back pointer are in flops and are copied at each
    survivor step. After the verdict the chosen path is traced back from its
-   last word, 31 cycles at most, to give the payload. Words 32 to 53 hold the
-   information positions in increasing order, seven 9-bit positions a word,
-   and words 56 to 63 hold the information mask while it is built.
+   last word, 31 cycles at most, to give its decoded bits, which the CRC
+   walker then puts in payload order (the CRC interleaver section). Words 32
+   to 53 hold the information positions in increasing order, seven 9-bit
+   positions a word, and words 56 to 63 hold the information mask while it is
+   built.
 
 Pipeline
    A step goes through these stages, counted from the cycle ``t`` in which it
@@ -469,8 +506,9 @@ Leaf pairs
    - B: the 120 comparisons of (metric, ``2l + u``);
    - C: the rank of each candidate (a count of the comparisons it loses) and
      the candidate that each slot takes;
-   - D: each slot copies its parent's pointers, metric, CRC state, decision
-     bits, back pointer and second-leaf ``λ``, and appends ``u``.
+   - D: each slot copies its parent's pointers, metric, syndrome, decision
+     bits, back pointer and second-leaf ``λ``, appends ``u``, and XORs the
+     leaf's CRC column into the syndrome when ``u`` = 1.
 
    A zero LLR decides ``u`` = 0 whatever its sign bit. The op after a pair is a
    ``g`` op whose M3 must follow the last D, so it is issued 10 cycles after the
@@ -478,40 +516,235 @@ Leaf pairs
    frozen first leaf.
 
 Frozen set build
-   Before the first tree step of a candidate the decoder clears the mask words
-   (8 cycles), reads the reliability ROM one entry a cycle and marks each
-   position that is below ``N`` and not pre-frozen until it has ``K`` of them
-   (at most 512 cycles), writes the sorted positions to the list words (two
-   cycles a position and four a mask word) and loads the first two list words.
-   This is at most about 880 cycles. It runs after the demapper's ``done`` and
-   does not overlap it, and it is not part of the 1,750-cycle bound, which
-   starts at the first tree step. The ROM holds ranks 0 to 255. Rank ``r`` of
-   256 or more is the complement of rank ``511 - r``, because
-   ``W(511 - i) = W(511) - W(i)``.
+   Before the first tree step of a candidate the decoder clears the mask words,
+   reads the reliability ROM one entry a cycle and marks each position that is
+   below ``N`` and not pre-frozen until it has ``K`` of them, writes the sorted
+   positions to the list words and loads the first two list words. It runs
+   after the demapper's ``done`` and does not overlap it, and it is not part of
+   the 1,750-cycle bound, which counts from the first tree step to the
+   verdict.
+
+   With ``r`` the rank at which the ``K``-th position is found, the build takes
+   ``14 + min(r + 4, 512) + 6 · max(1, N/64) + 2K`` cycles, from the cycle that
+   starts it to the one that signals done:
+
+   - 1 start cycle and 8 cycles that clear the mask words;
+   - the scan, one rank a cycle with three pipeline stages behind the ROM, and
+     at most 512 cycles;
+   - 4 cycles that drain the pipeline;
+   - for each 64-bit mask word a fetch, three cycles of read latency and a last
+     search that finds the word empty, 6 cycles, and 2 cycles a position;
+   - 1 cycle that signals done.
+
+   The standard's sequence places many positions below a small ``N`` late in
+   the 512 ranks, so ``r`` is large there. Over every code the block supports
+   the build takes 164 to 785 cycles. The longest is ``K`` = 152, ``E`` = 216,
+   ``N`` = 256 with shortening (``r`` = 439), and the worst-case codeword of the
+   bound takes 521. The first tree step comes 8 cycles after the build's last
+   cycle. model/decoder_schedule.py gives the count of every code
+   (``build_cycles``). eco/eco1/check_builder.py simulates the released
+   builder with the generated ROM over all 468 codes and fails unless each
+   build takes that count and lists the model's information set. Its
+   ``--bad`` run swaps two ranks of the ROM, which must fail it.
+
+   The ROM holds all 512 ranks, 9 bits each. The polarization weight's
+   complement symmetry, which let release 1.1 keep 256, does not hold for the
+   standard's sequence.
 
 Cycle count
    model/decoder_schedule.py walks the tree with the stage and port rules
    above and counts from the first step to the verdict, the cycle after the
-   last survivor stage, decision write or penalty. The RTL's ``cycles`` output
-   gives the same count for every codeword we simulated.
+   last survivor stage, decision write or penalty. In release 1.1 the RTL's
+   ``cycles`` output gave the same count for every codeword simulated. ECO 1
+   changes the frozen set, not these rules.
 
    ===============  ======  =======  ========
    ``P``            4       8        16
    ===============  ======  =======  ========
-   N = 512 worst    2,155   1,476    1,176
+   N = 512 worst    2,161   1,482    1,182
    ===============  ======  =======  ========
 
-   At ``P`` = 8 the count splits into 523 issued steps, 92 fetches, 136 cycles
-   in which a step waits for a macro port and 711 cycles in which the sequencer
-   waits for a survivor step.
+   At ``P`` = 8 the count splits into 526 issued steps, 92 fetches, 136 cycles
+   in which a step waits for a macro port and 714 cycles in which the sequencer
+   waits for a survivor step. The worst case is still ``K`` = 152, ``E`` = 864:
+   no other code the block supports takes more. Release 1.1's frozen set gave
+   2,155, 1,476 and 1,176.
+
+CRC interleaver
+---------------
+
+Decoded bit ``k`` of a path is ``c'(k) = c(Π(k))``, so the decoder cannot run
+the CRC over the bits in the order it decides them. Each path keeps a 24-bit
+syndrome instead. It is linear in the decided bits, and it is zero exactly when
+the de-interleaved bits pass the CRC with the RNTI mask.
+
+Syndrome
+   Registers hold polynomials over GF(2), bit ``d`` being the coefficient of
+   ``D^d``, and ``g`` is the CRC-24C polynomial. Bit ``c(i)`` of the CRC's input
+   adds ``D^(K-1-i) mod g`` to the remainder that the CRC leaves over the 24
+   ones and ``c``, payload and parity alike. Hence
+
+   ``S = R · D^A + ρ + sum over k with c'(k) = 1 of D^(K-1-Π(k))  (mod g)``,
+
+   where ``R`` is the register after the 24 leading ones (``D^24 · (D^23 +
+   .. + D + 1) mod g``) and ``ρ`` is ``DCI_RNTI`` in bits 15 to 0. ``S`` is the
+   CRC of the received payload XORed with the received parity and the RNTI
+   mask, so a path passes when ``S`` = 0. For the table entry ``j`` that gives
+   ``Π(k)``, ``K - 1 - Π(k) = 163 - P(j)``, the entry's degree ``δ(j)``. The
+   column of a decoded bit depends on its entry alone, so one table serves
+   every ``K``.
+
+Tables
+   =========================  =======  =====  =====================================
+   ROM                        entries  width  contents
+   =========================  =======  =====  =====================================
+   ``polar_interleaver_rom``  164      8      ``δ(j) = 163 - P(j)`` in table order,
+                                              255 past the end
+   ``polar_crc_column_rom``   152      24     ``D^δ mod g`` for ``δ`` = 0 to 151,
+                                              0 past the end
+   =========================  =======  =====  =====================================
+
+   model/gen_crc_rom.py writes both from the pattern. Entry ``j`` is kept for
+   ``K`` when ``δ(j) < K``. Since ``K`` is at most 152, no kept entry has a
+   degree above 151, and the column ROM stops there. A kept entry with ``δ(j) >= 24`` carries payload bit
+   ``a(K - 1 - δ(j))``, and one with ``δ(j) < 24`` carries parity bit
+   ``r(23 - δ(j))``, whose column is the unit vector ``D^δ``. The table holds
+   the degree rather than ``P(j)`` because the degree addresses the column ROM
+   directly.
+
+Start value
+   Every candidate of an occasion has the same ``A``, and a syndrome starts at
+   ``S0 = (R · D^A mod g) XOR ρ``. A 24-bit register loaded with ``R`` when the
+   build starts and stepped ``A`` times through the CRC's feedback with a zero
+   input holds ``R · D^A`` after at most 128 cycles, inside the shortest build
+   (164 cycles).
+
+Paths
+   Each slot's 24-bit CRC state of release 1.1 becomes its syndrome, so the
+   path state does not grow. The list's initialisation sets every slot to
+   ``S0``. In stage D of an information leaf, slot ``r`` takes its parent's
+   syndrome, XORed with the leaf's column when it appends ``u`` = 1. After the
+   last leaf a path passes when its syndrome is zero, the ``crc_clear`` test of
+   release 1.1. The serial CRC step and the RNTI bit select go.
+
+Walker
+   The walker reads the interleaver ROM one entry a cycle from entry 0 and
+   queues the degree of each kept entry, so that leaf ``k``'s column is ready
+   at its stage D. It starts with the frozen-set build of each candidate and
+   presents entry 0 in the build's second cycle. The build's first cycle
+   clears the queue, its count, and the walker's address and registers, so
+   that nothing of an earlier candidate is left in them. After entry 163 the
+   walker stops, and it presents no entry until the next build starts it.
+
+   - In cycle ``c`` the walker presents entry ``j`` to the ROM.
+   - In cycle ``c + 1`` the degree is registered, and a kept entry is pushed
+     into a queue of 9 degrees. A kept entry that finds the queue full is held,
+     and the walker with it, until a stage D pops the queue. A push and a pop
+     may fall in one cycle.
+   - The head of the queue addresses the column ROM, and the column is
+     registered, so a degree pushed in cycle ``c + 1`` gives a column that a
+     stage D can use from cycle ``c + 3``.
+   - Stage D of each information leaf takes the registered column and pops the
+     queue.
+
+Why the walker keeps ahead
+   The path list takes at most one information leaf every four cycles, since a
+   survivor step has four stages, and the walker reads one entry a cycle. The
+   entries that ``K`` skips (``P(j) < 164 - K``) come in runs, which are long
+   for small ``K``. Let ``j_k`` be the entry of leaf ``k`` and ``C_k`` the cycle
+   of its stage D, counted from the build's first cycle, so that
+   ``C_k >= C_0 + 4k``.
+
+   - Unheld, the walker pushes entry ``j_k`` in cycle ``j_k + 2``, and its
+     column can be used from ``j_k + 4``. That is in time when
+     ``C_0 >= j_k + 4 - 4k`` for every ``k``. Over ``K`` = 25 to 152 the right
+     side is at most 125 (``K`` = 25), and ``C_0`` comes after the build, which
+     takes at least 164 cycles.
+   - Held at leaf ``m``'s entry (``m >= 9``), the walker pushes it no later than
+     leaf ``m - 9``'s stage D and reaches leaf ``k``'s entry ``j_k - j_m``
+     cycles later. That is in time when ``j_k - j_m + 2 <= 4 · (k - m + 9)`` for
+     every ``9 <= m <= k``. The tightest case is ``K`` = 42, whose leaves 9 and
+     10 come from entries 65 and 101 with 35 skipped entries between them.
+     Leaf 10's column is then ready 2 cycles before its stage D, and a queue
+     of 8 would be 2 cycles late.
+
+   model/decoder_schedule.py computes the margin for every code the block
+   supports, at the bound (``walker_bound``, with the first stage D in the
+   build's last cycle and one every four cycles after it) and with the
+   schedule's leaf cycles (``walker_schedule``). The least margin is 2 cycles at the bound
+   (``K`` = 42, ``E`` = 432) and 30 cycles with the schedule, where a queue of 5
+   would do. We size the queue for the bound, so that no change to the
+   schedule can make the walker late, and the decoder's start does not wait
+   for the walker.
+
+Payload
+   The traceback gives the chosen path's decoded bits in a word whose bit
+   ``k`` is ``c'(k)``. Payload bits lie at ``k`` up to 134 (``K`` = 152), so the
+   word keeps bits 0 to 139. The traceback shifts in 5 bits a decision word as
+   in release 1.1 and drops the bits above. The walker then reads the table
+   again from entry 0 to entry 163, without the queue. The pass clears the
+   payload register in its first cycle, before it writes any payload bit, so
+   that the bits at and above ``A`` read 0 whatever an earlier candidate or
+   occasion left there. At each kept entry the word shifts down one bit, and
+   when ``δ(j) >= 24`` its bit 0 is written to payload bit ``K - 1 - δ(j)``.
+   This takes 165 cycles after the traceback, for the candidate that passes
+   only, and is outside the bound. ``dci_payload`` keeps its bit order.
+
+   Bit 0 of the word reaches all 128 payload bits, far over the 24 sinks that
+   a register may drive, and ECO 1 does not run the cloning stage again. The
+   word therefore holds bit 0 in six flops. Each copy loads what bit 0 would
+   load, which at each shift of the pass is bit 1, and each feeds at most 22
+   payload bits.
+
+Storage
+   ====================================  ======================================
+   item                                  size
+   ====================================  ======================================
+   interleaver ROM                       1,312 bits (164 x 8)
+   column ROM                            3,648 bits (152 x 24)
+   reliability ROM                       4,608 bits (512 x 9), 2,304 more than
+                                         release 1.1
+   walker queue                          72 flops (9 x 8) and a 4-bit count
+   walker address, entry and column      8 + 9 + 24 flops
+   start value and its step count        24 + 8 flops
+   traceback word                        145 flops (bit 0 six times), 17 more
+                                         than release 1.1
+   path syndromes                        8 x 24 flops, release 1.1's CRC states
+   ====================================  ======================================
+
+Table check
+   eco/eco1/check_tables.py fails unless every item below holds, and
+   ``--bad`` runs it on three altered tables (two neighbouring entries of the
+   sequence swapped, a pattern entry changed, two neighbouring pattern entries
+   swapped), each of which must fail.
+
+   - The sequence is a permutation of 0 to 1023 and the pattern one of 0 to
+     163.
+   - Both equal the tables of sionna-no-rt 2.2.0 (Apache-2.0), read from the
+     package's files without importing it.
+   - The sequence is nested: for ``N`` = 32 to 512 its entries below ``N`` are
+     the generated ROM's entries below ``N`` and py3gpp's own order for ``N``.
+   - Setting a bit of a position's index never makes the position less
+     reliable.
+   - With ``K`` = 164, each parity bit comes after every payload bit that it
+     checks.
+   - The generated ROMs hold ``163 - P(j)`` and ``D^δ mod g``, the columns
+     found again by long division.
+
+   sionna's interleaver code is the same as py3gpp's, and py3gpp names sionna
+   as the origin of its ranking function, so the second source is not
+   independent of the first (see the open items). A swap of two sequence
+   entries can pass every structural item. With entries 481 and 482
+   (positions 348 and 419) swapped, only the comparisons with sionna-no-rt and
+   with py3gpp's own order fail.
 
 RB mask
 -------
 
 RB set ``s`` covers common RBs ``SET_START[s] .. SET_END[s]``, and the sets
 are in increasing order. When a candidate passes, set ``s`` is available when
-payload bit ``a(AVAIL_POS + s)`` is 1 (``a(AVAIL_POS)`` is the first bit sent,
-and a bit ``a(i)`` with ``i >= A`` counts as 0).
+payload bit ``a(AVAIL_POS + s)`` is 1 (``a(AVAIL_POS)`` is the field's first
+bit in payload order, and a bit ``a(i)`` with ``i >= A`` counts as 0).
 Otherwise set ``s`` is available when its outcome bit is 1. ``mask_rb[r]`` is 1
 when RB ``r`` lies in an available set, or in the guard band between sets
 ``s`` and ``s+1`` (``SET_END[s] < r < SET_START[s+1]``) when both are
@@ -753,15 +986,20 @@ The units grow with these parts of the RTL:
 - ``u_reset_sync``, the clock gates and the top level are thirteen reset
   copies, five ICG cells and tie cells.
 
+These are release 1.1's figures. ECO 1 gives ``u_builder`` a ROM of 512 ranks
+and adds the CRC walker, its two ROMs and the start value to the decoder, with
+the storage given in the CRC interleaver section.
+
 The routed netlist keeps 134,968 of the synthesized cells and adds 4,418 hold
 buffers, 4,123 clock-tree cells, 3,154 repair buffers, 1,177 register copies
 and 575 port buffers. Its 193,348 physical-only cells (97,753 decaps, 91,584
 fillers and 4,011 taps) are not counted above.
 
 ``PE_PER_PATH`` stays at 8, the planned value, at which the RTL and the
-outline are frozen. It gives 1,476 cycles against the bound of 1,750. At 4
-the decoder takes 2,155 cycles, within the about 2,150 that the requirements
-accept there, and the decoder synthesized alone has about 18,000 fewer cells
+outline are frozen. It gives 1,482 cycles with ECO 1 (1,476 in release 1.1)
+against the bound of 1,750. At 4 the decoder takes 2,161 cycles with ECO 1, 11
+more than the about 2,150 that the requirements accept there (2,155 in release
+1.1), and the decoder synthesized alone has about 18,000 fewer cells
 (42,011 against 60,011, runs/trial_placement.rst). The block would then still be about 2.5 times the estimate,
 so no accepted setting brings it near 50,000 cells.
 
@@ -813,14 +1051,57 @@ runs/. At freeze the die is 338.148 x 156.060 um (0.0528 mm2) with a core of
 333.828 x 151.740 um, sized from the frozen RTL's synthesis at 54%
 utilization of cells and macros.
 
+Release 1.1
+-----------
+
+Release 1.1 is the database that ECO 1 changes. Its decoder differs from this
+document in three ways, and it decodes only codewords coded as its own
+reference model codes them, not DCI from a gNB:
+
+- Reliability follows the polarization weight ``W(i) = sum over bits j of i of
+  2^(j/4)``, highest first, from a ROM of 256 ranks. Rank ``r`` of 256 or more
+  is the complement of rank ``511 - r``, because ``W(511 - i) = W(511) -
+  W(i)``.
+- The ``K`` bits ``c`` go onto the information positions without
+  interleaving. Each path runs the CRC over its decisions as they are made,
+  with the RNTI taken off the last 16 parity bits as they are fed, and passes
+  when its register ends at zero.
+- The traceback's word is the payload itself, with no second pass over a
+  table.
+
 Open items
 ----------
 
-- The frozen set uses the polarization-weight order, not the NR standard's
-  reliability table, and the payload has no CRC interleaving. Both match the
-  project's reference model, so the block decodes codewords made by that
-  model. Decoding DCI from a real gNB needs the standard's table and CRC
-  interleaver pattern in the ROMs.
+- The tables' second source, sionna-no-rt, is not independent of py3gpp, and
+  the table check's other items do not replace it (the CRC interleaver
+  section, Table check). We looked among the published Python packages for a
+  copy of both tables written independently of py3gpp and found none that we
+  can use:
+
+  - neoradium 0.5.3 carries both tables, but its licence allows
+    non-commercial research only.
+  - pynrl1 0.0.6 (MIT) holds the PSS, the SSS, PBCH scrambling and
+    modulation, and the DMRS of the PBCH and the PDSCH with their indices, and
+    no channel coding.
+  - pyphynr 0.3.0 (MIT) builds resource grids and waveforms and fills the
+    PDCCH with random symbols, without channel coding.
+  - py-polar-codes 1.2.2, plcoding 0.1.1 and polar-codes-py-uerj 1.0.0 (all
+    MIT) construct a frozen set for any ``N`` from channel estimates
+    (Bhattacharyya bounds, Gaussian approximation or the erasure channel) and
+    carry neither the polar sequence nor the interleaving pattern.
+
+  The tables still need a check against a source written independently of
+  py3gpp.
+- An RNTI that differs from ``DCI_RNTI`` only in bits 2 to 0 passes almost
+  always (Near misses), and ECO 1 does not change that. With ``A`` = 20,
+  ``K`` = 44 and ``E`` = 432, a noise-free codeword masked with 0x4A31 passes
+  with its payload under every ``DCI_RNTI`` from 0x4A30 to 0x4A37 and fails
+  under 0x4A39. With noise of sigma 1.1 against a unit amplitude, 194 of 200
+  codewords pass with their payload under an RNTI that differs at random in
+  bits 2 to 0, at 8 LLR units a unit amplitude. At 16 units, where the
+  decoder's 6-bit LLRs saturate more often, 137 of 200 do, and 194 of 200 pass
+  under their own RNTI (model/test_model.py). RNTIs that one carrier uses
+  should therefore differ above bit 2.
 - With 6-bit decoder LLRs, channel LLRs that often saturate at 31 can make the
   list lose the right path where a single path would keep it (17 of 60
   worst-case codewords at one noisy setting in the decoder's unit tests).

Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. A second round on the plan followed, with the cases
S1 to S5. Each row gives the failing case, its severity, the fix that went into
the specification, and the test or run that covers it. The covering runs are
the bench runs named in design.json (``+test=NAME``) and the flow runs recorded
in runs/.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - N = 512, K = 152, E = 864, L = 8, P = 8: one tree step a cycle moves
       768 bits in and 384 out against four single-port 256-bit macros with
       registered reads; a plain count gives 1,760 to 1,990 cycles against
       the bound of 1,750.
     - serious
     - Rate-0 nodes skipped, small levels in flops, channel LLRs paired
       (i, i + N/2) in the demapper's words; the decoder schedule in the
       specification gives the worst-case count before the RTL.
     - ``test=worst_decode`` and ``test=workload`` print
       ``FIGURE decode_cycles``; goal bench_decode_cycles
   * - R2
     - Clean DMRS at channel phase 90 degrees: despreading by signs alone
       leaves the pilots' QPSK phase in, the metric averages to 0 and the
       bundle sums lose Im(h).
     - serious
     - Despread by the conjugate pilot, (aI + bQ) + j(aQ - bI).
     - ``test=phases`` (0, 45, 90, 180, 270 degrees, outcome 1 and CRC pass
       in every subband)
   * - R3
     - Occasions in slots n and n + 1 with a CORESET near RB 167: the lane
       must run about 2,600 Gold steps from a new seed, and the plan had no
       slot index nor time for it.
     - serious
     - Per-occasion values committed and adopted between occasions; the
       lanes jump ahead several steps a cycle; ``re_ready`` low until every
       lane is at its first pilot.
     - ``test=back_to_back``
   * - R4
     - Toggle handshakes with separately reset halves make false transfers
       after an odd number of earlier ones.
     - serious
     - Four-phase level handshakes whose idle state is the reset state of
       both halves; data taken only on a rising request.
     - ``test=reset_core``, ``test=reset_fabric`` (after odd and even
       transfer counts)
   * - R5
     - Power-up with every clock-gate enable at 0: the flops behind a closed
       gate never see reset.
     - serious
     - Gate enable is the unit's work flag OR the core reset.
     - ``test=powerup``; four-state reset simulation
   * - R6
     - ``fab_rst_n`` through a two-flop synchroniser: a write in the first
       cycle after release is answered OKAY and lost.
     - serious
     - ``fab_rst_n`` is the AHB HRESETn, released synchronously and timed as
       a ``fab_clk`` input.
     - ``test=reset_fabric`` (write and read-back in the first cycles);
       ``test=reset_core`` (beat offered in the first cycle)
   * - R7
     - A strong burst without DMRS saturates the energy first and reads as
       present; a strong DMRS saturates both and is missed.
     - minor
     - Both accumulators stop together; a flag records it.
     - ``test=saturation_threshold_rate``
   * - R8
     - P chosen from a pre-hold cell count lands well above 50,000 after
       hold repair.
     - minor
     - P set from the placed and routed count, hold buffers included.
     - cell counts in runs/
   * - R9
     - LLR macros flush on the south edge in R0 or MY face their pins away
       from the PEs.
     - minor
     - Facing pairs with a shared channel; pin edges toward their units.
     - floorplan check in CI; layout picture in runs/
   * - R10
     - A single CI job over 20 minutes.
     - minor
     - Two CI jobs side by side.
     - CI run time in runs/

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A clipped flat channel gives I = Q = -512; with a = b = -1 the
       despread value is +1024, which wraps in 11 bits, so a quarter of the
       pilots change sign and a clear outcome is lost.
     - serious
     - Despread values are 12 bits; products, energies and bundle sums widened
       to match, in the RTL and the model.
     - ``test=saturation_threshold_rate`` (clipped flat channel at zero phase); model
       self-check
   * - S2
     - Software late with the next slot index: the core still holds a
       configuration and would despread the next symbol with the old slot's
       sequence.
     - serious
     - Each commit admits exactly one symbol; ``re_ready`` stays low until
       the next commit is adopted.
     - ``test=back_to_back``; ``test=framing_registers`` (no commit, no
       ``re_ready``)
   * - S3
     - The synchroniser's asynchronous assertion reaches synchronous resets
       and clock-gate enables on an untimed edge, so a mask can load half
       reset.
     - serious
     - Two more ``core_clk`` stages without reset after the synchroniser;
       only the last drives resets and gate enables.
     - ``test=reset_core``; timing of the reset path in sign-off
   * - S4
     - A core reset clears a result while its request is crossing, and the
       fabric takes the cleared data as a result.
     - serious
     - Source payload registers without reset; after a source reset, no new
       request until the destination has seen the request low.
     - ``test=reset_core`` (reset in the handshake window)
   * - S5
     - The plan named both a four-phase and a toggle handshake; the toggle
       form makes a false transfer on a single-domain reset after an odd
       number of transfers.
     - serious
     - Four-phase level handshakes only.
     - ``test=reset_core``, ``test=reset_fabric``

ECO 1
-----

ECO 1 changes the decoder's frozen set to the polar sequence of 3GPP TS
38.212 and adds the standard's CRC interleaving (the specification as patched
by eco/eco1/04-doc.patch, sections Frozen set to CRC interleaver). Its design
was reviewed against the requirements before the RTL patch was written, by
working concrete cases through it with the standard's tables: the syndrome
algebra for A = 1 to 128, the walker cycle by cycle for all 468 codes, the
build counts, the tree counts of the worst codeword and the storage. Those
held. The rows below are what failed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A = 20, K = 44, E = 432, codeword masked with RNTI 0x4A31, no noise:
       every DCI_RNTI from 0x4A30 to 0x4A37 passes with the right payload.
       RNTI bit b masks decoded bit K - 1 - b, the last three decoded bits
       are parity bits 21 to 23, and the eight paths hold all their values.
     - medium
     - Not changed in ECO 1. The specification and the interface notes state
       the limit, and it is an open item. At aggregation levels 1 and 2 some
       differences above bit 2 pass too (the interface notes, DCI coding).
     - model test ``test_rnti_differing_in_bits_2_to_0_passes``; ``rnti.vec``
       in ``test=crc_fail_guard`` (XOR 1 to 7 pass, XOR 8 fails)
   * - E2
     - Sequence entries 481 and 482 swapped (positions 419 and 348) pass
       every structural item of the table check; only the comparison with a
       second package, which shares code with the first, catches it.
     - medium
     - No independently written package with both tables was found; the
       open item names the packages that were looked at.
     - ``check_tables.py --bad`` (make eco1-model); open item
   * - E3
     - The 213 puncturing and 119 shortening codes have no second source:
       the package's encoder serves only E >= N.
     - medium
     - Two model tests: every bitwise superset of a shortened position is
       pre-frozen, and each of the 468 codes decodes noise-free.
     - ``test_shortened_bits_depend_on_frozen_positions_only`` and
       ``test_noise_free_decode_of_every_code`` (make eco1-model)
   * - E4
     - The payload pass made the traceback word's bit 0 drive 128 payload
       flops, over the 24-sink bound, and ECO 1 does not run the cloning
       stage again.
     - medium
     - Six copies of bit 0 and of the shift strobe, each feeding at most 24
       flops.
     - ``make check-fanout`` on the ECO database, which is not built yet
   * - E5
     - The interface notes gave every passing candidate's result 165 cycles
       later; build and decode lengths change with the frozen set (K = 33,
       E = 108: build 452 to 443 cycles).
     - low
     - The payload pass adds 165 cycles after the verdict; build and decode
       lengths follow the new frozen sets.
     - ``test=worst_decode`` (1,482 cycles)
   * - E6
     - The cycle budget was counted from the decoder's start in one place
       and from the first tree step in another; from the start the worst
       codeword takes about 2,011 cycles.
     - low
     - From the first tree step to the verdict in both places.
     - ``test=worst_decode``, goal bench_decode_cycles
   * - E7
     - Column ROM entries 152 to 163 can never be read, since K is at most
       152.
     - low
     - A column ROM of 152 entries.
     - ``test_column_rom_covers_every_kept_degree``; ``check_tables.py`` (crc roms)
   * - E8
     - DCI_SIZE = 200 gives K = 224: every pattern entry is kept and leaf
       164's stage D pops an empty queue.
     - low
     - A DCI_SIZE of 0 or above 128 skips every candidate, as K > E does.
     - ``test_payload_size_out_of_range_skips_every_candidate``;
       ``crc_fail.vec`` in ``test=crc_fail_guard`` (sizes 0, 129, 140, 255)
   * - E9
     - The walker's end and its clears were not stated: a queue left from a
       failing candidate shifts the next candidate's columns, and an A = 20
       payload after an A = 128 one keeps ones above bit 20.
     - low
     - The walker stops after entry 163; each build clears its queue, count
       and registers; the payload pass clears the payload first.
     - ``test_back_to_back_occasions``; ``back_to_back.vec`` in
       ``test=back_to_back`` and ``test=stalls``

Gossamer-LBT interface
======================

These notes give what is seen at the ports and registers of ``gossamer_lbt``,
fully enough to verify the block from them. The arithmetic behind each result
is in the specification. The DCI coding section gives what differs from
release 1.1 at the ports.

Ports
-----

==================  ====  =====  ========  ======================================
port                dir   width  clock     use
==================  ====  =====  ========  ======================================
core_clk            in    1                core clock, 1105.92 MHz
core_rst_n          in    1      async     core reset, active low
fab_clk             in    1                fabric clock, 400 MHz
fab_rst_n           in    1      fab_clk   AHB HRESETn, active low
re_valid            in    1      core_clk  a beat is offered
re_ready            out   1      core_clk  the block takes the beat
re_first            in    1      core_clk  first beat of the symbol
re_last             in    1      core_clk  last beat of the symbol
re_data             in    128    core_clk  subband s in bits 32s+31:32s,
                                           I in the low 16 bits, Q in the high
mask_outcome_valid  out   1      core_clk  one-cycle strobe for mask_outcome
mask_outcome        out   4      core_clk  DMRS outcome bit of subband s in bit s
mask_valid          out   1      core_clk  one-cycle strobe for the RB mask
mask_from_dci       out   1      core_clk  1 when a decoded DCI gave the mask
mask_rb             out   217    core_clk  RB mask, bit r for common RB r
dci_valid           out   1      core_clk  one-cycle strobe for a decoded DCI
dci_candidate       out   2      core_clk  candidate that passed its CRC
dci_payload         out   128    core_clk  payload bit a(i) in bit i, zero above A
ahb_hsel            in    1      fab_clk   AHB-Lite slave select
ahb_haddr           in    12     fab_clk   byte address
ahb_htrans          in    2      fab_clk   transfer type
ahb_hwrite          in    1      fab_clk   write
ahb_hsize           in    3      fab_clk   size; only 32-bit (2) is served
ahb_hwdata          in    32     fab_clk   write data
ahb_hready          in    1      fab_clk   previous transfer done
ahb_hreadyout       out   1      fab_clk   this slave's ready
ahb_hrdata          out   32     fab_clk   read data
ahb_hresp           out   1      fab_clk   ERROR response
scan_en             in    1                scan shift enable
test_mode           in    1                test mode: clock gates open, core
                                           reset from the port
scan_in             in    8                scan chain inputs
scan_out            out   8                scan chain outputs, 0 in the RTL
==================  ====  =====  ========  ======================================

The output ports are registered. The mask and DCI outputs have no
back-pressure: each is a registered word with a one-cycle valid, and holds its
value until the next one.

RE stream
---------

A beat moves on a ``core_clk`` edge where ``re_valid`` and ``re_ready`` are
both high. ``re_ready`` is low except while the core is admitting a symbol. It
rises at most 400 ``core_clk`` cycles after the core adopts a commit (the
sequence generators' warm-up), and falls after the edge that takes the
symbol's last beat. Section Commit gives when the core adopts a commit.
``re_ready`` does not depend on ``re_valid``. The sender may leave gaps between
beats.

A symbol has exactly ``12 · N_RB`` beats. ``re_first`` must be high on its first
beat only and ``re_last`` on its last beat only. The symbol ends at the first
beat with ``re_last`` high or at beat ``12 · N_RB - 1``, whichever comes first.
A beat with ``re_first`` high after the first beat does not start a new
symbol. Either mismatch (``re_first`` wrong on any beat, ``re_last`` early or missing)
sets ``RESULT.framing_error``. Such a symbol still gives its outcome bits, over
the pilots received, but the decoder is not run and the mask comes from the
outcome bits.

Results
-------

For each symbol:

1. ``mask_outcome_valid`` is high for one cycle with ``mask_outcome``, at most
   12 cycles after the edge that took the last beat.
2. ``mask_valid`` is high for one cycle with ``mask_from_dci`` and
   ``mask_rb``. ``mask_valid`` comes at least one cycle after
   ``mask_outcome_valid``. When a candidate passes its CRC, ``dci_valid``,
   ``dci_candidate`` and ``dci_payload`` are set in the same cycle as
   ``mask_valid``. When no candidate is enabled or every one fails,
   ``dci_valid`` stays low and the mask comes from the outcome bits.

The result is then offered to ``cdc_status``, and ``RESULT``, ``METRIC``,
``ENERGY`` and ``PAYLOAD`` are updated together in the fabric domain.

DCI coding
----------

A candidate passes when it carries DCI format 2_0 coded as TS 38.212 sets out
for downlink control, and scrambled as the specification gives:

- CRC-24C over 24 ones and the payload, its last 16 bits masked with
  ``DCI_RNTI`` (section 7.3.2);
- the CRC interleaving of section 5.3.1.1 (``I_IL`` = 1);
- the polar sequence of section 5.3.1.2, with no parity-check bits;
- the rate matching of section 5.4.1, without coded-bit interleaving.

``dci_payload`` and ``PAYLOAD0..3`` keep their bit order: bit ``i`` is
``a(i)``, bit ``i`` of the DCI payload as section 7.3.1 maps the format's
fields, before the CRC is attached and the bits are interleaved.

A candidate can also pass on a codeword whose CRC was masked with another
RNTI, and it then reports that codeword's payload. The CRC accepts any of the
eight paths that the list ends with, so the RNTI check holds only as far as
the list cannot reach the other RNTI's codeword (the specification, Near
misses). Two cases are known:

- The RNTIs differ only in bits 2 to 0. Flipping any of the last three
  decoded bits, which RNTI bits 2 to 0 mask, costs a path at most 31 in
  metric, so with large channel LLRs the list ends holding all eight values
  of them and the candidate passes. With small channel LLRs, codewords a few
  coded bits away cost less and fill the list instead.
- At aggregation levels 1 and 2, the same payload masked with ``DCI_RNTI``
  gives a codeword only a few coded bits from the one sent, and the list ends
  holding it. Which RNTI differences do this depends on the code and the LLR
  level, and they include differences above bit 2.

Noise-free, every channel LLR at one magnitude, random payloads and RNTIs,
counted as passes with the other codeword's payload (ad hoc runs of the
specification's bit-exact model, model/gossamer_model.py, on commit caf12fa;
the script is not in the repository):

.. list-table::
   :header-rows: 1

   * - ``E``
     - ``K``
     - RNTI difference
     - channel LLRs: passes
   * - 108
     - 44 to 98
     - random in bits 2 to 0
     - 1, 2, 3: 0 of 20; 4, 6: 11 of 20; 8, 16, 31: 20 of 20
   * - 216
     - 44 to 152
     - random in bits 2 to 0
     - 1, 2: 0 of 20; 3: 9 of 20; 4, 6, 8, 16, 31: 20 of 20
   * - 432
     - 44 to 152
     - random in bits 2 to 0
     - 1: 1 of 20; 2: 14 of 20; 3, 4, 6, 8, 16, 31: 20 of 20
   * - 864
     - 44 to 152
     - random in bits 2 to 0
     - 1: 15 of 20; 2, 3, 4, 6, 8, 16, 31: 20 of 20
   * - 108
     - 48 to 66
     - 0x0008 (bit 3 alone)
     - 3: 40 of 40; 6: 0 of 40
   * - 108
     - 68 to 98
     - 0x0800 (bit 11 alone)
     - 3: 21 of 40; 6: 27 of 40
   * - 108
     - 68 to 98
     - 0x0F00; 0x0808
     - 4: 21 of 40; 4: 18 of 40
   * - 216
     - 100 to 148
     - 0x0080 (bit 7 alone)
     - 1: 35 of 40; 2: 37 of 40; 3: 35 of 40
   * - 432 and 864
     - 44 to 152
     - each of bits 3 to 15 alone
     - 1, 2, 3, 4, 6, 8, 16, 31: 0 of 10 each

Giving a carrier's RNTIs different bits above bit 2 avoids the first case
only. At aggregation levels 4 and 8 no difference above bit 2 was found to
pass, though only single bits were tried. At levels 1 and 2 no choice of
RNTIs is known to avoid the second case, and small channel LLRs, which
keeping ``LLR_SHIFT`` well below 31 gives, make it more likely.

Compared with release 1.1, the payload pass adds 165 core cycles after the
verdict of a passing candidate, the time the decoder takes to de-interleave
the payload. The frozen-set build and the decode follow the new frozen sets,
so their lengths change with the code. For example the build of ``K`` = 33,
``E`` = 108 takes 443 cycles against 452, and the longest codeword takes 1,482
decoder cycles in ``RESULT`` against 1,476. Release 1.1 passes only codewords
coded with its polarization-weight order and without CRC interleaving (the
specification, Release 1.1).

AHB-Lite
--------

The slave serves single 32-bit transfers with no wait states:
``ahb_hreadyout`` is high except in the first cycle of an ERROR response. A
transfer is taken in an address phase with ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` high. An access with ``ahb_hsize`` other than 2, or to an
address not in the map, or with ``ahb_haddr[1:0]`` not zero, gets the two-cycle
ERROR response and has no effect. Writes to read-only fields and reads of
write-only fields are ignored and read 0. Bits outside the listed fields are
not stored and read 0. IDLE and BUSY transfers get OKAY.

Register map
------------

All registers are 32 bits. Reset values apply at ``fab_rst_n``.

=======  ===========  ====  ===========  ========================================
offset   name         acc   reset        fields
=======  ===========  ====  ===========  ========================================
0x000    ID           RO    0x4C425431   constant
0x008    COMMIT       WO    --           bit 0: 1 commits the configuration
0x00C    STATUS       mix   0            see below
0x010    FRONT        RW    0x1880_0A06  [2:0] RE_SHIFT, [12:8] LLR_SHIFT,
                                         [23:16] ALPHA, [27:24] BUNDLES (1 to
                                         8), [31:28] SYMBOL (0 to 13)
0x014    DMRS_ID      RW    0            [15:0] DMRS_ID
0x018    SCRAMBLE     RW    0            [15:0] SCRAMBLE_ID,
                                         [31:16] SCRAMBLE_RNTI
0x01C    DCI          RW    0x0014_0000  [15:0] DCI_RNTI, [23:16] DCI_SIZE
                                         (A, 1 to 128), [30:24] AVAIL_POS
0x020    CANDIDATES   RW    0            candidate c in bits 8c+7:8c: [0]
                                         enable, [2:1] subband, [5:3] first
                                         CCE, [7:6] AL code (0 to 3 for 1, 2,
                                         4, 8)
0x024    FIRST_RB     RW    0            FIRST_RB[s] in bits 8s+7:8s
0x028    SET_START    RW    0xA66F_3800  SET_START[s] in bits 8s+7:8s
0x02C    SET_END      RW    0xD8A1_6A32  SET_END[s] in bits 8s+7:8s
0x030    SLOT         RW    0            [4:0] SLOT
0x040    RESULT       RO    0            [3:0] outcome, [4] from_dci,
                                         [5] dci_valid, [7:6] candidate,
                                         [11:8] saturation flag per lane,
                                         [12] framing_error,
                                         [31:16] decoder cycles of the symbol
0x050    METRIC0..3   RO    0            M of lane s at 0x050 + 4s, sign-extended
0x060    ENERGY0..3   RO    0            E of lane s at 0x060 + 4s
0x070    PAYLOAD0..3  RO    0            dci_payload bits 32w+31:32w at
                                         0x070 + 4w
=======  ===========  ====  ===========  ========================================

STATUS:

=====  ===============  ====  ===============================================
bit    name             acc   meaning
=====  ===============  ====  ===============================================
0      commit_busy      RO    a commit is waiting or in its handshake
1      result_ready     W1C   set when a result arrives; writing 1 clears it
2      commit_overrun   W1C   a COMMIT came while a transfer was in progress
                              and was ignored
=====  ===============  ====  ===============================================

The defaults give ``RE_SHIFT`` 6, ``LLR_SHIFT`` 10, ``ALPHA`` 128 (0.5),
``BUNDLES`` 8 and ``SYMBOL`` 1, a 20-bit payload, and RB sets 0 to 50, 56 to
106, 111 to 161 and 166 to 216 of a nominal 80 MHz carrier. Software writes the
edges of the carrier that it uses.

Fields read back as written, also with values outside the ranges in the map.
A COMMIT with ``BUNDLES`` outside 1 to 8 or ``SYMBOL`` above 13 is not
allowed.

A COMMIT write with bit 0 clear has no effect. When no candidate passes, or
after a framing error, ``RESULT.candidate`` and ``PAYLOAD0..3`` read 0.

A ``DCI_SIZE`` of 0 or above 128 skips every candidate, as a candidate whose
``K`` exceeds its ``E`` is skipped, and a skipped candidate counts as a CRC
failure. No candidate is then decoded, ``dci_valid`` stays low, the mask
comes from the outcome bits and the decoder cycles in ``RESULT`` read 0.

Decoder cycles in ``RESULT`` are those of the last codeword that was decoded,
saturating at 65,535, and 0 when none was.

Commit
------

A write with bit 0 of ``COMMIT`` set copies every configuration register into the
snapshot of ``cdc_config`` and starts a transfer. The registers may be written
again at once, because the snapshot does not change until the transfer is
done. A commit adopted by the core configures exactly one symbol.

- ``STATUS.commit_busy`` is 1 from the COMMIT write until the core has taken
  the snapshot and the handshake has returned to idle.
- A COMMIT written while ``STATUS.commit_busy`` is 1 is ignored and sets
  ``STATUS.commit_overrun``, unless the earlier one is held back after a
  fabric reset (the 16 settling cycles and a low acknowledge). Then it
  replaces the waiting snapshot.
- A COMMIT written in the first cycle after ``fab_rst_n`` rises is accepted.
  Its request is raised once the 16 settling cycles after the reset have
  passed and the acknowledge of any request that the reset cut is low.

The core adopts a commit, taking the snapshot at a ``core_clk`` edge, only
between occasions: with no symbol in flight, the previous result's handshake
back to idle and the core out of reset. A commit written while a symbol is in
flight is therefore taken after that symbol's result. The core adopts a
waiting commit at the first ``core_clk`` edge at which all of this holds, and
no later than the latest of these times:

- 1 ``fab_clk`` cycle plus 3 ``core_clk`` cycles after the edge that ends the
  COMMIT write's data phase, or after the 16th ``fab_clk`` edge after
  ``fab_rst_n`` rises if that is later;
- 6 ``fab_clk`` cycles plus 8 ``core_clk`` cycles after the edge at which the
  previous symbol's ``mask_valid`` is high, or after ``fab_rst_n`` rises if
  that is later;
- the 21st ``core_clk`` edge after ``core_rst_n`` rises;
- when that reset cut a result's handshake, 3 ``fab_clk`` cycles plus 6
  ``core_clk`` cycles after ``core_rst_n`` rises, which at the rated clocks
  comes before the 21st edge.

Where requests meet
-------------------

- An AHB write never meets a result update, because the result registers are
  read-only. A W1C whose data phase ends at the edge at which a result arrives
  leaves ``result_ready`` set.
- A read whose address phase ends at the edge that updates the results
  returns the old values. ``RESULT``, ``METRIC``, ``ENERGY`` and ``PAYLOAD``
  all change on that edge, so a read sequence that starts after
  ``result_ready`` is set sees one result.
- RE buffer banks: the ingress writes a bank only while a symbol is received,
  and the demapper reads only after the symbol's last beat, so the two never
  meet on one bank.
- The demapper's LLR macro: the demapper writes all candidates before the
  decoder reads, so the two never meet.
- The decision register file: a read and a write of one word in one cycle
  return the word from before the write. The decoder never relies on this but
  the model follows it.
- Handshakes: the order of a commit and a result crossing at the same time is
  free; they use separate handshakes.

Resets
------

============================  ==============================================
event                         behaviour at the ports
============================  ==============================================
``core_rst_n`` falls          The core enters reset at the third
                              ``core_clk`` edge. Up to then it runs on;
                              beats taken in that time are dropped with the
                              symbol. From that edge ``re_ready``, all
                              valids and all ``mask_`` and ``dci_`` outputs
                              are 0.
core in reset                 Outputs as above. No beat is taken.
``core_rst_n`` rises          The core leaves reset after the fourth edge.
                              A commit waiting in ``cdc_config`` is taken
                              (section Commit), and ``re_ready`` rises after
                              its warm-up. With no commit waiting,
                              ``re_ready`` stays low.
``fab_rst_n`` low at an edge  Registers take their reset values;
                              ``ahb_hreadyout`` is 1, ``ahb_hresp`` 0,
                              ``ahb_hrdata`` 0. The core keeps running.
``fab_rst_n`` high again      The slave takes a transfer at the first edge
                              after release: a write and a read-back in the
                              first two cycles work.
============================  ==============================================

The outputs of the core during a fabric reset, and of AHB during a core reset,
go on unchanged.

Test mode
---------

``test_mode`` is a static select. It changes only while ``core_rst_n`` holds
the core in reset: low for at least two ``core_clk`` edges before the change,
and for at least four edges after it. Two edges after ``core_rst_n`` falls,
every reset copy is asserted on both inputs of its test multiplexer and the
reset enables every clock gate, so no register that captures in those four
edges depends on ``test_mode``; the block's implementation constraints rely on
this and give paths from ``test_mode`` four cycles. With ``test_mode`` high the
clock gates stay open and ``core_rst_n`` drives the core reset without the
synchroniser; the ports behave as in functional mode otherwise. The testbench
checks the rule at every change of ``test_mode``.

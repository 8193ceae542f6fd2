Mieres-PBD interface
====================

This note specifies what is seen at the ports and registers of ``mieres_pbd``.
It is complete enough to verify the block from. Sizes and timing budgets are in
the specification, and the pin order and the resets' relation to the neighbours
are in the integration notes.

Parameters
----------

============ ======= ==========================================================
Parameter    Default Meaning
============ ======= ==========================================================
``LANES``    16      combining lanes, 8 or 16 (set from the trial synthesis)
============ ======= ==========================================================

Ports
-----

Every input is registered in its first flop, and every output, ``ready``
included, comes straight from a flop.

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

================ === ===== ====================================================
Port             Dir Width Description
================ === ===== ====================================================
``clk``          in  1     compute clock, 1.125 GHz
``rst_n``        in  1     compute reset, active low, asynchronous assertion
``ahb_hclk``     in  1     fabric clock, 250 MHz, asynchronous to ``clk``,
                           which must run at least twice as fast
``ahb_hresetn``  in  1     fabric reset, active low, released synchronously
``scan_en``      in  1     scan shift enable, also the clock gates' test enable
``scan_mode``    in  1     test mode: holds resets inactive, opens clock gates
``scan_in``      in  8     scan chain inputs (chains 0 to 6 ``clk``, 7 ``ahb_hclk``)
``scan_out``     out 8     scan chain outputs, tied low in the RTL
================ === ===== ====================================================

DMRS stream (from the front end)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ === ===== ====================================================
Port             Dir Width Description
================ === ===== ====================================================
``dmrs_valid``   in  1     beat valid
``dmrs_sop``     in  1     first beat of a burst (the header)
``dmrs_eop``     in  1     last beat of a burst
``dmrs_ready``   out 1     beat accepted when valid and ready are both high
``dmrs_data``    in  128   header or DMRS beat
================ === ===== ====================================================

LLR stream (from the demapper)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ === ===== ====================================================
Port             Dir Width Description
================ === ===== ====================================================
``llr_valid``    in  1     beat valid
``llr_sop``      in  1     first beat of a burst
``llr_eop``      in  1     last beat of a burst
``llr_ready``    out 1     beat accepted
``llr_data``     in  128   sixteen signed 8-bit LLRs, LLR i in bits 8i+7..8i
================ === ===== ====================================================

Read-out stream (to the LDPC decoder)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ === ===== ====================================================
Port             Dir Width Description
================ === ===== ====================================================
``dec_valid``    out 1     word valid
``dec_sop``      out 1     word 0 of a slot
``dec_eop``      out 1     last word of a slot
``dec_slot``     out 2     slot being streamed, constant over the stream
``dec_carrier``  out 2     carrier of the slot's chain, constant over the stream
``dec_data``     out 128   sixteen combined LLRs, LLR i in bits 8i+7..8i
``dec_ready``    in  1     word accepted
================ === ===== ====================================================

Decoder status
~~~~~~~~~~~~~~

================ === ===== ====================================================
Port             Dir Width Description
================ === ===== ====================================================
``dst_valid``    in  1     status valid
``dst_slot``     in  2     slot the status belongs to
``dst_crc_pass`` in  1     1 when the transport block's CRC passed
``dst_ready``    out 1     status accepted
================ === ===== ====================================================

AHB-Lite slave
~~~~~~~~~~~~~~

================== === ===== ==================================================
Port               Dir Width Description
================== === ===== ==================================================
``ahb_hsel``       in  1     slave select
``ahb_haddr``      in  12    byte address
``ahb_htrans``     in  2     transfer type (IDLE, BUSY, NONSEQ, SEQ)
``ahb_hwrite``     in  1     write
``ahb_hsize``      in  3     transfer size, only word (010) is accepted
``ahb_hwdata``     in  32    write data, in the data phase
``ahb_hready``     in  1     previous transfer complete
``ahb_hreadyout``  out 1     transfer done
``ahb_hrdata``     out 32    read data
``ahb_hresp``      out 1     ERROR when 1
================== === ===== ==================================================

Streams
-------

All four streams use valid/ready. A beat moves in a ``clk`` cycle where valid
and ready are both high. A source must hold valid and the data until the beat
moves. Bursts are delimited by ``sop`` and ``eop``, and a one-beat burst has
both. A beat that arrives outside a burst (no ``sop`` since the last ``eop``)
is accepted and discarded.

DMRS burst
~~~~~~~~~~

A DMRS burst is one header beat followed by six beats for each PRB. The header
fields are:

=========== ======= ==========================================================
Field       Bits    Meaning
=========== ======= ==========================================================
c_init      30:0    Gold sequence initial value (TS 38.211 clause 5.2.1)
carrier     33:32   carrier 0 to 3
position    38:36   bundle position i, 0 to 7
first_prb   48:40   first PRB of the allocation, relative to common RB 0
prb_count   60:52   PRB count, 1 to 272
noise       87:64   noise estimate, unsigned
weight      95:88   combining weight, unsigned Q1.7
e_count     111:96  LLR count E of the occasion, 1 to 65535
=========== ======= ==========================================================

Other header bits are ignored. Each following beat holds one resource element
of DMRS configuration type 1 (one symbol, CDM group 0, port 1000, CP-OFDM) for
antennas 0 to 3. Antenna a lies in bits 32a+31..32a, with I in the low half and
Q in the high half, both signed 16-bit. The six beats of PRB n are its DMRS
subcarriers 0, 2, 4, 6, 8 and 10 in that order.

After the header, ``dmrs_ready`` is low while the detector advances the Gold
sequence. Beat m of the burst (m from 0 after the header) uses
c(12 first_prb + 2m) and c(12 first_prb + 2m + 1), with c(n) as in TS 38.211
clause 5.2.1.

LLR burst
~~~~~~~~~

The k-th LLR burst belongs to the k-th DMRS burst, always. It carries the
occasion's E LLRs in ceil(E / 16) beats, LLR j of the occasion in beat j / 16,
lane j mod 16. Lanes of the last beat past E are ignored.

LLR throughput
~~~~~~~~~~~~~~

The block combines one word of the circular buffer a cycle (a word
operation), or one every two cycles with LANES = 8. Until its occasion
starts, at most two beats of a burst are accepted. A read-out never delays
combining.

Consider bursts that the source sends back to back, with ``llr_valid`` held
high, each as long as its E asks and combined into one chain. Each occasion
must be able to start (its descriptor evaluated and its slots free of combines
and read-outs) before the previous occasion's last word operation.
``llr_ready`` then falls only for the cycles in which the block places no beat,
and these come only from the events below. Here j is the index in the occasion
of the first LLR after a wrap, and r = Lcb - 16 (ceil(Lcb / 16) - 1) is the
number of positions in the last word.

========================== ======== ======== ==================================
Event                      LANES 16 LANES 8  Condition
========================== ======== ======== ==================================
first word operation       1 cycle  2 cycles k0 is not a multiple of 16
first read                 1 cycle  none     the previous occasion used the
                                             same bank pair, and word k0 / 16
                                             and that occasion's last word are
                                             both even or both odd
extra operation at a wrap  1 cycle  2 cycles j mod 16 >= r
bank stall at a wrap       1 cycle  none     ceil(Lcb / 16) is odd
========================== ======== ======== ==================================

The first word operation comes before beat 0 is placed, and the first read
stall just after that operation. The extra operation at a wrap comes before
beat (j - 1) / 16 is placed (integer division), and the bank stall just after
the word operation that takes LLR j.

The first read and the bank stall hold while the reads of the bank pair are in
step, so that each read that they stall meets the read granted five cycles
before it, in the same bank. A pair's reads start in step after they have
paused for five cycles, as they do while an occasion in the other pair is
combined. They fall out of step when one of these stalls is due within the
first five word operations after that start (a wrap whose LLR j is taken by
one of them), or five cycles after another of these stalls. The bank rule alone
then decides the stalls in that pair until its reads pause again, so the spans
below do not hold for those bursts or for the burst after each.

The input buffer holds three beats and ``llr_ready`` comes from a flop, so at
LANES = 16 the port runs three beats ahead of the placement. The beat accepted
in a cycle is the third after the beat placed in the cycle before, and each
cycle without a placement holds ``llr_ready`` low once. The last word
operation of an occasion places two beats when it takes LLRs from both of the
last two. That leaves one entry spare and a lead of two beats, and the next
cycle without a placement then costs nothing at the port and restores the lead
of three.

A burst of B beats that follows a burst of B' beats is accepted over B + N
cycles, from its first beat to its last. N counts the cycles without a
placement after the placement of the previous burst's beat B' - 3 and up to
the placement of its own beat B - 4 (beats numbered from 0, and one beat later
at either end while the lead is two), less one that a spare entry absorbs. The
costs of a burst's last three beats therefore fall in the next burst's span,
and those of the previous burst's last two beats in this one. With W wraps
and Lcb of at least 48, N is at most 2W + 4. The spans hold for a burst only
when the burst before it met these conditions too.

At LANES = 8 the lead is three beats by word operations. The burst is accepted
over 2 (B + N) - 1 cycles, where N counts the word operations that place no
beat after the one that places beat B' - 3 of the previous burst and up to the
one that places its own beat B - 4, less one for an operation there that
places two beats.

Read-out stream
~~~~~~~~~~~~~~~

A read-out streams one slot, words 0 to ceil(Lcb / 16) - 1 of its chain's
circular buffer, with ``dec_sop`` on word 0 and ``dec_eop`` on the last. Word w
holds circular-buffer positions 16w to 16w + 15 (fillers removed), position
16w + i in lane i. Lanes at or past Lcb in the last word are zero. Read-outs
never interleave.

Status
~~~~~~

Each read-out expects exactly one status for its slot. A status is outstanding
from the cycle after the handshake of the read-out's ``dec_eop`` word until a
status for that slot is accepted. A status accepted earlier, in the same cycle
as that handshake included, finds none outstanding and is dropped without a
count, so a decoder must answer after the last word has moved. ``dst_ready`` is high outside reset.

Detection
---------

For each PRB n and antenna a the detector forms the coherent sum over the six
DMRS beats of the PRB

   S(n, a) = sum over the six beats of y x conj(s),

where y = I + jQ is the received value of beat m and
s = (1 - 2 c(12 first_prb + 2m)) + j (1 - 2 c(12 first_prb + 2m + 1)) is the
QPSK reference without its 1/sqrt(2) scale. Re(S) and Im(S) are exact
(20-bit signed). The occasion's energy is

   energy = sum over n and a of Re(S)^2 + Im(S)^2,

kept exactly (50 bits). The occasion is flagged when

   256 x energy >= noise x threshold x prb_count,

with the carrier's 16-bit threshold (unsigned Q8.8) as the compute side holds
it when the detector starts the burst, between the header beat and the next
rise of ``dmrs_ready``.

Descriptor checks
-----------------

The descriptor of an occasion is dropped, and its burst consumed, when any of
these holds:

================================================== ================== ========
Case                                               Counted as         Flag
================================================== ================== ========
carrier disabled                                   occasion           no
carrier configuration invalid (below)              occasion, error    no
position not below K                               occasion, error    no
prb_count 0 or above 272                           occasion, error    no
e_count 0                                          occasion, error    no
DMRS burst length not 1 + 6 x prb_count beats      occasion, error    no
================================================== ================== ========

A carrier configuration is invalid when Zc is 0 or above 81, F is above 8 Zc,
or the RV sequence code is 3. A descriptor of a disabled carrier counts only as
an occasion, whatever else is wrong with it.

A dropped descriptor is evaluated as far as step 1 in "Chains, slots and
combining" and no further. The chains of every reloaded carrier are therefore
dropped, but no other chain changes, and the descriptor's position does not
become the carrier's last.

An LLR burst whose length differs from ceil(E / 16) beats is combined up to
the shorter of the two, the rest of the burst is discarded, and one error is
counted. A descriptor with E = 0 counts only its own error.

Chains, slots and combining
---------------------------

Per carrier the configuration holds the RV sequence, K, Zc and F. The occasion
at position i has RV = sequence[i mod 4], and k0 is 0, 13 Zc - F, 25 Zc - F or
43 Zc - F for RV 0 to 3. Lcb = 50 Zc - F. LLR j of the occasion is combined into
position (k0 + j) mod Lcb of each slot in its plan:

   stored = sat127(stored + rne(llr x weight / 128)),

where rne rounds half to even and sat127 clamps to -127..+127. A word never
written since its slot's chain opened reads as zero, in combining and read-out.

Descriptors are evaluated one at a time, in order. The next is evaluated only
once the address generator has taken the previous occasion's plan, an empty
one included. An evaluation takes these steps, for the descriptor's carrier unless stated:

1. A carrier whose configuration was reloaded since the last evaluation loses
   its chains (counted as dropped, any carrier) and its last position. This
   step is taken at every evaluation, that of a dropped descriptor included.
2. A position at or below the carrier's last one starts a new bundle and closes
   the previous bundle's chains. The position becomes the carrier's last.
3. An occasion that is not flagged drops every open chain of the carrier
   (counted as dropped). A flagged one is combined into every open chain of the
   carrier.
4. A flagged occasion opens a chain where the RV sequence allows a start: at
   i = 0 for {0,2,3,1}, at even i for {0,3,0,3}, and at every i for {0,0,0,0}
   except i = 7 when K = 8. With four chains open in all carriers, the chain is
   refused (counted). Otherwise, with no free slot, the evaluation waits until
   one is free, and the descriptor stays at the head of its queue meanwhile.

A slot is free when it has no chain, no plan names it, no combine into it is
in flight, no read-out of it is pending or streaming and no status for it is
outstanding. A new chain takes a free slot in the bank pair (slots 0 and 1, or
2 and 3) that holds fewer of its carrier's chains, pair 0 when both hold as
many, or in the other pair when that one has no free slot. Within a pair the
lower-numbered slot goes first, and the slot's written-word map is cleared. Plans that name a slot still
run and are read out after the slot's chain is closed or dropped. Only a CRC
pass removes a slot from a plan.

An occasion's plan names the slots of its carrier's chains. It starts when no
combine into any of its slots is in flight and no read-out of them is pending
or streaming. When the last word operation of an occasion issues, each slot of
its plan is marked read-out pending, and its read-out starts after the last
write into it has landed and no status for it is outstanding. Pending
read-outs are served in the order in which they were marked. The slots of one
occasion are marked in its plan's order: bank pairs alternate, the pair with
more of the plan's slots first (pair 0 on a tie), and the lower slot of a pair
first.

A status with ``dst_crc_pass`` high for a slot with a status outstanding:

* drops that slot's chain (counted as a pass),
* removes the slot from the plan waiting to start; a plan left with no slot
  consumes its burst,
* cancels a pending read-out of the slot,
* lets a combine already in flight into the slot drain, with no read-out.

The slot is then free once the drain ends. A failing status ends the read-out's
wait. A chain whose last occasion (i = K - 1) has been read out and has had a
failing status is closed. A status for a slot with none outstanding is dropped,
and no counter changes.

Latencies
---------

Two latencies are fixed at ``LANES`` = 16. Each counts ``clk`` cycles from the
cycle of a handshake, so an event with latency 5 falls in the fifth cycle after
the handshake cycle.

================================== ====================================== ======
From                               To                                     Cycles
================================== ====================================== ======
the last LLR beat of an occasion   the first cycle in which word 0 of     16
moves (``llr_eop``)                its read-out is offered
                                   (``dec_valid`` with ``dec_sop``)
a status is accepted, after which  ``llr_ready`` rises for the burst of   5
its slot is free                   the start that waited for a slot
================================== ====================================== ======

The read-out latency holds when the occasion is alone in the block:

* it is combined into one chain, and its burst has ceil(E / 16) beats,
* its LLRs do not wrap (k0 + E <= Lcb), and those of its last beat fall in
  one word, (k0 mod 16) + ((E - 1) mod 16) <= 15, which always holds for
  k0 = 0,
* ``llr_ready`` was low in each of the 128 cycles before the burst's first
  beat moved, so the previous occasion's combine has ended,
* when the last beat moves, every earlier read-out has ended or been cancelled
  by a pass, and the slot's previous read-out has had its status,
* no beat of another burst moves before word 0 is offered, so no combine uses
  the read-out's bank pair.

Word 0 is offered whatever the level of ``dec_ready``. Outside these
conditions the figure depends on the traffic. Each word operation still queued
behind the last beat adds a cycle (a last beat across a word boundary, a wrap,
or a beat taken before its plan started), a read-out waits while a combine uses
its bank pair, and at eight lanes a word operation takes two cycles.

The start latency holds for every status after which its slot is free, a CRC
pass included, when a permitted start waits for a free slot, its DMRS burst
ended at least 32 cycles before the status, and ``llr_ready`` was low in each
of the 128 cycles up to the status. The rise of ``llr_ready`` is the first sign
of the start at the ports. The first beat of the waiting occasion's burst moves
in that cycle if ``llr_valid`` is high.

Outcomes where requests meet
----------------------------

================================= ============================================
Requests                          Outcome
================================= ============================================
combine write and any read,       the write is never delayed; a read issues
same bank                         only to a bank (macro) that no write uses in
                                  that cycle, so the read stalls
combine read and read-out read,   the combine read goes first
same bank
read of a word in flight          the newest in-flight value is taken
(wrap onto a word not yet
written back)
read-out against combine          a combine into a slot waits while a read-out
into the same slot                of it is pending or streaming; a read-out
                                  waits for the last write of its occasion
status against slot reuse         a slot with a status outstanding is not free
CRC pass against a waiting plan   the slot leaves the plan before it starts
CRC pass against a running plan   the combine drains, no read-out is queued
counter snapshot against events   the snapshot holds the counts before the
                                  cycle in which it is taken
configuration write against       the occasion in progress and its read-out
an occasion in progress           keep the parameters they started with
configuration copy against a      the new chain takes the configuration that
start waiting for a slot          was held when its evaluation began, and a
                                  copy that changed the carrier drops the
                                  chain at the next evaluation
two AHB writes, same register     the later one wins; each counts as a change
AHB read in the data phase of a   the read returns the written value
write to the same register
status against an evaluation in   each step sees the statuses accepted before
progress                          it, so a chain can be dropped at step 1 and
                                  its slot, freed by its status, taken at
                                  step 4
================================= ============================================

Registers
---------

The AHB-Lite slave has no wait states. Only word transfers (``ahb_hsize`` =
010) to word-aligned, mapped addresses are accepted. Any other transfer gets
the two-cycle ERROR response and has no effect. A write to a read-only
register (ID, CFGST, OCC to ERR) is such a transfer too, and so is seen on the
bus. A transfer that breaks more than one of these rules gets one ERROR
response. Reserved bits read as zero.

=============== ===== ======= =================================================
Address         Name  Access  Fields
=============== ===== ======= =================================================
0x000           ID    RO      [31:16] 0x5042, [15:8] LANES, [7:0] revision 0x02
0x008           SNAP  RW      [0] write 1: take a counter snapshot (a write
                              of 0 has no effect); read: [0] busy, [1] done
0x00C           CFGST RO      [3:0] carrier change not yet copied to the
                              compute side
0x010           OCC   RO      occasions (every descriptor)
0x014           DET   RO      detections (flagged, valid occasions)
0x018           OPEN  RO      chains opened
0x01C           DROP  RO      chains dropped by contradiction or reload
0x020           REFU  RO      chains refused
0x024           PASS  RO      CRC passes accepted for an outstanding status
0x028           ERR   RO      invalid descriptors and LLR length errors
0x100 + 16c     CFG   RW      carrier c: [0] enable, [2:1] RV sequence
                              (0 {0,2,3,1}, 1 {0,3,0,3}, 2 {0,0,0,0}),
                              [5:4] K (0: 1, 1: 2, 2: 4, 3: 8)
0x104 + 16c     LIFT  RW      carrier c: [6:0] Zc, [25:16] F
0x108 + 16c     THR   RW      carrier c: [15:0] threshold, unsigned Q8.8
=============== ===== ======= =================================================

All registers reset to zero. The counters are 32-bit and wrap. They count in
the compute domain and are read from the snapshot: a write of 1 to SNAP[0]
clears done and sets busy, the compute side copies every counter in one cycle,
and done is set when the copy has reached the fabric side. A request while busy
is ignored. SNAP is polled, and no access waits on ``clk``.

A write to CFG, LIFT or THR of carrier c, and a fabric reset, mark carrier c
changed. A changed carrier's configuration is copied to the compute side within
a few fabric cycles, and its chains are dropped at the next evaluation. An
occasion in progress keeps the parameters its plan started with. Each copy
takes the registers as they stand, so an occasion can meet a change that spans
several registers in part.

CFGST bit c reads 1 from the data phase of the write until the compute side
holds a copy that carries it. Every DMRS header that the detector starts after
a read of 0 is therefore judged with the new values. A set bit stays set
through a compute reset, until a copy made after the reset is held. CFGST
follows writes and fabric resets only, so a compute reset alone sets no bit.
``dmrs_ready`` shows when the compute side holds its fresh copy.

Revisions
~~~~~~~~~

ID[7:0] gives the revision. Revision 0x02 has the same pins, latencies and
throughput as revision 0x01, and only the rows below differ. Software tells
the two apart by ID alone, except in the CFGST row, which changed within
revision 0x02 at release 1.7.

=================================== ===================== =====================
Behaviour                           Revision 0x01         Revision 0x02
=================================== ===================== =====================
ID[7:0]                             0x01                  0x02
write to ID, CFGST or OCC to ERR    OKAY, ignored         two-cycle ERROR,
(word size, aligned)                                      ignored
ERR counts a status for a slot      yes                   no (it is still
with none outstanding                                     dropped)
transfer refused at the first       OKAY (a fault of      two-cycle ERROR
``ahb_hclk`` edge after             0x01), ignored
``ahb_hresetn`` is released
CFGST bit of a changed carrier      when the holding      as 0x01 up to
reads 0                             register is loaded,   release 1.6; from
                                    up to one             release 1.7 once the
                                    ``ahb_hclk`` and      compute side holds
                                    three ``clk`` cycles  the copy
                                    before the compute
                                    side holds the copy
                                    (a fault)
=================================== ===================== =====================

Software that must also run on layouts before release 1.7 waits two
``ahb_hclk`` cycles after a read of CFGST that returns 0 before it relies on
the new values.

Several error events in one cycle add up in ERR: an invalid descriptor and an
LLR length error in the same ``clk`` cycle count two. A status with no slot
outstanding leaves every counter unchanged in revision 0x02.

Resets
------

================= ==============================================================
Reset             Effect
================= ==============================================================
``rst_n``         drops every chain, frees every slot, clears the counters,
                  ends a read-out stream where it stands. ``dmrs_ready``,
                  ``llr_ready`` and ``dst_ready`` are low from the first ``clk``
                  edge after assertion. ``dst_ready`` rises at the third
                  ``clk`` edge after release. ``dmrs_ready`` stays low until
                  the compute side holds a fresh copy of all four carriers'
                  configuration, and ``llr_ready`` until the first occasion
                  after the release starts. Beats are then discarded until the
                  next ``sop``. The fabric registers keep their values.
``ahb_hresetn``   returns the registers to zero, which disables every carrier,
                  and marks every carrier changed. The bus must be idle in
                  reset. From the first ``ahb_hclk`` edge in reset
                  ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY, so a reset
                  ends an ERROR response. The first transfer
                  whose address phase is sampled at the first ``ahb_hclk`` edge
                  after release is performed, or refused with ERROR as at any
                  other edge. The compute side sees a configuration change of
                  every carrier.
================= ==============================================================

After ``rst_n`` the compute side requests the configuration itself, so a
compute reset alone resumes with the retained registers. A snapshot in progress
when either side is reset completes after both are out of reset, or is
abandoned when the fabric side is reset.

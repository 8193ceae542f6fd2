Mieres-PBD specification
========================

Mieres-PBD finds configured-grant PUSCH transmissions whose first occasion is
not known, combines their repetitions into soft buffers, and hands a buffer to
the LDPC decoder after every occasion. It is one flat ASAP7 macro,
``mieres_pbd``, clocked at 1.125 GHz, with eight ``fakeram_256x64`` SRAMs and
about 50,000 cells. The ports, registers and visible behaviour are in the
interface note, which this document does not repeat, and the pin order and what
the neighbours must do are in the integration notes.

Data flow
---------

DMRS bursts enter the detector. It correlates every resource element with its
QPSK reference, sums the energy over PRBs and antennas, and flags the occasion
against the noise estimate times the carrier's threshold. The descriptor goes
through a two-entry FIFO to the hypothesis manager, which updates its chain
table and turns the occasion into a combine plan (slots, k0, Lcb and weight).

The address generator takes the plan and the matching LLR burst, places each
LLR at its circular-buffer position and produces word operations. The combiner
scales each LLR once and applies the operation to every slot of the plan
through the read-combine-write pipeline. When the occasion's last write into a
slot has landed, the read-out streams that slot to the decoder, and the
decoder's status comes back to the manager.

Units
-----

=================== ===========================================================
Module              Job
=================== ===========================================================
``pbd_dmrs_det``    DMRS skid buffer, header decode, Gold sequence,
                    correlation, energy against threshold, descriptor FIFO
``pbd_hyp_mgr``     configuration shadow, chain table, slot states, plans,
                    status port, event counters and snapshot source
``pbd_addr_gen``    LLR skid buffer, circular-buffer positions, realignment
                    of beats into word operations
``pbd_combiner``    read-combine-write pipeline, bank scoreboard, forwarding,
                    written-word maps, ``LANES`` copies of ``pbd_lane``
``pbd_lane``        scale, round half to even, saturating add of one LLR
``pbd_slot_mem``    eight ``pbd_sram_256x64`` or four ``pbd_sram_256x128``, bank
                    mapping, port arbitration
``pbd_readout``     read-out scheduling and the decoder output stage
``pbd_ahb_regs``    AHB-Lite slave, registers, configuration holding
                    register, counter snapshot
``pbd_icg``         clock gate wrapper
``pbd_sync``        two-flop synchronizer wrapper
``pbd_reset_sync``  reset synchronizer
=================== ===========================================================

Conventions
-----------

* Every module has ``clk`` (its domain's clock) and ``rst_n``, a synchronous
  active-low reset taken from the domain's synchronizer. Only
  ``pbd_reset_sync`` and the fabric retiming flop use an asynchronous reset.
* A module that gates its own clock takes ``gate_open`` and ``scan_en``. Every
  ``pbd_icg`` enable is ORed with ``gate_open``, which the top drives with
  (synchronized reset active) OR ``scan_mode``, and its test enable is
  ``scan_en``.
* Port flops: the unit that owns a stream registers its inputs in their first
  flop and drives ``ready`` and outputs from flops (a two-entry skid buffer).
* The AHB slave is the one exception to the rule above. It has no wait states,
  so it decodes the address phase ahead of its first flops. ``ahb_hreadyout``,
  ``ahb_hresp`` and ``ahb_hrdata`` still come straight from flops, and the
  2.0 ns input budget leaves room for the decode.
* Data registers that a valid bit qualifies, such as the pipeline words and
  the holding registers, have no reset.

Unit interfaces
---------------

The boundaries below are fixed. Signals inside a unit are its owner's choice.

Detector to manager (descriptor FIFO, two entries, inside the detector)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================== ===== ====== =============================================
Signal                Width From   Meaning
===================== ===== ====== =============================================
``desc_valid``        1     det    FIFO not empty
``desc_ready``        1     mgr    pop
``desc_carrier``      2     det    header carrier
``desc_position``     3     det    header position
``desc_weight``       8     det    header weight
``desc_e``            16    det    header E
``desc_flag``         1     det    energy at or above the threshold
``desc_bad``          1     det    prb_count 0 or above 272, E 0, or wrong
                                   DMRS burst length
===================== ===== ====== =============================================

The detector also takes ``thr0`` to ``thr3`` (16 bits each) and ``accept``
from the manager's shadow. It holds ``dmrs_ready`` low while ``accept`` is low
and samples the carrier's threshold when it takes the header from its input
buffer.

Manager to address generator and combiner (plan)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================== ===== ====== =============================================
Signal                Width From   Meaning
===================== ===== ====== =============================================
``plan_valid``        1     mgr    a plan is ready to start
``plan_ready``        1     agen   the generator is idle or ends its occasion
                                   in this cycle, and takes it
``plan_carrier``      2     mgr    carrier
``plan_e``            16    mgr    E
``plan_k0``           12    mgr    k0, fillers removed
``plan_lcb``          13    mgr    Lcb = 50 Zc - F, 42 to 4050
``plan_weight``       8     mgr    weight, unsigned Q1.7
``plan_count``        3     mgr    slots in the plan, 0 to 4 (0: consume only)
``plan_slots``        8     mgr    slot j of the application order in bits
                                   2j+1..2j
===================== ===== ====== =============================================

The plan is taken in the cycle where ``plan_valid`` and ``plan_ready`` are
both high. The manager raises ``plan_valid`` only when no slot of the plan has
a combine in flight or a read-out pending or streaming, and may change or
withdraw the plan while ``plan_ready`` is low. The address generator passes the
plan on to the combiner. The slots are applied in the plan's order, which the
manager chooses to alternate bank pairs (x, y, x for three slots).

Address generator to combiner (word operations)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================== ===== ====== =============================================
Signal                Width From   Meaning
===================== ===== ====== =============================================
``op_valid``          1     agen   a word operation is ready
``op_ready``          1     comb   taken in this cycle
``op_word``           8     agen   word address in the slot
``op_llr``            128   agen   sixteen LLRs in lane order
``op_mask``           16    agen   lanes that take an LLR, the rest add zero
``op_last``           1     agen   last operation of the occasion
``op_weight``         8     agen   the plan's weight
``op_count``          3     agen   the plan's slot count, 1 to 4
``op_slots``          8     agen   the plan's slot order
===================== ===== ====== =============================================

The plan fields repeat on every operation of an occasion. A plan with no slot
produces no operation. The combiner applies an operation to each slot of the
plan, one slot a cycle, and holds the scaled LLRs meanwhile. The combiner
contains the ``pbd_lane`` copies and ``pbd_slot_mem``. ``comb_busy`` for the
plan's slots rises in the cycle after the plan is taken, driven by the address
generator's ``plan_start`` pulse (``plan_slots``, ``plan_count`` passed with
it) to the combiner. The manager therefore counts a slot as in flight from the
cycle in which its plan is taken until it has seen ``comb_busy`` for the slot
rise and fall again.

Combiner to manager
~~~~~~~~~~~~~~~~~~~

===================== ===== ====== =============================================
Signal                Width From   Meaning
===================== ===== ====== =============================================
``comb_busy``         4     comb   bit s: a combine into slot s is in flight,
                                   from the plan's start until its last write
                                   into s has landed in the SRAM
``comb_last``         4     comb   one-cycle pulse, bit s: the occasion's last
                                   word operation into slot s issued its read
``len_error``         1     agen   one-cycle pulse: the LLR burst's length
                                   differed from ceil(E / 16)
``map_clear``         4     mgr    one-cycle pulse, bit s: clear slot s's
                                   written-word map (slot is free)
===================== ===== ====== =============================================

Read-out to slot memory (read port)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================== ===== ====== =============================================
Signal                Width From   Meaning
===================== ===== ====== =============================================
``ro_rd_req``         1     ro     read request, held until granted
``ro_rd_slot``        2     ro     slot
``ro_rd_word``        8     ro     word
``ro_rd_grant``       1     comb   the read issues in this cycle
``ro_data_valid``     1     comb   read data, exactly three cycles after the
                                   cycle in which ``ro_rd_grant`` was high
``ro_data``           128   comb   the word, zero where unwritten
===================== ===== ====== =============================================

The combiner owns the written-word maps and the bank scoreboard, so it grants
read-out reads, after its own writes and reads. The read-out must have room for
every word it has been granted.

Manager to read-out
~~~~~~~~~~~~~~~~~~~

The manager keeps the read-out queue and the status state. It starts a
read-out with ``ro_start_valid``, ``ro_start_slot`` (2), ``ro_start_carrier``
(2) and ``ro_start_words`` (9, the word count ceil(Lcb / 16)) against
``ro_start_ready``. The read-out reports ``ro_busy`` while it streams and a
one-cycle ``ro_done`` when the ``dec_eop`` word has moved.

Registers to manager (configuration and snapshot crossings)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================== ===== ====== =============================================
Signal                Width From   Meaning
===================== ===== ====== =============================================
``cfg_req``           1     mgr    level: the compute side wants a copy
``cfg_held``          1     mgr    level: the compute side holds a copy taken
                                   since its reset (the manager's ``accept``)
``cfg_ack``           1     regs   level: the holding register is loaded
``cfg_hold``          156   regs   per carrier c, bits 39c+38..39c: changed,
                                   threshold (16), F (10), Zc (7), K code (2),
                                   RV code (2), enable (1), from high to low
``snap_req``          1     regs   level: software asked for a snapshot
``snap_ack``          1     mgr    level: the counters are held
``snap_hold``         224   mgr    counters in register order, OCC at the bottom
===================== ===== ====== =============================================

Both crossings are four-phase handshakes: request up, acknowledge up, request
down, acknowledge down. The data side loads its holding register just before
raising the acknowledge and keeps it stable until the request has fallen, so
the receiving side may sample it (a qualified crossing) in the cycle where it
sees the synchronized acknowledge. The compute side keeps the configuration
handshake running, so a copy follows every change within a few fabric cycles
and after every compute reset. A request or acknowledge that its side's reset
clears simply restarts the handshake. The holding registers themselves have no
reset, so a reset on one side never changes data that the other side may be
sampling.

The fabric side clears a carrier's changed mark when it loads the holding
register, and keeps the carrier marked as in flight until the copy is taken.
The request falls after the acknowledge both at a take and at a compute reset,
so the fabric side reads ``cfg_held`` one edge after it sees the fall (the two
synchronizers can resolve an edge apart). Only with ``cfg_held`` high are the
in-flight marks cleared. A copy cut short by a compute reset leaves them, and
the next hold loaded adds the carriers changed since. CFGST reads the changed
and in-flight marks together.

Clocks and resets
-----------------

The block has two clock domains with no phase relation between them, and
``clk`` must run at least twice as fast as ``ahb_hclk``. The configuration
crossing needs this after a fabric reset. With a ``clk`` period above about two
thirds of ``ahb_hclk``'s, the fabric side can take the fall of a request that
ended a copy of the registers from before the reset for the end of the copy
that carries the reset; with one above ``ahb_hclk``'s, an acknowledge high for
one ``ahb_hclk`` cycle can pass unseen. Either way no copy that the compute
side takes carries the reset's change.

============ ============ ========== ============================================
Clock        Port         Period     Contents
============ ============ ========== ============================================
``clk``      ``clk``      0.889 ns   detector, manager, address generator,
                                     combiner, slot memory, read-out, compute
                                     side of both crossings
``ahb_hclk`` ``ahb_hclk`` 4.0 ns     AHB slave, registers, configuration
                                     holding register, snapshot copy
============ ============ ========== ============================================

In shift mode, where ``scan_mode`` holds both resets inactive, both clocks run
at 10 ns from the same ports. No clock is divided or generated inside the
block.

Crossings
~~~~~~~~~

Five single-bit levels cross between the domains, each through a
``pbd_sync``: ``cfg_req``, ``cfg_held`` and ``snap_ack`` into the fabric
domain, ``cfg_ack`` and ``snap_req`` into the compute domain. The two holding registers
(``cfg_hold``, ``snap_hold``) cross as qualified data, as the unit interfaces
describe.

The synchronizer inputs and the holding-register paths are bounded with
``set_max_delay -ignore_clock_latency`` of one compute period (0.889 ns) and
``set_false_path -hold``. The bound is shorter than the two receiving-clock
cycles that an acknowledge takes to pass its synchronizer, so the data has
settled before it is sampled. The two reset ports reach only their
synchronizers and get the same bound. There are no other timing exceptions.

Resets
~~~~~~

* ``rst_n`` is asserted asynchronously and released through
  ``pbd_reset_sync``, two flops with an asynchronous reset at the west edge.
  Its output is the synchronous reset of the compute flops, because no ASAP7
  scan flop has an asynchronous reset.
* ``ahb_hresetn`` is released synchronously to ``ahb_hclk`` by the AHB-Lite
  protocol, so one retiming flop is enough. The AHB address-phase flops have
  no reset. A transfer sampled at the edge where the retimed reset releases is
  therefore still performed, one edge later, when all registers are out of
  reset.
* The synchronized compute reset is forced into ``gate_open``, so all clock
  gates are open during reset and the flops behind a closed gate still see it.
* ``scan_mode`` holds both synchronized resets inactive and opens all clock
  gates.

A compute reset alone returns the compute domain to its reset state. All
chains, plans, read-outs and counters are cleared, and a read-out stream ends where
it stands. The SRAM contents are left as they are, and the written-word maps
hide them. The ready outputs behave as the interface note's Resets table
gives. The fabric domain carries on. Its registers keep their values, AHB
transfers complete as usual, and a snapshot request waits for the compute side.

A fabric reset alone returns the registers to zero, which disables all
carriers, and marks them all changed. ``ahb_hreadyout`` stays high and no
transfer is accepted. The compute side carries on, and the next configuration
copy reloads all carriers, and their chains are dropped at the next evaluation. A
snapshot in progress is abandoned.

Hypothesis manager
------------------

The manager holds the configuration shadow, a chain table of four entries, the
state of the four slots, the plan waiting to start and the read-out queue. It
evaluates descriptors one at a time, in the steps given in the interface note.
A chain entry keeps its carrier, its slot and the Zc, F, K and RV sequence it
was opened with. An occasion in progress and its read-out keep their
configuration through a change.

Each slot has the state below. A slot is free only when all of it is clear.

===================== ======================================= ==============================================
State                 Set by                                  Cleared by
===================== ======================================= ==============================================
chain                 a chain opening in the slot             close, drop, reload or CRC pass
planned               a plan naming the slot is formed        the plan is taken by the address generator
in flight             the plan is taken                       ``comb_busy`` for the slot rising and falling
read-out pending      ``comb_last`` for the slot              the read-out starting
streaming             the read-out starting                   ``ro_done``
status outstanding    ``ro_done``                             a status accepted for the slot
passed                a CRC pass while a combine is in flight the drain ending
===================== ======================================= ==============================================

Three rules keep the chain table and the slots consistent.

* A plan that names a slot counts as a use of that slot, from the evaluation
  that forms it until its last write into the slot has landed. Closing a
  bundle, a contradiction or a configuration change removes the chain, but not
  the plans formed before it. Those plans still run, and their slots are read
  out as usual. Only a CRC pass takes a slot out of a plan that has not
  started.
* A permitted start that finds no free slot while fewer than four chains are
  open waits until a slot is free. The descriptor stays at the head of the
  FIFO meanwhile (``desc_ready`` low), and the front end sees ``dmrs_ready``
  fall once the FIFO is full. Only four open chains refuse a start. A slot
  with no chain is always draining (a combine landing, a read-out streaming or
  a status on its way), so the wait ends as long as the decoder returns its
  statuses.
* The end of a compute reset makes the manager request a copy of all four
  carriers' configuration. The request is the ``cfg_req`` and ``cfg_ack``
  four-phase handshake, which resumes correctly after a reset of either side.
  Every copy carries all four carriers, and the changed bits only mark the
  carriers that lose their chains. ``accept``, and with it ``dmrs_ready``,
  stays low until the first copy after the reset is complete.

Read-combine-write pipeline
---------------------------

Slot s, word w (sixteen LLRs) lies in bank 2(s >> 1) + (w & 1) at address
{s[0], w[7:1]}. Bank b is two macros, lo (LLRs 0 to 7) and hi (LLRs 8 to 15),
each behind a ``pbd_sram_256x64`` whose input register sits next to the macro.
In the derivative with 256x128 SRAMs, bank b is one macro behind a
``pbd_sram_256x128``, with the same timing in cycles.
Consecutive words of one slot therefore alternate between the two banks of the
slot's pair.

Cycle T below is the cycle in which a read is presented at the macro pins. The
read was granted in T-1, when the address generator's word operation passed the
bank select into the macro-side register.

========= ====================================================================
Cycle     Stage
========= ====================================================================
T-1       grant against the bank rule, bank select, macro-side register
T         read presented at the macros
T+1       read data to the lane band register
T+2       forwarding select, or zero for a word not yet written
T+3       add and saturate with the held scaled value
T+4       write data and address to the macro-side register
T+5       write presented at the macros
========= ====================================================================

The bank rule makes this pipeline work without stalls for one chain. Writes are
never delayed. A read, from the combiner or the read-out, is granted only to a
macro that no write uses in that cycle. Priority is write-back, then combine
reads, then read-out reads. Because the write distance of five cycles is odd,
the write of a word meets the read of a word of the other parity, in the
other bank.

Worked example, LANES = 16
~~~~~~~~~~~~~~~~~~~~~~~~~~

One chain, Lcb = 50 (four words, word 3 holding positions 48 and 49), RV 0 and
E above 50, so the occasion wraps. Banks A and B are the even and odd banks of
the slot's pair.

===== ============ ============ ================ ========== ================ ==========
Cycle Read         Read data    Forwarding       Add        Write register   Write
===== ============ ============ ================ ========== ================ ==========
T     w0 (A)
T+1   w1 (B)       w0
T+2   w2 (A)       w1           w0
T+3   w3 (B)       w2           w1               w0
T+4   w0' (A)      w3           w2               w1         w0
T+5   w1' (B)      w0' (stale)  w3               w2         w1               w0 (A)
T+6   w2' (A)      w1' (stale)  w0' from w0      w3         w2               w1 (B)
===== ============ ============ ================ ========== ================ ==========

The wrap brings word 0 back at T+4, one cycle before its first write lands, so
the SRAM returns the old value. The match was found when w0' was granted, by
comparing its slot and word with the reads presented in the four cycles before
it. In T+6 the forwarding select takes the newest matching sum (here the one of
w0, four cycles older) instead of the read data. The lane keeps its last three
sums for this. A match one cycle old is taken at the add in T+3 instead,
because that sum is registered only at the end of T+2.

With Lcb of at least 42 a slot has at least three words, so a word recurs at
the earliest three cycles after its read. Forwarding fires only for one chain
with three or four words (Lcb from 42 to 64), at distances of three and four
cycles. A longer buffer, or any second chain, puts the next read of a word
after its write has landed.

LANES = 8
~~~~~~~~~

With eight lanes a word operation takes two cycles per slot, the lo half and
then the hi half. Each half is read from and written to its own macro.

===== ================ ================
Cycle Read             Write
===== ================ ================
T     w0 lo (A lo)
T+1   w0 hi (A hi)
T+2   w1 lo (B lo)
T+3   w1 hi (B hi)
T+4   w2 lo (A lo)
T+5   w2 hi (A hi)     w0 lo (A lo)
T+6   w3 lo (B lo)     w0 hi (A hi)
===== ================ ================

The halves alternate every cycle, so a write five cycles later always meets a
read of the other half and does not stall it, whatever the slot order. A half
recurs at the earliest six cycles after its read, after its write has landed,
and forwarding does not fire at LANES = 8.

Throughput
----------

The combiner takes one LLR per lane per cycle while one chain streams and no
read-out uses its bank pair. An occasion combined into K chains spread over
both pairs takes K cycles per word at the same lane throughput, because the
manager orders the slots of a plan so that they alternate pairs (x, y, x for
three slots, x, y, x, y for four). The cases that cost cycles are these.

=================================================== ==========================
Case                                                Cost
=================================================== ==========================
start of an occasion, one chain                     0 to 2 cycles (below)
wrap, one chain                                     0 to 2 cycles (below)
one-cycle gap in the LLR stream                     one more stall cycle
two chains of one occasion in one bank pair         4 words in 7 cycles (0.57)
three chains in slot order 0, 1, 2 (not used)       6 words in 7 cycles (0.86)
read-out in the bank pair of a running combine      the read-out waits, the
                                                    combine does not
=================================================== ==========================

The allocator avoids two chains of one carrier in one pair where it can.

One chain at LANES = 16
~~~~~~~~~~~~~~~~~~~~~~~

The address generator places one word operation a cycle. It takes the next
plan in the cycle that places the last operation of an occasion, so occasions
whose plans are ready lose no cycle between them. A cycle costs throughput
only when it places no beat, either because its operation completes no beat or
because the operation's read waits under the bank rule. For an occasion
combined into one chain these are the only such cycles.

=========================== ====== ============================================
Event                       Cycles Condition
=========================== ====== ============================================
first operation             1      k0 is not a multiple of 16, so the first
                                   operation takes only part of beat 0
first read                  1      the occasion follows the previous one
                                   without a gap in the same bank pair, and
                                   word k0 / 16 and that occasion's last word
                                   are both even or both odd
extra operation at a wrap   1      j mod 16 >= r, where j is the index in the
                                   occasion of the first LLR after the wrap
                                   and r = Lcb - 16 (ceil(Lcb / 16) - 1) is
                                   the number of positions in the last word
bank stall at a wrap        1      ceil(Lcb / 16) is odd
=========================== ====== ============================================

Both stalls come from the bank rule. A write lands five cycles after its read,
so a read waits when the read five cycles earlier used the same bank. At a wrap
with an odd word count the last word and word 0 share a bank, and the first
read of an occasion can meet the last writes of the one before. One stall
restores the alternation in both cases. These stalls follow the table only
while the bank pair's reads are in step (see the interface note). Where a
stall falls due within the first five operations after the pair's reads
start, or five cycles after another stall, the bank rule alone decides until
the pair's reads pause. With short buffers, where wraps come every few beats,
that can cost far more than two cycles a wrap: a 90-LLR buffer combined back
to back ran at two reads in three cycles. The sustained workload, with Lcb of
1,600 or more, is never affected. The bank rule was not changed for short
buffers, and the cost there is an open item.

A wrap therefore costs at most two cycles, and the start of an occasion at most
two more. How these cycles show at ``llr_ready``, and in which burst's span, is
given in the interface note. With two to four chains every slot's read follows
the same bank rule, but the table does not apply.

Eight lanes
~~~~~~~~~~~

With LANES = 8 every word operation takes two cycles, and the halves alternate
macros, so no read waits and the plan handover is hidden. Only the first
operation and the extra operation at a wrap cost, under the conditions above,
and each costs two cycles.

Testbench figure
~~~~~~~~~~~~~~~~

The testbench figure ``llr_per_lane_cycle`` is the LLRs accepted divided by
LANES times every cycle from a burst's first accepted beat to its last, over
bursts combined into one chain with no read-out in their pair. Each occasion's
cost falls in its own span or in the next burst's, so over a long workload the
figure is close to E / (16 (B + c)), where B = ceil(E / 16) and c is the mean
cost of an occasion.

* An occasion with W wraps costs at most 2 + 2W cycles. With every cost
  present, 2,401 LLRs and two wraps give 2,401 / (16 x 157) = 0.956, so the
  goal of 0.98 rests on the workload's mix and is not a bound.
* The workload's carriers (Zc 32 to 44, F up to 100, RV sequence {0,2,3,1})
  give a k0 that is not a multiple of 16 for 5 of their 16 RVs, and about 1.7
  wraps a burst. Over 20 seeds (952 bursts) an occasion cost 1.9 cycles on
  average and the figure was 0.990 to 0.991.

Floorplan
---------

Outline
~~~~~~~

The core is a 3:2 rectangle, long side south, at a starting utilization of 53%,
counted as (synthesized cell area + macro area) / core area. The die adds a
2 um margin on each side, which keeps it within about 1% of 3:2. Until the
trial synthesis gives its figure, the plan takes 4,500 um2 of cells.

* Macros: 8 x 16.72 x 42 um = 5,619 um2.
* Core area: (4,500 + 5,619) / 0.53 = 19,092 um2.
* Core: width sqrt(1.5 x 19,092) = 169.2 um, height 112.8 um (418 rows of
  0.27 um).

The trial synthesis figure replaces the 4,500 um2, and the floor plan is
computed from it. That netlist has no scan, tree or repair cells. Swapping about
6,000 flops to scan flops adds 6,000 x (0.3645 - 0.2916) = 437 um2 (SDFHx1
against DFFHQNx1), and about 8,000 tree, hold and repair cells add roughly
800 um2. The placed utilization should then be near
(4,500 + 437 + 800 + 5,619) / 19,092 = 59%.

The outline was frozen with the RTL, from the netlist of the frozen RTL, so
that pins, SRAM row and die stay put through later netlists and tool versions.

* Frozen netlist: 10,574 um2 of cells and macros (35,118 cells).
* Core area at 53%: 10,574 / 0.53 = 19,951 um2, or 172.99 x 115.33 um at 3:2.
* Die: that core plus 3.24 um at each side and 2.16 um at top and bottom,
  179.465 x 119.649 um (21,473 um2).
* Core: rounded inward to whole sites and rows, 3,203 sites of 0.054 um and
  427 rows of 0.27 um, from (3.24, 2.16) to (176.202, 117.45) um, which is
  19,941 um2 and a starting utilization of 53.03%.

The flow takes these two boxes as they stand. The floorplan check computes
the starting utilization of the current netlist in the frozen core and fails
outside 51% to 55%. Below that band the block wastes area, and above it the
placed utilization would pass about 62%, beyond what has been routed (58.6%
routed from 53%). A netlist outside the band means the outline must be planned
again with the chip.

Macro row
~~~~~~~~~

The eight macros form one row against the north edge of the core. The
``fakeram_256x64`` has all its signal pins on its west edge, on M4, every
0.288 um. Read data takes the southern 18.2 um of that edge, write data the
next 18.2 um, and address, enables and clock the northern 3.5 um.

* Four mirrored pairs. In each pair the west macro is flipped (MY) so that both
  pin edges face a common 5 um channel, and the back edges of neighbouring
  pairs abut.
* Row width: 4 x (2 x 16.72 + 5) + 2 x 2 um of halo at the ends = 157.8 um,
  against a core width of 169.2 um, which leaves 11.4 um.
* The row fits while the synthesized cell area is at least
  157.76^2 / 1.5 x 0.53 - 5,619 = 3,175 um2. Below that the floor plan script
  stops, and the macros go to two rows per half.
* West to east: lo macros of banks 0 to 3, then hi macros of banks 0 to 3.
  Each pair holds the two banks of one bank pair, so its channel carries that
  pair's buses.
* The row with its south halo takes 44 um of the 112.8 um core height, and
  cells are kept out of that whole band. That leaves 169.2 x 68.8 um =
  11,641 um2 for about 5,740 um2 of placed cells (49%).

The 5 um channel holds 104 M5 tracks. Each pin climbs from M4 to M5 in the
channel and leaves over its macro on M6 (656 tracks across the 42 um height) and
M7. The macros block M1 to M4 only.

Unit placement
~~~~~~~~~~~~~~

The pins and the macros set the arrangement, and no placement regions are set.

* The lane band lies below the macro row. At LANES = 16 lanes 0 to 7 sit below
  the lo macros in the west half and lanes 8 to 15 below the hi macros in the
  east half. At LANES = 8 the lanes serve both halves and sit in the middle.
* The address generator and the LLR input stage sit at the middle of the south
  edge, under the LLR pins.
* The detector takes the south-west corner under the DMRS pins, and the
  read-out output stage and status registers the south-east corner under the
  decoder pins.
* The AHB registers and all synchronizers sit along the west edge.

Pins
~~~~

The 405 south pins (132 DMRS, 132 LLR, 136 read-out, 5 status) are spread over
the free M5 tracks of the core width less 1 um at each end, about 0.41 um apart.
The 108 west pins are spread on M4 between 1 um above the core's south edge and
4 um below the macro row, about 0.61 um apart. The order is given in the
integration notes.

Signals route on M1 to M7. M8 and M9 carry only the power mesh.

Timing budgets
--------------

Register stages
~~~~~~~~~~~~~~~

The figures are at SS (0.63 V, 100 C) with the 0.889 ns period, 27 ps of setup
uncertainty and a 5% late derate on the data path. The flop figures are those
of SDFHx1 from the SS Liberty, at a 40 ps clock slew and 3 fF of load.

========================= ============================================ ========
Path                      Arithmetic                                   Left
========================= ============================================ ========
flop to flop, RVT         (889 - 27 - 30) / 1.05 - 105                 687 ps
flop to flop, LVT         (889 - 27 - 23) / 1.05 - 78                  721 ps
========================= ============================================ ========

A stage has about 700 ps of logic and wire. SLVT cells are kept for the paths
that need them, at most 28% of the cells.

SRAM paths
~~~~~~~~~~

These figures are estimates, because the SRAM has a typical view only. Its read
data arrives 218 ps after the clock, 240 ps with the 10% derate, and 55 ps is
allowed for its 50 ps setup. The derate does not apply to a timing check, so
the timer holds the setup at 50 ps and the other 5 ps are margin. Its 50 ps hold is met by clocking the macros one
buffer level ahead of their neighbours (about 70 ps at SS and 36 ps at FF, for
one BUFx4 driving 15 fF).

============================== ============================================ ========
Path                           Arithmetic                                   Left
============================== ============================================ ========
read data to lane band (T+1)   (889 + 70 - 27 - 30) / 1.05 - 240            619 ps
macro-side register to macro   (889 - 70 - 27 - 55) / 1.05 - 105            597 ps
============================== ============================================ ========

The grant in T-1 and the write data in T+4 are ordinary register stages, which
carry the word across the distance between the lane band and the macro row.

The clock lead is kept when the SRAM clocks are gated, because each gate is
fed high enough in the tree (see the clock trees). No hold buffer may sit
between a macro-side register and an SRAM pin, and the clock report fails on
one. Repair may still buffer a long wire there for slew or setup. The flow's
repair sees only estimated wires, so its constraints leave hold at the 592
SRAM input pins out after the tree is built. Sign-off reads the project's
constraints, which have no such exception, and judges that hold on the
routed layout.

Hold at FF needs the inputs to stay 50 + 8 = 58 ps after the macro's clock. The
macro-side register gives about 42 ps of clock to output, 40 ps with the early
derate, plus a few picoseconds of wire. With both clocks at the same level that
is about 13 ps short on each of the 592 macro input pins. With the macro clock
36 ps ahead (34 ps after derate) the margin is about 20 ps, and no hold buffers
are needed.

Ports
~~~~~

An input leaves (period - 27 - 30 - outside delay) / 1.05 for the wire to its
first flop. An output leaves (period - 27 - outside delay) / 1.05 - 105 for the
wire from its last flop. The outside delays are those of the integration notes.

============================================== ========== ============ ==========
Ports                                          Clock      Outside      Left
============================================== ========== ============ ==========
``dmrs_`` inputs                               clk        400 ps       411 ps
``llr_`` inputs                                clk        356 ps       453 ps
``dec_ready``, ``dst_`` inputs                 clk        444 ps       370 ps
``dec_`` outputs, ``ready`` outputs            clk        400 ps       335 ps
``ahb_`` inputs                                ahb_hclk   2.0 ns       1,850 ps
``ahb_`` outputs                               ahb_hclk   2.0 ns       1,774 ps
``scan_in[6:0]``, func                         clk        444.5 ps     369 ps
``scan_out[6:0]``, func                        clk        444.5 ps     293 ps
``scan_in[7]``, ``scan_out[7]``, func          ahb_hclk   2.0 ns       1,850 ps,
                                                                       1,774 ps
scan inputs and outputs, shift (10 ns)         both       4.0 ns       5,660 ps,
                                                                       5,584 ps
``scan_en``, shift (10 ns)                     both       4.0 ns       5,660 ps
============================================== ========== ============ ==========

Port budgets count from the mean clock arrival at the registers, so a port
flop's skew from that mean adds to or takes from these figures. The outside
minimum delay is zero, so an input path must also cover the flop's hold, and
the repair step adds delay where it is short.

Power grid
----------

The grid has follow-pin rails on M1 (with a copy on M2), M5 and M6 straps, and a
mesh on M8 and M9. The block's supply pins are the M9 stripes. M5 straps cross
the macros and connect to their M4 supply pins.

Static drop is judged at the typical corner (0.7 V), where 3% is 21 mV on each
rail. Each active SRAM is counted at 3 mW, and all eight are counted.

* SRAMs: 8 x 3 mW = 24 mW, or 4.3 mA per macro at 0.7 V.
* Standard cells: an estimated 25 mW at full load (about 0.5 uW per cell at
  1.125 GHz) until the power report gives the real figure.
* Current per rail (VDD and VSS alike): (24 + 25) mW / 0.7 V = 70 mA.

A third of the 21 mV (7 mV) goes to the M1 rails, a third to the M5 and M6
straps, and a third to the mesh and the via stacks.

* Cell current density: 25 mW / 0.7 V / 11,641 um2 = 3.1 uA/um2. Each rail
  serves 0.54 um of height (flipped rows share it), so it carries
  j = 1.7 uA per um of length.
* An M1 rail is 18 nm wide, r = 70 ohm/um. Fed from straps at pitch p, its
  worst drop is j r p^2 / 8, so p <= sqrt(8 x 7 mV / (1.7 uA/um x 70 ohm/um))
  = 22 um at average density, and 15 um where the lane band is twice as dense.
* The plan starts with M5 and M6 straps at 10.8 um. The rail drop is then
  1.7 uA/um x 70 ohm/um x 10.8^2 / 8 = 1.7 mV, or 3.5 mV in the lane band.
  The M2 copy lowers the rail resistance to about 28 ohm/um, which is kept as
  margin.
* An M5 strap (0.12 um, 3.9 ohm/um) between two M6 straps carries the current
  of 10.8 x 10.8 um, 0.36 mA, with a worst drop of 0.36 mA x 42 ohm / 8 =
  1.9 mV, or 3.8 mV in the lane band.
* A macro is crossed by one or two M5 straps of each net at the core pitch.
  The static analysis of the first routed layout confirmed that this is the
  tightest place: 28 mV (4.0%) at the centre of an SRAM, carried by one strap's
  few vias to M6 and the macro's own M4 pins. The SRAM grid therefore has its
  own M5 straps, 0.312 um wide at a 3.6 um pitch (four or five of each net per
  macro), with vias to the M6 straps above. The worst drop is then 14.8 mV
  (2.1%).
* M8 runs over the M6 straps at 10.8 um and M9 at 21.6 um, 1.6 um wide.

The resistances above are the platform's extraction figures. The static
analysis uses the kit's own, so these pitches are a starting point that it
confirms or corrects.

Clock trees
-----------

The compute tree starts at the ``clk`` pin on the west edge. Clock nets route
on M4 to M7, and the tree is estimated with M5's resistance (19 ohm/um)
instead of the platform's clock figure of 51 ohm/um, which averages the lower
layers and would space the buffers too closely.

* The tree is built of buffers only, so that every net of it carries the
  clock's own polarity, and its skew is bounded at 40 ps. The tree builder
  keeps part of that bound for legalization and routing.
* The eight SRAM clock pins are taken off the clock net before the tree is
  built. Otherwise the builder gives them a tree of their own, which is not
  balanced against the registers that drive them.
* After the tree, each SRAM's own clock gate (see the clock gates) is placed
  in the first row below the macro, with a BUFx12f behind it that drives the
  SRAM's clock pin. The pin is at the top of the macro, about 44 um above that
  row, and that wire costs about 35 ps at FF. The gate is fed from the tree net
  above the clock gate of the SRAM's macro-side registers, and is moved up a
  level at a time, at most five times, until the SRAM's early clock arrival is
  25 ps or more ahead of the mean of those registers. This covers most of the
  50 ps hold (see the SRAM paths) without hold buffers. A gate that has
  reached the lead moves again only when the other gates' moves, which load
  the net it shares with them, take its estimate more than 1 ps below the
  lead. The level above can put an SRAM about 45 ps further ahead, which its
  address and data inputs pay for in setup.
* The nets from each macro-side register to its SRAM pin are left out of
  repair after the tree. Hold repair judges them on estimated wires, and on
  the first 1.1 layout it put buffers on six write data pins whose routed
  lead was 39 ps and more. A target of 35 ps instead moved every gate to the
  trunk, 58 to 86 ps ahead at FF and about twice that at SS, which the SRAM
  input setup would pay for.
* The SRAM gate adds 20 to 22 ps at FF and 42 to 46 ps at SS to the SRAM's
  clock, about one and a half tree levels. The feed therefore sits higher than
  the plain buffer did in release 1.0. No other gate lies between the port and
  an SRAM.
* Each ``pbd_icg`` drives a separate branch, balanced against the free part of
  the tree.
* Port registers stay within 30 ps of their clock's mean arrival at both
  corners, because the port budgets count from that mean. The clock report
  (``flow/report_clocks.tcl``) gives the insertion delay of each clock, the
  port registers' distance from the mean, and each SRAM's lead, after the tree
  and on the routed layout.
* The clock slew at register pins stays below 60 ps at the typical corner.

Once the tree is built, the constraints are read again, so that port delays
count from the built tree's mean arrival, and setup and hold are repaired with
a 10 ps hold margin.

The fabric tree is small (about 600 flops) and stays in the west strip. In
shift mode both trees are driven from their ports at 10 ns, and there is no
test clock multiplexer.

Clock gating and power
----------------------

Clock gates
~~~~~~~~~~~

All gates are ``pbd_icg`` instances. Each enable is ORed with ``gate_open`` and its test
enable is ``scan_en``.

=================== ============================================ ==========================================
Gate                Behind it                                    Open while
=================== ============================================ ==========================================
detector            Gold generators, correlators, sums           a beat waits in IDLE or BURST, the Gold
                                                                 skip runs, the sums drain, or a finished
                                                                 burst can push its descriptor
lane half (two)     operand, read data and sum registers of      a word operation is waiting or in the
                    half of the lanes                            pipeline
written-word map    the slot's 256-bit map (one per slot)        the map is cleared, or an operation for
                                                                 the slot is waiting
slot state          the manager's state of one slot (four)       the slot is not free, or is being
                                                                 allocated
address generator   placement state and operation register       a plan or a beat waits, or an occasion is
                                                                 in progress
read-out            scheduling and output stage, read-out data   a read-out starts, streams or ends
                    register
manager registers   configuration shadow, counters, snapshot     a copy, a counted event or a snapshot
SRAM inputs (two    address and write enable, or write data,     the macro is accessed, or written, in the
per macro)          of one macro                                 next cycle
SRAM clock (one     the macro's clock pin                        the macro takes an access in this cycle
per macro)                                                       (``ce_q``)
LLR beat entry      one entry of the address generator's         the entry is written (``llr_ready`` and
(three)             three-beat buffer                            its write pointer)
DMRS skid entry     one entry of the detector's two-beat skid    the port takes a beat into the entry
(two)               buffer
=================== ============================================ ==========================================

The SRAM input and beat-buffer rows came after the first power report, which
found 1,240 flops of the SRAM input stage and the two beat buffers clocked in
every cycle. At idle they and their clock leaves took about 1.5 mW of the
3.6 mW.

The SRAM clock gates came with release 1.1. The kit's SRAM model charges
every clock edge, whatever the macro does, and with free clocks the eight
macros drew about 25.3 mW in every workload, more than all standard cells at
full load. Each gate passes exactly the edges at which its macro takes a
combine read, a combine write or a read-out read. Its enable is the
macro-side ``ce_q``, which is registered one cycle before the macro samples
its pins, so the gate's latch sees it for the whole low phase.

* Each macro is gated, not each bank. At LANES = 16 the lo and hi macros of a
  bank are always accessed together, so both give the same edges, but a gate
  per macro sits beside its own macro and clock buffer, and at LANES = 8 the
  halves are accessed apart.
* A gate per bank pair would keep both banks of a pair in combine clocked in
  every cycle, because consecutive words alternate between them.
* At full load a cycle has about one combine read and one combine write, two
  macros each, and 0.57 read-out reads on two macros, so about 5.1 of the
  eight macros take an edge. That scales the SRAM estimate from 25.3 mW to
  about 16 mW. At idle only leakage is left.

Outside reset and test mode a macro's clock edges must equal its accesses.
The power runs count both for each macro on the routed netlist (``make
power``), and a copy with one enable forced open must fail
(``make test-sram-clocks``).

The lane's multiplier operands are loaded only with a word operation, and are
held while the operation is applied to each slot and while the lane is idle. An
idle lane therefore has no switching in its multiplier.

Workloads and ratios
~~~~~~~~~~~~~~~~~~~~

The three workloads share one configuration (RV sequence {0,2,3,1} and K = 4 on
all carriers) and one decoder status pattern.

* Full load: four carriers, occasions back to back at full lane throughput,
  read-outs running, the decoder always ready.
* One carrier: the same schedule with only carrier 0's occasions.
* Idle: configured, clocks running, no bursts.

Standard-cell power must be at most 15% of full load at idle and at most 40%
with one carrier, from routed parasitics and each workload's activity on the
final netlist. With {0,0,0,0} one carrier can open four chains and do most of
full load's work, which no gating removes, so the ratios are stated for
{0,2,3,1}.

Under {0,2,3,1} each carrier has at most one chain, so one carrier does a
quarter of full load's combining, detection and read-out. If the power above
idle scales with that work, one carrier costs idle + (1 - idle) / 4 of full
load. That is 0.15 + 0.85 / 4 = 36% with idle at its limit, and the 40% limit
holds for any idle share up to 20%. The idle limit is therefore the one to
design for.

Idle power is the clock of the ungated flops, the tree above the gates, and
leakage. If clock power is about half of full-load power and leakage about 2%,
the ungated flops may be at most (0.15 - 0.02) / 0.5 = 26% of all flops, about
1,500 of 6,000. These shares are first estimates and the power report replaces
them.

Scan
----

There are eight chains. Chains 0 to 6 hold the compute domain and chain 7 the
fabric domain, so no chain crosses a clock. With about 5,400 compute flops and
600 fabric flops, the compute chains hold about 770 flops each and chain 7
about 600. At 10 ns a load takes about 7.7 us.

* The RTL has the scan ports, with ``scan_out`` tied low. The ports are listed
  as inserted for equivalence checking.
* Flops are swapped to scan flops of the same drive and threshold after the
  floor plan, and stitched by location after global placement.
* The reset synchronizer flops and the fabric retiming flop keep their plain
  cells (ASAP7 has no scan flop with an asynchronous reset) and stay out of the
  chains.
* No chain ends on a synchronizer's first stage. That flop can go metastable
  in capture, and at the end of a chain it would drive ``scan_out`` directly.
* ``scan_en`` reaches all scan flops and the clock gates' test enables
  through a tree of buffers clustered by place, at most 24 loads per leaf
  buffer.
* ``scan_mode`` holds both synchronized resets inactive and opens all clock
  gates, so capture clocks reach all flops.

The ``shift`` mode holds only ``scan_mode`` (at 1) by case analysis.
``scan_en`` is an input there, with the 4 ns shift budget on both clocks, so
its tree to every SE pin and clock-gate test enable is signed off for setup at
SS and hold at FF, and the change from shift to capture is timed. The ``func``
mode holds ``scan_en`` at 0. The flow's own mode leaves ``scan_en`` free under
a multicycle of seven compute periods (5,779 ps after its 444 ps budget) or two
fabric periods (6,000 ps after 2 ns), no looser than the 6,000 ps that the
shift mode allows, so that repair builds the tree that sign-off checks.

Spare cells
-----------

The base layers hold groups of spare cells, so that a fix found after
hand-off can be made in metal alone. A group is placed by
``flow/spares.tcl`` after global placement, from the plan in
``flow/spare_plan.tcl``, and legalized with the rest of the cells.

================= ===== ==================================================
Cell              Count Use
================= ===== ==================================================
INVx2             3     inversion, and the select of a mux
BUFx4             2     a long wire, or a hold fix
NAND2x1, NOR2x1   2+2   small logic changes
AOI21x1, OAI21x1  2+2   and-or terms
AOI22x1, OAI22x1  1+1   wider and-or terms
AO22x1            2     a 2:1 mux, with an inverter for the select (the
                        kit's 28-track library has no mux cell)
TIEHIx1, TIELOx1  1+1   a changed constant
DFFHQNx1          2     a new register stage
================= ===== ==================================================

A group has 21 spare cells, all LVT, in 2.4 um2, and its four tie cells take 0.17 um2 more. The routed design has
about 41,000 cells, so 20 groups (420 cells) make about 1%. Each region of the
data flow gets groups by its share of the logic, with two at least, and each
region is found by its own registers.

============================= ============================== ====== ======= ===========
Region                        Registers                      Groups Cells   Flop clock
============================= ============================== ====== ======= ===========
lane band                     ``u_combiner.gen_lane*``       8      168     ``clk``
manager, address generator    ``u_hyp_mgr.*``,               4      84      ``clk``
                              ``u_addr_gen.*``
read-out                      ``u_readout.*``,               3      63      ``clk``
                              ``u_combiner.ro_data*``
detector                      ``u_dmrs_det.*``               3      63      ``clk``
AHB registers                 ``u_ahb_regs.*``               2      42      ``ahb_hclk``
============================= ============================== ====== ======= ===========

The registers of a region are sorted west to east and cut into as many equal
slices as it has groups, and a group goes to the median of its slice.

* Every input is tied low, through tie cells of the group with at most 12
  pins each, and every output is open.
* The gates and their tie nets are dont_touch, so repair and the removal of
  unloaded buffers keep them.
* The flops hang on their clock's port net before the tree is built, so that
  the tree reaches them balanced, and are left free of dont_touch, which the
  tree builder refuses on a sink. Their data input is tied low. Repair after
  the tree may change their threshold flavour (all 40 are RVT on the 1.1
  layout), so the spare check counts kinds without it.
* They come after stitching and are plain flops, so they are on no scan
  chain.

The spare check (``make check-spares``) counts the spare cells of each region
and kind on the routed layout against the plan, requires them to lie among
the region's registers, with inputs tied low, outputs open, flops on the
right clock and no scan flop, and the total within 0.8% to 1.5% of the placed
cells. ``make test-spares`` moves one group of the lane band and must fail.

Sizing
------

Trial synthesis (``make cells``) counts the whole design at LANES = 8 and 16,
and LANES is set to the one whose count as placed is nearer 50,000 cells. The
limit is 100,000 cells. The unit rows below come from each unit synthesized on
its own at SS, the detector with all three Vt flavours and the others with RVT,
so they do not add up exactly to the whole. Run records S1 and P3 give the
whole-design figures.

=================================== =============== ===========================
Unit                                First estimate  Synthesized
=================================== =============== ===========================
combiner (lanes, pipeline, maps,    24,000          14,046 with the 8 macros
slot memory ports), LANES = 16
combiner, LANES = 8                 about 19,000    10,857 with the 8 macros
address generator                   5,000           3,846
DMRS detector                       7,000           6,988
read-out                            3,000           2,547
manager and registers               4,000           5,675
clock tree, hold and repair         8,000           about 2,800 (1,491 hold
                                                    buffers)
whole design, LANES = 16            48,000          34,631 (38,107 placed,
                                                    40,710 routed)
whole design, LANES = 8             about 43,000    32,096 (34,790 placed)
=================================== =============== ===========================

LANES is 16. The design is about 12,000 cells below the plan's 50,000. Routed,
it has 40,710 cells without fill and taps, below the corrected plan of 42,000
to 45,000, because the tree, hold and repair cells came to about 2,800
instead of 8,000. The SRAMs, clocked ahead of their registers, needed few
hold buffers of their own.

At LANES = 8 the lane arithmetic halves, but the pipeline still holds whole
words, so the combiner drops by only about 3,200 cells. The design has about
7,400 flops (7,437 in the synthesized netlist at LANES = 16).

RTL freeze
----------

The RTL is frozen from the commit that declares it in the README. The last
changes before it came from the first power report (the gates of the SRAM
input stage and the beat buffers, and the detector's gate) and from a
sign-off run whose RTL reading could not map the gated buffers. At the freeze
the routed layout passed the whole sign-off (run F4), coverage stood at 99.6%
of lines and 99.0% of branches, and the power ratios were 10.0% and 35.8%.
Later RTL changes need a reason from a report, a review or a failing test,
given in the commit message. Coverage runs in CI from the freeze on.

Two changes have been made since. The address generator takes the next plan
in the cycle that ends an occasion (commit 8da1a34). A trace of the workload
run showed it idle for a cycle between back-to-back occasions, which cost a
port cycle each time. Release 1.1 adds a clock gate in front of each SRAM, for
the power goal of 58 mW (see the clock gates). Neither changes what the ports
or registers show, and the outline, pins and SRAM places of release 1.0 did
not move. Release 1.2 changes the AHB registers and the ERR count for
register revision 0x02 (below), and is made in metal on release 1.1's
layout.

Release 1.7 mends CFGST, whose bit of a changed carrier read 0 before the
compute side held the copy, so a threshold write could miss the next header.
``pbd_ahb_regs`` keeps the carrier marked until the copy is taken, with the
manager's ``accept`` as a fifth crossing level (see the configuration
crossing). ID stays 0x02, and CFGST is the only change at the ports and
registers. Its register unit bench test fails on the RTL before the mend.
The change needs new base layers, so from release 1.7 every macro, the
1.125 GHz grade included, is routed by the full flow from this RTL.

Revision 0x02
-------------

Release 1.2 is revision 0x02 of the registers, made as a metal-only change
of release 1.1. Its behaviour at the ports is in the interface ("Revisions").
The RTL carries the change as small edits.

* ``pbd_ahb_regs``: the ID field [7:0] is 0x02, and the error response is
  taken for ``address_phase & (~legal | (ahb_hwrite & read_only))``, where
  ``read_only`` decodes ID, CFGST and OCC to ERR. A write to a read-only
  register already has no effect, because no register decodes it, so the
  write path is unchanged.
* ``pbd_ahb_regs``: the response flops lose their reset (``ahb_hresp``
  keeps it on its hold term only). With the one-flop retimed fabric reset,
  a transfer sampled at the first edge after release was performed but its
  ERROR was lost (DR-28). The bus is idle in reset, so ``ahb_hreadyout``
  is high there.
* ``pbd_hyp_mgr``: ``increment_err`` adds the invalid-descriptor term and
  ``len_error`` only, and the stray-status term is gone. A status that finds
  no slot outstanding is still accepted and dropped.

The base layers of release 1.1 stay as they are, so the change is made on
its routed layout with spare cells. Releases 1.2 to 1.6 ship that layout.

ECO plan
~~~~~~~~

The start is the routed layout of release 1.1 (commit 2d0adf8), rebuilt by
``make eco`` from that commit and held to the digest of its routed DEF. The
stage and the patch stay in ``eco/`` and run from release 1.6's commit
(aa5277e), whose Makefile still has them. The
patch ``eco/rev02.tcl`` finds the cones by their registers and nets, and
each new gate is the free spare of its kind nearest to the pins that it
joins, in the region where its logic lives.

================ ======================================= =====================
Item             Netlist change                          Spares (region)
================ ======================================= =====================
ERROR on a       R = NAND2(NOR2(ID, CFGST), not          NOR2, NAND2, AO22
read-only write  counters), E' = AO22(W, R, E, E)        (AHB registers)
                 where E is the error term that feeds
                 ``ahb_hreadyout`` and ``ahb_hresp``
                 and W the data input of
                 ``write_pending``. Both loads of E
                 move to E'.
ERROR at the     the reset input of the NAND2 in front   none
first edge       of ``ahb_hreadyout`` and of the
after release    error term of ``ahb_hresp``'s AO32
                 move to E'
ID[7:0] = 0x02   ``D0' = AO22(D0, not ID, 0, 0)``,       AO22, AO22 (AHB
                 ``D1' = AO22(D0, ID, D1, D1)``, where   registers)
                 Dn is the data input of
                 ``ahb_hrdata[n]``, which already holds
                 the read qualifier
ERR without      the full adder that sums the three      tie-low net of a
stray statuses   error terms (in true polarity) gets     spare group (manager
                 its stray input tied low                and address
                                                         generator)
================ ======================================= =====================

ID, CFGST and "not counters" are the decodes of ``ahb_haddr[11:2]`` that the
read multiplexer and the address check already use. An AO22 with both B
inputs on one net is an AO21, so no tie-high cell is needed. A constant low
comes from the tie-low nets that hold the spare groups' inputs, which have
room as soon as a spare leaves them.

The stray term's own fan-out-free cone (an AND3, an inverter and an OA331)
then drives nothing. Those cells stay in place with their inputs tied low and
their outputs open, since a metal change removes no cell. Gates of the cone
that also feed the status handling keep their connections.

Only the nets whose pins change are rerouted, by incremental global and
detailed routing, and no cell is added, moved, resized or removed, fill
included. The final stage (extraction, GDS and views) is the full flow's.
The sign-off configuration keeps ports, base layers, clock tree, pins, pin
order and outline of the 1.1 layout under ``[frozen]``, compares the
netlist with the resynthesized RTL and with the RTL, and runs the bench on
the patched netlist.

1.25 GHz grade
--------------

The 1.25 GHz grade is a second hard macro of the same block, for a chip whose
baseband runs at 1.25 GHz. It is built from the same RTL, so the function,
every latency in cycles and the throughput per cycle are those of the
1.125 GHz grade. The outline, pins, pin order, supply pins and SRAM places are
those of release 1.0, and the abstract (LEF) is the same, so that the chip can
take either macro. The spare-cell plan and the cell limits are also shared.
The grade is closed by the threshold-voltage mix, sizing, placement and the
clock tree, and not by changes to the RTL.

Only the compute clock changes. ``clk`` has an 800 ps period at SS (0.63 V,
100 C), with hold checked at FF, and keeps the 27 ps setup and 8 ps hold
uncertainty and the 5% derate. ``ahb_hclk`` at 4.0 ns with its 2.0 ns
AHB budgets and the 10 ns shift mode are unchanged. The south-edge budgets keep
their share of the period (see the ports below), and the crossings and
asynchronous inputs are bounded by one compute period.

Both grades read one constraints file. A table in it gives the compute period
and the four south-edge budgets of each grade, and the variable ``PBD_GRADE``
(1125 or 1250) selects the row. Each grade is a full flow from the RTL as it
stands, with a build folder and sign-off limits of its own. The floorplan, pin, power grid, clock tree and spare-cell
scripts are the same for both grades.

Register stages at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~~~

The arithmetic is that of "Register stages" with the 800 ps period. The SLVT
row takes SDFHx1 from the SS Liberty at the same point as the other two rows.
Its clock to QN is 62.7 ps rising and 60.4 ps falling at a 40 ps clock slew and
3 fF (62 ps as the mean). Its setup for a rising D at a 30 ps data slew against
the 40 ps clock slew is 18 ps, the larger of the two conditions with SE low.
Read the same way, the RVT and LVT cells give the 105 and 30 ps and the 78 and
23 ps of the 1.125 GHz table.

========================= ============================================ ========
Path                      Arithmetic                                   Left
========================= ============================================ ========
flop to flop, RVT         (800 - 27 - 30) / 1.05 - 105                 603 ps
flop to flop, LVT         (800 - 27 - 23) / 1.05 - 78                  636 ps
flop to flop, SLVT        (800 - 27 - 18) / 1.05 - 62                  657 ps
========================= ============================================ ========

A stage with RVT flops has about 600 ps of logic and wire, 85 ps less than at
1.125 GHz.

On an unchanged layout every setup slack of a register stage falls by exactly
the 89 ps taken from the period. The endpoint record by class is that of run
F7 on the release 1.0 layout (record "Closure after the hand-off review",
section "Worst endpoints and the SRAM loop"):

=============================== ============ ============
Class                           setup, F7    at 800 ps
=============================== ============ ============
lanes and combiner              33.3 ps      -55.7 ps
detector                        48.5 ps      -40.5 ps
manager and address arithmetic  80.5 ps      -8.5 ps
read-out                        176.7 ps     87.7 ps
scan chains                     428.3 ps     339.3 ps
=============================== ============ ============

The worst path of F7 is the weighting of a lane, six full adders in series with
the rounding after them. Its logic and wire take 686.9 ps with the derate
(from 410.3 to 1097.2 ps in the report), or 654 ps without it, against the
603 ps that is left at 800 ps. Release 1.1, whose repair keeps a 40 ps setup
margin, came out at +59.2 ps (run F11), so on that layout no stage would miss
by more than 30 ps. The lane stage, the detector's energy compare and the
manager's arithmetic are the three classes to close.

The flavours differ at SS as below, read from the SS Liberty at a 40 ps input
slew and 5.76 fF, each delay the mean of rise and fall.

=========== ========== ======== ======== ======== ======== =========
Cell        Arc        RVT      LVT      SLVT     LVT /    SLVT /
                                                  RVT      RVT
=========== ========== ======== ======== ======== ======== =========
INVx2       A to Y     33.8 ps  27.0 ps  22.1 ps  0.80     0.65
NAND2x1     A to Y     51.5 ps  40.3 ps  33.1 ps  0.78     0.64
FAx1        A to SN    166.5 ps 123.5 ps 98.7 ps  0.74     0.59
MAJx2       A to Y     61.4 ps  47.4 ps  39.0 ps  0.77     0.64
=========== ========== ======== ======== ======== ======== =========

LVT takes a fifth to a quarter off the RVT delay, and SLVT about a fifth off
the LVT delay. The lane stage must gain 56 ps, about 8% of its logic, which
a lower flavour on part of its full adders can give. Balancing the gated
clock branches of the lane band, which the closure record puts at about 20 ps,
comes on top.

SRAM paths at 800 ps
~~~~~~~~~~~~~~~~~~~~

The two rows of "SRAM paths" are recomputed at 800 ps with the same
typical-only figures, the 10% derate and the one-buffer lead of 70 ps at SS,
so they are estimates as well.

============================== ============================================ ========
Path                           Arithmetic                                   Left
============================== ============================================ ========
read data to lane band (T+1)   (800 + 70 - 27 - 30) / 1.05 - 240            534 ps
macro-side register to macro   (800 - 70 - 27 - 55) / 1.05 - 105            512 ps
============================== ============================================ ========

SRAM class margin
~~~~~~~~~~~~~~~~~

The ``fakeram_256x64`` model has one corner (TT, 0.7 V, 25 C). Its access
(``clk`` to ``rd_out``) is 218 ps and its setup (``addr_in``, ``ce_in``,
``we_in`` and the write data) 50 ps, the same at every point of their tables.
A macro at SS would be slower by about the ratio that the kit's standard
cells show between SS and TT, and each SRAM class keeps that difference as
setup margin at SS.

The ratio is taken from four RVT cells, each driving 5.76 fF with an input
slew equal to its own output slew at that corner, as in a chain of like cells.
The flop is read at a 40 ps clock slew at both corners, because the clock tree
holds its slew. Each delay is the mean of rise and fall, interpolated in the
SS and TT Liberty files.

=========== ========== ========= ========= ========= ========= =======
Cell        Arc        SS input  SS delay  TT input  TT delay  SS / TT
                       slew                slew
=========== ========== ========= ========= ========= ========= =======
INVx2       A to Y     42.5 ps   34.6 ps   27.3 ps   21.8 ps   1.58
NAND2x1     A to Y     83.7 ps   65.1 ps   53.4 ps   40.9 ps   1.59
BUFx4       A to Y     29.4 ps   51.2 ps   18.9 ps   33.6 ps   1.52
DFFHQNx1    CLK to QN  40 ps     122.0 ps  40 ps     82.7 ps   1.48
mean                                                           1.54
=========== ========== ========= ========= ========= ========= =======

At a fixed 40 ps input slew at both corners the same cells give 1.30 to 1.48
(mean 1.38). That reading leaves out the larger slews at SS, so it is not
used.

The margin is (1.54 - 1) x (218 + 50) = 145 ps, which the grade takes as
150 ps of setup at SS in every SRAM class. The 10% derate stays on the
model's access as in "SRAM paths", and the margin covers the corner beyond
it. If the difference were derated too, a read path, which holds the access
only, would need 1.1 x 0.54 x 218 = 130 ps. An input path holds the setup
only, which the timer checks at 50 ps without the derate, so it would need
1.1 x 1.54 x 50 - 50 = 35 ps. Both lie within 150 ps. The endpoint report
fails when an SRAM class keeps less than the grade's margin.

The SRAM classes of release 1.1 (run F11, record "Release 1.1: SRAM clock
gates and spare cells", section "Before and after") would keep these
estimates at 800 ps:

=============================== ============ ============
Class                           setup, F11   at 800 ps
=============================== ============ ============
SRAM read                       450.6 ps     361.6 ps
lane to SRAM write              389.1 ps     300.1 ps
SRAM address and control        319.0 ps     230.0 ps
=============================== ============ ============

The 1.125 GHz grade keeps its 300 ps. That figure was set with release 1.1
(same record, section "Layout runs"), before this derivation, and a target is
not relaxed afterwards. Its layout keeps 319 ps or more in every class. At
800 ps the address and control class would keep about 230 ps, so the faster
grade needs the derived figure.

Ports at 800 ps
~~~~~~~~~~~~~~~

The arithmetic of "Ports" is applied with the 800 ps period and the outside
delays of this grade.

============================================== ========== ============ ==========
Ports                                          Clock      Outside      Left
============================================== ========== ============ ==========
``dmrs_`` inputs                               clk        360 ps       365 ps
``llr_`` inputs                                clk        320 ps       403 ps
``dec_ready``, ``dst_`` inputs                 clk        400 ps       327 ps
``dec_`` outputs, ``ready`` outputs            clk        360 ps       288 ps
``ahb_`` inputs                                ahb_hclk   2.0 ns       1,850 ps
``ahb_`` outputs                               ahb_hclk   2.0 ns       1,774 ps
``scan_in[6:0]``, func                         clk        400 ps       327 ps
``scan_out[6:0]``, func                        clk        400 ps       250 ps
``scan_in[7]``, ``scan_out[7]``, func          ahb_hclk   2.0 ns       1,850 ps,
                                                                       1,774 ps
scan inputs and outputs, shift (10 ns)         both       4.0 ns       5,660 ps,
                                                                       5,584 ps
``scan_en``, shift (10 ns)                     both       4.0 ns       5,660 ps
============================================== ========== ============ ==========

A port's setup slack changes by its budget cut less the 89 ps, if the layout
stays as it is. Applied to the worst port slacks of run F14 (integration
notes, "Port timing"), that gives the estimates below. F14 gives one figure
for all outputs, and the south outputs' change is the larger.

=============================== ========== ========== ==========
Ports                           F14        change     at 800 ps
=============================== ========== ========== ==========
``dmrs_`` inputs                56 ps      -49 ps     7 ps
``llr_`` inputs                 140 ps     -53 ps     87 ps
``dec_ready``                   61 ps      -45 ps     16 ps
``dst_`` inputs                 176 ps     -45 ps     131 ps
``scan_`` inputs, func          152 ps     -44.5 ps   108 ps
outputs                         214 ps     -49 ps     165 ps
``ahb_`` inputs                 1,114 ps   0          1,114 ps
=============================== ========== ========== ==========

The ``dmrs_`` inputs and ``dec_ready`` are tight. The logic between the
south inputs and their first registers may take SLVT (see the
threshold-voltage plan), while the port registers keep the flavours of their
unit, and the port registers may be placed closer to their pins. Port registers must stay
within 30 ps of the mean clock arrival, as at 1.125 GHz, which is below 5% of
the period (40 ps).

In the flow's own mode, the multicycle of seven compute periods leaves
``scan_en`` 5,600 - 400 = 5,200 ps after its budget. That is still no looser
than the 6,000 ps that the shift mode allows.

Crossings at 800 ps
~~~~~~~~~~~~~~~~~~~

The synchronizer inputs, the holding-register paths and the two reset ports
are bounded at 800 ps. Counted like a register stage, with the setup
uncertainty and an RVT flop, the bound leaves the same 603 ps as an RVT stage.
In run F7 the worst crossings kept 652.9 ps (to ``clk``) and 681.0 ps (to
``ahb_hclk``) against 889 ps, so they use less than 240 ps and would keep
about 564 and 592 ps. The bound stays shorter than two receiving-clock cycles
(1,600 ps for ``clk`` and 8,000 ps for ``ahb_hclk``), so the reasoning of
"Crossings" holds as it stands.

SRAM clock lead and input hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.125 GHz tree feeds the gate of each SRAM high enough that the SRAM leads its
own registers by 25 ps or more at FF (see the clock trees). On the release 1.1
layout the leads are 40 to 85 ps at FF (integration notes, "Clocks"), and
about twice that at SS. The grade keeps the same rule.

On the setup side the lead is taken from the register-to-SRAM paths at SS.
The clock report gives each SRAM's lead at the slowest scene beside the
early one. In run G5 the late lead is 2.3 to 2.6 times the early lead, from
111.2 ps at 42.3 ps (bank 3 hi) to 186.1 ps at 79.8 ps (bank 2 hi), not twice
it as first assumed (DR-35). With the largest late lead the second row of the
SRAM table becomes (800 - 186 - 27 - 55) / 1.05 - 105 = 402 ps. The address
and control class, whose worst pin is at bank 2 hi, keeps 239.0 ps against
the 150 ps margin. The lead therefore fits the shorter period, and it may
grow by about 89 ps at SS, or about 35 ps at FF, before that class reaches
the margin.

Hold at FF does not depend on the period, but it falls when faster cells sit
in front of the macros. The inputs must stay 58 ps after the macro's clock
(see "SRAM paths"). At the rule's least lead of 25 ps (24 ps with the early
derate) and 5 ps of wire, the margin depends on the flavour of the macro-side
register. Its clock to QN is read from SDFHx1 at FF, at a 20 ps clock slew and
1.44 fF, the point where RVT gives the 42 ps used in "SRAM paths".

============ ============ =========== =========================== =========
Register     Clock to QN  With derate Arithmetic                  Margin
============ ============ =========== =========================== =========
RVT          41.7 ps      40 ps       24 + 40 + 5 - 58            11 ps
LVT          33.5 ps      32 ps       24 + 32 + 5 - 58            3 ps
SLVT         28.5 ps      27 ps       24 + 27 + 5 - 58            -2 ps
============ ============ =========== =========================== =========

On the release 1.1 layout, whose least lead is 40 ps, write hold is 28.9 ps
(F11). LVT registers would leave about 21 ps there and SLVT about 16 ps. No
hold buffer may sit on an SRAM input, so the grade keeps the macro-side
registers, and the cells between them and the SRAM pins, at RVT. Their paths
keep the setup margin shown above, so they gain nothing from a faster flavour.
To keep the RVT margin, an LVT or SLVT register there would need a lead of
about 34 or 39 ps at FF, which the SS side would pay about twice.

Elsewhere, hold at FF is repaired with buffers as before. The tightest hold
classes of F7 (ports 7.3 ps, scan chains 9.2 ps) will need more of them where
a lower flavour shortens a path.

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

Dynamic power scales with the clock, by 889 / 800 = 1.111. The standard-cell
leakage at TT is small enough to scale with it. At TT the cells read above leak
8.5 nW (NAND2x1) to 26.4 nW (SDFHx1) as SLVT, and 0.85 to 2.6 nW as LVT. Taking
the largest of these for every cell, the 1,485 SLVT cells of the 1.2 layout
(3.6% of 41,323) and the rest leak about 1,485 x 26.4 nW + 39,838 x 2.6 nW =
0.14 mW. The power of run W6 (record "Three-workload power", section "Results")
then scales as below. The SRAM leakage of 1.031 mW does not scale. These are
estimates.

=============================== ============ ============ ==========
Figure (TT, routed)             W6, 889 ps   800 ps       share
=============================== ============ ============ ==========
cells, full load                14.923 mW    16.583 mW
cells, one carrier              5.244 mW     5.827 mW     35.1%
cells, idle                     1.378 mW     1.531 mW     9.2%
SRAMs, full load                16.663 mW    18.402 mW
=============================== ============ ============ ==========

The ratios do not move with the clock, and only added leakage moves them. At
the SLVT limit, 11,570 of 41,323 cells, with all other cells LVT, the leakage
would be about 11,570 x 26.4 nW + 29,753 x 2.6 nW = 0.38 mW. Idle would then
be 11.3% of full load and one carrier 36.6%. Idle reaches 15% only with
1.12 mW of added leakage, and one carrier 40% with 1.34 mW.

The sign-off command read 54.211 mW on the workload run of release 1.1 (run
F11). Of that, 24 mW are the 3 mW per SRAM that the limits add (same record,
section "Not checked"). The other 30.211 mW, less the SRAMs' 1.031 mW of
leakage, scale with the clock: 29.180 x 889 / 800 + 1.031 = 33.46 mW. With 8 x
3.4 mW = 27.2 mW for the SRAMs the workload run comes to 60.7 mW, or 61.0 mW
with the leakage estimate above, against 64 mW. The 3 mW left must also cover
what upsizing adds, which is not estimated here.

The power window stays at 2 to 10 us of each simulation, which is 10,000
cycles at 800 ps. Full load streams steadily from about 1 to 11 us at 889 ps,
so at 800 ps its steady part ends near 9.9 us, at the end of the window. The
window must be checked to lie inside the steady part.

The static drop is recomputed as in "Power grid", with the grid's own cell
estimate of 25 mW scaled to 27.8 mW. The scaled W6 figure of 16.6 mW lies
well below it.

* SRAMs: 8 x 3.4 mW = 27.2 mW, or 4.9 mA per macro at 0.7 V.
* Current per rail: (27.2 + 27.8) mW / 0.7 V = 79 mA, against 70 mA.
* Cell current density: 27.8 mW / 0.7 V / 11,641 um2 = 3.4 uA/um2, so a
  rail carries j = 1.84 uA per um.
* M1 rails: p <= sqrt(8 x 7 mV / (1.84 uA/um x 70 ohm/um)) = 21 um at
  average density and 15 um in the lane band. At the 10.8 um strap pitch the
  rail drop is 1.84 uA/um x 70 ohm/um x 10.8^2 / 8 = 1.9 mV, or 3.8 mV in the
  lane band.
* M5 straps: 3.4 uA/um2 x 10.8 x 10.8 um = 0.40 mA, with a worst drop of
  0.40 mA x 42 ohm / 8 = 2.1 mV, or 4.2 mV in the lane band.
* Measured drop: the 11.8 mV (1.7%) of run F11, scaled by 3.4 / 3, the larger
  of the two current ratios, gives about 13.4 mV (1.9%) against 21 mV.

The existing pitches therefore hold, and M8 and M9 stay on the supply pins
of release 1.0. The drop inside the block is estimated higher than at
1.125 GHz, so the share left to the parent (integration notes, "Power") is
smaller with this grade.

Threshold-voltage plan
~~~~~~~~~~~~~~~~~~~~~~

The first run at 800 ps (run G1) took the flow of the 1.125 GHz grade as it
stood, with only the grade's row of the constraints table. Repair chose the
flavours by slack alone. The sign-off command passed its setup at SS with
+56.9 ps and its hold at FF with +9.4 ps, and 6.7% of the cells were SLVT.
Its endpoint report gives these worst setup slacks at SS:

=============================== ============ ==========================================
Class                           G1 setup     Worst endpoint
=============================== ============ ==========================================
lanes and combiner              50.9 ps      ``floor_q`` of a lane (weighting adders)
ports, inputs                   55.6 ps      DMRS input skid of the detector
``dec_ready`` to the read-out   56.9 ps      enable of the read-out's skid clock gate
manager and address arithmetic  60.3 ps
detector                        61.0 ps
read-out                        165.5 ps
ports, outputs                  167.8 ps     ``scan_out[4]``
SRAM address and control        237.8 ps     (estimate)
lane to SRAM write              310.2 ps     (estimate)
SRAM read                       381.6 ps     (estimate)
crossings                       520.9 ps     800 ps bound
AHB registers                   3,238.6 ps   4 ns period
=============================== ============ ==========================================

The rule follows from that table. SLVT is kept to the three register classes
within about 60 ps of the period and to the logic behind the south inputs,
whose budgets leave the least. The SRAM interface stays RVT for the input
hold shown above. Every other class kept more than 130 ps with RVT and LVT
alone in the layouts that followed.

=============================== ============= =========================================
Class                           Flavours      Reason
=============================== ============= =========================================
south inputs                    RVT LVT SLVT  DMRS input and ``dec_ready``, 52 to 57 ps
lanes and combiner              RVT LVT SLVT  worst stage of the block
manager and address arithmetic  RVT LVT SLVT  within 67 ps of the period
detector                        RVT LVT SLVT  within 61 ps of the period
SRAM interface                  RVT           input hold without hold buffers
read-out, AHB registers         RVT LVT       130 ps or more of setup
resets and synchronizers        RVT LVT       800 ps bound, 510 ps or more left
ports (logic to output ports)   RVT LVT       165 ps or more of setup
scan                            RVT LVT       shift at 10 ns
clock tree                      RVT LVT       insertion delay and skew as planned
spare cells                     RVT LVT       flavours of the spare plan
=============================== ============= =========================================

A register takes the class of its unit, and the macro-side registers
(``u_combiner.u_slot_mem``) and their clock gates form the SRAM interface.
Every other clock gate and every clock buffer is the clock tree. The logic
from the south data inputs (``dmrs_``, ``llr_``, ``dst_`` and ``dec_ready``)
to their first registers is the south inputs class. Any other logic cell
takes the classes of the register, SRAM and output-port inputs that it
reaches, and the first of them in the order of the table, with the SRAM
interface ahead of all. The logic ahead of a macro-side register counts with
the lanes and combiner, because it holds the combiner's result. Cells that
reach only scan inputs or scan enables are scan.

The flow applies the rule twice. After the clock tree it is applied ahead of
the repair, so that repair works on the flavours that the layout keeps.
After the repair that follows global routing, the cells that repair moved
out of their class's flavours go to the fastest flavour allowed, on the same
footprint, so the global routes stand. No repair follows, so the stage stops
if the setup slack is then negative. The floorplan check holds every layout
that the flow routes to the rule and reports the flavours by class.

The runs that set the rule (record "Release 1.3", section "Closure by
class"):

* G2 applied the rule after the last repair only. It moved 73 cells, and the
  path from ``dec_ready`` to the read-out's skid gate fell from +56.9 to
  +37.2 ps, because its cells fed read-out registers (DR-31).
* G3 added the south inputs class, and that path came back. The worst setup
  slack of the block was +51.8 ps again, in a lane.
* G5 applied the rule after the clock tree as well (DR-32) and put the SRAM
  interface's own gates in its class (DR-33). 13 cells moved after the tree
  and 95 after global routing, which left the flow's estimate at +42.8 ps.
  The SLVT share is 6.4% (2,680 of 41,584 cells).

A change of flavour keeps the area of a cell, but upsizing does not. The
floorplan check accepts a starting utilization of at most 55% of the frozen
core, 10,968 um2 of cells and macros, and this RTL's netlist stands at 53.12%
(10,593 um2). Synthesis at 800 ps may therefore add about 375 um2, 7.5% of
the cell area, before the outline would have to be planned again. It added
5 um2: the netlist at 800 ps stands at 53.15% (10,598 um2, 35,314 cells).

Area-reduced derivative
-----------------------

The derivative is a third hard macro of the same block, for a chip whose
floor plan leaves it at most 18,500 um2 instead of 21,473 um2. It runs at
1.125 GHz under the 1.125 GHz grade's constraints and limits, with the die
area as the one limit that changes. It is built from the same RTL, so the
function, every latency in cycles and the throughput are those of the grades.
Its pins have the same names, edges and order, and its abstract is its own.
The two grades' layouts do not change.

The flow takes the derivative as an outline beside the grade. A table
(``flow/outlines.txt``) gives the die and core boxes and the starting
utilization of each outline, and ``OUTLINE=compact`` selects the
derivative's row, as ``GRADE`` selects the period. The floorplan, macro, pin,
power grid, clock tree and spare-cell scripts find their objects by query
and are shared by all three layouts, and the constraints are the 1.125 GHz
grade's row of the constraints table.

Outline
~~~~~~~

The outline keeps the grades' shape and margins: a 3:2 die with the long side
south, 3.24 um west, 3.263 um east, 2.16 um south and 2.199 um north of the
core. The SRAM row sets the least width.

* SRAM row: 4 x (2 x 16.72 + 5) + 2 x 2 um of end halo = 157.76 um.
* Least core at 3:2: 157.76 x 105.17 um (16,592 um2), a die of
  164.26 x 109.53 um (17,991 um2) and a starting utilization of 63.7%.
* Largest core within 18,500 um2: the die is 1.5 h wide and h high, with
  h = 4.359 um + the core height, so (1.5 h) x h <= 18,500 gives h <= 111.05
  um and a core of at most 106.69 um high and 160.08 um wide.
* Core: rounded inward to 395 rows of 0.27 um (106.65 um) and 2,963 sites of
  0.054 um (160.002 um), from (3.24, 2.16) to (163.242, 108.81) um, 17,064 um2.
* Die: 166.505 x 111.009 um, 18,483.6 um2, 2,989 um2 (13.9%) below the
  grades. The ratio is 1.49992.
* Starting utilization: the frozen netlist's 10,574 um2 of cells and macros
  in that core is 61.97%, against 53.03% in the grades' core. This RTL's
  netlist at 1.125 GHz reads 62.07% (10,592 um2).

The floorplan check takes 62% +/- 1.5 as the derivative's band. The upper
end, 63.5% or 10,836 um2, leaves 244 um2 (5%) of cell growth, which with
scan, the trees, repair and the spare cells would bring the cell band to
about 64% density. The placed utilization must lie between 62% and 70%. The
first layout (run C1) placed 68.6% with the band at 60.9%, the densest band
routed in this block, and nothing denser is accepted without a new plan.
The grades keep 53% +/- 2 and a placed limit of 70%. Each outline's band and
limit stand in the outline table.

The row leaves 2.24 um of the core width, 1.12 um at each end beyond the
halos, so a 3:2 outline smaller than about 18,000 um2 would need the SRAMs in
two rows per half, which the floorplan script refuses.

Cell band
~~~~~~~~~

The SRAM row and its south halo take the top 44.1 um of the core, as in the
grades, and the rows below are the cell band.

=============================== ============ ============ ==========
Figure                          Grades       Derivative   Ratio
=============================== ============ ============ ==========
band (row area)                 12,282 um2   9,979 um2    0.81
band height                     71.0 um      62.4 um      0.88
band width                      172.96 um    160.00 um    0.93
cells at the start              4,955 um2    4,955 um2
density at the start            40.3%        49.7%
cells as routed                 6,144 um2    6,106 um2
density as routed (G6, C2)      50.0%        61.2%
=============================== ============ ============ ==========

Scan, the clock trees, repair and the spare cells added about 1,190 um2 in
the grades' layouts, and the same netlist adds about the same here. The band
then stands at about 61%, which the grades never reached: run G6 of the
1.25 GHz grade routed at 50%. The placer's target density (PLACE_DENSITY,
0.62) is then only just above the band's average, so it spreads cells nearly
evenly and cannot pack the lanes tighter to make room elsewhere.

Pins
~~~~

The pin script spreads the same pins in the same order over the shorter
edges.

* South: 405 pins on the M5 tracks of the core width less 1 um at each end,
  158.0 um. Neighbours are 8 or 9 tracks of 0.048 um apart (0.384 or
  0.432 um), against 9 in most gaps of the grades.
* West: 108 pins on M4 from 1 um above the core's south edge to 4 um below
  the SRAM row, 59.65 um, 0.528 or 0.576 um apart (about 0.64 um in the
  grades).
* Supply: the eight VDD and eight VSS M9 stripes of the grid, at the same
  places as in the grades, since the M9 pitch and offset count from the core's
  west edge and the eighth pair still fits.

Timing
~~~~~~

Every budget of the 1.125 GHz grade holds unchanged (see "Timing budgets"),
and the SRAM class margin stays 300 ps at SS. The band is 8.6 um lower and
13 um narrower than the grades', so the lanes and the combiner lie no further
from the SRAM row. That alone does not hold the SRAM address and control
paths, whose registers the timing-driven placer puts near the address
generator. In the first layout (run C1) the address, enable and write-enable
registers of the lo macros of banks 0 and 1 sat 65 to 66 um east of their
pins, and that class kept 265.3 ps against the 300 ps margin (DR-37).

In the compact outline the flow therefore moves each SRAM's ten address and
control registers, with the inverters between them and its pins, to the foot
of the SRAM's pin channel after global placement, before legalization
(``flow/sram_guides.tcl``, switched on by the outline table). Their inputs
come from full register stages of the combiner and the manager, which have
the whole period. Run C2 kept 321.1 ps in that class. The write data
registers stay where the placer puts them, and the write class kept 364.0 ps.
The grades keep their placement, because their layouts do not change.

The SRAM clock gates keep their place in the first row below each macro, so
the SRAM clock lead and the input hold at FF are planned as in "Clock trees"
and "SRAM paths".

The threshold-voltage rule by class of the 1.25 GHz grade is applied to the
derivative as to the 1.25 GHz grade, after the clock tree and after global
routing, and the floorplan check holds the routed layout to it. The 28% SLVT
limit is unchanged.

Power grid and drop
~~~~~~~~~~~~~~~~~~~

The grid keeps its layers, widths and pitches. The narrower and lower core
has one pair fewer on M5, M6 and M8, and the same eight pairs on M7 and M9.
With the grades' M7 offset of 8 um the eighth M7 pair would end outside the
core with only its VSS strap, and the VDD straps over bank 3 hi would reach
the mesh through one strap (19.3 mV, 2.76%, in run C1, DR-38). The M7 pairs
therefore move west by the shortfall and 0.2 um where the last pair would
not fit, to 7.214 um in the compact outline, and stay at 8 um in the grades.
The floorplan check requires as many VDD as VSS stripes on M5 to M9.

A core M5 strap pair can fall into an SRAM pin channel, depending on where the
channels lie against the 10.8 um pitch. Pair 2's channel holds one, which
leaves 96 of its 104 M5 tracks to the pins (pair 1's in the grades).

The cells' current is that of the 1.125 GHz grade in 81% of the band area.

* Cell current density: 25 mW / 0.7 V / 9,979 um2 = 3.6 uA/um2, so a rail
  carries j = 1.93 uA per um.
* M1 rails at the 10.8 um strap pitch: 1.93 uA/um x 70 ohm/um x 10.8^2 / 8 =
  2.0 mV, or 3.9 mV in the lane band, against 7 mV.
* M5 straps: 3.6 uA/um2 x 10.8 x 10.8 um = 0.42 mA, with a worst drop of
  0.42 mA x 42 ohm / 8 = 2.2 mV, or 4.4 mV in the lane band.
* The SRAM grid is unchanged, and the SRAMs' 3 mW each do not depend on the
  outline.
* Measured drop of the 1.125 GHz layout: 11.8 mV (1.7%). Scaled by the band
  area ratio, 1 / 0.81, it gives about 14.6 mV (2.1%) against 21 mV.
* Run C2, with both nets' M7 straps, measured 12.6 mV (1.80%) on VDD and
  12.1 mV (1.72%) on VSS.

Power follows the cells and their wires. Run C2 routed 307,562 um at global
route, against 304,243 um for the 1.125 GHz layout, since the SRAM control
registers' inputs now cross the band. The sign-off command read 54.35 mW on
the workload run, against 54.21 mW for the 1.125 GHz grade and the limit of
58 mW. The ratios at idle and with one carrier come from the power runs of
the release record.

Spare cells
~~~~~~~~~~~

The plan of "Spare cells" holds: 20 groups, 420 cells, each region's groups
at the medians of its registers. In the denser band legalization may move a
group further from its median, so the spare check takes each group's median
as the spare script does and holds every cell of the group within 8 um of it
(DR-40). The layouts keep 1.4 to 2.2 um.

Derivative with 256x128 SRAMs
-----------------------------

The derivative is a fourth hard macro of the same block, for a chip whose
memory list holds the kit's 256x128 SRAM (``fakeram_256x128``) in place of the
256x64. Each bank is one 128-bit macro instead of a lo and a hi 64-bit macro,
so four SRAMs hold the same 131,072 bits. It runs at 1.125 GHz in the 1.125 GHz
grade's slot: the same outline, pins, supply pins and abstract, and the
1.125 GHz grade's constraints and limits, with 6.0 mW for each active SRAM in
the static drop. The function, every latency in cycles and the throughput are
those of the grades, and the three released layouts do not change.

The memory is a setting of the slot memory. ``PBD_SRAM_WIDTH=128``, the one
define of the derivative's design description, makes each bank one
``pbd_sram_256x128`` wrapper with its own macro-side registers and one clock
gate for the macro. Without the define the slot memory builds two
``pbd_sram_256x64`` wrappers a bank and synthesizes to the same netlist as
before. The flow takes the setting as ``MEMORY=256x128`` beside ``GRADE`` and
``OUTLINE``. The memory table (``flow/memories.txt``) gives the master, the
number of macros, their arrangement and orientation, and whether the SRAM
control registers are guided to their pins.

Macro
~~~~~

The 256x128 macro is 16.72 x 84.0 um (1,404.5 um2), twice as tall as the
256x64, and four of them take the same 5,618 um2. All pins are on one long
edge, on M4, at a pitch of 0.288 um:

================== ========================= ======
Group              Along the pin edge (R0)   Pins
================== ========================= ======
read data          0.05 to 36.6 um           128
write data         39.2 to 75.8 um           128
address, ce, we    78.4 to 83.3 um           10
clock              83.6 um                   1
================== ========================= ======

That is 267 signal pins a macro, against 139 for the 256x64, over twice the
edge. The macro obstructs M1 to M4, so M5 to M7 pass over it. The four
macros have 552 input pins, against 592 for the eight 256x64 macros.

Placement of the macros
~~~~~~~~~~~~~~~~~~~~~~~

The core is 172.96 x 115.29 um, as in the grades. An 84 um macro leaves
115.29 - 84 - 2 = 29.3 um below it, which is too little for a band under one
row: 173 x 29 um is about 5,000 um2, against the 6,100 um2 of cells that the
grades route. Two macros stacked do not fit in the core height at all, and
lying on their side (R90) would put the M4 pins on a horizontal edge, where
M4 runs along the edge instead of into it.

The four macros therefore stand upright under the north edge, in bank order
from west to east, each with its pin edge facing a column of cells to its
west, and the last macro at the core's east edge. The columns are equal:
(172.96 - 4 x (16.72 + 2 x 2)) / 4 = 22.5 um each, 86 um tall from the band's
top to the core's top. The pairs of the grades (pin edges facing a common
5 um channel) would bring 534 pins into one channel, 1.7 times its 321
vertical tracks.

Each macro is mirrored about its horizontal axis (MX), so that its address,
enable, write-enable and clock pins sit at its foot, 0.4 to 5.6 um above its
south edge and next to the band:

* The address and control class is the SRAM class with the least slack in
  every released layout (319.0 ps in the 1.125 GHz grade), and its registers
  come from full register stages in the band. At the foot they sit with the
  flow's SRAM guides at the pins, a few um from the combiner's grant logic.
* The clock pin at the foot is about 3 um from the SRAM clock gate in the
  first row below the macro. In the grades the pin is 44 um above that row.
* The read data, which has the most margin of the three classes (450.6 ps in
  the grade), is at the north end, 49 to 86 um above the band. The write data
  lies between.

With the west pin edge, the west edge pins (clocks, resets, scan and AHB,
below y = 71.45 um, as released) enter column 0, which holds the AHB
registers and part of the manager. The pin script keeps their span from the
released abstract whatever the SRAM height.

Channels
~~~~~~~~

Each column carries one macro's 267 pins. A pin is met on M4 from the west
and its wire turns south in the column on M3, M5 or M7.

========================= ================== ==================
Figure                    256x64 pair        256x128 column
========================= ================== ==================
signal pins               278 (two macros)   267 (one macro)
width                     5.0 um             22.5 um
M3 vertical tracks        139                625
M5 vertical tracks        104                469
M7 vertical tracks        78                 351
pins per vertical track   0.87               0.18
========================= ================== ==================

The core grid's M5 straps (10.8 um pitch) take two pairs of each column, 18
of its M5 tracks, and its M7 straps one pair, 20 of its M7 tracks, before the
M3 under the M2 to M5 via stacks is counted. That leaves about 0.19 pins per
free vertical track. The column's M4 tracks run east to west into the
column's cells, 1,750 of them along the pin edge for 267 pins. Only M6 runs
east to west over a macro: in run D1, 311, 461 and 479 nets cross the
middles of banks 0, 1 and 2 on M6, against about 1,200 free M6 tracks over
84 um.

Cell band
~~~~~~~~~

The band is a comb: a south strip 172.96 x 29.3 um under the macros and the
four columns, 12,778 um2 of rows against 12,282 um2 in the grades.

=============================== ============ ============
Figure                          Grades       Derivative
=============================== ============ ============
band (row area)                 12,282 um2   12,778 um2
cells at the start              4,955 um2    4,944 um2
density at the start            40.3%        38.7%
cells at global route (D2)      6,144 um2    6,112 um2
density at global route (D2)    50.0%        47.8%
starting utilization            53.12%       52.97%
placed utilization (D2)         58.8%        58.8%
=============================== ============ ============

The starting utilization is within the grades' band of 53% +/- 2, so the
outline table's row ``full`` serves both. The derivative's netlist has half
the SRAM wrappers, so 12 clock gates fewer and 40 macro-side control
registers fewer, but the same 512 write data registers.

The placer puts the units where their SRAMs and ports are (run D2, median
register places):

* the detector and the address generator in the south strip, under the
  DMRS and LLR pins and under columns 1 and 2;
* the lanes across columns 2 and 3 and the strip below them (x 97 to 147 um,
  y 24 to 104 um), their read registers high in column 2;
* the combiner's pipeline registers in columns 1 and 2, the read-out in
  column 3 west of bank 3, the manager and the AHB registers in column 0;
* each wrapper's 138 input registers at their own pins, where the flow puts
  them (see "SRAM paths").

The DMRS, LLR and decoder data buses (128 bits each) enter the south strip
on M5 across the whole south edge. The strip carries them north and the
128-bit write data and four 128-bit read data buses east to west on M2, M4
and M6. Global routing left 1 track of overflow in both attempts, with the
tightest area at 93% (D1, over the foot of bank 1) and 94% (D2, beside bank
2's read data pins) of what detailed routing can fill. The congestion
picture shows the M6 traffic between the columns over banks 0 to 2.

SRAM paths
~~~~~~~~~~

The cycles are those of the grades: the grant and the macro-side register in
T-1, the macro access in T, the read data into the lanes in T+1, and the
write data four register stages later, five cycles after the read, into the
stripe's other bank. With one macro a bank a same-bank read and write in one
cycle are refused together as before, since at 16 lanes the lo and hi macros
of a bank were always used together. Forwarding of a word in flight is in the
combiner and does not depend on the macro.

Each path crosses the distance between a column and the lanes in one
register stage. The lanes' read registers sit high in column 2, near the read
data pins (median at x 110, y 96 um in run D2). Measured along x and y from
that median, bank 2's read data pins are 4 to 25 um away and bank 0's 83 to
103 um.

The placer put 40 of bank 0's 128 write data registers and 9 of bank 1's in
the next column east, across their macro (run D1). Their wires crossed the
macro on M6 and came back through repair inverters, and the write class
depended on where the placer happened to put them. With the SRAMs in
columns, the flow therefore places every input register of a macro, write
data included, at its own pin's height beside the pin edge before
legalization (``flow/sram_guides.tcl``), and the floorplan check requires
every macro-side register in its own SRAM's column (DR-46). The write data
registers then lie 18 um (bank 2) to 141 um (bank 0) from the lanes' median,
a register stage that has the whole period.

The classes at SS against the 300 ps margin (``make endpoints``):

============================== =========== =========== ===========
Class                          Grade (F20) D1          D2
============================== =========== =========== ===========
SRAM read                      450.6 ps    421.5 ps    394.2 ps
lane to SRAM write             389.1 ps    415.8 ps    450.3 ps
SRAM address and control       319.0 ps    483.1 ps    448.2 ps
============================== =========== =========== ===========

The read class gives up 56 ps to the longer read data wires, and the address
and control class gains 129 ps from the pins at the foot.

SRAM clock lead and input hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each macro has one clock gate, four in all, each in the first row below its
macro. The rule of "Clock trees" holds: the gate is fed a level or more above
the macro-side registers' leaves until the SRAM's early arrival is at least
25 ps ahead of their mean. The wire from gate to clock pin is now about 3 um
instead of 44 um, so the lead comes from the feed level alone: 32.9 to 34.9 ps
at FF and 74.8 to 78.5 ps at SS in run D2. The inputs need 58 ps after the
macro clock at FF (see "SRAM paths"), and with RVT macro-side registers a
lead of 25 ps leaves about 11 ps (the 1.25 GHz grade's "SRAM clock lead and
input hold"). Run D2 kept 20.3 ps on write data and 22.8 ps on enable and
address at FF, with no hold buffer on an SRAM input. That is less than the
1.125 GHz grade's 28.9 ps, whose longer clock wire adds to the lead.

Power grid and drop
~~~~~~~~~~~~~~~~~~~

The SRAM grid's M5 straps (3.6 um pitch) cross each macro's M4 supply pins
over its whole height, five straps of each net a macro, and the core grid's
M6 straps cross the macro every 10.8 um and join them. An 84 um macro is
crossed by about eight M6 pairs, so the four macros have as many M6 crossings
in all as the eight 256x64 macros.

Each active macro draws 6.0 mW / 0.7 V = 8.6 mA, twice a 256x64's, over twice
its height, so the current per um of macro is unchanged, and the macros' own
pins drop 5.2 to 6.4 mV on VDD in run D2.

The cells are another matter. At the grades' M5 offset (2 um from the core's
west edge), each column holds two M5 pairs, 2 and 12.8 um from its west end,
and the next pair falls into the halo of the macro to the east, where the
grid cuts it. The last 9.7 um of every row in a column were then fed from
one side, right where the macro-side registers crowd. Run D1 dropped 2.54%
(17.8 mV) on VDD and 2.08% on VSS at the east side of column 2, beside bank
2's pin edge (DR-45). With the SRAMs in columns the grid therefore centres
the M5 pairs on the first column (offset 5.70 um), and since the macro pitch
is 4 x 10.8 um every column has the same phase: each row end lies about
5.7 um from a pair. The floorplan check requires an M5 strap of each net
within 6.5 um of every row end at an SRAM halo. Run D2 drops 1.83% (12.8 mV)
on VDD and 1.68% (11.7 mV) on VSS, against the 3% limit and the grades'
1.7%. The grades' grid is unchanged.

Spare cells and power
~~~~~~~~~~~~~~~~~~~~~

The spare plan is unchanged: 20 groups, 420 cells, each region's groups at the
medians of its registers. The regions' registers lie in other places than in
the grades (the lanes in columns 2 and 3), so the groups follow them, and the
spare check holds each group within 8 um of its median (2.0 um in run D1).

The SRAM power rests on the typical-only model, which charges one access the
same energy for either macro. A 128-bit access is one macro access instead of
two, so the SRAM share of the workload power reads half that of the grades
(8.3 against 16.7 mW in the power report of run D2). No saving is claimed
from it: the model does not tell the two macros apart. The same holds for
the sign-off command's workload power, an estimate that adds the limits'
6.0 mW for each active macro to the model's SRAM power and the cells' power
(47.0 mW in run D1, against 54.2 mW for the 1.125 GHz grade). The standard
cells draw 15.3 mW at TT against the grade's 14.9 mW, for the longer wires.
The four macros take 2.57 accesses a cycle in all at full load (23,107
edges in 9,000 cycles), against about 5.1 of the eight 256x64 macros.

Power recovery of the 1.25 GHz grade
------------------------------------

The 1.25 GHz grade draws 60.77 mW on the sign-off command's workload run
against its 64 mW budget, the least margin of the four layouts. Its recovery
is physical, with the same RTL, outline, pins and abstract: placement,
sizing, buffering, threshold voltage and the clock tree. It is a setting of
the grade table in the ``Makefile`` (``POWER_RECOVERY``), which only the
1.25 GHz grade takes. The other three layouts do not see it.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``scripts/power_table.py`` makes the tables from the full-load run of the
power report with its instance detail (``scripts/power_detail.tcl``: each
instance's internal, switching and leakage power, and each net's toggle
rate and routed pin and wire capacitance). On the released 1.25 GHz layout
(release 1.3's, rebuilt by run F27) the standard cells draw 16.749 mW at full
load; the sign-off command's workload run reads 15.948 mW for them (60.768
mW less 44.820 mW of SRAMs, run F29). The two differ in workload and
window, and the tables of both are in the release record.

==================================== ======= ========= ========= ======
Kind (project's report)              Cells   Internal  Switching Share
==================================== ======= ========= ========= ======
registers                            7,437   7.092 mW  0.623 mW  46.1%
clock tree buffers                   341     1.093 mW  2.015 mW  18.6%
logic of synthesis                   20,112  1.595 mW  1.447 mW  18.3%
buffers and inverters of synthesis   7,545   0.118 mW  0.885 mW  6.0%
repair buffers, setup and slew       1,725   0.108 mW  0.840 mW  5.7%
repair buffers, hold                 2,789   0.364 mW  0.094 mW  2.7%
port buffers                         503     0.076 mW  0.237 mW  1.9%
clock gates, spares and ties         548     0.106 mW  0.023 mW  0.8%
==================================== ======= ========= ========= ======

Leakage is 0.034 mW in all. By unit, the lanes and combiner draw 47%, the
address generator 17%, the slot memory's interface 10%, the read-out 10%,
the detector 8% and the manager 5%.

* The registers' internal power (7.1 mW) is set by their count and their
  clock: SDFHx1's clock-pin energy is flat in slew from 5 to 80 ps, and
  7,401 of the 7,437 registers are x1 (36 are x2 or x3, 0.05 mW).
* The clock network draws 3.1 mW: 1.09 mW inside the tree buffers, 1.44 mW
  charging pins (the registers' clock pins, 0.48 fF each, most of it) and
  0.59 mW charging wire. The leaves are mostly BUFx12, BUFx16f, BUFx10 and
  BUFx24, sized for the 37.5 ps slew at SS that the tree builder takes from
  the libraries; the released tree reaches 32.8 ps at TT against the kit's
  60 ps.
* The data nets' switching power is 4.13 mW, 1.38 mW of it charging wire
  and 2.75 mW charging pins. The data nets with the most are fanouts of 28
  to 64 pins toggling at 0.6 to 1.2 GHz behind repair buffers and large
  inverters (7 to 9 uW each).
* Repair added 5,017 buffers and inverters (1.73 mW with the port buffers),
  2,789 of them for hold (0.46 mW).

What only RTL could recover, listed for a later job and not changed here:

* 2,684 registers whose outputs never toggle in the power window while
  their clock pin does: 1.68 mW. By unit: read-out 533 (0.66 mW), manager
  574 (0.34 mW), lanes and combiner 575 (0.24 mW), detector 370 (0.20 mW),
  AHB registers 586 (0.18 mW), address generator 39 (0.06 mW), slot memory
  4, synchronizers 3. What each of them holds was not traced.
* Gates that open wider than their use, by the edges they pass at full
  load against 2,500 MHz: the read-out's main gate 2,482 MHz, the manager's
  four slot gates 2,405 to 2,449 MHz, the address generator's gate and the
  two lane halves' gates every edge. The read-out's registers above sit
  behind the first. The table gives every gate; which registers each gate
  feeds, and their power, was not counted.

Levers
~~~~~~

Each lever was judged first at the clock tree or at global route, on the
same placement, by the stage estimate of the cells' power (``make
power-estimate STAGE=cts`` or ``grt``: the stage's DEF with placement
parasitics and the activity of an earlier full-load run; nets that the
stage added get propagated activity) and by the timing there. The trials
are runs Q1 to Q13 of the release record.

================================== =============== =============================
Lever                              Estimated gain  What it may cost
================================== =============== =============================
leaf slew aim 65 ps at SS in       0.48 mW at the  clock slew at TT (44 ps on
place of the libraries' 37.5 ps    tree            the recovered layout, against
                                                   60 ps); port registers move
                                                   against the mean; hold at
                                                   the port inputs
setup repair margin 25 ps from     0.18 mW at      sign-off setup from +52 to
the tree on, in place of 40 ps     global route    about +29 ps, which is the
(at 20 ps)                         (20 ps)         room left for a metal ECO
recovery step: higher flavour and  0.1 mW net at   setup to the margin on paths
smaller size by slack, after the   global route    with slack; hold (checked);
repair at global route                             SRAM classes (kept at 175 ps)
power-driven placement on the      0.15 mW at      timing at placement (the
ports' activity of the workload    global route    repairs after it go by slack)
delay cells for the hold pass      0.21 mW at      weaker cells on hold paths;
after the tree (HB1xp67 to         global route    routing access
HB4xp67)
================================== =============== =============================

Tried and not taken: a buffer list without the large buffers (BUFx4f to
BUFx12f only) gave more, smaller leaves and 0.42 mW more power; sink
clusters of at most 30 um or 40 sinks gained less than the slew aim alone;
a slew aim of 75 ps gained no more than 65 ps; the router's own power
recovery changed no cell, and its option to spend slack on area and power
drew 0.01 mW more; weighing the power test in the repairs after the tree
drew 0.1 mW more; a hold margin of 5 ps saved 0.08 mW but leaves the port
inputs too little. A 20 ps setup margin at the floorplan's repair, as first
tried, left the router's sizing of every cell out, and with it the smallest
size for about 4,200 of synthesis's inverters; that repair keeps 40 ps.

The recovery step
~~~~~~~~~~~~~~~~~

``flow/power_recovery.tcl`` runs after the repair at global route and the
threshold-voltage rule, on global-route parasitics and the flow's two
corners (setup at SS, hold at FF, in the flow's constraints, which leave
``scan_en`` free so that shift paths are timed too). Every standard cell is
tried once, in the layout's order: first a higher flavour (RVT above LVT
above SLVT), then the smaller sizes with the same pins, the nearest first;
the first that passes stays. A register only changes flavour. A change
stays only where

* setup through the cell stays at the 25 ps margin, or at the SRAM margin
  plus 25 ps (175 ps) for the 2,400 or so cells in the cones behind the
  SRAM outputs and in front of their inputs;
* the loads' outputs keep their setup slack or the margin (a slower edge at
  one input can set the slew, and the delay, at a load's output);
* hold at the cell's outputs, its drivers' outputs and a register's data
  inputs stays as it was or at least at the 10 ps margin (a smaller input
  speeds up the other branches of its net, and a smaller buffer into a
  small load can be the faster one);
* no input pin gets more capacitance (BUFx6f is smaller than BUFx8 but has
  a larger input).

These keep their masters: the clock tree and clock gates; the spare cells
and their ties (``spare_*``, 500 cells); the SRAM interface, the resets and
synchronizers, and the scan links and enable tree, by the threshold-voltage
rule's classes; cells under ``dont_touch``; cells at an input port, whose
outside driver speeds up with a smaller load; and cells within twice the
hold margin of a hold miss, since the flow's port timing counts from
another reference register than sign-off's. Ends that then miss the hold
margin are repaired without padding ends that meet it, the rule is applied
again after such a repair, and the changed cells are legalized and routed
again. The stage stops on negative setup slack, as before. Hold after
detailed routing is judged by sign-off.

What the recovery must keep
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Setup at SS at least +20 ps at sign-off in every class, as room for a
  later metal ECO; hold at FF not negative in both modes; the SRAM classes
  at least 150 ps (the step keeps 175 ps); port registers within 5% of the
  period (40 ps) of their clock's mean arrival, which the clock report holds
  at 30 ps; the port budgets; the clock slew at register pins under 60 ps
  at TT.
* The SRAM clock lead at FF of at least 25 ps, and no hold buffer on an
  SRAM input (the clock report gives both).
* SLVT at most 28%, static drop at most 3%, 420 spare cells in place, never
  removed, resized or reconnected, at most 100,000 cells, the same outline,
  pins and abstract (the LEF equal to release 1.0's), timing models within
  5 ps of the block and the SDC reference pins within 5 ps.
* The other three layouts route to their released DEFs.

The slower leaves move the views' reference register: written from the SS
corner alone, the constraints view's port delays counted from a register
5.40 ps from the sign-off command's pick at FF in shift mode. The views'
constraints are therefore written from a session with both corners and
extracted wires, where the helper picks the register nearest the mean at
both corners, as sign-off does at each. This holds for all four layouts.

Targets
~~~~~~~

Standard-cell power at full load (TT, routed parasitics, the workloads and
window of release 1.3) at most 15.07 mW, 10% below 16.749 mW; on the
sign-off command's workload run, the standard cells (power_mw less
macro_power_mw) at most 14.35 mW, 10% below 15.95 mW; idle at most 15% and
one carrier at most 40% of full load (release 1.3: 9.5% and 35.8%).

The levers add up to about 1.1 mW at the stages where they were judged, 7%
of the cells' power, before they overlap, so the target was expected to be
missed: 46% of the cells' power is in the registers, and 9% more in their
clock pins (1.44 mW), which no physical step changes. The recovered layout
reaches 15.978 mW (4.6% below) and 15.238 mW on the sign-off run (4.5%
below). Both targets stay open, with the release record's figures.

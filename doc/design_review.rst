Mieres-PBD design review
========================

Before design work the plan was checked against the requirements by working
concrete cases through it: ordinary operation, limits, errors and mode
changes, and the budgets. Each row below is a fault shown by such a case. The
fixes are in the specification and the interface note. Rows DR-14 to DR-16 came
from a second reading of the plan after the first fixes, and rows DR-17 to
DR-22 from a reading of the signed-off block as a hand-off.

Rows DR-23 to DR-26 came from a review of the SRAM clock gates of release 1.1,
before the RTL change, with only the requirements, the specification and the
proposed change in hand. These cases were worked through and hold: the
enable's setup at SS (about 490 ps from ``ce_q``, 250 ps from ``gate_open``)
and hold at FF (about 135 ps, since the gate is clocked early and its enable
hold is negative); the first access after an idle stretch; a combine write
and a read-out read in one bank pair in one cycle; the write at T+5 into the
stripe's other bank; a compute reset asserted at any phase of ``clk`` in
mid-access, and its release; scan shift and capture, in which ``scan_mode``
keeps every SRAM gate open as in release 1.0; and the read data held in a
macro while its clock is stopped. A simulation of the 1.0 and 1.1 wrappers side
by side, 2,000 cycles of random traffic with ten resets at random phases,
gave the same read data and memory contents. The review's scratch files are
not part of the project.

Rows DR-27 to DR-30 came from a review of register revision 0x02 and its ECO
plan, before the patch, with only the requirements, the specification and
the proposed change in hand. The review read the routed netlist of release
1.1 and evaluated its cones with the cells' functions. These cases were
worked through and hold: back-to-back writes to read-only registers and a
legal transfer right behind one, through both ERROR cycles; a write of the
wrong size or alignment to a read-only register, which gets one ERROR; a
write with ``ahb_hsel`` low, IDLE or BUSY, or ``ahb_hready`` low, which is
not sampled; reads of ID, CFGST and the counters; a compute reset alone
during an ERROR, since the AHB cones use fabric nets only; scan, where the
new gates sit only in the data inputs of scan flops; the hold at FF of the
touched AHB endpoints, which grows by 9 to 26 ps on estimated wires; and the
setup at SS of the AHB decode, which keeps more than 1 ns. The equations of
the plan equal the RTL of revision 0x02 over every value of
``ahb_haddr``.

Rows DR-31 to DR-36 came from a review of the 1.25 GHz grade's plan, with
only the requirements, the specification and the plan in hand, and the
endpoint reports of the release 1.2 layout and of the first layouts at
800 ps to work from. These cases were worked through and hold: the register
stages at 800 ps (603, 636 and 657 ps for RVT, LVT and SLVT flops); the
release 1.2 layout timed at 800 ps, where the lanes (-37.8 ps), the detector
(-34.7 ps) and the manager (-30.6 ps) are the classes to close and the SRAM
classes keep 361.6, 300.1 and 230.0 ps; SRAM input hold at FF with RVT in
front of the macros (30.4 ps for write data, 39.7 ps for address); the
scan enable, which the flow's own mode holds to 5,200 ps against the shift
mode's 6,000 ps; the crossings, which keep 520 ps or more against the 800 ps
bound; the SLVT share (6.5%) against 28%; power (60.8 mW against 64) with the
power window inside the full-load run; and the static drop (1.89%). The
review's scratch files are not part of the project.

Rows DR-37 to DR-44 came from a review of the area-reduced derivative's
plan, with only the requirements, the specification and the plan in hand,
and the reports of the derivative's first layout (run C1) to work from. These
cases were worked through and hold: the SRAM row in the 160.002 um core,
1.13 um from the west end and 1.04 um from the east end beyond the halos;
every south pin on an M5 track and every west pin on an M4 track, in order,
the west pins 0.528 or 0.576 um apart; the cell band, 9,979 um2 of rows
holding 6,082 um2 of cells (60.9%), with 2 tracks of overflow, the tightest
area at 77% and the gcells under the south buses at 46 to 53% on average;
sign-off timing at +61.3 ps setup and +8.9 ps hold, with the SRAM read and
write classes at 484.8 and 413.4 ps; SRAM input hold at FF (25.6 ps for write
data, 38.8 ps for address and control) with routed SRAM clock leads of 38.7
to 80.8 ps and no hold buffers; the grid arithmetic of the plan; the SLVT
share (3.9%) with every class in its flavours; and the spare groups, each
within 3 um of its median. The review's scratch files are not part of the
project.

Rows DR-45 to DR-52 came from a review of the plan of the derivative with
256x128 SRAMs, with only the requirements, the specification and the plan in
hand, and the reports of the derivative's first layout (run D1) to work
from. These cases were worked through and hold: the macro's size, pins and
obstruction against the kit's LEF and Liberty; the MX orientation, which puts
the clock, enables and address 0.4 to 5.6 um above the macro's foot; the four
columns of 22.48 to 22.53 um in bank order and their track counts; the band
of 12,778 um2 with 6,142 um2 of cells at global route (48.1%) and 1 track of
overflow; the three SRAM classes at SS (421.5, 415.8 and 483.1 ps against
300 ps); write-back, forwarding and the grant rules with one macro a bank, in
the RTL and in the slot memory, wrapper and combiner unit benches; SRAM input
hold at FF (12.8 ps for write data, 25.7 ps for address) with leads of 29.0
to 38.0 ps and no hold buffers; the SRAM grid over 84 um macros and the
macros' own drop (5.2 to 6.3 mV); the abstract, equal to release 1.0's with
every south and west pin in order; the spare groups, each within 2.0 um of
its median; the SRAM clock edges against accesses; the SDC's derate on both
masters; and the design description's define. The review's scratch files
are not part of the project.

Rows DR-53 to DR-68 came from a review of the power recovery plan of the
1.25 GHz grade, with only the requirements, the specification and the plan
in hand, and the power tables of the released layout and of the third
attempt's (run V4). These cases were worked through and hold: the kind and
unit figures against the tables (registers 7.092 + 0.623 mW, 5,017 repair
cells at 1.73 mW, the 3.1 mW clock network, 4.13 mW of data switching,
0.034 mW of leakage); 15.07 mW as 10% below 16.749 mW; the hold rule at the
cell's and its drivers' outputs for a smaller input; the input capacitance
rule for BUFx6f; raising a flavour never taking a cell out of its class;
cells at input ports keeping their masters; and V4 keeping the 7,437
registers, all 500 spare cells and ties with their flavours, 41,217 cells
and 1.8% SLVT. The review's scratch files are not part of the project.

Bench runs are named by their plusarg, and ``CHECK ...`` is the line that the
run prints when the case holds. Flow checks are make targets.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - One chain, occasions back to back. The slot was to be queued for
       read-out five cycles after the last read of occasion 0, so the reads of
       occasion 1 into the same slot came first and the read-out streamed a mix
       of both occasions.
     - high
     - The slot is marked read-out pending when the read of the last word
       operation is granted. A combine into a slot waits while another combine into it is in
       flight or a read-out of it is pending or streaming.
     - ``+test=workload`` and ``+test=rv_sequences``, ``CHECK DR-1``
   * - DR-2
     - Decoder slower than one occasion. Read-out A1 waits for status S0 and
       the plan of occasion 2 waits for A1. S0 is a pass that cancels A1, so
       nothing releases the plan and both streams stop.
     - high
     - A pass removes the slot from all plans that have not started and ends
       the wait on it. A plan left with no slot consumes its burst.
     - ``+test=crc_pass``, ``CHECK DR-2``
   * - DR-3
     - Lcb = 3,600 (225 words, odd) with RV 3. Words 224 and 0 share a bank,
       so the wrap costs two cycles and an odd gap one more. With E = 1,600 the
       throughput is at most 0.98.
     - medium
     - A wrap costs at most two cycles, the extra word operation and one stall
       for an odd word count. The figure counts every cycle, and the workload
       uses E from 2,400 to 4,000 with Lcb at least E.
     - ``+test=workload``, ``CHECK DR-3`` and ``FIGURE llr_per_lane_cycle``
       at least 0.98
   * - DR-4
     - Three chains applied in slot order (pairs 0, 0, 1) stall every seventh
       cycle (0.86). Two chains in one pair reach 0.57.
     - medium
     - The slots of a plan alternate bank pairs (x, y, x). Two chains of one
       occasion in one pair remain a stated stall case, which the allocator
       avoids.
     - ``+test=rv_sequences``, ``CHECK DR-4`` (cycles against the
       specification's figures)
   * - DR-5
     - With TS 38.212 sizes Lcb is at least 320, so a wrap never meets a word
       in flight. Forwarding cannot fire, and its mutants survive.
     - medium
     - The registers accept Zc from 1 to 81 and F up to 8 Zc. With one chain
       and Lcb from 42 to 64 a wrap meets words in flight, and forwarding
       serves them.
     - ``+test=wraps`` (Lcb 42, 50, 84 and 100), ``CHECK DR-5``
   * - DR-6
     - A compute reset alone in mid-traffic. After release the front end
       continues burst 11 without ``sop``, and the LLR stream stays one burst
       off for good. Stale decoder statuses free the slots of new chains.
     - high
     - ``rst_n`` also resets the front end's stream outputs and the decoder's
       input and status logic. Beats are discarded until ``sop``, an LLR burst
       ends at its ``eop``, and a length that disagrees with E is counted.
     - ``+test=compute_reset``, ``CHECK DR-6``
   * - DR-7
     - A pass for occasion i arrives while occasion i+1 is combined into the
       same slot. The combine finishes and queues a second read-out, so the
       block is decoded and delivered twice.
     - medium
     - The slot is marked passed. The combine drains, no read-out is queued,
       and the slot is freed after the drain.
     - ``+test=crc_pass``, ``CHECK DR-7``
   * - DR-8
     - Slot 2 is idle with its clock gate closed while ``rst_n`` pulses. Its
       flops see no edge and keep a status outstanding, so the slot stays
       busy for good.
     - medium
     - The synchronized reset is forced into all clock-gate enables.
     - ``+test=compute_reset``, ``CHECK DR-8``; ``make four-state`` (and
       ``make test-four-state`` on a copy without the reset term)
   * - DR-9
     - The fabric releases ``ahb_hresetn`` after edge 0 and the first address
       phase is sampled at edge 2. A two-flop synchronizer releases the slave
       only after edge 2, so the first write after each boot is lost with OKAY.
     - medium
     - ``ahb_hresetn`` is retimed by one flop, since its release is
       synchronous. The address-phase flops have no reset.
     - ``+test=fabric_reset``, ``CHECK DR-9``
   * - DR-10
     - Carrier 1 is disabled, Zc and F rewritten and the carrier enabled again
       within 24 ns. The enable sampled at the next boundary never changed, and
       the next occasion combines with a new Lcb into a buffer built with the
       old one. A fabric reset in mid-burst tears Zc and F the same way.
     - medium
     - A change bit per carrier and a handshake that copies the configuration
       into a compute-side shadow. A reloaded carrier drops its chains at the
       next evaluation, and each chain keeps the parameters it opened with.
     - ``+test=fabric_reset``, ``CHECK DR-10``
   * - DR-11
     - The macro row, 8 x 16.72 um with four 10 um channels (173.8 um), is
       wider than the 53% 3:2 core (about 169 um).
     - high
     - Channels of 5 um and 2 um halos at the ends (157.8 um). The floor plan
       script stops when the core is narrower, and the macros then go to two
       rows per half.
     - ``make cells`` (trial synthesis area), ``make check-floorplan``
   * - DR-12
     - One carrier under {0,0,0,0} with K = 8 opens four chains and does 81% of
       full load's work, about 60% of full-load power against the 40% limit.
     - medium
     - The three power workloads share {0,2,3,1}, K = 4 and one status
       pattern, and the ratios are stated for that configuration.
     - the three-workload power report from routed parasitics
       (``make power``) on ``+test=workload``, ``+test=one_carrier`` and
       ``+test=idle``: idle 10.0% and one carrier 35.8% of full load (run
       W4)
   * - DR-13
     - Event counters in the fabric domain, fed by pulse synchronizers, pass
       one event per 8 ns. Nine stray statuses in a row count as one.
     - medium
     - The counters count in the compute domain and are read through a
       snapshot handshake that never stalls the bus.
     - ``+test=registers``, ``CHECK DR-13``
   * - DR-14
     - A slot whose chain has closed is counted free while a plan that has not
       run yet still names it. A new chain takes the slot and clears its map,
       and the waiting plan then adds its LLRs into the new chain's buffer.
     - high
     - A plan that names a slot counts as a use of it. Plans formed before a
       close, a contradiction or a configuration change still run and are read
       out. Only a CRC pass takes a slot out of a plan.
     - ``+test=chains``, ``CHECK queued plan ran into its own slot``
   * - DR-15
     - Full load: four carriers, {0,2,3,1}, K = 4, one slot each and 200-beat
       bursts. When a carrier's next position 0 arrives, all four slots are
       still reading out or waiting for a status. The start is refused and the
       whole bundle lost, and the full-load power figure drops with it.
     - high
     - A permitted start with fewer than four chains open waits for a slot to
       drain, with the descriptor held at the head of its queue. Only four
       open chains refuse a start.
     - ``+test=chains``, ``CHECK flagged start waits for a draining slot``
   * - DR-16
     - A compute reset alone. The configuration shadow is reset but nothing
       asks for a new copy, so all bursts are consumed as for a disabled
       carrier and no error is counted.
     - high
     - The end of a compute reset requests a copy of all four carriers through
       a handshake that survives a reset of either side. ``dmrs_ready`` stays
       low until the copy is complete.
     - ``+test=compute_reset``, ``CHECK DR-6 ... traffic resumed on the kept
       registers``
   * - DR-17
     - A one-line RTL fix that adds 200 cells. The die was derived from each
       netlist's area at 53%, so the outline and every pin moved.
     - high
     - The die and core boxes are fixed settings, derived once from the
       frozen netlist. The floorplan check reports the starting utilization
       of the current netlist in that core and fails outside 53% +/- 2.
     - ``make check-floorplan``, ``make check-layout``, and ``make
       test-check`` with a netlist grown by 2,000 flops
   * - DR-18
     - Repair leaves the scan-enable tree slower than a shift period, or an
       SE pin misses hold at FF. Both modes held ``scan_en`` by case
       analysis, so no signed-off mode timed it.
     - medium
     - The shift mode holds only ``scan_mode``, and ``scan_en`` is an input
       with the shift budget on both clocks.
     - sign-off timing of the ``shift`` mode, and ``make endpoints`` (class
       "scan enable")
   * - DR-19
     - A change that slows the read-combine-write loop shows only as a
       smaller WNS.
     - low
     - The ten worst endpoints of each check and the worst slack of each
       path class are reported on the routed layout.
     - ``make endpoints``
   * - DR-20
     - A read-out or a slot's release one cycle late passes, because the
       interface bounded neither latency (two manager mutants survived).
     - medium
     - The interface gives both latencies, and the scoreboard checks them
       exactly.
     - every run, ``read-out latency`` and ``start latency`` checks
   * - DR-21
     - A change that adds four cycles to every wrap passes, since the bench
       allowed five cycles over two a wrap.
     - medium
     - The idle cycle between occasions is removed, and the interface gives
       the exact cost of each event. The bench checks every burst and wrap
       that meets the rule's conditions.
     - every run, the throughput checks of spans, beat gaps and wraps (60
       bursts and 100 wraps in ``+test=workload``, 15 and 319 in
       ``+test=wraps``)
   * - DR-22
     - A configuration copy lands while a start waits for a slot. The
       interface did not say which configuration the start uses.
     - low
     - The start takes the configuration held when its evaluation began.
     - ``+test=chains``, the case whose read-out has 63 or 94 words
   * - DR-23
     - The SRAM edge count is taken from the reset port. The two edges of
       the reset synchronizer after each release clock the macros with no
       access, so a correct design fails. A check that compares only edges
       at the macro with ``ce_in`` at those edges also misses an access whose
       edge the gate swallowed.
     - medium
     - Edges count from the fourth ``clk`` edge after the reset port rises,
       one edge after the gates close.
       For each macro the check compares its edges, the ``clk`` edges at
       which its ``ce_in`` is 1, and its edges at which ``ce_in`` is 1, and
       all three must be equal.
     - ``make power`` (three workloads on the routed netlist), and ``make
       test-sram-clocks`` with one enable forced open
   * - DR-24
     - A mutant that holds a new enable at 1 behaves at the ports exactly as
       release 1.0 did, so no bench run can catch it.
     - low
     - No RTL change. The edge count fails on such a netlist. The sign-off
       mutant run sets aside a mutant that changes only an SRAM's pins while
       it is idle.
     - ``make test-sram-clocks``; sign-off ``mutants``
   * - DR-25
     - The post-tree script walks up from the SRAM's clock through buffers
       only, so it stops at the new gate and the flow fails. Its feed loop
       also ends after its last round without a word if an SRAM still lags.
     - low
     - The walk starts above the SRAM's own gate and moves the gate's clock
       input. The clock report gives each SRAM's lead over its own
       registers, and fails on any SRAM input that passes a hold buffer.
     - ``make check-clocks`` after the tree and on the routed layout
   * - DR-26
     - The gate lengthens the part of the SRAM's clock path that its
       registers do not share, so OCV adds 3 to 4 ps of hold pessimism at the
       SRAM inputs at the same lead. Only a risk: release 1.0 had 30 ps of
       hold there at FF.
     - low
     - The lead stays at 25 ps at least, as in release 1.0. Hold repair on
       estimated wires put buffers on six write data pins of the first 1.1
       layout, so the nets from the macro-side registers to the SRAM pins
       are left out of repair, and their hold is signed off on the routed
       layout. The clock report fails on a hold buffer there.
     - sign-off hold at FF, ``make endpoints`` (SRAM classes), ``make
       check-clocks``
   * - DR-27
     - The plan tied the adder's stray input high as an inverted term. The
       adder's outputs are inverted and the NOR2 with the reset inverts them
       back, so its inputs are in true polarity: tied high, ERR counts in
       every ``clk`` cycle, even idle, and the counter gate never closes.
     - high
     - The stray input is tied low. The patch checks that the input comes
       from the stray term's AND3, and the equivalence of the patched netlist
       with the RTL covers the polarity.
     - sign-off ``equiv`` and ``rtl``; bench ``errors`` (CHECK revision
       0x02: stray statuses leave ERR unchanged) on the patched netlist
   * - DR-28
     - ``ahb_hreadyout`` and ``ahb_hresp`` take the one-flop retimed fabric
       reset, which is still active at the first ``ahb_hclk`` edge after
       release. A write to ID sampled there got OKAY, and so did an
       unmapped write in release 1.1, although the phase flops perform a
       legal transfer sampled at that edge (DR-9).
     - medium
     - The response flops carry no reset, and ``ahb_hresp`` keeps the reset
       on its hold term. The bus is idle in reset, so ``ahb_hreadyout`` is
       high there. In metal the reset inputs of the two response gates move
       to the new error term.
     - bench ``fabric_reset`` (CHECK revision 0x02: write to ID in the
       first cycle after ahb_hresetn refused with ERROR); ``make
       four-state``
   * - DR-29
     - The interface's section on chains still said that a status with none
       outstanding is counted as an error, against its status section and
       the ERR row.
     - low
     - The sentence says that no counter changes.
     - bench ``crc_pass`` (CHECK status with none outstanding dropped and
       not counted)
   * - DR-30
     - The plan said that every cell that computed the stray term is tied
       off. Three gates of that cone (two OR3 and the accepted-status OR2)
       also feed the status handling, and tying them would break the CRC
       pass of slot 0.
     - low
     - Only the fan-out-free cone (AND3, inverter, OA331) is retired. The
       patch retires a cell only once its output has no load left.
     - sign-off ``equiv``; bench ``crc_pass`` on the patched netlist
   * - DR-31
     - The threshold-voltage rule gave the read-out RVT and LVT only, but the
       logic behind ``dec_ready`` feeds read-out registers and the read-out's
       skid clock gate. In run G2 the rule moved those cells from SLVT to
       LVT, and the path to ``u_readout.u_icg_skid.u_cell/ENA`` fell from
       +56.9 to +37.2 ps, the block's worst endpoint. The plan also offered
       SLVT port flops, which its own rule forbids.
     - medium
     - The logic from the south inputs to their first registers is a class
       of its own that may take SLVT. Port registers keep the flavours of
       their unit, and the plan no longer offers SLVT port flops.
     - run G3 (``make endpoints``: ports, inputs +55.3 ps; read-out
       +134.1 ps); ``make check-layout`` class table
   * - DR-32
     - The rule was applied after the last repair, and nothing timed the
       design again before routing. In G2 the 73 swaps took the flow's own
       worst slack from +49.1 to +29.8 ps, and the one SRAM interface cell
       moved from LVT to RVT (``rebuffer737``, 110 ps against about 84 ps)
       came with the address class falling from 237.8 to 217.8 ps. A swap
       that left a path short would have reached sign-off unrepaired.
     - medium
     - The rule is applied ahead of the repair after the clock tree, so that
       the repair after global routing works on the kept flavours, and again
       after that repair. The stage stops when the setup slack is negative
       after the second swap.
     - run G5 (route log, ``FLW-0752`` to ``FLW-0754``); ``make endpoints``
   * - DR-33
     - The rule's classes put every clock gate in the clock tree, which may
       take LVT, while the plan keeps the SRAM interface RVT. An LVT access
       or write gate in ``u_combiner.u_slot_mem`` would take 13.0 ps instead
       of 16.0 ps at FF and cut the SRAM lead, and the check would pass it.
     - low
     - The SRAM interface's own gates take its class, and every other gate
       and clock buffer is the clock tree.
     - ``make test-vt`` (an LVT gate and register of the SRAM interface and
       an SLVT AHB register must fail)
   * - DR-34
     - No check held the SRAM class margins of either grade. The endpoint
       report printed the classes and ended in RESULT whatever they were,
       and in G2 one swap took 20 ps off the address class unnoticed.
     - low
     - The endpoint report fails when an SRAM class keeps less than the
       grade's margin, 300 ps at 1.125 GHz and 150 ps at 1.25 GHz.
     - ``make endpoints`` on both grades; ``make test-endpoints`` (a margin
       of 1,000 ps must fail)
   * - DR-35
     - The plan took the SRAM lead at SS as about twice the lead at FF. In G2
       bank 2 hi leads by 79.3 ps at FF and about 215 ps in its SS setup
       path, 2.7 times, so the plan's headroom of 40 ps at FF was about
       25 ps.
     - low
     - The clock report gives each SRAM's lead at the slowest scene beside
       the early lead, and the specification states the headroom from it.
     - clock report of run G5 (``make cts``, ``make final``)
   * - DR-36
     - The SRAM rows allow 55 ps for the 50 ps setup under the 10% derate,
       but the derate does not apply to a timing check, so the setup is
       timed at 50 ps. With the corner ratio and the derate, an input path
       would need 35 ps of the margin, not 30 ps.
     - low
     - None for timing, since the 150 ps margin covers 35 ps. The
       specification states it.
     - none needed
   * - DR-37
     - The SRAM address and control class keeps 265.3 ps at SS in C1, at
       ``addr_in[2]`` of bank 1 lo, against the 300 ps margin, and the
       endpoint report fails. The address, enable and write-enable registers
       of the lo macros of banks 0 and 1 sit 65.5 and 66.4 um east of their
       pins (60.4 and 48.7 um in the 1.125 GHz layout), and the path from the
       register's clock to the pin takes 338 ps through three inverters at
       104 to 134 ps of slew. The plan judged the distances by the band's
       centre and the lanes' width only.
     - high
     - In the compact outline each SRAM's address, enable and write-enable
       registers and the inverters behind them are moved to the foot of its
       pin channel after global placement (``flow/sram_guides.tcl``, set by
       the outline table). The grades' layouts keep their placement. The
       300 ps margin is kept.
     - ``make endpoints OUTLINE=compact`` (run C2: 321.1 ps)
   * - DR-38
     - The static drop on VDD is 19.3 mV (2.76%) in C1, at bank 3 hi,
       against the plan's 14.6 mV, and leaves the parent 1.7 mV. With the
       grades' M7 offset the last VDD strap would end outside the narrower
       core, so VDD has 7 M7 straps and VSS 8, and the VDD straps east of
       141.7 um reach the mesh through one strap.
     - medium
     - The M7 pairs move west by the shortfall where the last pair would
       otherwise leave the core with one net (7.214 um from the core's edge
       in the compact outline, 8 um as before in the grades). The floorplan
       check requires as many VDD as VSS stripes on M5 to M9.
     - ``make check-layout`` (stripe counts), ``make test-check`` (a VDD M7
       strap taken off must fail), sign-off ``ir`` on run C2
   * - DR-39
     - The floorplan check's bands were copied from the grades without the
       routed data behind them. A start of 62% +/- 2 accepts 329 um2 more
       than this netlist, and the placed window of 62% to 79% accepts a band
       of about 79% density, while the densest band routed (C1) is at 60.9%
       with 68.6% placed.
     - medium
     - The outline table gives each outline its band and placed limit: 62%
       +/- 1.5 and at most 70% for the derivative, 53% +/- 2 and at most 70%
       for the grades, as before.
     - ``make check-floorplan OUTLINE=compact``; ``make test-check
       OUTLINE=compact`` (a netlist grown by 2,000 flops must fail)
   * - DR-40
     - The spare check tests a group against the box of all its region's
       registers, 3.3 to 119.5 by 2.4 to 63.2 um for the manager, so a group
       moved 40 um from its median would pass, although the plan has the
       check judge that.
     - medium
     - The check takes each group's median as the spare script does and
       requires every cell of the group within 8 um of it in x and y. The
       layouts keep 1.4 to 2.2 um.
     - ``make check-spares``; ``make test-spares`` (a lane group shifted
       20 um east must fail)
   * - DR-41
     - The core grid's VDD and VSS M5 straps at x = 102.44 and 102.632 um run
       up pair 2's channel, 2.42 and 2.60 um from the macro edges, across the
       read and write data pins, and take 8 of its 104 M5 tracks. Whether a
       strap lands in a channel depends on where the channels fall against
       the 10.8 um pitch (the 1.125 GHz layout has one in pair 1's).
     - low
     - The specification counts 96 free tracks in a channel that a strap
       pair crosses. The router's DRC covers the pins' access.
     - sign-off ``drc`` and ``routing`` on the derivative
   * - DR-42
     - The plan said the outline loses one M9 pair. Both outlines have eight
       VDD and eight VSS M9 stripes at the same places. The narrower core
       loses one pair on M5, M6 and M8 and, before DR-38, one VDD strap on
       M7.
     - low
     - The specification is corrected.
     - stripe counts of ``make check-layout``
   * - DR-43
     - The plan compared the derivative's wire length with the 1.25 GHz
       grade's and expected power at or below the 1.125 GHz grade's. The
       1.125 GHz layout routed 304,243 um, and the sign-off command read
       54.34 mW on C1, above that grade's 54.21 mW. The ratios had not been
       run.
     - low
     - The specification gives the measured power and ratios.
     - sign-off ``power``; ``make test-power OUTLINE=compact``
   * - DR-44
     - The plan put eight tracks between south pins. They are 0.384 um apart
       in 346 gaps and 0.432 um in 58, 8 or 9 pitches of 0.048 um.
     - low
     - The specification is corrected.
     - none needed
   * - DR-45
     - The cells drop 17.8 mV (2.54%) on VDD and 14.6 mV (2.08%) on VSS in
       D1, at the east side of column 2, against the grades' 1.7%. At the
       grades' M5 offset each column has pairs 2 and 12.8 um from its west
       end, and the next pair falls into the halo of the macro to the east,
       where the grid cuts it. The last 9.7 um of every row in a column is
       fed from one side, where the macro-side registers crowd. The plan
       judged the drop at the macros' pins only.
     - medium
     - With the SRAMs in columns the M5 pairs are centred on the first
       column (offset 5.70 um), so that each row end lies about 5.7 um from
       a pair, and the floorplan check requires an M5 strap of each net
       within 6.5 um of every row end at an SRAM halo. The grades' grid is
       unchanged.
     - sign-off ``ir`` (D2: 1.83% and 1.68%); ``make test-check
       MEMORY=256x128`` (a layout without VDD straps on M5 fails)
   * - DR-46
     - 40 of bank 0's 128 write data registers and 9 of bank 1's stand in
       the next column east, across their macro, in D1. The write class's
       worst path runs from ``wdata_q[22]`` at (66.6, 97.5) over the macro
       on M6 and back through three repair inverters (415.8 ps). The class
       depended on where the placer put these registers.
     - low
     - With the SRAMs in columns every input register of a macro, write
       data included, is placed at its own pin's height beside the pin edge
       before legalization, and the floorplan check requires every
       macro-side register in its own SRAM's column.
     - ``make test-check MEMORY=256x128`` (a register moved into another
       column fails); ``make endpoints MEMORY=256x128`` (D2: 450.3 ps)
   * - DR-47
     - Figures of the plan that D1's reports contradict: the starting
       utilization (52.97% and 4,944 um2 of cells, not 52.38% and 4,830),
       the read pins' distances from the lanes (4 to 26 and 82 to 104 um),
       the end of the address pins (83.3 um), the loads "at the same
       places", and a cross-reference to its own section.
     - low
     - The specification is corrected.
     - ``make check-floorplan MEMORY=256x128`` gives the utilization
   * - DR-48
     - The channel arithmetic counted about 30 tracks of power straps in a
       column (18 on M5 and 20 on M7 on the track grid), called the pairs'
       shared channel four times short (1.7 times its 321 tracks), and sent
       the east-west traffic over the macros on M5 to M7, where only M6
       runs that way (311 to 479 nets over a bank).
     - low
     - The specification is corrected.
     - sign-off ``routing`` and ``drc`` on the derivative
   * - DR-49
     - The first layout was named S1, the name of the trial synthesis run,
       and had no run record or row in the sign-off record.
     - low
     - The attempts are D1 and D2, recorded in the run table, the release
       record and ``runs/signoff.csv``.
     - sign-off ``record``
   * - DR-50
     - The plan gave no sign-off power figure. The sign-off command reads
       47.0 mW on D1, of which 32.3 mW are the SRAMs: 8.3 mW from the
       typical-only model and 24.0 mW from the limits' 6.0 mW for each
       active macro. Set against the grade's 54.2 mW it looks like a saving
       that nobody can claim.
     - low
     - The specification gives the figure as an estimate, with its parts.
     - sign-off ``power``
   * - DR-51
     - Leftovers of eight macros: the shared sign-off checks declared the
       256x64 macro, so the derivative's sign-off loaded its view; the
       floorplan check judged a 5 um pin channel that columns do not have;
       the clock hook's comments gave a clock pin 44 um up and 74 inputs;
       and the SDC reference test named a 256x64 clock pin.
     - low
     - The 256x64 macro is declared in the three 256x64 configurations
       alone, the channel item applies to pairs only, the comments are
       corrected, and the test finds an SRAM clock pin by master.
     - sign-off ``macros`` on the derivative; ``make test-sdc-reference
       MEMORY=256x128``
   * - DR-52
     - Mutant 7 of the sign-off draw, ``read_go_lo[3]`` stuck at 1 in bank
       3's ``access``, survives the locked testbench: bank 3 is read in every
       cycle, which no output shows, and its clock edges still equal its
       accesses, so the SRAM clock check cannot see it either.
     - low
     - None in the design. The locked testbench cannot be changed, so the
       survivor stays listed. The slot memory unit bench counts each macro's
       clock edges against the cycles that must access it, and fails on
       the mutant (``macro 3: 1 clock edges, expected 0``).
     - ``make unit`` (slot memory bench at 128 bits), run once on the
       mutated copy by hand
   * - DR-53
     - The step's hold check named no corner, hold was not judged again
       after the new routes, and the hold repair after the step could add
       cells outside their class's flavours after the rule.
     - medium
     - The specification names the corners (setup at SS, hold at FF, in
       the flow's constraints with ``scan_en`` free). The rule is applied
       again after the step's hold repair. Hold after detailed routing is
       judged by sign-off.
     - sign-off ``slack`` (hold at FF in both modes, +8.7 ps, V6);
       ``make check-layout`` (the rule on the routed layout)
   * - DR-54
     - Run V4 showed master changes that the step cannot make: about 3,900
       of synthesis's INVxp33 became INVx1, delay cells served setup and
       slew repair, and delay cells stood on clock nets.
     - medium
     - The INVxp33 came from the repair at the floorplan, which at a
       20 ps margin left out the router's sizing of every cell; it keeps
       40 ps and the recovery's margin starts at the tree (V5: 3,756 INVxp33
       against the release's 3,944). The delay cells are allowed only in
       the hold pass after the tree.
     - the power table by drive (V6); INVxp33 counts at each stage's DEF
   * - DR-55
     - The step tries cells in layout order and flavour first, though
       leakage is 0.034 mW, and it tried the scan enable tree and the
       synchronizers.
     - low
     - The scan links and enable tree and the resets and synchronizers
       are left out by the rule's classes. Ordering by gain was not done:
       the step takes 40 s, and the flavour change also lowers the inputs'
       capacitance by about 4%.
     - the step's record ``power_recovery.txt`` (V6); sign-off ``slack``
       in shift mode
   * - DR-56
     - The step left out the SRAM nets that the clock step holds, which is
       not the rule's SRAM interface class, and the SRAM lead had no upper
       bound.
     - medium
     - The SRAM interface class is left out by the rule's query. The SRAM
       classes keep 175 ps in the step, and the lead is reported.
     - endpoint report (V6: 369.0, 292.3, 222.2 ps at SS; write and
       address hold 39.9 and 48.6 ps at FF); clock report (leads 47.0 to
       97.6 ps at FF)
   * - DR-57
     - The step kept the SRAM classes at 170 ps and sign-off asks 150 ps,
       so an ECO on an SRAM path could find no room.
     - low
     - The step keeps the class margin plus the setup margin (175 ps); the
       routed classes are 222.2 ps and more.
     - endpoint report (V6)
   * - DR-58
     - The power table put the 40 spare flops under the top unit, and the
       spares were found by name.
     - low
     - The table counts every ``spare_*`` cell as spare first. All 500
       spare cells and ties carry that prefix, which the step skips.
     - ``make check-spares``; the power table (V6: 500 spare cells)
   * - DR-59
     - The plan gave 40 ps for the port registers where the clock report
       holds 30 ps, and gave the port paths no allowance for the flow's
       other reference register.
     - medium
     - Both limits are named. The views' constraints now count from the
       register nearest the mean at both corners, within 0.5 ps of sign-off's
       pick; setup at sign-off covers the ports.
     - ``make check-clocks`` (V6: 10.0 ps); ``make sdc-reference``;
       sign-off ``slack`` and port budgets
   * - DR-60
     - The plan estimated 46 ps of clock slew at TT for the 65 ps aim, but
       the released tree's ratio of TT to the aim (0.87) gives 57 ps, 3 ps
       under the kit's limit.
     - high
     - Measured: 43.8 ps at TT on the recovered layout. The limit is listed
       among what the recovery keeps.
     - sign-off ``clocks`` (clock_slew_ps 43.752, V6)
   * - DR-61
     - The plan did not show that the other three layouts stay unchanged,
       and most levers sat in shared scripts.
     - medium
     - Every lever sits under the grade's setting; the other layouts'
       routed DEFs were rebuilt and compared.
     - scratch rebuilds of the area-reduced and 256x128 layouts (digests
       cacffb4d... and 395353d4...); the release run's DEF digests
   * - DR-62
     - The step kept 20 ps at global route, exactly the 20 ps that sign-off
       needs (V4: +20.4 ps).
     - high
     - The recovery's margin is 25 ps from the tree on.
     - sign-off ``slack`` (V6: +29.1 ps)
   * - DR-63
     - The levers add up to about 1.1 mW, so the 10% target cannot be met,
       and the plan did not say what follows.
     - high
     - The specification states the expected miss. After three attempts
       the targets stay open with the best figures and their cause; the
       1.68 mW of registers that never toggle needs RTL.
     - ``make power`` and sign-off ``power`` (V6: 15.978 and 15.238 mW)
   * - DR-64
     - The 15.95 mW baseline and the release 1.3 ratios were not traced.
     - low
     - The specification cites run F29 for 15.948 mW and gives the ratios
       (9.5% and 35.8%).
     - the release record's comparison table
   * - DR-65
     - V4's unit table left 353 cells without a unit, at 0.000 mW.
     - medium
     - Every pin of the power runs is annotated (167,882 of 167,882 in V6)
       and the instances add up to the report, so no power was missing;
       V5 and V6 attribute every cell. V4's cells were not traced before
       its layout was rebuilt.
     - ``make power`` and ``make test-power-table``
   * - DR-66
     - Claims of the analysis had no table behind them: every register
       the smallest size (36 are x2 or x3), the top data nets and their
       wire share, the hold buffers' paths and the gates' shares.
     - low
     - The table gives the data nets' split and top nets and each gate's
       edges; the register and percentage claims are corrected and the
       hold-path claim dropped.
     - ``scripts/power_table.py`` on the released layout and V6
   * - DR-67
     - The step could resize output drivers, and the tree's new insertion
       delay changes what the chip sees.
     - low
     - The views are rebuilt and compared with the block; the LEF is
       release 1.0's; the integration notes give the new insertion delay.
     - ``make endpoints`` (models within 4.4 ps); sign-off ``rebuilt``
   * - DR-68
     - The plan claimed that the drop can only fall with the power.
     - low
     - Claim dropped; the drop is measured.
     - sign-off ``ir`` (V6: 1.89%)

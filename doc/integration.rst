Mieres-PBD integration notes
============================

``mieres_pbd`` sits between the front end, which sends the DMRS and LLR streams
(the demapper abuts the LLR pins), and the LDPC decoder, which takes the
read-out stream and returns a status for each read-out. The fabric programs it
over AHB-Lite. The baseband holds two instances, and each is integrated in the
same way. Ports, registers and behaviour are in the interface note, and sizes
and budgets in the specification.

Pin order
---------

All wide buses and the decoder status are on the south edge, in the order below
from west to east. Each bus has its control pins at its west end and data bit 0
westmost. The front end and the decoder use the same order on their facing
edges, so the buses run straight.

===== ============================================================== =====
Order South edge, west to east                                       Pins
===== ============================================================== =====
1     ``dmrs_valid``, ``dmrs_sop``, ``dmrs_eop``, ``dmrs_ready``     4
2     ``dmrs_data[0]`` to ``dmrs_data[127]``                         128
3     ``llr_valid``, ``llr_sop``, ``llr_eop``, ``llr_ready``         4
4     ``llr_data[0]`` to ``llr_data[127]``                           128
5     ``dec_valid``, ``dec_sop``, ``dec_eop``, ``dec_slot[0]``,      8
      ``dec_slot[1]``, ``dec_carrier[0]``, ``dec_carrier[1]``,
      ``dec_ready``
6     ``dec_data[0]`` to ``dec_data[127]``                           128
7     ``dst_valid``, ``dst_slot[0]``, ``dst_slot[1]``,               5
      ``dst_crc_pass``, ``dst_ready``
===== ============================================================== =====

The west edge holds the clocks, resets, scan and AHB pins, from north to south
and with bit 0 of each bus northmost. They all lie below the SRAM row.

===== ============================================================== =====
Order West edge, north to south                                      Pins
===== ============================================================== =====
1     ``clk``, ``ahb_hclk``                                          2
2     ``rst_n``, ``ahb_hresetn``                                     2
3     ``scan_en``, ``scan_mode``, ``scan_in[0]`` to ``scan_in[7]``,  18
      ``scan_out[0]`` to ``scan_out[7]``
4     ``ahb_hsel``, ``ahb_haddr[0]`` to ``ahb_haddr[11]``,           86
      ``ahb_htrans[0]``, ``ahb_htrans[1]``, ``ahb_hwrite``,
      ``ahb_hsize[0]`` to ``ahb_hsize[2]``,
      ``ahb_hwdata[0]`` to ``ahb_hwdata[31]``, ``ahb_hready``,
      ``ahb_hreadyout``, ``ahb_hrdata[0]`` to ``ahb_hrdata[31]``,
      ``ahb_hresp``
===== ============================================================== =====

South pins are on M5 and west pins on M4. The LEF gives their exact places.

Clocks
------

``clk`` (1.125 GHz) and ``ahb_hclk`` (250 MHz) are asynchronous, with no phase
or frequency relation assumed between them. The block divides and generates no
clock, and each port is timed against the clock of its domain: the
streams, the status and scan chains 0 to 6 against ``clk``, the AHB pins and
scan chain 7 against ``ahb_hclk``. In shift mode both clocks are driven at
10 ns from the same two pins.

Resets
------

Compute reset
~~~~~~~~~~~~~

``rst_n`` is common to the block and its stream neighbours. The same reset,
asserted and released together with the block's, must also reset the front
end's DMRS and LLR stream outputs and the decoder's read-out input and status
logic. Inside the block it takes effect asynchronously and is released through
a two-flop synchronizer.

The reason is the case of a compute reset of this block alone in mid-traffic
(DR-6 in the design review). After release the front end would continue
burst 11 in the middle, without ``sop``. The block discards beats until the
next ``sop``, so from then on the LLR stream would be one burst behind the DMRS
stream for good. The decoder would still return statuses for read-outs that
the block has forgotten, and such a status can free the slot of a new chain.
With the reset common, the neighbours must behave as follows.

* The front end restarts both streams at a burst boundary, and the k-th LLR
  burst after the reset belongs to the k-th DMRS burst after it.
* The decoder drops a read-out that was cut off (no ``dec_eop``) and returns no
  status for any read-out from before the reset.
* ``dmrs_ready``, ``llr_ready`` and ``dst_ready`` stay low until two ``clk``
  edges after release, and ``dmrs_ready`` stays low until the block holds a
  fresh copy of the configuration. No port accepts a transfer while the logic
  behind it is in reset.

Fabric reset
~~~~~~~~~~~~

``ahb_hresetn`` is asserted asynchronously and released synchronously, just
after a rising edge of ``ahb_hclk``, as the AHB-Lite protocol requires. The
block retimes it by one flop only. A transfer whose address phase is sampled at
the first ``ahb_hclk`` edge after release is accepted. While the reset is
asserted ``ahb_hreadyout`` stays high and no transfer is accepted. A fabric whose
reset is released asynchronously must synchronize it before this pin.

Either domain can be reset alone while the other keeps running. The interface
note gives what each reset does.

Port timing
-----------

The outside delays below are what the neighbours may use. They count from the
mean clock arrival at the block's registers, so the parent's clock at the
neighbours' flops must be balanced against the block's mean insertion delay,
which the Liberty models give. Minimum delays are zero, and the block covers
hold at its inputs.

=================================================== ========== ========== ========
Ports                                               Clock      Input      Output
=================================================== ========== ========== ========
``dmrs_`` (``dmrs_ready`` out)                      clk        400 ps     400 ps
``llr_`` (``llr_ready`` out)                        clk        356 ps     400 ps
``dec_`` (``dec_ready`` in)                         clk        444 ps     400 ps
``dst_`` (``dst_ready`` out)                        clk        444 ps     400 ps
``ahb_``                                            ahb_hclk   2.0 ns     2.0 ns
``scan_``, ``rst_n``, ``ahb_hresetn``, func          own        50%        50%
``scan_``, shift                                    own        40%        40%
=================================================== ========== ========== ========

Percentages are of the period of the pin's clock. Inputs are driven by a BUFx4
(RVT). Outputs drive 5 fF on the south edge and 10 fF on the west edge.

Power
-----

VDD and VSS come in on M9 stripes, 1.6 um wide at a pitch of 21.6 um, which
the parent's grid must land on. Our first estimate is 70 mA per rail at full
load, 24 mW of it for the eight SRAMs, until the power report replaces it.

The block holds its static drop to 3% of the supply, measured from its M9 pins
at the typical corner. In a hierarchy the drops of the levels add, so the
chip's drop budget is divided between them. The parent's grid, from the chip's
supply to these pins, may use the chip's budget less the block's 3%.

Scan
----

Scan chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 are
clocked by ``clk`` and chain 7 by ``ahb_hclk``, so no chain crosses a clock.

* Shift: ``scan_en`` = 1 and ``scan_mode`` = 1, both clocks at 10 ns.
* Capture: ``scan_en`` = 0 with ``scan_mode`` still 1, which holds both
  synchronized resets inactive and opens all clock gates.
* Functional operation: ``scan_en`` = 0 and ``scan_mode`` = 0.

The compute chains hold about 770 flops each and chain 7 about 600. The exact
lengths and order are those of the scan-inserted netlist. The reset
synchronizers stay out of the chains, and the SRAMs are not tested through
them.

Views
-----

``make views`` builds the hand-off views from the routed block.

============================ =============================== ==================================
View                         Corner or mode                  Use
============================ =============================== ==================================
GDS                          none                            the chip's layout merge
LEF                          none                            the parent's floor plan and routing
Liberty                      SS (0.63 V, 100 C), FF          the parent's timing, func mode
scan-inserted netlist        none                            equivalence checking, patterns
SPEF                         SS and FF                       flat timing across the hierarchy
SDC                          func, shift                     the block's constraints by mode
power report                 full load, one carrier, idle    the parent's power budget
============================ =============================== ==================================

The SRAM paths in the Liberty models rest on the SRAM's typical-only view and
are estimates.

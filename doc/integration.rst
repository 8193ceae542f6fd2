Mieres-PBD integration notes
============================

``mieres_pbd`` sits between the front end, which sends the DMRS and LLR streams
(the demapper abuts the LLR pins), and the LDPC decoder, which takes the
read-out stream and returns a status for each read-out. The fabric programs it
over AHB-Lite. The baseband holds two instances, and each is integrated in the
same way. Ports, registers and behaviour are in the interface note, and sizes
and budgets in the specification.

Outline
-------

The block is a hard macro of 179.465 x 119.649 um (21,473 um2) with its
origin at the south-west corner, the long side south. The outline was frozen
with the RTL and does not move with later netlists. The eight SRAMs form a row
under the north edge, and no pin lies beside them.

========================= =========================================================
Feature                   Place
========================= =========================================================
south signal pins         405 pins on M5, x from 4.272 to 175.176 um, y = 0
west signal pins          108 pins on M4, x = 0, y from 3.168 to 71.448 um
VDD, VSS                  eight 1.6 um M9 stripes each, north to south from
                          y = 2.151 to 117.459 um, VDD from x = 9.04 um and VSS
                          from x = 6.44 um, both at a pitch of 21.6 um
routing obstruction       M1 to M9 over the whole outline
========================= =========================================================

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

``clk`` (1.125 GHz, or 1.25 GHz in the faster grade) and ``ahb_hclk``
(250 MHz) are asynchronous, with no phase relation assumed between them, and
``clk`` must run at least twice as fast as ``ahb_hclk``. With a slower
``clk`` a fabric reset can lose its configuration change: the compute side
takes no copy that carries it (specification, "Clocks and resets"). The block
divides and generates no clock, and each port is timed against the clock of
its domain: the streams, the status and scan chains 0 to 6 against ``clk``,
the AHB pins and scan chain 7 against ``ahb_hclk``. In shift mode, where
``scan_mode`` holds both resets inactive, both clocks are driven at 10 ns from
the same two pins.

The parent balances its clocks at the neighbours' flops against the block's
mean insertion delay, from the clock pin to the registers, given below for
the 1.125 GHz grade from the sign-off run H5 of release 1.7 ("Speed grades"
gives the other macros'). The port registers lie within 12.6 ps of
that mean (limit 44 ps, 5% of the period).

============ ========== ========== ==========
Clock        SS, mean   TT, mean   FF, mean
============ ========== ========== ==========
``clk``      297.9 ps   210.2 ps   161.8 ps
``ahb_hclk`` 116.6 ps   81.2 ps    61.5 ps
============ ========== ========== ==========

Release 1.7's layout has a new tree. Releases 1.1 to 1.6 had 309.4, 225.2
and 177.5 ps for ``clk`` (release 1.0: 287.6, 203.8 and 157.2 ps), and the
parent must balance against the new figures.

Each SRAM is clocked through a clock gate of its own and a buffer below the
macro, and takes a clock edge only in the cycles in which it is accessed
(``ce_in`` high). The gate's clock input hangs high enough in the tree that the
SRAM is clocked 38 to 45 ps ahead of its own registers at FF on the routed
layout of the 1.125 GHz grade (70 to 91 ps on the 1.25 GHz grade), so that
its inputs meet hold without buffers. All of this lies inside
the block. The timing models carry these delays in their arcs, and the parent
must time them with propagated clocks.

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
* ``dmrs_ready``, ``llr_ready`` and ``dst_ready`` behave as the interface
  note's Resets table gives. No port accepts a transfer while the logic behind
  it is in reset.

Fabric reset
~~~~~~~~~~~~

``ahb_hresetn`` is asserted asynchronously and released synchronously, just
after a rising edge of ``ahb_hclk``, as the AHB-Lite protocol requires. The
block retimes it by one flop only. A transfer whose address phase is sampled at
the first ``ahb_hclk`` edge after release is accepted. While the reset is
asserted ``ahb_hreadyout`` stays high and no transfer is accepted. A fabric whose
reset is released asynchronously must synchronize it before this pin.

The two resets need no order. Either may be asserted or released first, and
either domain can be reset alone while the other keeps running:

* ``rst_n`` alone drops every chain and read-out, keeps the AHB registers,
  and holds ``dmrs_ready`` low until the compute side has copied the
  configuration of all four carriers again.
* ``ahb_hresetn`` alone clears the registers, which disables every carrier,
  and the compute side drops each carrier's chains at its next evaluation.
  Traffic of a disabled carrier is consumed and counted.

The interface note gives what each reset does in full.

Port timing
-----------

The outside delays below are those of the 1.125 GHz grade ("Speed grades"
gives the other grade's), and are what the neighbours may use. They count from the
mean clock arrival at the block's registers, so the parent's clock at the
neighbours' flops must be balanced against the block's mean insertion delay,
which the Liberty models give. Minimum delays are zero, and the block covers
hold at its inputs, the two resets excepted.

=================================================== ========== ========== ========
Ports                                               Clock      Input      Output
=================================================== ========== ========== ========
``dmrs_`` (``dmrs_ready`` out)                      clk        400 ps     400 ps
``llr_`` (``llr_ready`` out)                        clk        356 ps     400 ps
``dec_`` (``dec_ready`` in)                         clk        444 ps     400 ps
``dst_`` (``dst_ready`` out)                        clk        444 ps     400 ps
``ahb_``                                            ahb_hclk   2.0 ns     2.0 ns
``scan_``, func                                     own        50%        50%
``scan_``, shift                                    own        40%        40%
``rst_n``, ``ahb_hresetn``                          none       one        none
                                                               compute
                                                               period
=================================================== ========== ========== ========

Percentages are of the period of the pin's clock. Both resets are asserted
asynchronously and have no input delay. Each is bounded from its pin to its
synchronizer by one compute period (0.889 ns, or 0.8 ns in the 1.25 GHz grade,
for ``ahb_hresetn`` too), and neither hold nor removal is checked. The fabric
must release ``ahb_hresetn`` synchronously to ``ahb_hclk``, because the block
retimes it with one flop. Inputs are driven by a BUFx4
(RVT). Outputs drive 5 fF on the south edge and 10 fF on the west edge (10 fF
everywhere in shift).

With these budgets the block's worst port slack, from ``make endpoints`` on
the layout of release 1.7 (run H5), in ps, is:

============ ========== ========== ========== ==========
Ports        func setup func hold  shift      shift hold
             (SS)       (FF)       setup (SS) (FF)
============ ========== ========== ========== ==========
``dmrs_`` in 109.1      18.6       5,620.1    18.6
``llr_`` in  87.9       19.3       5,554.9    19.3
``dec_`` in  64.6       23.6       5,661.9    23.6
``dst_`` in  183.6      18.0       5,738.6    18.0
``ahb_`` in  1,197.6    11.4       5,197.6    11.4
``scan_`` in 191.8      10.9       5,747.3    10.9
outputs      193.5      56.6       5,690.0    56.6
============ ========== ========== ========== ==========

Against the layout of releases 1.2 to 1.6 the ``dmrs_`` inputs gained 53 ps
of setup and the ``llr_`` inputs lost 52 ps, and every input keeps 10.9 ps or
more of hold at FF.

In shift mode ``scan_en`` is timed as an input with the same 40% budget on
both clocks, to every scan flop and clock-gate test enable: 4.9 ns of setup
slack at SS and 109 ps of hold at FF.

The timing models hold no driving cell. Their arcs go by the slew at each
pin, and their input pins carry the port nets' capacitance, so the parent
must time its own drivers in front of them, clock ports included
(``ahb_hclk`` carries about 10 fF, and a BUFx4 there costs about 20 ps at
SS). The router's timer writes them with every input of a gate timed alone,
as the sign-off timer times it.

Each model was read back into the timer as one instance, with the block's
arrival and required times as plain port delays and the same uncertainty,
loads, input driving cells and 5% OCV as the block (``make endpoints``). The
comparison fails on any port whose model reads more than 5 ps more slack than
the block, and lists any port whose model reads more than 10 ps less. On the
four layouts of release 1.7 (run H5) no port does either, in both modes. The
largest differences, model less block, in ps (func; the shift models' largest
differences are the same):

=========== ========== =============================== ===============================
Layout      Check      Most optimistic port            Most pessimistic port
=========== ========== =============================== ===============================
1.125 GHz   setup, SS  +2.9 ``ahb_hwdata[1]``          -1.7 ``ahb_hrdata[17]``
1.125 GHz   hold, FF   +2.4 ``scan_out[7]``            -2.0 ``ahb_haddr[0]``
1.25 GHz    setup, SS  +1.9 ``ahb_hwrite``             -1.3 ``scan_in[6]``
1.25 GHz    hold, FF   +2.6 ``scan_in[6]``             -0.8 ``ahb_haddr[0]``
area-red.   setup, SS  +1.9 ``ahb_hwdata[9]``          -1.9 ``dst_slot[0]``
area-red.   hold, FF   +3.7 ``dst_slot[0]``            -0.9 ``ahb_haddr[6]``
256x128     setup, SS  +1.7 ``llr_valid``              -0.8 ``scan_in[6]``
256x128     hold, FF   +2.1 ``llr_valid``              -0.4 ``ahb_haddr[0]``
=========== ========== =============================== ===============================

The models of releases 1.1 to 1.3 were compared without the block's driving
cells on the model's inputs, which gave the differences of up to 51 ps that
those releases listed. The models of those releases also made the AHB decode
paths up to 25 ps slower than the block, because the router's timer added a
delay for inputs switching together. Release 1.4's views of both grades are
written the new way from the same routed layouts (record of release 1.4,
"Timing models").

The models come without the block's OCV derate, so the parent's own 5% on
cell delays must also cover the block instance.

Power
-----

VDD and VSS come in on the M9 stripes of the outline table, which the parent's
grid must land on. Below them the block has its own mesh on M8, M7 and M6,
dense M5 straps over the SRAMs, and rails on M1 and M2.

Power of the 1.125 GHz grade at the typical corner with routed parasitics,
from the three workloads of run H5 (2 to 10 us of each simulation), with
release 1.0's (W5) beside it. The layout of releases 1.1 to 1.6 drew 14.923,
5.244 and 1.378 mW in the cells:

============== ========== ========== ========== ===========
Workload       cells (mW) SRAMs (mW) total (mW) total, 1.0
============== ========== ========== ========== ===========
full load      15.077     16.653     31.730     40.200
one carrier    5.311      4.953      10.264     30.562
idle           1.410      1.031      2.441      26.734
============== ========== ========== ========== ===========

The SRAM figures are estimates from the SRAM's typical-only model. Since 1.1
each SRAM is clocked only when it is accessed, so its power follows its
accesses, and at idle it is leakage alone. For static drop each active SRAM
counts 3 mW, as the limits set. The sign-off command's power run, which adds
those 3 mW, read 54.3 mW on the full-load workload (63.8 mW in 1.0).

The block holds its static drop to 3% of the supply, measured from its M9
pins at the typical corner, and run H5 read 1.7% (11.8 mV) at its worst point. In a
hierarchy the drops of the levels add, so the parent's grid, from the chip's
supply to these pins, may use the chip's budget less the block's own
1.7% (11.8 mV). The block takes no more than 3% in any case.

Speed grades
------------

The block comes in two grades of one RTL, for a baseband at 1.125 GHz or at
1.25 GHz. Both have the same function, registers, latencies in cycles, pins,
pin order, outline, supply pins and routing obstruction, and the same LEF,
which equals release 1.0's for both. The chip can therefore take either macro
without touching its floor plan. The AHB clock, its 2.0 ns budgets, the scan
mode at 10 ns and the eight chains (lengths, clocks and polarities) are the
same too.

Everything that the layout gives differs, and the parent must take the views
of the grade that it places (``build/flow/views`` for 1.125 GHz,
``build/flow_1250/views`` for 1.25 GHz): the GDS, netlist, SPEF, timing
models, SDC, scan chain description (the first and last flop of each chain)
and power report.

=================================== ====================== ======================
Figure                              1.125 GHz              1.25 GHz
=================================== ====================== ======================
``clk`` period                      889 ps                 800 ps
``dmrs_``, ``llr_`` inputs          400, 356 ps            360, 320 ps
``dec_ready``, ``dst_`` inputs      444 ps                 400 ps
south outputs                       400 ps                 360 ps
resets and crossings, bound         889 ps                 800 ps
``clk`` insertion, SS, TT, FF mean  297.9, 210.2, 161.8 ps 310.9, 227.5, 180.0 ps
``ahb_hclk`` insertion, same        116.6, 81.2, 61.5 ps   116.2, 82.6, 64.2 ps
power, workload run (sign-off)      54.3 mW                59.9 mW
cells, full load (TT, routed)       15.1 mW                15.9 mW
cells, one carrier, idle            5.3, 1.4 mW            5.7, 1.5 mW
static drop at the block's worst    1.7% (11.8 mV)         1.9% (13.2 mV)
SRAM power counted for the drop     3 mW each              3.4 mW each
=================================== ====================== ======================

The insertion delays are the sign-off command's mean clock arrivals on the
layouts of release 1.7 (run H5), and the parent balances the neighbours'
clocks against those of the grade it places. Release 1.6's layout of the
1.25 GHz grade had 329.3, 237.7 and 185.9 ps for ``clk`` and drew 60.0 mW on
the workload run and 16.0 mW in the cells at full load, and release 1.3's
had 335.4, 242.6 and 190.0 ps, 60.8 and 16.7 mW. The drop that the
parent may use is the chip's budget less the block's own, which is larger at
1.25 GHz.

The worst port slacks of the 1.25 GHz grade, from ``make endpoints`` on its
layout of release 1.7 (run H5), in ps:

============ ========== ========== ========== ==========
Ports        func setup func hold  shift      shift hold
             (SS)       (FF)       setup (SS) (FF)
============ ========== ========== ========== ==========
``dmrs_`` in 31.6       16.4       5,591.6    16.4
``llr_`` in  45.1       9.4        5,565.1    9.4
``dec_`` in  62.9       22.0       5,685.4    22.0
``dst_`` in  133.3      13.2       5,733.3    13.2
``ahb_`` in  1,122.7    10.8       5,122.7    10.8
``scan_`` in 97.7       7.7        5,697.7    7.7
outputs      109.1      57.4       5,702.0    57.4
============ ========== ========== ========== ==========

Against release 1.6's layout the ``llr_`` inputs have 45.1 ps of setup where
they had 84.5 ps, and the ``dmrs_`` inputs 31.6 ps where they had 28.4 ps.
Every input's hold at FF is between 7.7 and 22.0 ps, above zero as before.

Its timing models agree with the block as the other grade's do ("Port
timing").

Area-reduced derivative
-----------------------

The derivative is a third macro of the same RTL at 1.125 GHz, for a chip
whose floor plan leaves the block at most 18,500 um2. It has the function,
registers, latencies in cycles, port budgets, clocks, scan chains and pin
names and order of the 1.125 GHz grade, and the same routing obstruction
(M1 to M9) and supply layer (M9). Its outline, pin places and abstract are
its own, so the chip's floor plan must be made for the macro it places. Its
views are in ``build/flow_compact/views``, and its abstract and floor plan
view of release 1.4 are kept in ``release/1.4``.

========================= =========================================================
Feature                   Place
========================= =========================================================
outline                   166.505 x 111.009 um (18,483.6 um2), origin at the
                          south-west corner, the long side south
south signal pins         405 pins on M5, x from 4.272 to 162.216 um, y = 0
west signal pins          108 pins on M4, x = 0, y from 3.168 to 62.808 um
VDD, VSS                  eight 1.6 um M9 stripes each, north to south from
                          y = 2.151 to 108.819 um, VDD from x = 9.04 um and VSS
                          from x = 6.44 um, both at a pitch of 21.6 um
SRAM row                  under the north edge, bottom edge at y = 66.768 um
routing obstruction       M1 to M9 over the whole outline
========================= =========================================================

The south pins are 0.384 or 0.432 um apart (about 0.42 um on the grades) and
the west pins 0.528 or 0.576 um (about 0.64 um), in the same order. The M9
stripes lie at the same x as on the grades and are 8.64 um shorter.

What differs for the chip team between the three macros:

=================================== ============ ============ ============
Figure                              1.125 GHz    1.25 GHz     derivative
=================================== ============ ============ ============
outline (um)                        179.465 x    179.465 x    166.505 x
                                    119.649      119.649      111.009
abstract                            release/1.0  release/1.0  release/1.4
``clk`` period, south budgets       889 ps       800 ps       889 ps
``clk`` insertion, SS mean          297.9 ps     310.9 ps     306.2 ps
``clk`` insertion, TT, FF mean      210.2, 161.8 227.5, 180.0 218.0, 168.4
``ahb_hclk`` insertion, SS mean     116.6 ps     116.2 ps     130.2 ps
power, workload run (sign-off)      54.3 mW      59.9 mW      54.25 mW
static drop at the block's worst    1.7%         1.9%         1.8%
=================================== ============ ============ ============

The worst port slacks of the derivative, from ``make endpoints`` on its
layout of release 1.7 (run H5), in ps:

============ ========== ========== ========== ==========
Ports        func setup func hold  shift      shift hold
             (SS)       (FF)       setup (SS) (FF)
============ ========== ========== ========== ==========
``dmrs_`` in 54.8       17.7       5,565.8    17.7
``llr_`` in  102.6      7.8        5,569.6    7.8
``dec_`` in  79.0       26.1       5,652.6    26.1
``dst_`` in  194.2      7.6        5,749.2    7.6
``ahb_`` in  1,254.0    12.3       5,254.0    12.3
``scan_`` in 185.9      16.8       5,741.4    16.8
outputs      206.2      61.3       5,712.9    66.0
============ ========== ========== ========== ==========

The derivative's power at TT with routed parasitics (run H5) is 14.973 mW of
cells at full load, 5.252 mW with one carrier and 1.391 mW at idle, with the
SRAMs' estimates as in the grade (16.653, 4.953 and 1.031 mW).

Derivative with 256x128 SRAMs
-----------------------------

The derivative is a fourth macro of the same RTL at 1.125 GHz, for a chip
whose memory list holds the 256x128 SRAM (``fakeram_256x128``) instead of the
256x64. It has four 256x128 SRAMs, one a bank, where the other macros have
eight 256x64. Its function, registers, latencies in cycles, port budgets,
clocks, scan chains, pins and pin order are those of the 1.125 GHz grade,
and its LEF equals release 1.0's, so the chip places it in the 1.125 GHz
grade's slot without a new abstract or floor plan. Its views are in
``build/flow_sram128/views``, and its floor plan view of release 1.5, with its
own SRAM places, is kept in ``release/1.5``.

What differs for the chip team between the four macros:

=================================== ============ ============ ============ ============
Figure                              1.125 GHz    1.25 GHz     area-reduced 256x128
=================================== ============ ============ ============ ============
memory list                         8 x 256x64   8 x 256x64   8 x 256x64   4 x 256x128
outline (um)                        179.465 x    179.465 x    166.505 x    179.465 x
                                    119.649      119.649      111.009      119.649
abstract                            release/1.0  release/1.0  release/1.4  release/1.0
floor plan view                     release/1.0  release/1.0  release/1.4  release/1.5
``clk`` period, south budgets       889 ps       800 ps       889 ps       889 ps
``clk`` insertion, SS mean          297.9 ps     310.9 ps     306.2 ps     282.8 ps
``clk`` insertion, TT, FF mean      210.2, 161.8 227.5, 180.0 218.0, 168.4 200.7, 154.8
``ahb_hclk`` insertion, SS mean     116.6 ps     116.2 ps     130.2 ps     105.1 ps
power, workload run (sign-off)      54.3 mW      59.9 mW      54.25 mW     46.9 mW
SRAM power counted for the drop     3 mW each    3.4 mW each  3 mW each    6 mW each
static drop at the block's worst    1.7%         1.9%         1.8%         2.0%
=================================== ============ ============ ============ ============

The sign-off power of every macro is an estimate that rests on the SRAMs'
typical-only model. That model charges an access of either SRAM the same
energy, and the derivative makes one 128-bit access where the others make
two 64-bit ones, so its figure reads 7.4 mW below the 1.125 GHz grade's. The
chip should not budget that difference until a real view of the 256x128
SRAM is in hand. The drop that the parent may use is again the chip's
budget less the block's own, which the derivative puts at 2.0% (14.3 mV).

The derivative's SRAMs stand in a row under the north edge, each 84 um tall,
its pins on its west edge, with a 22.5 um column of cells to the west of
each. As in the other macros the LEF obstructs M1 to M9 over the whole
outline, so the chip routes nothing through the block and sees no
difference in routing. The worst port slacks from ``make endpoints`` on its
layout of release 1.7 (run H5), in ps:

============ ========== ========== ========== ==========
Ports        func setup func hold  shift      shift hold
             (SS)       (FF)       setup (SS) (FF)
============ ========== ========== ========== ==========
``dmrs_`` in 77.5       23.1       5,588.5    23.1
``llr_`` in  119.9      13.9       5,586.9    13.9
``dec_`` in  64.8       17.8       5,690.1    17.8
``dst_`` in  201.4      22.4       5,756.4    22.4
``ahb_`` in  1,215.2    11.2       5,215.2    11.2
``scan_`` in 168.5      14.8       5,724.0    14.8
outputs      146.6      61.4       5,684.4    61.4
============ ========== ========== ========== ==========

The derivative's power at TT with routed parasitics (run H5) is 15.375 mW of
cells at full load, 5.344 mW with one carrier and 1.371 mW at idle, with the
SRAMs' estimates at 8.327, 2.476 and 0.516 mW.

Routing over the block
----------------------

The abstract obstructs M1 to M9 over the whole outline, and the parent must
route no signal over the block on any layer. Its signals reach the pins from
the south and west edges, and its supply lands only on the M9 stripes.

Test mode and scan
------------------

Scan chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 are
clocked by ``clk`` and chain 7 by ``ahb_hclk``, so no chain crosses a clock.

========== =============== ================ ====================================
Mode       ``scan_mode``   ``scan_en``      Clocks
========== =============== ================ ====================================
function   0               0                1.125 GHz and 250 MHz
shift      1               1                both 10 ns, from their own pins
capture    1               0                the tester's, not a signed-off mode
========== =============== ================ ====================================

``scan_mode`` holds both synchronized resets inactive and opens every clock
gate, so capture clocks reach all flops. ``scan_en`` selects the scan inputs
of all flops, and its change between shift and capture is timed in the shift
mode. The reset synchronizers and the fabric retiming flop are not scan flops
and stay out of the chains. The SRAMs are not tested through the chains.

The chains of the 1.125 GHz grade in run H5, from the scan chain description
of ``make views``:

===== ======== ====== ========= ==============================================
Chain Clock    Flops  Polarity  First flop, last flop
===== ======== ====== ========= ==============================================
0     clk      978    true      ``u_combiner.u_slot_mem.gen_bank[0].u_lo.wdata_q[62]$_DFFE_PP_``,
                                ``u_combiner.u_slot_mem.gen_bank[0].u_lo.wdata_q[18]$_DFFE_PP_``
1     clk      978    true      ``u_combiner.gen_lane[1].u_lane.sum_q[7]$_DFF_P_``,
                                ``u_hyp_mgr.count_refuse[15]$_SDFF_PP0_``
2     clk      978    true      ``u_hyp_mgr.snap_hold[178]$_DFFE_PP_``,
                                ``u_hyp_mgr.count_pass[28]$_SDFF_PP0_``
3     clk      977    inverting ``u_hyp_mgr.count_drop[31]$_SDFF_PP0_``,
                                ``u_hyp_mgr.count_refuse[28]$_SDFF_PP0_``
4     clk      978    true      ``u_hyp_mgr.count_err[30]$_SDFF_PP0_``,
                                ``u_dmrs_det.coherent[21]$_DFFE_PP_``
5     clk      978    true      ``u_dmrs_det.x1_state[16]$_DFFE_PP_``,
                                ``u_dmrs_det.x2_state[24]$_DFFE_PP_``
6     clk      977    inverting ``u_dmrs_det.dmrs_ready$_SDFF_PP0_``,
                                ``u_dmrs_det.gen_skid[1].data[6]$_DFFE_PP_``
7     ahb_hclk 597    inverting ``u_ahb_regs.write_index[9]$_DFF_P_``,
                                ``u_ahb_regs.ahb_hrdata[16]$_SDFF_PP0_``
===== ======== ====== ========= ==============================================

Three chains invert between ``scan_in`` and ``scan_out``, as the scan flops
have only an inverted output. The order file of the views gives every flop of each
chain in shift order. The chains are stitched before the spare cells are
placed, so no spare flop is on a chain.

Spare cells
-----------

Since release 1.1 the base layers hold 420 spare cells in 20 groups, about 1%
of the cells, for fixes made in metal alone. Each group has three INVx2, two
BUFx4, two each of NAND2x1, NOR2x1, AOI21x1, OAI21x1 and AO22x1 (the mux), one
each of AOI22x1, OAI22x1, TIEHIx1 and TIELOx1, and two DFFHQNx1. The gates
are LVT, and the flops RVT on the 1.1 layout.
Inputs are tied low through tie cells of the group, outputs are open, and the
flops are clocked and stay off the scan chains.

================================ ====== =============== =============================
Region                           Groups Flop clock      Cell names
================================ ====== =============== =============================
lane band                        8      ``clk``         ``spare_lanes_G_KIND_N``
manager and address generator    4      ``clk``         ``spare_manager_G_KIND_N``
read-out                         3      ``clk``         ``spare_readout_G_KIND_N``
detector                         3      ``clk``         ``spare_detector_G_KIND_N``
AHB registers                    2      ``ahb_hclk``    ``spare_registers_G_KIND_N``
================================ ====== =============== =============================

The tie cells are ``spare_tie_REGION_G_N`` on nets ``spare_low_REGION_G_N``.
A fix connects a spare cell by cutting it from its tie net and wiring its
pins on the metal layers. Every layout of release 1.7 has all 420 free: 168
in the lane band, 84 in the manager region, 63 each in the read-out and the
detector, and 42 in the AHB registers.

ECO flow
--------

The metal-only stage made release 1.2 and rebuilt it up to release 1.6.
Release 1.7 has new base layers, so the build no longer runs the stage. Its
rules (``eco``, ``masks``, ``test-eco-base`` and ``check-base``), the scripts
and patch in ``eco/`` and the mask comparison
(``scripts/compare_gds_layers.py``) run from release 1.6's commit (aa5277e).
A metal fix of a later release takes these steps:

* Bring the stage's rules back into the Makefile from aa5277e, and set
  ``BASE_COMMIT`` and ``eco/base.sha256`` to the release it changes. ``make
  eco`` rebuilds that release's routed layout from its commit by the
  commit's own flow and holds it to the digest. A rebuilt layout with
  another digest stops the build (``make test-eco-base`` shows it on a copy
  with one cell moved).
* Change the RTL and the bench, and resynthesize (``make synth``), so that
  sign-off can compare the patched netlist with both.
* Write a patch file like ``eco/rev02.tcl``. It names the registers and
  nets of the cones, as the base layout names them, with the kind of cell
  that drives each net, and builds the new logic with the procedures of
  ``eco/eco_procs.tcl``: ``eco::gate`` takes the free spare of a kind
  nearest to the pins that it joins, in a region of the spare plan,
  ``eco::connect`` and ``eco::move_loads`` rewire pins, ``eco::tie_low``
  ties an input to the nearest spare tie-low net with room, and
  ``eco::retire`` leaves a cell that no longer drives anything in place with
  its inputs tied low and its output open.
* Point ``ECO_PATCH`` in the Makefile at it. ``make eco`` applies the patch
  in a session of the router with incremental global routing, removes the
  wires of every net whose pins changed, and routes those nets alone. It
  fails if the cell count changes, a net stays open, or an antenna or
  wiring fault is left. The full flow's last stage (extraction, GDS, clock
  report) follows. The patch record (``build/eco/route/patch.txt``) lists
  every pin cut and connected, every spare used with its place and region,
  and every net rerouted.
* ``make masks`` compares the new GDS with the base's layer by layer and
  lists the masks that differ, which must all be metal or via layers up to
  M7.
* ``make signoff`` then runs every check on the patched layout. The
  sign-off configuration holds the base's ports, base layers, clock tree,
  pins, pin order and outline, and the M8 and M9 supply layers with their
  vias, under ``[frozen]``, and the spare check counts the used spares
  against the patch record (``SPARES_USED``).

Views
-----

``make views`` builds the hand-off views from the routed block, into
``build/flow/views`` (``build/flow_1250/views`` with ``GRADE=1250``,
``build/flow_compact/views`` with ``OUTLINE=compact`` and
``build/flow_sram128/views`` with ``MEMORY=256x128``), and ends with
``manifest.txt``, which names each file, its contents and the commits of the
views and of the layout.

============================== ============================= =================================
View                           Corner or mode                Use
============================== ============================= =================================
``mieres_pbd.gds``             none                          the chip's layout merge
``mieres_pbd.lef``             none                          the parent's floor plan, routing
``mieres_pbd_func_slow.lib``   func, SS                      the parent's timing
``mieres_pbd_func_fast.lib``   func, FF                      the parent's timing
``mieres_pbd_shift_slow.lib``  shift, SS                     the parent's shift timing
``mieres_pbd_shift_fast.lib``  shift, FF                     the parent's shift timing
``mieres_pbd.v``               none                          equivalence, patterns
``mieres_pbd_slow.spef``,      SS, FF                        flat timing across the hierarchy
``mieres_pbd_fast.spef``
``mieres_pbd_func.sdc``,       func, shift                   the block's constraints as signed
``mieres_pbd_shift.sdc``                                     off
``floorplan.txt``              none                          outline, SRAM places and pin
                                                             shapes, against release 1.0
``scan_chains.txt``,           none                          test pattern generation
``scan_order.txt``
``power.txt``                  TT, three workloads           the parent's power budget
============================== ============================= =================================

Release 1.1 keeps the abstract of 1.0: its LEF and its floor plan view are
equal to those of 1.0, which the sign-off command checks against copies kept
in ``release/1.0``. The timing models, the SPEF, the netlist, the GDS and the
power report changed, and the parent must take them again. Release 1.2 keeps
the same abstract and floor plan view, and changes the timing models, SPEF,
netlist and GDS again, the GDS on M2 to M7 and V1 to V6 alone.

Each timing model was written in a session of its own, so the fast model has
the fast corner's clock to output. The LEF is a block of SIZE 179.465 BY
119.649, the die (166.505 BY 111.009 for the derivative). Its obstruction covers M1 to M9 over the whole outline, so
the M1 to M7 keep-out of the signal layers is complete and the M8 mesh lies
inside it too. Its supply pins are the M9 stripes alone, which is where the
parent connects. The GDS holds the SRAMs as empty cells
under their names, because the kit ships no layout for them, and the chip's
merge must supply them. The netlist has no fill or tap cells.

Estimates
---------

These figures rest on models rather than on the layout alone:

* Every path to or from an SRAM, in the block's timing and in the models,
  uses the SRAM's typical-only view with 10% derates.
* The SRAM power uses the same view, charged on every SRAM clock edge. Since
  1.1 an SRAM takes an edge only with an access.
* The power figures come from one simulated window of each workload, at the
  typical corner, without glitches.

Releases
--------

The builds are deterministic at the pinned thread count. Clean clones of
677c0cc and 2d0adf8 rebuilt the routed layouts of runs F8 and F12 exactly, and
every build of releases 1.2 to 1.6 rebuilt 1.1's layout from 2d0adf8
(``make eco``) and held it to the digest of F12's routed DEF. The abstract
and floor plan view of 1.0 are the copies in ``release/1.0``. An earlier
release is rebuilt from its commit::

    git clone REPOSITORY mieres_pbd_1_1 && cd mieres_pbd_1_1
    git checkout 2d0adf8  # release 1.1; 677c0cc for release 1.0
    make signoff          # or make views for the hand-off views alone

Release 1.0
~~~~~~~~~~~

Release 1.0 (commit 677c0cc) is the first hand-off. Every view comes from
``make views`` on the build of run F8 (``build/flow/views``, with
``manifest.txt``). The GDS, LEF and netlist are taken from the routed layout,
and the timing models and SPEF from its extraction, one corner and mode a
session. The SDC is the one that the sign-off command reads. The scan chain
description is written from the routed netlist and the stitching order, and
the power report from the three workloads on the routed netlist.

Release 1.1
~~~~~~~~~~~

Release 1.1 (commit 2d0adf8) is a base-layer respin of 1.0.

* The LEF is unchanged. The outline, every signal pin (shape, layer and edge
  order), the supply pins and the SRAM places equal 1.0's, which the sign-off
  command checks on every build against copies made from 1.0's layout
  (``[[rebuilt]]``).
* Nothing that the ports or registers show has changed, and the testbench of
  1.0 passes unchanged.
* The timing models, SPEF, netlist and GDS changed, and the ``clk`` insertion
  delay grew by about 20 ps ("Clocks").
* Each SRAM is clocked only when it takes an access. The sign-off command's
  power on the workload run fell from 63.8 to 54.2 mW, and at idle the SRAMs
  draw only leakage ("Power").
* The base layers hold 420 spare cells in 20 groups for metal-only fixes
  ("Spare cells").

Release 1.2
~~~~~~~~~~~

Release 1.2 (commit 8a10ffc) is register revision 0x02, made as a metal-only
change of release 1.1's routed layout.

* Four register behaviours change (interface, "Revisions"), and software
  tells the revisions apart by ID[7:0]:

  - ID[7:0] reads 0x02.
  - A word write to ID, CFGST or OCC to ERR gets the two-cycle ERROR response
    and has no effect.
  - ERR no longer counts statuses for a slot with none outstanding.
  - An illegal transfer at the first ``ahb_hclk`` edge after the fabric reset
    is released gets ERROR, as at any other edge.

* Only the masks of M2 to M7 and V1 to V6 change. Every cell, the fill, the M1
  layer and the M8 and M9 supply mesh are those of release 1.1 (run record of
  release 1.2, "Masks").
* The LEF is unchanged, and so are the outline, pins, supply pins and SRAM
  places, which still equal release 1.0's.
* The timing models, SPEF, netlist and GDS changed, and the parent must take
  the new ones. The clock trees did not change, so the insertion delays of 1.1
  stand. The new decode costs the AHB inputs up to 84 ps of setup at SS
  (1,114 ps left) and adds about 7 ps of hold at FF. Every other port moved by
  2.1 ps or less.
* Power is unchanged to the third decimal in every workload.

The ECO stage, and how the next metal fix is made, are in "ECO flow".

Release 1.3
~~~~~~~~~~~

Release 1.3 (commit 3a63a86) holds two speed grades of the block ("Speed
grades"). The
1.125 GHz grade is release 1.2's layout, rebuilt as before, and its views are
unchanged. The 1.25 GHz grade is a new base-layer layout of the same RTL at
an 800 ps compute period, with the outline, pins, abstract and SRAM places of
release 1.0. Nothing that the ports or registers show has changed, and the
testbench of release 1.2 passes unchanged at both periods.

Release 1.4
~~~~~~~~~~~

Release 1.4 (commit 3d4ea83) adds the area-reduced derivative ("Area-reduced
derivative") and new timing models for all three macros.

* The derivative is a new hard macro in 166.505 x 111.009 um, with its own
  LEF, kept in ``release/1.4``. The chip's floor plan must be made for it.
  Pin names, edges and order, the port budgets, the clocks and the scan
  chains are those of the 1.125 GHz grade.
* The grades' routed layouts, GDS, netlists, SPEF, SDC, LEF and floor plan
  views are unchanged.
* The timing models of all three macros are written without the driving
  cells of the inputs and with each input of a gate timed alone. The parent
  must put its own drivers in front of them, clock ports included ("Port
  timing"). They agree with the block within 3.7 ps at every port. Against
  release 1.3's models only the AHB decode arcs changed, by up to 25 ps of
  setup. The other differences that releases 1.1 to 1.3 listed came from
  the comparison's missing drivers, not from the models.

Release 1.5
~~~~~~~~~~~

Release 1.5 (commit 869487a) adds the derivative with 256x128 SRAMs
("Derivative with 256x128 SRAMs").

* The derivative is a new hard macro for a chip whose memory list has the
  256x128 SRAM. Its LEF equals release 1.0's, so it takes the 1.125 GHz
  grade's place in the chip's floor plan. Its SRAM places differ, and its
  floor plan view is kept in ``release/1.5``.
* Its timing models, SPEF, SDC, netlist, GDS, scan chain description and
  power report are its own. The GDS holds the four SRAMs as empty cells of
  ``fakeram_256x128``, which the chip's merge must supply.
* The three released macros' routed layouts and views are unchanged.
* For every macro, the reference pins that the views' SDC gives its port
  delays were measured against those that the sign-off command picks: their
  clock arrivals differ by at most 4.74 ps, within the 5 ps that the check
  allows, so the views' SDC is unchanged.

Release 1.6
~~~~~~~~~~~

Release 1.6 (commit aa5277e) recovers power on the 1.25 GHz grade ("Speed
grades") with the same RTL, outline, pins, LEF and SRAM places, so the chip keeps its floor
plan. Its record is ``runs/release_1_6.rst``.

* The grade is a new base-layer layout: its GDS, netlist, SPEF, timing
  models, SDC, scan chain description and power report are new, and the
  parent must take them again. The scan chains keep their lengths, clocks
  and polarities; their first and last flops are in the new description.
* Power, release 1.3's layout against 1.6's: the cells draw 15.978 mW at
  full load (16.749), 5.687 mW with one carrier (5.989) and 1.478 mW at idle
  (1.598), at TT with routed parasitics; the sign-off command's workload run
  reads 60.0 mW (60.8), of which the cells 15.2 mW (15.9). The SRAM figures
  are the same estimates as before, so the chip may lower the macro's budget
  by the cells' 0.7 to 0.8 mW and no more.
* The ``clk`` insertion fell to 329.3, 237.7 and 185.9 ps at SS, TT and FF
  (335.4, 242.6 and 190.0), and ``ahb_hclk``'s moved by at most 1.2 ps
  (115.1, 81.8 and 63.8). The parent balances the neighbours of the
  1.25 GHz macro against the new means.
* Setup at SS is +29.1 ps where release 1.3 had +52.2 ps: the recovery spent
  23.1 ps, and the rest stays as room for a metal ECO. The port slacks fell
  with it (``dmrs_`` inputs 28.4 ps, from 51.6), and hold at FF stays above
  zero (+8.7 ps in the block, 9.5 ps or more at the inputs). The static drop
  is 1.9% as before.
* The timing models agree with the block within 4.4 ps (``dst_valid``, hold
  at FF), inside the 5 ps allowed ("Port timing").
* The other three macros' routed layouts are unchanged. For all four, the
  views' SDC is now written with both corners and the extracted wires
  loaded, so that the register from which each clock's port delays count is
  the sign-off command's pick at both corners, within 0.20 ps (release 1.5:
  within 4.74 ps). Only the ``-reference_pin`` of some port delays changes;
  the budgets are the same.
* Release 1.3's layout of the 1.25 GHz grade still builds from release
  1.5's commit (869487a), whose flow has no recovery setting.
* From a clean clone of aa5277e, ``make signoff SIGNOFF_ARGS=--record``
  (run F32) ended in SIGNOFF PASS for all four macros, and the four
  ``--release`` runs (F33 to F36) in SIGNOFF PASS with nothing open.

Release 1.7
~~~~~~~~~~~

Release 1.7 mends CFGST for all four macros. Its record is
``runs/release_1_7.rst``.

* A carrier's CFGST bit now reads 1 until the compute side holds a copy of
  its change, so every header that the detector starts after a read of 0 is
  judged with the new threshold (interface, "Registers"). Before, the bit
  could clear up to one ``ahb_hclk`` and three ``clk`` cycles early. ID still
  reads 0x02, so software that must also run on earlier layouts waits two
  ``ahb_hclk`` cycles after the read of 0. Nothing else at the ports or
  registers changed, and the testbench of release 1.2 passes unchanged.
* The RTL change needs new base layers, so every macro is a new layout by
  the full flow, the 1.125 GHz grade included, which releases 1.2 to 1.6
  built as a metal change of release 1.1 ("ECO flow"). Outlines, pins, pin
  order, supply pins, abstracts and SRAM places are unchanged: the LEF and
  floor plan views still equal ``release/1.0``, ``release/1.4`` and
  ``release/1.5``, so the chip keeps its floor plan.
* The GDS, netlist, SPEF, timing models, SDC, scan chain description and
  power report of every macro are new, and the parent must take them again.
  Chain 7 (``ahb_hclk``) grew from 590 to 597 flops and now inverts. The
  other chains keep their lengths, and their first and last flops are in
  the new descriptions.
* The 1.125 GHz grade's ``clk`` insertion fell to 297.9, 210.2 and 161.8 ps
  at SS, TT and FF (309.4, 225.2 and 177.5), so the parent balances its
  neighbours against the new means. Its setup at SS is +61.3 ps (release
  1.6: +58.5) and its hold at FF +10.5 ps (+9.8). The other macros' means
  moved as "Speed grades" and the derivatives' tables give.
* Power on the sign-off command's workload run: 54.3 mW at 1.125 GHz (54.2),
  59.9 mW at 1.25 GHz (60.0), 54.25 mW for the area-reduced derivative
  (54.35) and 46.9 mW for the 256x128 derivative (46.9). The static drop is
  unchanged to 0.1% on the first three and 2.0% on the 256x128 derivative
  (1.8%).
* The timing models agree with the block within 3.7 ps at every port, and
  the views' SDC reference registers lie within 0.23 ps of the sign-off
  command's picks.
* From a clean clone of 4c0ce3d, whose build inputs release 1.7 (commit
  590cd2e) leaves unchanged, ``make signoff SIGNOFF_ARGS=--record`` (run
  F37) ended in SIGNOFF PASS for all four macros with the figures of H5,
  and the four ``--release`` runs (F38 to F41) in SIGNOFF PASS with nothing
  open.

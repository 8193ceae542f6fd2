Release 1.4: the area-reduced derivative and timing models
==========================================================

Release 1.4 adds a third hard macro of the block, the area-reduced
derivative, for a chip whose floor plan leaves it at most 18,500 um2. It is
the same RTL at 1.125 GHz under the 1.125 GHz grade's constraints, with the
same pins on the same edges in the same order and an abstract of its own. The
testbench and the reference model are release 1.2's and pass unchanged, with
the same latencies in cycles and 0.9902 LLR per lane per cycle. The two speed
grades keep their routed layouts. All three macros get new timing models,
which now agree with the block at every port within 5 ps.

Outline
-------

The specification's section "Area-reduced derivative" derives the outline
from the frozen netlist and the SRAM row. In short:

=============================== ==================== ====================
Figure                          Grades               Derivative
=============================== ==================== ====================
die (um)                        179.465 x 119.649    166.505 x 111.009
die area                        21,473 um2           18,483.6 um2
core (um)                       172.962 x 115.29     160.002 x 106.65
SRAM row with halos             157.76 um            157.76 um
starting utilization, band      53.03%, 53 +/- 2     61.97%, 62 +/- 1.5
placed utilization limit        70%                  70%
cell band (row area)            12,282 um2           9,979 um2
=============================== ==================== ====================

The SRAM row sets the least width. At 3:2 it allows a die of 17,991 um2,
and the largest die within 18,500 um2 rounded to whole sites and rows is the
one above. The outline table (``flow/outlines.txt``) gives both outlines'
boxes, bands and placed limits, and ``OUTLINE=compact`` selects the
derivative's row. The floorplan, macro, pin, grid, clock and spare scripts
and the constraints are shared.

Review
------

The plan was reviewed with only the requirements, the specification and the
derivative's plan in hand, and the reports of the first layout (C1) to work
from. It found eight faults, DR-37 to DR-44 in the design review:

* DR-37 (high): the SRAM address and control class kept 265.3 ps against its
  300 ps margin, because the placer left those registers of two SRAMs 65 um
  from their pins. They are placed at the foot of each SRAM's pin channel
  now.
* DR-38 (medium): with the grades' M7 offset VDD lost its last M7 strap, and
  the drop reached 2.76%. The M7 pairs move west where the last pair would not
  fit, and the floorplan check counts VDD and VSS stripes.
* DR-39 (medium): the floorplan check's bands were copied from the grades.
  The table gives the derivative 62% +/- 1.5 and at most 70% placed.
* DR-40 (medium): the spare check could not see a group moved away from its
  median. It holds each group within 8 um of it now.
* DR-41 to DR-44 (low): a core M5 strap pair in one SRAM channel (96 free
  tracks there), the M9 stripe count, the power comparison and the south pin
  spacing, all corrected in the specification.

Runs
----

===== ============= ================================================ ==========
Run   Source        What ran, and its change                         Worst setup
===== ============= ================================================ ==========
C1    9e81ce2 (w)   flow in the compact outline, sign-off timing,    +61.3 ps
                    endpoints; a whole sign-off from a clean clone
                    of 9e81ce2 passed every check but ``record``
                    (no row yet), and the endpoint report failed
                    the SRAM address margin
C2    ecd865f (w)   SRAM control registers at their channels, both   +55.8 ps
                    nets' last M7 strap; sign-off timing, power and
                    drop, endpoints
C3    14d1fed       ``make signoff SIGNOFF_LAYOUTS=compact           +55.8 ps
                    SIGNOFF_ARGS=--record`` from a clean clone:
                    SIGNOFF PASS, 29 checks, own checks pass,
                    the same routed DEF as C2
===== ============= ================================================ ==========

"(w)" marks a working copy committed as the commit named.

Attempts
--------

Each attempt was judged at placement and global route before detailed
routing, by the density of the cell band, the router's overflow and a
congestion map beside the layout. The flow from synthesis to the routed
layout takes about three minutes on eight threads.

=================================== ================ ================
Figure                              C1               C2
=================================== ================ ================
cell band, cells and density        6,082 um2, 60.9% 6,106 um2, 61.2%
global route overflow               2 tracks, 2      4 tracks, 4
                                    edges            edges
tightest area                       77%              89%
wire length, global route           300,836 um       307,562 um
setup and hold, global route (est.) +47.8, +10.1 ps  +44.0, +11.2 ps
setup and hold, sign-off            +61.3, +8.9 ps   +55.8, +7.9 ps
SRAM address and control (SS)       265.3 ps         330.2 ps
lane to SRAM write (SS)             413.4 ps         367.7 ps
SRAM read (SS)                      484.8 ps         467.3 ps
static drop, VDD and VSS            2.76%, 1.75%     1.80%, 1.72%
power, workload run (sign-off)      54.34 mW         54.35 mW
=================================== ================ ================

The SRAM classes in this table come from the endpoint report read with the
sign-off command's own parasitics. With the views' parasitics, as ``make
endpoints`` reads them, C2 keeps 321.1, 364.0 and 466.0 ps.

C1 took the flow of the grades unchanged, in the compact outline. It routed
without a DRC fault, and every sign-off check passed. Two faults showed in
its reports. The address and control registers of the lo SRAMs of banks 0 and
1 sat 65.5 and 66.4 um east of their pins, near the address generator whose
outputs they take, and the path from the register's clock to the SRAM pin
took 338 ps through three inverters at 104 to 134 ps of slew. The grades' M7
offset left the last VDD strap outside the narrower core, so VDD had 7 M7
straps against 8 for VSS, and the drop on VDD reached 19.3 mV at bank 3 hi.

C2 moved each SRAM's ten address and control registers, with the inverters
between them and the pins, to the foot of its pin channel after global
placement (80 registers and 80 inverters), and moved the M7 pairs 0.786 um
west. The address class rose by 65 ps and the drop on VDD fell to 12.6 mV.
The registers' inputs now cross the band from the address generator, which
added 2% of wire and put the tightest area at the foot of pair 1's channel
(89%), still without overflow beyond 4 tracks. The write class lost 46 ps and
the worst setup 5.5 ps, both well inside their margins. C2 is the
derivative's layout, and C3 rebuilt it unchanged from a clean clone.

No violation was left on the routed layout, so the derivative needed no ECO
round. The three well-founded attempts that the plan allowed were not needed:
18,500 um2 routed and closed on the second.

Closure by class
----------------

The threshold-voltage rule by class of the 1.25 GHz grade is applied after
the clock tree and after global routing. Setup at SS by class from ``make
endpoints`` (views' parasitics), in ps:

=============================== ========== ========== ==========
Class                           1.125 GHz  1.25 GHz   derivative
=============================== ========== ========== ==========
lanes and combiner              51.2       43.7       60.9
manager and address arithmetic  58.4       66.6       57.3
detector                        54.3       60.0       52.6
read-out                        112.9      132.6      146.8
ports, inputs                   55.5       51.6       51.7
ports, outputs                  213.6      168.8      184.7
SRAM address and control        319.0      239.0      321.1
lane to SRAM write              389.1      313.7      364.0
SRAM read                       450.6      386.3      466.0
crossings, to ``clk``           614.0      513.5      665.7
=============================== ========== ========== ==========

The derivative's flavours by class (C2):

=============================== ======= ======= ======= ======= =========
Class                           cells   RVT     LVT     SLVT    SLVT
=============================== ======= ======= ======= ======= =========
south inputs                    1,917   1,869   21      27      1.4%
lanes and combiner              15,846  13,307  1,851   688     4.3%
manager and address arithmetic  7,194   6,360   499     335     4.7%
detector                        6,971   5,482   1,140   349     5.0%
SRAM interface                  1,216   1,216   0       0       0
read-out                        2,502   2,375   127     0       0
AHB registers                   2,127   2,127   0       0       0
resets and synchronizers        26      21      5       0       0
ports                           341     336     5       0       0
scan                            2,304   2,304   0       0       0
clock tree                      354     354     0       0       0
spare cells                     500     40      460     0       0
all                             41,298                  1,399   3.4%
=============================== ======= ======= ======= ======= =========

Timing models
-------------

The review of release 1.3 found the timing models reading up to 29.0 ps more
setup slack than the block at the status inputs, and the ``ahb_hclk`` ports
up to 51 ps off in both directions. Reading the paths of the block and of the
model in its wrapper gave two causes.

* The comparison, not the model: the block is timed with the BUFx4 driving
  cell of the constraints on every input, clock ports included, and the
  wrapper that reads the model back had no drivers. At the status inputs the
  driver into a 10.9 fF port net costs 26 ps, which the wrapper left out. On
  the clock side the missing driver of ``clk`` (5.4 ps and its slew into the
  first buffer) and of ``ahb_hclk``, which feeds two BUFx24 directly (about
  10 fF, 24 ps and a slower first buffer), moved every port of the domain,
  the outputs optimistic and the inputs pessimistic.
* The model: with the drivers in the wrapper, the AHB inputs still read
  25 ps less slack than the block. In the router's timer the decode gates
  were slower than in the block (OA332 113.95 against 102.47 ps), because it
  adds a delay for inputs switching together, which the sign-off timer does
  not apply.

The fix is confined to the views step and the comparison. The views session
holds the driving cells back while the models are written, writes them with
each input of a gate timed alone, and sets the drivers again for the
constraints view, which stays as it was. The comparison drives the model's
inputs with the block's drivers from that view, and fails on any port whose
model reads more than 5 ps more slack than the block. ``make
test-endpoints`` plants a model with 20 ps more setup slack at
``dst_crc_pass``, which must fail, and it does (19.3 ps at 1.125 GHz). The
constraints did not change, and the grades' routed layouts and SDC views are
as released.

Model less block, the most optimistic and the most pessimistic port of each
group, func, in ps (before: release 1.3's models and comparison):

================== ====================== ====================== ======================
Group              1.125 GHz setup, SS    1.125 GHz hold, FF     1.25 GHz setup, SS
                   before / after         before / after         before / after
================== ====================== ====================== ======================
``clk`` inputs     +14.3, -3.8 /          +3.3, -2.8 /           +4.2, -3.1 /
                   +0.4, -0.0             +0.9, -0.0             +0.8, +0.4
status inputs      +25.8, +0.6 /          +1.7, -5.6 /           +29.0, +10.5 /
                   +0.1, -0.9             +2.6, +0.2             -0.0, -1.9
``clk`` outputs    +12.5, +11.7 /         -4.4, -4.7 /           +13.0, +12.1 /
                   +0.3, -0.5             +0.3, +0.0             -0.1, -1.1
``ahb_`` inputs    -22.3, -51.0 /         +11.3, +6.5 /          -12.5, -50.5 /
                   +2.8, +2.3             -1.2, -1.8             +2.9, +2.2
``ahb_`` outputs   +36.5, +36.2 /         -11.8, -11.9 /         +36.9, +36.6 /
                   -1.1, -1.4             +2.2, +2.0             -1.4, -1.7
scan inputs        +10.4, -23.1 /         +11.3, -1.7 /          +9.1, -23.0 /
                   +2.7, -0.8             +1.3, -1.7             +2.8, -0.1
scan outputs       +36.5, +11.8 /         -4.5, -11.8 /          +36.8, +12.1 /
                   -0.1, -1.1             +2.1, +0.1             -0.7, -1.5
================== ====================== ====================== ======================

At 1.25 GHz hold at FF the largest difference after the fix is +3.7 ps at
``dst_crc_pass``, and on the derivative +2.3 ps (setup) and +2.4 ps (hold).
The shift models agree with func to 1.4 ps. The residue of up to 3.7 ps comes
from the model carrying each port net as one lumped pin capacitance, against
the routed RC net that the block's driver sees. It was not split further,
since it lies within the 5 ps. No port is more than 10 ps pessimistic, so
the integration notes list none.

Three layouts
-------------

Setup at SS and hold at FF, in ps. The grades' figures are those of their
released layouts, which this release rebuilt unchanged, and the derivative's
are those of C2 and C3. Timing by class is in the table of "Closure by
class". The clock figures are the project's clock report on the routed
layout, and the skew is the sign-off command's.

=================================== ================ ================ ================
Figure                              1.125 GHz        1.25 GHz         derivative
=================================== ================ ================ ================
die area                            21,473 um2       21,473 um2       18,483.6 um2
starting, placed utilization        53.12%, 58.8%    53.15%, 59.0%    62.07%, 68.7%
cell band density, routed           49.8%            50.0%            61.2%
setup, sign-off (SS)                +58.5            +52.2            +55.8
hold, sign-off (FF)                 +9.8             +9.2             +7.9
shift setup, hold                   +617, +9.8       +518, +9.2       +666, +7.9
timing by class                     see above        see above        see above
power, workload run (sign-off)      54.21 mW         60.77 mW         54.35 mW
cells, full load (TT, routed)       14.923 mW        16.749 mW        15.034 mW
cells, one carrier                  5.244 mW         5.989 mW         5.231 mW
cells, idle                         1.378 mW         1.598 mW         1.360 mW
idle, one carrier / full load       9.2%, 35.1%      9.5%, 35.8%      9.0%, 34.8%
static IR drop, VDD                 1.69%, 11.8 mV   1.89%, 13.2 mV   1.80%, 12.6 mV
SLVT share                          3.6% (1,485)     6.4% (2,680)     3.4% (1,399)
placed cells                        41,323           41,584           41,298
wire length, routed                 230,982 um       233,026 um       233,633 um
``clk`` insertion, late mean        335.6            360.3            333.5
``clk`` insertion, early mean       159.5            171.3            159.2
``clk`` spread, late                190.0            197.7            200.4
port registers from the mean        12.7             7.2              11.0
sign-off clock skew                 20.2             16.8             26.6
SRAM lead at FF (early)             39.6 to 85.1     42.3 to 79.8     37.7 to 92.5
=================================== ================ ================ ================

The clock report gives the insertion of the slowest scene with the late
derate and of the fastest scene with the early derate. The spread is that of
all register clock pins, gated branches included. The power runs are at TT
with routed parasitics, over 2 to 10 us of each workload, and the SRAM
figures rest on the typical-only model.

.. image:: routed_compact.png
   :width: 480

.. image:: congestion_compact.png
   :width: 480

The pictures are the derivative's routed layout (``make picture
OUTLINE=compact``, with the M8 and M9 mesh left out) and its global route
congestion (``make grt OUTLINE=compact``), both of C2, the released layout.
The same pictures of C1, rebuilt from a clean clone of 9e81ce2 with the same
routed DEF as C1, are ``routed_compact_c1.png`` and
``congestion_compact_c1.png``. In the congestion maps blue is low, green
about 60%, yellow about 80% and red 100% of a gcell's tracks, and the SRAMs
are outlined in white. The SRAMs read yellow because they block M1 to M4.
The two maps differ little to the eye. They come from OpenROAD's own global
route of each layout, while the router's figures in the table above are its
own (tightest area 77% in C1 and 89% in C2).

Lines from the reports of the derivative::

    SIGNOFF PASS mieres_pbd_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: ... die_area_um2=18484 ... power_mw=54.35 period_ns=0.889 setup_slack_ns=0.055821 hold_slack_ns=0.007926 ...
    ir drop/VDD 1.8 % (at most 3), 12.6 mV at u_combiner.u_slot_mem.gen_bank[2].u_hi.u_macro (130.11, 87.936)
    SRAM MARGIN SRAM address and control 321.1 ps, at least 300 ps
    RESULT 500 ports compared, largest difference 2.3 ps at ahb_hwdata[5], 0 over 10 ps pessimistic
    ok   M7 stripes, 8 of VDD and 8 of VSS
    ok   placed utilization 68.7%, from 62% at the floorplan to at most 70%
    ok   SLVT 1399 of 41298 cells, 3.4%, at most 28%
    idle is 9.0% of full load, within 15%
    one carrier is 34.8% of full load, within 40%
    ok   420 spare cells, 1.02% of 41174 placed cells (about 1%)

Release runs
------------

Release 1.4 is commit 3d4ea83. From a clean clone of it beside the locked
files, with ``build`` linked to an empty folder:

* ``make signoff SIGNOFF_ARGS=--record`` (run F23, 20:34 to 21:37 UTC on
  2026-12-21, 63 minutes on 15 cores) built the three layouts' views side by
  side and signed them off one after the other.

  - The 1.125 GHz grade rebuilt release 1.1's layout from its commit and
    applied the ECO to the same routed DEF as F17 and F20 (SHA-256
    74cfd0a5...). It passed its 17 own checks and ended in SIGNOFF PASS with
    30 checks.
  - The 1.25 GHz grade routed the same layout as G5, G6 and F20 (SHA-256
    cfff513f...), passed its 15 own checks and ended in SIGNOFF PASS with 29
    checks.
  - The derivative routed the same layout as C2 and C3 (SHA-256
    cacffb4d...), passed its 15 own checks and ended in SIGNOFF PASS with 29
    checks.
  - The figures it wrote equal those in ``runs/signoff.csv`` for all three.

* ``signoff run signoff/mieres_pbd.toml --release`` (run F24, 21:40 to 21:50
  UTC) applied the release bars on the F23 build and ended in SIGNOFF PASS
  with 31 checks and nothing open, the record compared.
* ``signoff run signoff/mieres_pbd_1250.toml --release`` (run F25, 21:53 to
  22:01 UTC) did the same for the faster grade and ended in SIGNOFF PASS with 30
  checks and nothing open, the record compared.
* ``signoff run signoff/mieres_pbd_compact.toml --release`` (run F26,
  22:05 to 22:13 UTC) did the same for the derivative and ended in SIGNOFF
  PASS with 30 checks and nothing open, the record compared.

Lines from F23 to F26::

    SIGNOFF PASS mieres_pbd: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS mieres_pbd_1250: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS mieres_pbd_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mieres_pbd: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS mieres_pbd_1250: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS mieres_pbd_compact: 30 passed; not applicable: frozen, antenna, levels, faults

Not checked or open
-------------------

* The SRAM figures rest on the typical-only model, as in the grades.
* The SRAM address and control registers are placed at their channels only
  in the compact outline. The grades' layouts keep the placement they were
  released with, and their address classes (319.0 and 239.0 ps) stay where
  they were.
* The derivative's first attempt closed once its two faults were fixed, so
  no further outline below 18,483.6 um2 was tried. A 3:2 outline below about
  18,000 um2 would need two SRAM rows per half.
* The models' residue of up to 3.7 ps at the status inputs was not traced
  further.
* The views' SDC takes the reference pins of its port delays from the
  router's timer, which picks other registers near the mean clock arrival
  than the sign-off command does (for example ``cfg_enable[0]`` against
  ``cfg_hold[121]``). The difference in arrival was not measured.
* The RTL equivalence check of the derivative rests 221 of its 23,079
  compare points (``floor_q``) on 20,000 random cycles (54 and 18 on the
  grades), and compares with ``scan_en`` and ``scan_mode`` at 0 only.

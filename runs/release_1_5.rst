Release 1.5: the derivative with 256x128 SRAMs
==============================================

Release 1.5 adds a fourth hard macro of the block for a chip whose memory
list holds the kit's 256x128 SRAM in place of the 256x64. Each of the four
banks is one 128-bit macro, so four SRAMs hold the same 131,072 bits as
eight did. The derivative runs at 1.125 GHz in the 1.125 GHz grade's slot,
with the same outline, pins and abstract as release 1.0. It is the same RTL
with one define (``PBD_SRAM_WIDTH=128``) in its design description. The
testbench and the reference model are release 1.2's and pass unchanged, with
the same latencies in cycles and 0.9902 LLR per lane per cycle. The three
released layouts route to the same DEFs as before.

Floor plan
----------

The specification's section "Derivative with 256x128 SRAMs" derives the floor
plan from the macro and the data flow. In short:

=============================== ==================== ====================
Figure                          1.125 GHz grade      Derivative
=============================== ==================== ====================
SRAMs                           8 x 16.72 x 42.0 um  4 x 16.72 x 84.0 um
signal pins a macro             139                  267
arrangement                     mirrored pairs, one  columns, pins west,
                                row, 5 um channels   MX (control at foot)
cell band                       one strip, 12,282    strip and four 22.5 um
                                um2                  columns, 12,778 um2
starting utilization            53.12%               52.97%
placed utilization              58.8%                58.8%
=============================== ==================== ====================

An 84 um macro leaves only 29 um of core below a row, so the four macros
stand under the north edge in bank order, each with its pin edge facing a
column of cells to its west, the last at the core's east edge. Mirrored
about the horizontal axis (MX), each has its clock, enables and address at
its foot, next to the band, and its read data at the north end. The memory
table (``flow/memories.txt``) gives each memory its master, count,
arrangement, orientation and SRAM guides, and ``MEMORY=256x128`` selects the
derivative's row beside ``GRADE`` and ``OUTLINE``. The macro, pin, grid,
clock, guide and spare scripts find the SRAMs by query.

Review
------

The plan was reviewed with only the requirements, the specification and the
derivative's plan in hand, and the reports of the first layout (D1) to work
from. It found eight faults, DR-45 to DR-52 in the design review:

* DR-45 (medium): the cells dropped 2.54% on VDD in D1, because at the
  grades' M5 offset the last 9.7 um of every column row was fed from one
  side. The M5 pairs are now centred on the columns, and the floorplan
  check holds a strap of each net within 6.5 um of every row end at an SRAM.
* DR-46 (low): 49 write data registers of banks 0 and 1 stood across their
  macro. Every SRAM input register now goes to its pin, and the floorplan
  check requires each in its own SRAM's column.
* DR-47 and DR-48 (low): figures of the plan and its channel arithmetic,
  corrected in the specification.
* DR-49 and DR-50 (low): the first layout's run name and record, and the
  sign-off power as an estimate.
* DR-51 (low): leftovers of eight macros in the sign-off configuration, the
  floorplan check, comments and the SDC reference test.
* DR-52 (low): a mutant on bank 3's enable survives the locked testbench and
  is caught by the slot memory unit bench.

Runs
----

===== ============= ================================================ ==========
Run   Source        What ran, and its change                         Worst setup
===== ============= ================================================ ==========
D1    6115868 (w)   flow with ``MEMORY=256x128``, sign-off slack,     +61.0 ps
                    electrical, then every check from the working
                    copy: all pass but ``record`` (no row yet);
                    endpoints, power, own checks pass
D2    a0d5485 (w)   M5 pairs centred on the columns, every SRAM      +62.4 ps
                    input register at its pin; sign-off slack,
                    electrical, drop; then ``make signoff-grade
                    MEMORY=256x128 SIGNOFF_ARGS=--record``: SIGNOFF
                    PASS, 29 checks, 17 own checks pass
===== ============= ================================================ ==========

"(w)" marks a working copy committed as or after the commit named (D1's flow
is that of 2adfb19, D2's that of d6e1ce1).

Attempts
--------

Each attempt was judged at placement and global route before detailed
routing, by the density of the cell band, the router's overflow, the SRAM
classes and a congestion map beside the layout. The flow from synthesis to
the routed layout takes about eight minutes on eight threads.

=================================== ================ ================
Figure                              D1               D2
=================================== ================ ================
cell band, cells and density        6,142 um2, 48.1% 6,112 um2, 47.8%
global route overflow               1 track, 1 edge  1 track, 1 edge
tightest area                       93%              94%
wire length, global route           349,908 um       359,828 um
setup and hold, global route (est.) +51.4, +10.5 ps  +47.1, +10.1 ps
setup and hold, sign-off            +61.0, +8.8 ps   +62.4, +8.5 ps
SRAM address and control (SS)       483.1 ps         448.2 ps
lane to SRAM write (SS)             415.8 ps         450.3 ps
SRAM read (SS)                      421.5 ps         394.2 ps
SRAM input hold at FF, least        12.8 ps          20.3 ps
static drop, VDD and VSS            2.54%, 2.08%     1.83%, 1.68%
power, workload run (sign-off)      47.04 mW         46.89 mW
=================================== ================ ================

The SRAM classes come from ``make endpoints`` with the views' parasitics.

D1 took the grades' flow with the SRAMs in columns. It routed without a DRC
fault, every sign-off check passed but the record, and every class kept its
margin. Its review found two faults in the layout. The grades' M5 offset put
each column's second M5 pair 12.8 um from its west end and cut the third in
the next macro's halo, so the rows' last 9.7 um were fed from one side and
the drop on VDD reached 17.8 mV at the east side of column 2. And the placer
put 40 of bank 0's write data registers and 9 of bank 1's in the next column
east, whose wires crossed the macro on M6 and came back through repair
inverters.

D2 centred the M5 pairs on the columns (offset 5.70 um) and placed every SRAM
input register at its pin's height beside the pin edge before legalization
(1,108 registers and inverters). The drop fell to 12.8 mV, the write class
rose by 34.5 ps and the least SRAM input hold at FF by 7.5 ps. The registers'
inputs now reach further from the lanes, which added 2.8% of wire at global
route, and the read class lost 27 ps and the address class 35 ps, all well
above the 300 ps margin. D2 is the derivative's layout.

No violation was left on the routed layout, so the derivative needed no ECO
round, and the slot closed on the second of the three attempts that the plan
allowed.

Closure by class
----------------

The threshold-voltage rule by class is applied after the clock tree and after
global routing, as for the 1.25 GHz grade and the area-reduced derivative.
Setup at SS by class from ``make endpoints`` (views' parasitics), in ps:

=============================== ========== ==========
Class                           1.125 GHz  derivative
=============================== ========== ==========
lanes and combiner              51.2       52.5
manager and address arithmetic  58.4       61.2
detector                        54.3       56.8
read-out                        112.9      138.7
ports, inputs                   55.5       66.7
ports, outputs                  213.6      187.2
SRAM address and control        319.0      448.2
lane to SRAM write              389.1      450.3
SRAM read                       450.6      394.2
crossings, to ``clk``           614.0      588.1
=============================== ========== ==========

The derivative's flavours by class (D2):

=============================== ======= ======= ======= ======= =========
Class                           cells   RVT     LVT     SLVT    SLVT
=============================== ======= ======= ======= ======= =========
south inputs                    1,552   1,522   12      18      1.2%
lanes and combiner              15,751  12,829  2,034   888     5.6%
manager and address arithmetic  7,348   6,108   775     465     6.3%
detector                        6,926   5,202   1,318   406     5.9%
SRAM interface                  1,128   1,128   0       0       0
read-out                        2,521   2,414   107     0       0
AHB registers                   2,129   2,129   0       0       0
resets and synchronizers        26      20      6       0       0
ports                           341     336     5       0       0
scan                            2,308   2,308   0       0       0
clock tree                      341     341     0       0       0
spare cells                     500     40      460     0       0
all                             40,871                  1,777   4.3%
=============================== ======= ======= ======= ======= =========

Reference pins of the views' constraints
----------------------------------------

The views' SDC gives each port group's delays against a register near its
clock's mean arrival, which the router's timer picks while writing the views.
The sign-off command reads the same constraints in its own timer and picks
another register, at each corner. ``make sdc-reference`` measures the clock
arrival at both pins for every port group, mode and corner, on the routed
layout with the views' parasitics, and fails over 5 ps. It runs among the
own checks of every layout. The differences, views' pin less sign-off's, in
ps (every group on a clock names the same pin, and the shift mode gives the
same figures as the functional mode):

================ ============ ============ ============ ============
Layout           ``clk`` SS   ``clk`` FF   ``ahb_hclk`` ``ahb_hclk``
                                           SS           FF
================ ============ ============ ============ ============
1.125 GHz        +2.29        +4.18        -0.05        -0.14
1.25 GHz         +3.35        +2.25        -0.33        -0.51
area-reduced     -2.90        +1.36        +0.13        +0.63
256x128          +2.22        +0.53        -0.01        +0.08
================ ============ ============ ============ ============

No group exceeds 5 ps, so the views step was not changed. Against the pins
that the release 1.4 sign-off runs recorded, with their own parasitics, the
1.125 GHz grade's ``clk`` groups differ by 3.09 ps at SS and 4.74 ps at FF,
which is the thinnest margin. The router's timer picks its pin once, in the
slow corner's session, so one pin serves both corners in the views' SDC.
``make test-sdc-reference`` plants an SRAM clock pin and a pin that does not
exist, and must fail on both.

Derivative beside the 1.125 GHz grade
-------------------------------------

Setup at SS and hold at FF, in ps. The grade's figures are those of its
released layout (F20 and release 1.4's table), the derivative's those of D2.
The clock figures are the project's clock report on the routed layout, and
the skew is the sign-off command's.

=================================== ================ ================
Figure                              1.125 GHz        derivative (D2)
=================================== ================ ================
die area                            21,473 um2       21,473 um2
starting, placed utilization        53.12%, 58.8%    52.97%, 58.8%
cell band density, global route     49.8%            47.8%
setup, sign-off (SS)                +58.5            +62.4
hold, sign-off (FF)                 +9.8             +8.5
shift setup, hold                   +617, +9.8       +593, +8.5
timing by class                     see above        see above
power, workload run (sign-off)      54.21 mW         46.89 mW (estimate)
cells, full load (TT, routed)       14.923 mW        15.321 mW
cells, one carrier                  5.244 mW         5.349 mW
cells, idle                         1.378 mW         1.396 mW
SRAMs, full load (estimate)         16.663 mW        8.331 mW
idle, one carrier / full load       9.2%, 35.1%      9.1%, 34.9%
static IR drop, VDD                 1.69%, 11.8 mV   1.83%, 12.8 mV
SLVT share                          3.6% (1,485)     4.3% (1,777)
placed cells                        41,323           40,871
wire length, routed                 230,982 um       283,158 um
``clk`` insertion, late mean        335.6            328.0
``clk`` insertion, early mean       159.5            157.1
``clk`` spread, late                190.0            82.4
port registers from the mean        12.7             13.1
sign-off clock skew                 20.2             20.5
SRAM lead at FF (early)             39.6 to 85.1     32.9 to 34.9
=================================== ================ ================

The SRAM figures rest on the typical-only model, which charges an access of
either macro the same energy, so the derivative's SRAM power reads half the
grade's and its sign-off power 7.3 mW less. Neither is a saving: the model
does not tell the macros apart. The sign-off power adds the limits' 6.0 mW
for each active macro. The grade's ``clk`` spread includes its SRAM clocks
behind 44 um wires, which the derivative does not have.

.. image:: routed_sram128.png
   :width: 480

.. image:: congestion_sram128.png
   :width: 480

The pictures are the derivative's routed layout (``make picture
MEMORY=256x128``, with the M8 and M9 mesh left out) and its global route
congestion (``make grt MEMORY=256x128``), both of D2. The same pictures of D1
are ``routed_sram128_d1.png`` and ``congestion_sram128_d1.png``. In the
congestion maps blue is low, green about 60%, yellow about 80% and red 100% of
a gcell's tracks, and the SRAMs are outlined in white. Over banks 0 to 2 the
M6 tracks carry the east-west traffic between the columns.

Lines from the reports of D2::

    SIGNOFF PASS mieres_pbd_sram128: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: ... die_area_um2=21473 ... power_mw=46.893 period_ns=0.889 setup_slack_ns=0.062434 hold_slack_ns=0.008461 ...
    ir drop/VDD 1.8271 % (at most 3), 12.8 mV at _37064_ (111.483, 61.29)
    SRAM MARGIN SRAM read 394.2 ps, at least 300 ps
    RESULT 500 ports compared, largest difference 1.6 ps at scan_in[6], 0 over 10 ps pessimistic
    ok   M5 straps of both nets within 6.5 um of each of 7 row ends at an SRAM halo (0 beyond)
    ok   macro-side registers of 4 SRAMs in their columns (0 outside)
    ok   SLVT 1777 of 40871 cells, 4.3%, at most 28%
    idle is 9.1% of full load, within 15%
    one carrier is 34.9% of full load, within 40%

Release runs
------------

Release 1.5 is commit 869487a. From a clean clone of it beside the locked
files, with ``build`` linked to an empty folder:

* ``make signoff SIGNOFF_ARGS=--record`` (run F27, 01:42 to 03:02 UTC on
  2026-12-22, 80 minutes on 15 cores) built the four layouts' views side by
  side and signed them off one after the other.

  - The 1.125 GHz grade rebuilt release 1.1's layout from its commit and
    applied the ECO to the same routed DEF as F20 and F23 (SHA-256
    74cfd0a5...). It passed its 19 own checks and ended in SIGNOFF PASS with
    30 checks.
  - The 1.25 GHz grade routed the same layout as G6, F20 and F23 (SHA-256
    cfff513f...), passed its 17 own checks and ended in SIGNOFF PASS with 29
    checks.
  - The area-reduced derivative routed the same layout as C2 and F23
    (SHA-256 cacffb4d...), passed its 17 own checks and ended in SIGNOFF
    PASS with 29 checks.
  - The 256x128 derivative routed the same layout as D2 (SHA-256
    395353d4...), passed its 17 own checks and ended in SIGNOFF PASS with 29
    checks.
  - The figures it wrote equal those in ``runs/signoff.csv`` for all four.

* ``signoff run signoff/mieres_pbd.toml --release`` (run F28, 03:03 to 03:11
  UTC) applied the release bars on the F27 build and ended in SIGNOFF PASS
  with 31 checks and nothing open, the record compared.
* ``signoff run signoff/mieres_pbd_1250.toml --release`` (run F29, 03:11 to
  03:18 UTC) ended in SIGNOFF PASS with 30 checks and nothing open.
* ``signoff run signoff/mieres_pbd_compact.toml --release`` (run F30,
  03:18 to 03:25 UTC) ended in SIGNOFF PASS with 30 checks and nothing open.
* ``signoff run signoff/mieres_pbd_sram128.toml --release`` (run F31,
  03:25 to 03:33 UTC) ended in SIGNOFF PASS with 30 checks and nothing open.

Lines from F27 to F31::

    SIGNOFF PASS mieres_pbd: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS mieres_pbd_1250: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS mieres_pbd_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS mieres_pbd_sram128: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS mieres_pbd: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS mieres_pbd_1250: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS mieres_pbd_compact: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS mieres_pbd_sram128: 30 passed; not applicable: frozen, antenna, levels, faults

Not checked or open
-------------------

* The SRAM figures rest on the typical-only model, as in the other layouts.
  The model charges both macros the same energy an access, so the
  derivative's lower SRAM and sign-off power is not a saving.
* SRAM input hold at FF is 20.3 ps, against 28.9 ps in the 1.125 GHz grade,
  because the clock pin at the macro's foot takes away the wire that gave
  part of the lead. The lead rule (25 ps) was not raised for the columns.
* Mutant 7 of the sign-off draw (``read_go_lo[3]`` stuck at 1 in bank 3's
  access) survives the locked testbench within the bar. The slot memory
  unit bench catches it, and that bench does not count for the sign-off.
* The RTL equivalence check of the derivative rests 16 of its 22,911
  compare points (``floor_q``) on 20,000 random cycles, and compares with
  ``scan_en`` and ``scan_mode`` at 0 only.
* The views' SDC names one reference pin for each clock, picked at SS, while
  the sign-off command picks one at each corner. The largest difference is
  4.74 ps against the 5 ps bound, so the views step was not changed.

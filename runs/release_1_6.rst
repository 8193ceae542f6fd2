Release 1.6: power recovery of the 1.25 GHz grade
=================================================

Release 1.6 recovers power on the 1.25 GHz grade, the layout nearest its
power budget, with the same RTL, outline, pins and abstract. The recovery is
a setting of the grade table that only this grade takes (specification,
"Power recovery of the 1.25 GHz grade"): a clock tree with smaller leaves, a
lower setup repair margin, power-driven placement, delay cells for hold, and
a recovery step that raises flavours and downsizes cells with slack. The
standard cells draw 15.978 mW at full load, 4.6% below release 1.3's
16.749 mW, and 15.238 mW on the sign-off command's workload run, 4.5% below
15.948 mW. The 10% targets (15.07 and 14.35 mW) are missed and stay open.
The other three layouts route to their released DEFs. The testbench and
model are release 1.2's, unchanged.

Release 1.3's layout of the grade stays buildable from release 1.5's commit
(869487a), whose flow has no recovery setting.

Analysis
--------

``make power GRADE=1250`` now writes each instance's power and each net's
toggle rate and routed capacitance for the full-load run, and
``scripts/power_table.py`` sorts them (``build/flow_1250/power/table.txt``).
On release 1.3's layout, rebuilt by run F27, at full load (TT, routed
parasitics, 2 to 10 us):

==================================== ======= ========= ========= ======
Kind                                 Cells   Internal  Switching Total
==================================== ======= ========= ========= ======
registers                            7,437   7.092     0.623     7.721
clock tree buffers                   341     1.093     2.015     3.108
logic of synthesis                   20,112  1.595     1.447     3.060
buffers and inverters of synthesis   7,545   0.118     0.885     1.006
repair buffers, setup and slew       1,725   0.108     0.840     0.954
repair buffers, hold                 2,789   0.364     0.094     0.458
port buffers                         503     0.076     0.237     0.313
clock gates                          48      0.052     0.023     0.075
spare cells and ties                 500     0.054     0.000     0.055
==================================== ======= ========= ========= ======

Figures in mW; leakage, 0.034 mW in all, is in the totals. By unit: lanes and
combiner 7.865 mW (47.0%), address generator 2.774 (16.6%), slot memory
interface 1.675 (10.0%), read-out 1.663 (9.9%), detector 1.344 (8.0%),
manager 0.904 (5.4%), AHB registers 0.263 (1.6%), ports 0.178. By flavour:
registers 7,094 RVT (7.348 mW), 249 LVT, 94 SLVT; logic 14,680 RVT
(1.515 mW), 4,116 LVT (1.268 mW), 1,316 SLVT (0.278 mW). Clock buffers by
drive: 118 x12 (1.027 mW), 62 x16 (0.740), 14 x24 (0.351), 23 x10 (0.344),
50 x6, 23 x8 and 51 smaller. The clock nets' switching splits into 1.444 mW
for pins and 0.586 mW for wire, the data nets' into 2.752 and 1.382 mW. The
top net is the clock trunk ``clknet_1_0__f_clk`` (37.7 uW: 24.7 fF of pins,
36.9 fF of wire at 2.5 GHz); the top data net drives 28 loads at 1.24 GHz
(9.3 uW, 16.4 fF of pins, 14.2 fF of wire).

2,684 registers never toggle in the window while their clock does
(1.676 mW), and the read-out's gate passes 2,482 of 2,500 MHz: both need RTL
and are listed in the specification for a later job.

The sign-off command's instance power of the same layout (run F29), sorted
the same way with ``--signoff``: registers 7.423, clock tree buffers 2.967,
logic 2.881, synthesis buffers 0.940, setup and slew repair 0.892, hold
repair 0.427, port buffers 0.292 mW, 15.948 mW in all.

Trials
------

Each idea was judged at the tree or at global route by the stage estimate
(``make power-estimate``, placement parasitics, the released full-load
activity) and the timing there, from release 1.3's placement. On that
estimate release 1.3 reads 16.980 mW at the tree and 17.183 mW at global
route (16.749 mW routed).

===== ================================================== =========== =========
Run   Change                                             Estimate    Taken
===== ================================================== =========== =========
Q1    leaf slew aim 65 ps at SS                           16.502 cts  yes
Q2    tree of BUFx4f to BUFx12f only                      17.397 cts  no
Q3    Q1 and Q2                                           16.696 cts  no
Q4    slew aim 75 ps                                      16.524 cts  no
Q5    Q1, clusters of at most 30 um                       16.634 cts  no
Q6    Q1, clusters of at most 40 sinks                    16.537 cts  no
Q7    Q1, setup margin 20 ps (against 16.775 at 40 ps)    16.594 grt  yes
Q8    the router's power recovery; slack spending         16.594,     no
                                                          16.605 grt
Q9    power test weighed in the repairs after the tree    16.696 grt  no
Q10   recovery step (first form) and hold repair          16.558 grt  yes
Q11   hold margin 5 ps                                    -0.08 mW    no
Q12   power-driven placement (ports' activity, price 1;   16.630 grt  yes
      against 16.793; price 2: 16.780)
Q13   delay cells for hold repair                         16.450 grt  yes
                                                          (16.665)
===== ================================================== =========== =========

Attempts
--------

Three attempts, each routed and measured with ``make power`` and the
sign-off command's power and slack (the last with every check).

===== ================================================ ========= ========= ======= ======
Run   Change                                           Project   Sign-off  Setup   Hold
                                                       (mW)      cells     (ps)    (ps)
===== ================================================ ========= ========= ======= ======
rel.  release 1.3 layout (F27, F29)                    16.749    15.948    +52.2   +9.2
V1    attempt 1: slew aim 65 ps, margin 20 ps,         16.137    15.363    +24.5   -0.6
      recovery step
V2    V1, hold judged at the cell's own outputs too,   16.165    15.390    +24.7   +5.2
      cells near a hold miss kept
V3    attempt 2: V2 and power-driven placement         16.109    15.344    +24.5   +8.9
V4    attempt 3: V3, delay cells for hold, SRAM cones  16.021    15.244    +20.4   +9.9
      at 170 ps
V5    V4 after review: floorplan repair at 40 ps,      15.953    15.192    +22.8   +8.5
      delay cells in the hold pass only
V6    V5 with the margin at 25 ps, the rule's classes  15.978    15.238    +29.1   +8.7
      left out (released)
===== ================================================ ========= ========= ======= ======

* V1 missed hold at FF by 0.6 ps at ``scan_in[1]``: the step had taken a
  BUFx4 hold buffer to BUFx2, which was faster into its small load, and the
  flow's port timing counted from another register than sign-off's. V2
  judges hold at the cell's own outputs and leaves cells within twice the
  hold margin of a miss.
* V3's placement weighs the power of 2,048 cycles of the workload's port
  activity and lines registers up for their clock; it gained 0.056 mW routed
  against 0.15 mW estimated.
* V4 ran every check from its working copy: all sign-off checks passed but
  ``record``; the floorplan check could not read the new conditions of the
  flow settings, and the SDC reference check found the views' port delays
  counting from a register 5.40 ps from sign-off's at FF in shift mode. Both
  were fixed (the check reads conditions; the views' constraints are written
  from both corners).
* The review (DR-53 to DR-68) found that a 20 ps margin at the floorplan
  left out the router's sizing of every cell there, and with it the smallest
  size for about 4,200 inverters (V5), and that 20.4 ps left no guard on the
  20 ps of ECO room (V6 keeps 25 ps in the flow).

V5 is the lowest figure; V6, 0.025 mW above it, is released for its ECO
room. The figures of V1 to V6 come from working copies whose changes were
committed on the way to the release.

Recovered grade beside release 1.3
----------------------------------

============================================ ============== ==============
Figure                                       release 1.3    release 1.6
============================================ ============== ==============
cells, full load (project, TT)               16.749 mW      15.978 mW
cells, one carrier                           5.989 mW       5.687 mW
cells, idle                                  1.598 mW       1.478 mW
one carrier, idle (share of full load)       35.8%, 9.5%    35.6%, 9.3%
SRAMs, full load (model)                     18.462 mW      18.462 mW
clock network (project's group)              3.183 mW       2.728 mW
sign-off power_mw                            60.768 mW      60.037 mW
sign-off cells (less macro_power_mw)         15.948 mW      15.238 mW
sign-off registers, clock tree, logic        7.423, 2.967,  7.412, 2.534,
                                             2.881 mW       2.825 mW
sign-off repair: setup, hold, ports          0.892, 0.427,  0.870, 0.272,
                                             0.292 mW       0.263 mW
clock tree buffers                           341            282
by drive                                     118 x12, 62    65 x10, 83 x12,
                                             x16, 14 x24,   53 x6, 28 x3,
                                             23 x10, 50 x6  12 x16, 4 x24
clock nets' switching, pins and wire         1.444, 0.586   1.394, 0.521
clock latency (sign-off, SS), skew           335.4, 16.8 ps 329.3, 17.5 ps
clock slew at TT (limit 60 ps)               32.8 ps        43.8 ps
port registers from the mean (limit 30 ps)   7.2 ps         10.0 ps
setup at SS (sign-off)                       +52.2 ps       +29.1 ps
hold at FF (sign-off)                        +9.2 ps        +8.7 ps
SRAM read, write, address at SS              386.3, 313.7,  369.0, 292.3,
                                             239.0 ps       222.2 ps
SRAM write, address hold at FF               30.9, 39.3 ps  39.9, 48.6 ps
SRAM lead at FF (early)                      42.3 to 79.8   47.0 to 97.6
ports, inputs (setup SS, hold FF)            51.6, 13.4 ps  28.4, 9.5 ps
lanes and combiner, manager, detector        43.7, 66.6,    25.9, 23.7,
                                             60.0 ps        26.4 ps
SLVT                                         2,680, 6.4%    766, 1.9%
cells placed                                 41,584         40,965
cell area                                    6,105.8 um2    6,011.2 um2
wire length                                  233,026 um     242,957 um
static drop                                  1.89%          1.89%
============================================ ============== ==============

Of release 1.3's +52.2 ps of setup, the recovery spent 23.1 ps and left
+29.1 ps as room for a later metal ECO. The wire is 4.3% longer, most of it
on M6 and M7 (+3,470 and +3,289 um), from the power-driven placement; its
power is in the figures above. The SRAM classes stay above 150 ps, hold at
FF above zero in both modes, and the timing models within 4.4 ps of the
block (``dst_valid``, hold at FF; ``make endpoints``).

Pictures: ``runs/routed_1250_recovered.png`` (the routed layout of V6) and
``runs/congestion_1250_recovered.png`` (its global route). Release 1.3's
layout is ``runs/routed_1250.png``.

Report lines of V6 (the scratch run of ``make signoff SIGNOFF_LAYOUTS=1250
SIGNOFF_ARGS=--record``)::

    figures: ... wire_length_um=2.4296e+05 power_mw=60.037 period_ns=0.8 setup_slack_ns=0.029125 hold_slack_ns=0.008717 ...
    SIGNOFF PASS mieres_pbd_1250: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Views
-----

``build/flow_1250/views`` holds the recovered grade's views with their
manifest: GDS, LEF (equal to release 1.0's), netlist, Liberty of both modes
at SS and FF, SPEF, constraints, scan chain description and the
three-workload power report. The constraints view is now written from a
session with both corners and extracted wires, for all four layouts: its
reference registers lie within 0.20 ps of the sign-off command's picks at
SS and FF in both modes (1.125 GHz -0.20 to +0.01, 1.25 GHz -0.17 to 0.00,
area-reduced -0.19 to +0.02, 256x128 -0.10 to +0.05 ps), where release
1.5's lay up to 4.74 ps off, and 5.40 ps on V4.

Release runs
------------

Before the release commit, V6 was rebuilt (run V6r) from a clean clone of 92034d9
beside the lock, with an empty HOME and ``build`` linked to an empty folder:
``make signoff SIGNOFF_LAYOUTS=1250 SIGNOFF_ARGS=--record`` took 24 minutes
and ended in ``SIGNOFF PASS mieres_pbd_1250: 29 passed; not applicable:
frozen, antenna, levels, faults, record`` with every own check passing. The
figures it wrote equal those in ``runs/signoff.csv``, and its routed DEF has
SHA-256 5cd0769f34f80e16e0afa0f7ed36a84539bfb928a4369d084248afedc6155654.
The port slacks, the model comparison and the clock means that the
integration notes give come from that build.

Release 1.6 is commit aa5277e. From a clean clone of it beside the locked
files, with an empty HOME and ``build`` linked to an empty folder:

* ``make signoff SIGNOFF_ARGS=--record`` (run F32, 16:20 to 17:46 UTC on
  2026-12-22, 86 minutes on 15 cores) built the four layouts' views side by
  side and signed them off one after the other.

  - The 1.125 GHz grade rebuilt release 1.1's layout from its commit and
    applied the ECO to the same routed DEF as F20, F23 and F27 (SHA-256
    74cfd0a5...). It passed its 19 own checks and ended in SIGNOFF PASS with
    30 checks.
  - The 1.25 GHz grade routed the recovered layout of V6 (SHA-256
    5cd0769f...), passed its 17 own checks and ended in SIGNOFF PASS with 29
    checks.
  - The area-reduced derivative routed the same layout as C2, F23 and F27
    (SHA-256 cacffb4d...), passed its 17 own checks and ended in SIGNOFF
    PASS with 29 checks.
  - The 256x128 derivative routed the same layout as D2 and F27 (SHA-256
    395353d4...), passed its 17 own checks and ended in SIGNOFF PASS with 29
    checks.
  - The figures it wrote equal those in ``runs/signoff.csv`` for all four.
  - The views' SDC reference registers lie within 0.20 ps of the sign-off
    command's picks (1.125 GHz -0.20 to +0.01, 1.25 GHz -0.17 to 0.00,
    area-reduced -0.19 to +0.02, 256x128 -0.10 to +0.05 ps), and the timing
    models within 2.8, 4.4, 2.4 and 1.6 ps of the block.

* ``signoff run signoff/mieres_pbd.toml --release`` (run F33, 17:47 to 17:54
  UTC) applied the release bars on the F32 build and ended in SIGNOFF PASS
  with 31 checks and nothing open, the record compared (18 items).
* ``signoff run signoff/mieres_pbd_1250.toml --release`` (run F34, 17:54 to
  18:01 UTC) ended in SIGNOFF PASS with 30 checks and nothing open, the
  record of V6's figures compared.
* ``signoff run signoff/mieres_pbd_compact.toml --release`` (run F35,
  18:01 to 18:08 UTC) ended in SIGNOFF PASS with 30 checks and nothing open.
* ``signoff run signoff/mieres_pbd_sram128.toml --release`` (run F36,
  18:08 to 18:16 UTC) ended in SIGNOFF PASS with 30 checks and nothing open.

Each ``--release`` run wrote to a folder of its own. Lines from F32 to F36::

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

* The 10% targets are missed: 15.978 mW against 15.07 mW at full load and
  15.238 mW against 14.35 mW on the sign-off run (best: V5, 15.953 and
  15.192 mW at a 20 ps margin). What limits them: 46% of the cells' power is
  the registers' own, and 1.4 mW more charges their clock pins; the 1.68 mW
  of registers that never toggle and the gates that open on almost every
  edge need RTL.
* The step tries cells in layout order, not by gain.
* The stage estimate uses the released run's activity: nets that a stage
  adds get propagated activity, so estimated and routed gains differ (V3's
  placement gained 0.056 mW routed against 0.15 mW estimated).
* V4's 353 cells without a unit in the table were not traced before its
  layout was rebuilt.
* Power figures rest on one window at TT without delays and the SRAMs'
  typical-only model, as in earlier releases.

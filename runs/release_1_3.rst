Release 1.3: the 1.25 GHz grade
===============================

Release 1.3 holds two speed grades of the block. The 1.125 GHz grade is
release 1.2's layout, rebuilt as before from release 1.1's commit and the ECO.
The 1.25 GHz grade is a new base-layer layout of the same RTL at an 800 ps
compute period, with the outline, pins, abstract and SRAM places of release
1.0, so the chip can take either macro without touching its floor plan. The
testbench and the reference model are release 1.2's and pass unchanged at
800 ps, with the same latencies in cycles and 0.9902 LLR per lane per cycle.

Budgets
-------

The specification's section "1.25 GHz grade" derives the budgets. In short:

=============================== ================ ================
Figure                          1.125 GHz        1.25 GHz
=============================== ================ ================
compute period at SS            889 ps           800 ps
RVT stage, logic and wire       687 ps           603 ps
DMRS, LLR, status inputs        400, 356, 444 ps 360, 320, 400 ps
outputs                         400 ps           360 ps
crossing bound                  889 ps           800 ps
SRAM class margin at SS         300 ps           150 ps
SRAM power for the drop         3 mW each        3.4 mW each
power on the workload run       58 mW            64 mW
=============================== ================ ================

The 150 ps margin is the kit's standard-cell SS-to-TT delay ratio (1.54 from
INVx2, NAND2x1, BUFx4 and DFFHQNx1) applied to the SRAM's typical access and
setup, (1.54 - 1) x (218 + 50) = 145 ps. The 1.125 GHz grade keeps its
300 ps.

One constraints file serves both grades. A table in it gives the period and
the four south budgets of each grade, and ``PBD_GRADE`` selects the row. The
1.125 GHz constraints written back by the timer equal release 1.2's in both
modes. ``GRADE=1250`` builds the faster grade in ``build/flow_1250`` with the
same floorplan, pin, grid, clock and spare scripts, and
``signoff/mieres_pbd_1250.toml`` signs it off with its own limits and design
description (``designs/mieres_pbd_1250.json``, whose clock is 0.8 ns).

Review
------

The plan was reviewed with only the requirements, the specification and the
grade's plan in hand, and the endpoint reports of the release 1.2 layout and
of the first layouts at 800 ps to work from. It found six faults, DR-31 to
DR-36 in the design review:

* DR-31 (medium): the rule's read-out class took the logic behind
  ``dec_ready`` off SLVT, and that port path became the worst of the block.
  The south inputs form a class of their own now.
* DR-32 (medium): the rule was applied after the last repair with nothing to
  repair what it cost. It is applied after the clock tree too, and the stage
  stops on a negative setup slack.
* DR-33 (low): the SRAM interface's clock gates were classed as clock tree,
  which may take LVT. They take the SRAM interface's class now.
* DR-34 (low): no check held the SRAM margins. The endpoint report fails
  below them.
* DR-35 (low): the SRAM lead at SS is 2.3 to 2.6 times the lead at FF, not
  twice. The clock report gives both.
* DR-36 (low): the SRAM setup is not derated by the timer. The specification
  says so, and the 150 ps margin covers it.

Runs
----

===== ============= ================================================ ==========
Run   Source        What ran, and its change                         Worst setup
===== ============= ================================================ ==========
G1    5421c0b (w)   flow at 800 ps and whole sign-off, no change     +56.9 ps
                    but the constraints' row; FAIL on ``record``
                    alone (no row yet)
G2    77df1ad (w)   flow and endpoints, rule after the last repair   +37.2 ps f
G3    002a04a (w)   flow and endpoints, south inputs class           +51.8 ps f
G4    8856026       ``make signoff GRADES=1250 --record`` on G3:     +54.5 ps
                    SIGNOFF PASS, 29 checks
G5    9906c98 (w)   flow and endpoints, rule after the tree too,     +43.7 ps f
                    SRAM gates in their class
G6    cf513cd       ``make signoff GRADES=1250 --record`` on G5:     +52.2 ps
                    SIGNOFF PASS, 29 checks, own checks pass
F19   cf513cd (w)   ``make signoff GRADES=1125``, the 1.125 GHz      +58.5 ps
                    grade with the new constraints table and
                    configuration: SIGNOFF PASS, 31 checks,
                    record compared, own checks pass
===== ============= ================================================ ==========

"(w)" marks a working copy committed as the commit named, and "f" a slack
from the endpoint report rather than the sign-off command.

Closure by class
----------------

The RTL is release 1.2's in every run, and the layout is closed by the
threshold-voltage mix, sizing, placement and the clock tree. Each run below
took the full flow from synthesis at 800 ps (about four minutes on eight
threads), and was judged by the endpoint report on the routed layout.

G1 ran the flow of the 1.125 GHz grade unchanged, with the grade's row of the
constraints. Synthesis read the 800 ps clock and gave 35,314 cells. Repair,
which keeps a 40 ps setup margin, closed every class, and the whole sign-off
command passed every check but ``record``, which had no row for the grade
yet: setup +56.9 ps at SS, hold +9.4 ps at FF, 60.774 mW, 1.89% drop. The
flavours were left to repair, 2,788 SLVT cells (6.7%).

=============================== ========== ========== ========== ==========
Setup at SS by class (ps)       G1         G2         G3         G5
=============================== ========== ========== ========== ==========
lanes and combiner              50.9       51.0       51.8       43.7
ports, inputs                   55.6       37.2       55.3       51.6
manager and address arithmetic  60.3       59.7       59.8       66.6
detector                        61.0       60.8       60.9       60.0
read-out                        165.5      136.2      134.1      132.6
ports, outputs                  167.8      169.3      167.0      168.8
SRAM address and control        237.8      217.8      227.4      239.0
lane to SRAM write              310.2      311.8      315.0      313.7
SRAM read                       381.6      380.2      383.8      386.3
crossings, to ``clk``           520.9      520.0      521.1      513.5
AHB registers                   3,238.6    3,242.1    3,240.1    3,244.4
=============================== ========== ========== ========== ==========

The lanes are limited by the weighting adders into ``floor_q`` (gen_lane[6]
in every run), the input ports by the DMRS skid of the detector, the manager
by the address generator's ``lane`` and ``e_left`` registers, and the
detector by its energy accumulation (``high_middle``, ``coherent``).

G2 added the rule after the last repair of global routing. It moved 73
cells: 67 read-out cells, 4 cells to output ports and one synchronizer cell
from SLVT to LVT, and one SRAM interface cell from LVT to RVT. The read-out
cells included the path from ``dec_ready`` through ``input82`` and
``_37697_`` to the enable of ``u_readout.u_icg_skid``, which fell from +56.9
to +37.2 ps and became the worst of the block, and the address class lost
20 ps on the swapped inverter. The cause was the rule's classes, not the
layout (DR-31).

G3 gave the logic behind the south inputs a class of its own, which may take
SLVT. The ``dec_ready`` path came back (the input class is the DMRS skid
again, +55.3 ps), and 68 cells moved. Sign-off of G3 (run G4, ``make signoff
GRADES=1250 SIGNOFF_ARGS=--record``) passed with 29 checks: setup +54.5 ps,
hold +9.2 ps, 60.767 mW.

G5 applied the rule ahead of the repair after the clock tree (DR-32), and put
the SRAM interface's gates in that class (DR-33). The rule moved 13 cells
after the tree and 95 after global routing, where repair had put SLVT into
the read-out again, and the flow's estimate after the second swap was
+42.8 ps. The address class recovered to 239.0 ps, and the lanes came out
8 ps lower than in G3, within the flow's 40 ps repair margin. G5 is the
grade's layout.

No violation was left on the routed layout of any run, so the grade needed
no ECO round.

Threshold-voltage rule
----------------------

The rule by class is in the specification ("Threshold-voltage plan"). SLVT
is kept to the south inputs and the three register classes within about
60 ps of the period. The SRAM interface stays RVT, and every other class
takes RVT and LVT. The floorplan check gives the flavours by class and fails
on a layout of this flow that breaks the rule (``make test-vt`` plants an
LVT macro-side register and gate and an SLVT AHB register).

=============================== ======= ======= ======= ======= =========
Class (G5)                      cells   RVT     LVT     SLVT    SLVT
=============================== ======= ======= ======= ======= =========
south inputs                    1,880   1,801   13      66      3.5%
lanes and combiner              15,834  12,116  2,375   1,343   8.5%
manager and address arithmetic  7,381   5,999   799     583     7.9%
detector                        7,017   4,644   1,685   688     9.8%
SRAM interface                  1,238   1,238   0       0       0
read-out                        2,498   2,297   201     0       0
AHB registers                   2,136   2,136   0       0       0
resets and synchronizers        24      19      5       0       0
ports                           342     261     81      0       0
scan                            2,369   2,369   0       0       0
clock tree                      365     365     0       0       0
spare cells                     500     40      460     0       0
all                             41,584                  2,680   6.4%
=============================== ======= ======= ======= ======= =========

The 1.125 GHz layout, read by the same classes, has 1,485 SLVT cells (3.6%):
4.4% of the lanes, 5.3% of the manager, 4.3% of the detector and 1.0% of
the read-out. Its base layers are release 1.1's, which predate the rule, so
the check reports them and enforces nothing there.

Both grades
-----------

The 1.125 GHz figures are from its layout as rebuilt in this release (run
F19), whose routed DEF equals F17's (SHA-256 74cfd0a5...) and whose sign-off
figures equal those of ``runs/signoff.csv``. The 1.25 GHz figures are from run G6, the sign-off of G5's
layout. Setup is at SS and hold at FF, in ps.

=================================== ================ ================
Figure                              1.125 GHz        1.25 GHz
=================================== ================ ================
setup, sign-off                     +58.5            +52.2
hold, sign-off                      +9.8             +9.2
lanes and combiner                  51.2             43.7
manager and address arithmetic      58.4             66.6
detector                            54.3             60.0
read-out                            112.9            132.6
ports, inputs                       55.5             51.6
ports, outputs                      213.6            168.8
SRAM read, write, address           450.6, 389.1,    386.3, 313.7,
                                    319.0            239.0
crossings to ``clk``                614.0            513.5
hold, lane to SRAM write            28.9             30.9
hold, ports, inputs                 10.3             13.4
power, workload run (sign-off)      54.211 mW        60.768 mW
cells, full load (TT, routed)       14.923 mW        16.749 mW
cells, one carrier                  5.244 mW         5.989 mW
cells, idle                         1.378 mW         1.598 mW
SRAMs, full load (estimate)         16.663 mW        18.462 mW
idle, one carrier / full load       9.2%, 35.1%      9.5%, 35.8%
static IR drop                      1.7%, 11.8 mV    1.89%, 13.2 mV
SLVT share                          3.6%             6.4%
placed cells                        41,323           41,584
``clk`` insertion, late mean        335.6            360.3
``clk`` insertion, early mean       159.5            171.3
``clk`` spread, late                190.0            197.7
port registers from the mean        12.7             7.2
SRAM lead at FF (early)             39.6 to 85.1     42.3 to 79.8
=================================== ================ ================

The ``clk`` spread is that of all register clock pins, gated branches
included; sign-off's own clock skew was 16.8 ps at 1.25 GHz. The
clock report gives the insertion of the slowest scene with the late derate
and of the fastest scene with the early derate. Power runs are clocked at the
grade's period over the same 2 to 10 us window, and the SRAM figures rest on
the typical-only model.

Lines from the reports of the 1.25 GHz grade::

    SIGNOFF PASS mieres_pbd_1250: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: ... power_mw=60.768 period_ns=0.8 setup_slack_ns=0.052186 hold_slack_ns=0.00921 ...
    lanes and combiner    43.7  u_combiner.gen_lane[6].u_lane.floor_q[1][6]$_DFF_P_/D (by endpoint)
    SRAM MARGIN SRAM address and control 239.0 ps, at least 150 ps
    ok   SLVT 2680 of 41584 cells, 6.4%, at most 28%
    idle is 9.5% of full load, within 15%
    one carrier is 35.8% of full load, within 40%
    ok   420 spare cells, 1.01% of 41460 placed cells (about 1%)

.. image:: routed_1250.png
   :width: 480

The picture is the routed layout of G5 (``make picture GRADE=1250``), with
the M8 and M9 mesh left out.

Release runs
------------

Release 1.3 is commit 3a63a86. From a clean clone of it beside the locked
files, with ``build`` linked to an empty folder:

* ``make signoff SIGNOFF_ARGS=--record`` (run F20, 16:46 to 17:20 UTC on
  2026-12-21, 34 minutes on 15 cores) built both grades' layouts side by side
  and signed them off one after the other. The 1.125 GHz grade rebuilt
  release 1.1's layout from its commit, applied the ECO to the same routed
  DEF as F17 (SHA-256 74cfd0a5...), passed its 17 own checks and ended in
  SIGNOFF PASS with 30 checks. The 1.25 GHz grade routed the same layout as
  G5 and G6 (SHA-256 of the routed DEF cfff513f...), passed its 15 own checks
  and ended in SIGNOFF PASS with 29 checks. The figures it wrote equal those
  in ``runs/signoff.csv`` for both grades.
* ``signoff run signoff/mieres_pbd.toml --release`` (run F21, 17:35 to 17:45
  UTC) applied the release bars on the F20 build and ended in SIGNOFF PASS
  with 31 checks and nothing open, the record compared.
* ``signoff run signoff/mieres_pbd_1250.toml --release`` (run F22, 17:45 to
  17:56 UTC) did the same for the faster grade and ended in SIGNOFF PASS with
  30 checks and nothing open, the record compared.

Lines from F20 and F22::

    SIGNOFF PASS mieres_pbd: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS mieres_pbd_1250: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mieres_pbd_1250: 30 passed; not applicable: frozen, antenna, levels, faults

Not checked or open
-------------------

* The SRAM figures rest on the typical-only model, and the SRAM class margin
  of 150 ps is derived from the standard cells' corner ratio, not from an SS
  view of the macro.
* At 1.25 GHz the timing model of ``dst_crc_pass`` reads 29.0 ps more setup
  slack than the block, and the ``ahb_hclk`` ports differ by up to 50.5 ps
  against more than 1.1 ns of slack.
* Repair after global routing put SLVT into the read-out again in G5 (95
  cells), which the rule then took back. Repair has no per-class flavour
  limit, so the final swap stays in the flow.

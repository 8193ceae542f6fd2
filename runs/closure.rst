Closure after the hand-off review (T1, T2, F6 to F9)
====================================================

The signed-off block of F4 was read as a hand-off, and six cases came out of
it (DR-17 to DR-22 in the design review). Two timing-only runs of the sign-off
command checked the layout on the way (T1 on the fixed outline with the new
shift constraints, T2 after the one RTL change). F6 and F7 are ``make
signoff`` from clean clones of the closing commits, and F8 and F9 the release
runs of release 1.0.

Outline (DR-17)
---------------

The flow took its die from each netlist's area at 53%, so the die of P4 and
F4 differed by 45 nm and every pin with it. The die and core boxes are now
fixed settings (specification, "Outline"). Synthesis has changed twice since
(the shift constraints and the plan handover fix), and the outline stayed at
179.465 x 119.649 um. The floorplan check on the F7 layout::

    ok   die 179.465 x 119.649 um as frozen
    ok   rows fill the frozen core, 172.962 um wide
    ok   starting utilization 53.09% (35431 cells, 10586 um2), 53% +/- 2
    ok   placed utilization 58.3%, from 53% at the floorplan

``make test-check`` adds 2,000 flops to the netlist, and the check refuses it::

    FAIL starting utilization 55.95% (37118 cells, 11157 um2), 53% +/- 2

Scan enable in the shift mode (DR-18)
-------------------------------------

The shift mode now holds only ``scan_mode``, and ``scan_en`` is an input with
the 4 ns shift budget on both clocks. T1 passed the sign-off command's timing
groups in both modes, so nothing in the scan-enable tree needed a fix. The
endpoint report (``make endpoints``) gives the tree's own figures on the F7
layout::

    scan enable    4807.3  u_combiner.gen_lane_half[0].u_icg.u_cell/SE      (shift, setup, SS)
    scan enable     103.0  u_combiner.u_slot_mem.gen_bank[1].u_lo.wdata_q[50]$_DFFE_PP_/SE  (shift, hold, FF)

The flow's own mode keeps ``scan_en`` free under a multicycle of seven compute
or two fabric periods, no looser than what the shift mode checks.

Worst endpoints and the SRAM loop (DR-19)
-----------------------------------------

``make endpoints`` times the routed DEF with the parasitics of the views, one
corner a session, and classes every endpoint's worst path. Its slacks lie
within a few picoseconds of the sign-off command's (F7: setup +38.6 ps,
hold +8.5 ps). Setup of ``func`` at SS::

    rank    slack  class                          endpoint
    1        33.3  lanes and combiner             u_combiner.gen_lane[3].u_lane.floor_q[1][8]$_DFF_P_/D
    2        37.2  lanes and combiner             u_combiner.gen_lane[2].u_lane.floor_q[1][8]$_DFF_P_/D
    3        40.1  lanes and combiner             u_combiner.gen_lane[4].u_lane.floor_q[1][4]$_DFF_P_/D
    4        44.1  lanes and combiner             u_combiner.gen_lane[4].u_lane.floor_q[1][8]$_DFF_P_/D
    5        48.0  lanes and combiner             u_combiner.gen_lane[10].u_lane.floor_q[1][8]$_DFF_P_/D
    6        48.1  lanes and combiner             u_combiner.gen_lane[12].u_lane.floor_q[1][8]$_DFF_P_/D
    7        48.5  detector                       u_dmrs_det.high_middle[23]$_DFFE_PP_/D
    8        49.1  lanes and combiner             u_combiner.gen_lane[3].u_lane.floor_q[1][7]$_DFF_P_/D
    9        49.9  lanes and combiner             u_combiner.gen_lane[13].u_lane.floor_q[1][8]$_DFF_P_/D
    10       50.7  lanes and combiner             u_combiner.gen_lane[15].u_lane.floor_q[1][8]$_DFF_P_/D

Hold of ``func`` at FF::

    rank    slack  class                          endpoint
    1         7.3  ports                          u_hyp_mgr.status_pass$_DFF_P_/D
    2         9.2  ports                          u_ahb_regs.write_index[7]$_DFF_P_/D
    3         9.2  scan chains                    u_hyp_mgr.snap_hold[72]$_DFFE_PP_/SI
    4         9.3  scan chains                    u_combiner.gen_lane[2].u_lane.sum_q[6]$_DFF_P_/SI
    5         9.6  scan chains                    u_dmrs_det.gen_skid[1].data[32]$_DFFE_PP_/SI
    6         9.6  scan chains                    u_addr_gen.gen_entry[0].data[26]$_DFFE_PP_/SI
    7         9.8  scan chains                    u_hyp_mgr.count_refuse[18]$_SDFF_PP0_/SI
    8         9.8  scan chains                    u_combiner.u_slot_mem.gen_bank[1].u_lo.wdata_q[10]$_DFFE_PP_/SI
    9         9.9  scan chains                    u_hyp_mgr.snap_hold[40]$_DFFE_PP_/SI
    10       10.0  scan chains                    u_hyp_mgr.snap_hold[39]$_DFFE_PP_/SI

The worst slack of each class, in ps. The SRAM, port and crossing classes are
searched as paths of their own, the others by endpoint:

=============================== ============ ===========
Class                           setup, SS    hold, FF
=============================== ============ ===========
SRAM read                       521.1        122.4
lane to SRAM write              428.1        33.1
SRAM address and control        358.7        30.0
manager and address arithmetic  80.5         19.0
ports, inputs                   55.1         7.3
ports, outputs                  188.8        58.8
crossings, to clk               652.9        none timed
crossings, to ahb_hclk          681.0        none timed
scan chains                     428.3        9.2
lanes and combiner              33.3         16.0
detector                        48.5         28.7
read-out                        176.7        24.7
=============================== ============ ===========

The worst path of the SRAM loop is the write data of a lane into its SRAM,
428 ps to spare at SS. The read side registers the SRAM's data at once
(``read_q`` and ``ro_data``) and has 521 ps. The loop's tight stage is the
lane's weighting and rounding between those registers. The worst path of
all, from the report::

    307.6   clock network delay (propagated)
    410.3 ^ u_combiner.gen_lane[3].u_lane.llr_q[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    624.0 v _48779_/SN (FAx1_ASAP7_75t_L)
    882.3 v _48809_/CON (FAx1_ASAP7_75t_R)
   1027.4 v _48908_/Y (MAJx2_ASAP7_75t_L)
   1097.2 v u_combiner.gen_lane[3].u_lane.floor_q[1][8]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    255.1   clock network delay at the capture (propagated)
     32.4   clock reconvergence pessimism
    -19.0   library setup time
     33.3   slack (MET)

The margin is set by the lanes' weighting, an adder tree of six full adders
in series with the rounding after it, and not by the SRAMs, whose pins all
keep more than 350 ps at SS. In the picture the lane band lies directly under
the SRAM row, so its wires are short and the path is nearly all cell delay.
At a clock 5% faster (847 ps, 42 ps less) the lane stage and the detector's
energy compare would miss. The first change would be the lane band's clock:
the launching ``llr_q`` registers are clocked 52 ps after the ``floor_q``
registers they feed (32 ps of it returned as reconvergence), so balancing
those gated branches recovers about 20 ps. The second would be to move the
rounding into the next pipeline stage.

Latencies and the manager mutants (DR-20)
-----------------------------------------

The interface now gives 16 cycles from an occasion's last LLR beat to word 0
of its read-out, and 5 cycles from a status that frees a slot to
``llr_ready`` for the start that waited for it, with the conditions under
which each is fixed. The scoreboard checks both for equality: 35 read-outs
and 4 starts in the twelve runs. The mutant check now catches the two
``busy_seen`` mutants (control 19 of 20), for example::

    105,control,caught,test=fabric_reset: BENCH FAIL read-out latency of
    occasion 4 in slot 1: 17 cycles, expected 16

The third, ``eval_state == EVAL_ALLOC`` inverted in ``eval_final``, survives.
The mutant record (``mutants_baseline.rst``, M4) argues from the RTL that no
input sequence tells it apart.

Wrap cost (DR-21)
-----------------

A trace of the workload run (seed 3, occasion 21: 244 beats, two wraps, 251
cycles) put the seven lost cycles at the previous occasion's wrap (2, landing
in this burst's span through the three-beat input buffer), the plan handover
(1), the first read against the previous occasion's writes (1) and the
burst's own wraps (3). The handover cycle had no need: the address generator
took a plan only in IDLE. It now takes the next plan in the cycle that ends an
occasion (commit 8da1a34, the one RTL change since the freeze), and the
workload figure rose from 0.9852 to 0.9902.

The specification and the interface state the rule exactly, and the bench
checks every burst that meets its conditions: the span, the gap between every
two beats and the beats around each wrap, for equality (60 bursts and 100
wraps in the workload run, 15 and 319 in the wraps run). The RTL before the
fix fails 43 spans of the workload run, and a copy that holds the placement
one cycle at each wrap fails all wraps. Exact checking also showed that the
bank stalls follow the table only while a bank pair's reads are in step, and
that short buffers (Lcb of about 100 or less) can fall to two reads in three
cycles. The sustained workload is not affected, and that cost stays open.

Configuration of a waiting start (DR-22)
----------------------------------------

A start that waits for a slot takes the configuration held when its
evaluation began. The interface says so, the model follows it, and a chains
case gives a read-out of 63 or 94 words depending on the copy taken. Reading
the interface against the RTL also showed that a dropped descriptor still
takes the reload drop of step 1, which the interface had denied. The
interface and the model now state and follow the RTL's rule, and the errors
run reads DROP by snapshot between such a descriptor and the next occasion.

Other changes
-------------

* Repair in placement had left 333 buffers and inverters that drove nothing.
  They are now removed after the tree's timing repair.
* ``make views`` builds both modes' timing models at SS and FF, each mode's
  SDC, the scan chain description and the power report, with a manifest.

The closing runs (F6, F7)
-------------------------

F6 ran ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit
41a69dc in 32 minutes, beside a CI run. The project's own checks passed, and
the sign-off command failed one check::

    FAIL  crossings    9 of 10 items passed, 197 s
        fail unlisted/shift: 3 crossings with no [[crossing]] entry: ahb_hresetn
        (asynchronous) to u_reset_sync_fabric.stage (ahb_hclk), rst_n
        (asynchronous) to u_reset_sync_compute.stage[1] (clk).

With ``scan_en`` free in the shift mode, the crossing check now follows both
reset ports into their synchronizers in that mode, and the reset entries
named only ``func``. They have shift-mode entries of their own since commit
3d0d835, and the crossing check then passed on the same layout. The timing
runs T1 and T2 had not run the crossing check.

F7 is the same command from a clean clone of 3d0d835. It took 28 minutes on 15 cores and
ended in SIGNOFF PASS (28 checks passed), with the figures written to ``runs/signoff.csv``.

=============================== ============ ============
Figure                          F4           F7
=============================== ============ ============
setup, func, SS                 +27.7 ps     +38.6 ps
hold, func, FF                  +9.3 ps      +8.5 ps
setup, shift, SS                +669 ps      +651 ps
port registers from the mean    21.6 ps      21.0 ps
placed cells                    40,901       40,310
cell area (no fill or taps)     6,036 um2    5,971 um2
die                             21,472.8 um2 21,472.8 um2
static IR drop                  2.1%         2.1%
idle, one carrier / full load   10.0%, 35.8% 10.1%, 35.6%
throughput figure               0.9852       0.9902
mutants, control                17 of 20     19 of 20
coverage, lines and branches    99.6%, 99.0% 99.6%, 99.0%
=============================== ============ ============

Not checked: the throughput rule for occasions with two to four chains and
for short buffers out of step, the latencies at LANES = 8, and the timing
models against a parent's own flat timing.

Release runs (F8, F9)
---------------------

Release 1.0 is commit 677c0cc. F8 was ``make signoff`` from a clean clone of
it, from 04:13 UTC on 2026-12-21. It rebuilt the layout and the views, passed
the project's own checks and ended in SIGNOFF PASS with 29 checks, the record
included, in 37 minutes. Its figures equal those of F7 above. F9 (``signoff
run signoff/mieres_pbd.toml --release`` on the same build, 04:50 to 05:10 UTC)
applied the release bars and ended in SIGNOFF PASS with 29 checks and nothing
open, in 20 minutes.

The views manifest of F8 described the LEF as an M1 to M7 obstruction with
supply pins on M8 and M9, which commit e4c44b8 corrected. The LEF itself
obstructs M1 to M9 and has its supply pins on M9 (integration notes,
"Views").

Three-workload power (W1 to W6)
===============================

``make power`` runs the testbench's three power workloads (``+test=workload``,
``+test=one_carrier`` and ``+test=idle``, all with RV sequence {0,2,3,1} and
K = 4 on every carrier, DR-12) on the routed netlist, with a dump module
beside the testbench. OpenROAD then computes each workload's power at the
typical corner (TT, 0.7 V, 25 C) from parasitics extracted from the routed DEF
and the dump's activity. The simulation has no delays, and the cell models
come from the typical Liberty files. Every run ended in BENCH PASS, and every
pin that takes an activity was annotated from its dump.

Each dump covers 2,000 to 10,000 ns, which is 8,999 compute cycles. Full load
streams steadily from about 1 to 11 us, so the window leaves out reset,
configuration and the drain at the end. In it one carrier carries about a
quarter of full load's traffic:

=========== ========= ========== =============
Workload    LLR beats DMRS beats Decoder words
=========== ========= ========== =============
full load   8,868     1,100      5,158
one carrier 2,260     224        1,243
idle        0         0          0
=========== ========= ========== =============

Results
-------

Standard-cell power in mW (everything but the eight SRAMs). W1 ran on the
layout of commit 6d6d1a8, W2 on a working copy with the new gates of the SRAM
input stage and the beat buffers, W3 on commit f9b83a8, which adds the
detector's gate change, and W4 on commit d2d076b, where each beat buffer entry
became a register of its own (``runs/routed.rst``). W5 is the power report of
the clean-checkout ``make signoff`` run F7 on commit 3d0d835, after the plan
handover fix and the removal of unloaded buffers (``runs/closure.rst``). W6 is
the power report of the release 1.1 layout, made by ``make views`` on commit
1e93508, with the SRAM clock gates and the spare cells
(``runs/release_1_1.rst``). The full table is in ``build/power/report.txt``
and, as a view, in ``build/flow/views/power.txt``.

============================ ======== ======== ======== ======== ======== ======== =======
Figure                       W1       W2       W3       W4       W5       W6       Limit
============================ ======== ======== ======== ======== ======== ======== =======
full load                    17.839   16.065   14.734   15.078   14.869   14.923
one carrier                  8.539    6.564    5.293    5.399    5.300    5.244
idle                         3.591    1.470    1.499    1.512    1.495    1.378
clock network, full load     3.961    3.187    2.826    2.870    2.809    2.803
idle / full load             20.1%    9.2%     10.2%    10.0%    10.1%    9.2%     15%
one carrier / full load      47.9%    40.9%    35.9%    35.8%    35.6%    35.1%    40%
============================ ======== ======== ======== ======== ======== ======== =======

Up to W5 the eight SRAMs drew about 25.3 mW in every workload, because the
typical model charges 1.345 pJ on every clock edge and the SRAM clocks were
not gated. In W6 each SRAM is clocked only when it takes an access. The SRAMs
stay outside the ratios, and their figure is an estimate from that model.

=============== ============ ============ ============ ============
Workload        SRAMs, W5    SRAMs, W6    total, W5    total, W6
=============== ============ ============ ============ ============
full load       25.331       16.663       40.200       31.586
one carrier     25.262       4.950        30.562       10.195
idle            25.238       1.031        26.734       2.410
=============== ============ ============ ============ ============

All figures in mW, cells and SRAMs together in the totals. At idle no SRAM
takes an edge, and the 1.031 mW left is their leakage (0.129 mW each, with
no internal or switching power). The edge count of the same runs, which the
report checks, gave each SRAM exactly as many edges as accesses: at full load
7,982 to 8,364 a macro over the whole run, with one carrier 4,082 to 4,160 on
banks 0 and 1 and none on banks 2 and 3, and at idle none.

Cause and fix
-------------

W1 missed both limits. Its power was split by instance name (a one-off
``report_power -instances`` on the same files, not part of ``make power``):

==================================== ========= =========== =====
Standard-cell power (mW), W1         Full load One carrier Idle
==================================== ========= =========== =====
clock tree                           3.747     2.340       1.350
flops of ``u_combiner.u_slot_mem``   0.935     0.757       0.668
flops of ``u_addr_gen``              1.118     0.866       0.448
flops of ``u_dmrs_det``              1.662     1.366       0.377
flops of ``u_hyp_mgr``               0.504     0.340       0.235
==================================== ========= =========== =====

At idle about 2,200 flops kept their clock. The largest groups were the SRAM
input stage (576 flops of address, write enable and write data, loaded only
with an access), the address generator's three-beat LLR buffer (384) and the
detector's two-beat skid buffer (256), all enable flops on the free clock.
They got gates of their own in W2 (two for each SRAM, one for each buffer
entry). Idle fell to 9.2%.

One carrier was still at 40.9%, because the detector's gated flops drew 76%
of their full-load power. Sampling its state at each compute edge of the
one-carrier dump showed why::

    5788 ENDING  gate open  descriptor and spare entry full  header waiting
     768 ENDING  gate open  descriptor and spare entry full
     279 ADVANCE gate open
     216 BURST   gate open

A finished burst waited in ENDING until the manager took a descriptor, which
the manager evaluates only after the previous plan has been taken, and the
gate stayed open all the while. In W3 the gate opens in ENDING only when the spare entry is free, and
for a waiting header only in IDLE or BURST. One carrier fell to 35.9%; full
load fell too, so idle rose to 10.2%.

Not checked
-----------

* Glitch power, which a simulation without delays does not show. It would
  add most to full load, so the ratios as measured err high.
* Corners other than the typical one, other seeds and other windows.
* The SRAM power, which rests on the abstract typical-only model. The
  sign-off command's own power run adds 3 mW for each SRAM, as the limits
  set, and read 54.2 mW for the workload run of W6's layout (63.8 mW for
  release 1.0).

Release 1.2 changes only a few AHB and manager cones in metal. The power
report of its run F14 (commit 3bbc123) equals W6 to the third decimal in every
workload (full load 31.58574 against 31.58569 mW), because the patched logic
barely toggles in the window.

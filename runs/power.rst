Three-workload power (W1 to W5)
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
handover fix and the removal of unloaded buffers (``runs/closure.rst``). The
full table is in ``build/power/report.txt`` and, as a view, in
``build/flow/views/power.txt``.

============================ ======== ======== ======== ======== ======== =======
Figure                       W1       W2       W3       W4       W5       Limit
============================ ======== ======== ======== ======== ======== =======
full load                    17.839   16.065   14.734   15.078   14.869
one carrier                  8.539    6.564    5.293    5.399    5.300
idle                         3.591    1.470    1.499    1.512    1.495
clock network, full load     3.961    3.187    2.826    2.870    2.809
idle / full load             20.1%    9.2%     10.2%    10.0%    10.1%    15%
one carrier / full load      47.9%    40.9%    35.9%    35.8%    35.6%    40%
============================ ======== ======== ======== ======== ======== =======

The eight SRAMs draw about 25.3 mW in every workload, because the typical
model charges 1.345 pJ on every clock edge and the SRAM clocks are not gated.
They are outside the ratios, and the figure is an estimate from that model.

Cause and fix
-------------

W1 missed both limits. We split its power by instance name (a one-off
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
* The SRAM power, which rests on the abstract typical-only model.

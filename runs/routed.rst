First routed pass and whole sign-off (C1, R1, F1 to F4)
=======================================================

The placed design of P4 went through the clock trees (``make cts``), routing
with fill (``make route``) and the final layout with its GDS (``make final``).
Each stage took under three minutes on 8 threads, and the whole flow from
synthesis to GDS about six. The whole sign-off command ran on the result in
both modes and at every corner.

Clock trees (C1)
----------------

The first tree hung each SRAM clock pin straight on the net one level above
the leaves of its macro-side registers. The pin and its 44 um wire from the
row below the macro slowed that net to 188 ps of slew, and the SRAM was
clocked 27 ps after its registers instead of ahead of them::

    139.00 ^ clkbuf_6_1__f_clk/Y (BUFx5_ASAP7_75t_R)     slew 86.8
    238.78 ^ ...gen_bank[0].u_lo.u_macro/clk              slew 188.0

Each SRAM now has its own BUFx12f below the macro, fed from a tree net that
moves up a level while the SRAM's early arrival is less than 25 ps ahead of
its registers. The routed layout clocks the SRAMs 37 to 73 ps ahead of the
tree's mean arrival.

============================== ================= =================
Figure (after the tree)        SRAM on tree net  own buffer
============================== ================= =================
SRAM arrival vs its registers  27 ps late        25 to 44 ps ahead
hold buffers inserted          2,233             1,329
setup WNS at SS (estimate)     +16.0 ps          +16.0 ps
============================== ================= =================

Routing (R1)
------------

Global routing had no overflow. Detailed routing left three M4 spacing
violations, one on each line where two SRAM pairs met::

    1 at ( 51.39 75.41 ) - ( 51.41 117.41 ): pins or wires hemmed in by obstructions

Snapped to the site grid, the pairs stood 20 nm apart, and their full-height
M4 obstructions were closer than the 24 nm M4 spacing. The pairs now abut
exactly, and the floorplan check holds them so. Detailed routing then ended
with no violation.

Whole sign-off (F1)
-------------------

F1 ran ``signoff run`` on the routed layout of a working copy that became
commits eb87bae to 8fb1555. Everything passed but two checks::

    FAIL  ir   fail drop/VDD: 4.0004 % (at most 3), 28 mV at
               u_combiner.u_slot_mem.gen_bank[2].u_hi.u_macro (136.644, 96.576)
               fail drop/VSS: 3.804 % (at most 3), 26.6 mV at the same SRAM
    ERROR record  runs/signoff.csv has no row for mieres_pbd

The current file showed one M5 strap of each net over the macro, with each of
its four vias to M6 carrying about 2 mA, and the standard cells at no more
than 17 mV. The SRAM grid got its own M5 straps (0.312 um at a 3.6 um pitch,
four or five of each net over a macro) with vias to M6 (R2). The record
needs a run with ``--record``, which F2 is.

R2 to F4
--------

An ``--only ir,grid,routing,drc,lvs,macros`` run on R2 passed all six, with a
worst drop of 14.8 mV (2.1%). F2 is the whole run on R2 (commit 6008cf8), with
``--record``, and its verdict was SIGNOFF PASS. The power report that followed
(``runs/power.rst``) called for more clock gates.

F3 ran on commit f9b83a8 with those gates, and every check passed but one::

    ERROR rtl  read_slang: these cells are in no Liberty file and no
               [[macro]]: $mem_v2

The beat buffers' entries now had a gated clock each, and an array written
under several clocks stays a memory in the RTL reading of the check, which
it cannot map to flops. The mutant check's prover stopped on the same cells,
so survivors were no longer tried for equivalence. Each entry is now a
register of its own inside its generate block, and the arrays are wires over
them. F4 is the whole run after that change (commit d2d076b), with
``--record``, and its verdict was SIGNOFF PASS. It took 12.5 minutes.

=========================== ========== ========== ========== ========== ==========
Figure                      F1         F2         F3         F4         Limit
=========================== ========== ========== ========== ========== ==========
setup slack, func, SS       +23.9 ps   +33.1 ps   +22.1 ps   +27.7 ps   >= 0
hold slack, func, FF        +10.7 ps   +9.4 ps    +8.6 ps    +9.3 ps    >= 0
setup slack, shift, SS      +653 ps    +654 ps    +665 ps    +669 ps    >= 0
port skew                   13.2 ps    17.4 ps    9.5 ps     21.6 ps
clock skew                  23.7 ps    26.9 ps    20.1 ps    42.6 ps
clock slew                  27.8 ps    26.6 ps    33.5 ps    33.8 ps
static drop                 4.0%       2.1%       2.1%       2.1%       3%
router violations           0          0          0          0          0
placed cells                40,710     40,768     39,775     40,901     100,000
power, workload run         66.5 mW    66.6 mW    63.6 mW    64.0 mW
lines, branches covered     99.6, 99.0 99.6, 99.0 99.6, 99.0 99.6, 99.0 90, 90
verdict                     FAIL       PASS       FAIL       PASS
=========================== ========== ========== ========== ========== ==========

F5 is ``make signoff`` on a clean clone of commit dce8ecc: the flow rebuilt
the layout from the RTL, the project's own checks passed, and the whole
sign-off, with the record of F4, ended in SIGNOFF PASS (29 passed) after 20
minutes.

Not checked by these runs: the standard-cell power ratios of the three
workloads, which the project's own power report gives (``runs/power.rst``),
and the scan shift flush of the routed netlist, which ``make signoff`` runs
and which passed in F5.

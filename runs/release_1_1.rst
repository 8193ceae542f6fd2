Release 1.1: SRAM clock gates and spare cells
=============================================

Release 1.0 (commit 677c0cc) met every target, but its eight SRAMs drew about
25.3 mW in every workload, idle included, because the kit's model charges
every clock edge and the SRAM clocks ran with ``clk``. The sign-off command
read 63.8 mW on the workload run, 49.6 mW of it the SRAMs (their model plus
the 3 mW each that the limits add). The base also had no spare cells, so a
fix after hand-off could not be made in metal alone. Release 1.1 gates each
SRAM's clock with its own accesses and places 420 spare cells, on the
outline, pins, supply pins and SRAM places of 1.0.

Change
------

* RTL (commit d7628f7): a ``pbd_icg`` in front of each macro, enabled by
  ``gate_open | ce_q``, so that a macro takes an edge exactly in the cycles
  in which it presents an access. One gate per macro, not per bank pair,
  which would keep both banks of a pair in combine clocked in every cycle.
  The review before the change found no fault in the RTL. Its four rows
  (DR-23 to DR-26) concern the edge-count check, a mutant that the ports
  cannot see, the post-tree script and the hold margin at the SRAM inputs.
* Clock tree: each SRAM gate is fed from the free tree and moved up until
  its SRAM leads its own registers by 25 ps or more, with a BUFx12f behind
  the gate. The nets from the macro-side registers to the SRAM pins are left
  out of repair, where the SRAM alone reads them.
* Repair keeps a 40 ps setup margin (``SETUP_SLACK_MARGIN``).
* Spare cells: 20 groups of 21 by region (specification, "Spare cells").
* Checks: the SRAM edge count in the power runs (``make power``, ``make
  test-sram-clocks``), the spare check (``make check-spares``, ``make
  test-spares``), the clock report's SRAM input rule (no hold buffer on an
  SRAM input), and the abstract and floor plan view of 1.0 held by
  ``[[rebuilt]]`` in sign-off.

Layout runs
-----------

The layouts L1 to L5 were working copies between commits d7628f7 and
1e93508, each from synthesis to GDS (about six minutes).

==== ================================================ =========== ==================================
Run  Change                                           Setup (ps)  Outcome
==== ================================================ =========== ==================================
L1   gates, spares, feed until a 25 ps lead           +30.7 (f)   hold buffers on six SRAM write
                                                                  data pins; clock report FAIL
L2   feed until a 35 ps lead                          n/a         every gate on the trunk, 58 to
                                                                  86 ps ahead at FF; not taken
L3   25 ps lead, SRAM input nets out of repair        +12.6 (f)   no hold buffers, setup 20 ps
                                                                  below 1.0 in the flow's report
L4   40 ps setup margin in repair                     +54.7 (f)   sign-off: hold -1.9 ps on five
                                                                  shift paths; netlist unreadable
L5   tie net names, scan-input nets free again        +59.2 (s)   sign-off slack, power, IR,
                                                                  clocks, electrical pass
==== ================================================ =========== ==================================

"(f)" is the flow's own final report, "(s)" the sign-off command. In L1 the
clock report's new SRAM input rule found hold buffers on ``wd_in[0:3]`` of
bank 2 hi and ``wd_in[1]``, ``wd_in[7]`` of bank 3 hi, whose leads were 25.7
and 26.0 ps when the tree was repaired and 39 ps on the routed layout. Hold
repair judges those pins on estimated wires, so the routed lead was larger
than repair saw. L2 moved every gate to the trunk instead. Scaling release
1.0's 359 ps of SRAM address setup at SS by about twice the added FF lead
gave some 250 ps, under the 300 ps that 1.1 must keep, so L2 was not taken
to sign-off. That estimate was pessimistic: L5 keeps 319 ps with one SRAM
85 ps ahead. L3 kept the 25 ps rule and left the register-to-SRAM nets out
of repair, and hold there is judged by sign-off on the routed layout.

L3's worst path in the flow's report was a detector adder chain, 12.6 ps,
against 32.3 ps for the layout of 1.0 in the same report. Repair stops at zero
slack, so a change in placement (the spare groups, the gates' feeds) moves
the worst path freely. L4 asked repair for 40 ps of margin and came out at
+54.7 ps in the flow. Its sign-off run (``--only``) found two faults. The
tie cells and their nets shared names, which the sign-off command's reading
of the netlist refused, and a register output that feeds both its SRAM's
inverter and the next flop's scan input had been left out of repair, so five
shift paths missed hold by up to 1.9 ps. L5 renamed the nets and leaves a net
to repair wherever a scan input reads it.

Sign-off command on L5 (``--only slack,electrical,clocks,power,ir,goals,rebuilt``)::

    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 258 s
    PASS  slack        42 of 42 items passed, 261 s
    PASS  power        4 of 4 items passed, 411 s
    PASS  ir           2 of 2 items passed, 552 s
    PASS  clocks       16 of 16 items passed, 1037 s
    figures: power_mw=54.211 period_ns=0.889 setup_slack_ns=0.059229 hold_slack_ns=0.009769

Clock report of the routed layout (``make check-clocks``), two of the eight
SRAMs::

    SRAM u_combiner.u_slot_mem.gen_bank[1].u_lo.u_macro: 74 registers, clocked 85.1 ps ahead of
      them (early); inputs direct 74, through repair buffers 0, through hold buffers 0
    SRAM u_combiner.u_slot_mem.gen_bank[0].u_lo.u_macro: 74 registers, clocked 39.6 ps ahead of
      them (early); inputs direct 66, through repair buffers 8, through hold buffers 0

Before and after
----------------

Release 1.0 from its release run F8 and the power record W5; release 1.1 from
run F11 (``make signoff SIGNOFF_ARGS=--record``, clean clone of commit
947657b) with its endpoint report, and the power record W6. F11's layout gave
the same sign-off figures as L5, and its power report the same figures as
W6. Setup at SS in ``func``, hold at FF.

=================================== ================= =================
Figure                              1.0               1.1
=================================== ================= =================
setup, worst                        +38.6 ps          +59.2 ps
hold, worst                         +8.5 ps           +9.8 ps
SRAM read, setup / hold             521.1 / 122.4 ps  450.6 / 105.4 ps
lane to SRAM write, setup / hold    428.1 / 33.1 ps   389.1 / 28.9 ps
SRAM address and control, s / h     358.7 / 30.0 ps   319.0 / 39.0 ps
shift mode setup                    +651 ps           +617 ps
cells, full load (mW)               14.869            14.923
SRAMs, full load (mW)               25.331            16.663
total, full load (mW)               40.200            31.586
cells, one carrier (mW)             5.300             5.244
SRAMs, one carrier (mW)             25.262            4.950
total, one carrier (mW)             30.562            10.195
cells, idle (mW)                    1.495             1.378
SRAMs, idle (mW)                    25.238            1.031
total, idle (mW)                    26.734            2.410
sign-off power, workload run        63.77 mW          54.21 mW
placed cells (sign-off)             40,310            41,323
spare cells                         none              420 (20 groups)
static IR drop                      2.1%              1.7%
die (um)                            179.465 x 119.649 unchanged
=================================== ================= =================

The endpoint report of F11 and one of 1.0's layout, rebuilt from a clean
clone of 677c0cc for this record (``make endpoints``, the same class figures
as F8), give the worst path of two SRAM classes at SS::

    SRAM read, 1.0: u_lo.u_macro of bank 0 to u_combiner.ro_data[19]
      213.7  SRAM clk      453.5 rd_out[19]    586.5 arrival
      258.0  capture clk   -24.6 setup time    521.1 slack
    SRAM read, 1.1: u_lo.u_macro of bank 0 to u_combiner.ro_data[20]
      248.1  SRAM clk      487.9 rd_out[20]    650.9 arrival
      266.3  capture clk   -49.4 setup time    450.6 slack
    lane to SRAM write, 1.0: wdata_q[31] to wd_in[31] of bank 3 hi, one inverter
      537.8  arrival       141.8 SRAM clk      428.1 slack
    lane to SRAM write, 1.1: wdata_q[50] to wd_in[50] of bank 0 lo, three inverters
      651.3  arrival       205.7 SRAM clk      389.1 slack

In the read path the gate and its buffer put the SRAM's clock 34 ps later at
SS, while the read-out register's clock moved 8 ps, and the last wire to
``ro_data[20]`` is longer (6.5 fF and a 105 ps slew against 2.7 fF and 41 ps),
which doubles the register's setup time. In the write path the worst pin is
one of the eight inputs of bank 0 lo that repair buffered (the clock report
lists them as "through repair buffers 8"), two inverters more than 1.0's worst
pin. The address and control class is worst at ``addr_in[6]`` of bank 1 lo,
the SRAM clocked furthest ahead of its registers (85 ps at FF); the report
prints no path for that class. The same lead raises that class's hold from
30.0 to 39.0 ps. Write hold is worst on bank 0 lo, the SRAM with the smallest
lead (40 ps at FF), and fell by 4.2 ps. All three classes keep more than
300 ps of setup.

Outline and pins: ``[[rebuilt]]``
---------------------------------

The sign-off command compares two views of every build with copies from the
routed layout of 1.0 (``release/1.0``): the abstract LEF, which holds the
outline, every signal pin's shape and layer, and the supply pins, and a floor
plan view from ``scripts/floorplan_view.tcl``, which adds each SRAM's place
and orientation and lists every pin in a fixed order. Neither the abstract
nor a ``[frozen]`` section shows the SRAM places, so the floor plan view is
needed either way. ``[[rebuilt]]`` was chosen because it needs no rebuild of
1.0 inside each sign-off run: the copies were made once from a clean clone of
677c0cc, whose routed layout equalled F8's, and the comparison takes no time.
Both entries were seen to fail on a die one database unit wider.

Release runs
------------

F10 was ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit
1e93508. Of the project's own checks only the spare check failed: the clock
tree's repair had changed 40 spare flops from one threshold flavour to
another, and the check compared cell names with the flavour. It now compares
the kind without it (commit 947657b). The machine stopped during the
sign-off command, which gave no verdict.

F11 was the same command from a clean clone of commit 947657b, 07:57 to 08:30
UTC on 2026-12-21. All 14 own checks passed and the sign-off command ended in
SIGNOFF PASS with 29 checks (frozen, antenna, levels, faults and record not
applicable), ``power_mw`` 54.211, setup +59.2 ps at SS, hold +9.8 ps at FF and
41,323 placed cells. Its figures are in ``runs/signoff.csv``.

The release commit is 2d0adf8, which adds only records and notes to 947657b.
From a clean clone of it, F12 (``make signoff SIGNOFF_ARGS=--record``, 08:33 to
09:10 UTC, 37 minutes) rebuilt the same routed layout (identical DEF) and the
views, passed all 14 own checks and ended in SIGNOFF PASS with 29 checks, the
record included. The figures that it wrote (``power_mw`` 54.2, setup +59.2 ps
at SS, hold +9.8 ps at FF) equal those in ``runs/signoff.csv``. F13
(``signoff run signoff/mieres_pbd.toml --release`` on that build, 09:10 to
09:28 UTC, 17 minutes) applied the release bars and ended in SIGNOFF PASS with
30 checks and nothing open, the record compared.

Not checked, and open
---------------------

* The SRAM timing and power rest on the kit's typical-only abstract model.
  Its power charges every clock edge, which is why gating helped as much as
  it did; a real macro's idle power would differ.
* The spare cells have not been used in a fix: no ECO script exists yet, so
  that a metal-only change can reach and use them is shown only by their
  placement, ties and open outputs.
* The fabric-clock ports of the timing models still differ from the block's
  own slacks by up to 45 ps at SS, as in 1.0.
* Mutant 97 still survives, as in 1.0 (argued equivalent, no test).

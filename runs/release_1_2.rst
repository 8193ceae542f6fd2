Release 1.2: register revision 0x02 as a metal-only ECO
=======================================================

Release 1.1 (commit 2d0adf8) was accepted as a hand-off. Release 1.2 changes
three register behaviours for software (revision 0x02) and is made in metal
alone on 1.1's routed layout, with the spare cells that 1.1 placed. It is the
block's first ECO, and it leaves an ECO stage (``make eco``) that the next
metal fix reuses with a new patch file.

Change
------

The interface's revision table gives what software sees:

* ID[7:0] reads 0x02.
* A word write to ID, CFGST or OCC to ERR gets the two-cycle ERROR response
  and has no effect, as an unmapped address does.
* ERR counts invalid descriptors and LLR length errors only. A status for a
  slot with none outstanding is still dropped, and is no longer counted.
* An illegal transfer sampled at the first ``ahb_hclk`` edge after the fabric
  reset is released gets ERROR too. In 1.1 it got OKAY, a fault that the
  review found (DR-28).

The RTL change (commits 7737770 and cc65400) is a few lines in
``pbd_ahb_regs`` and ``pbd_hyp_mgr``. It was resynthesized (35,358 cells as the sign-off
command counts them), and ``equiv`` compares the patched netlist with that
synthesis.

Review
------

The plan and its gate equations were reviewed before the patch, with only the
requirements, the specification and the proposed change in hand. The review
read 1.1's routed netlist and evaluated its cones with the cells' functions.
It found four faults, DR-27 to DR-30 in the design review:

* DR-27 (high): the plan tied the adder's stray input high. The adder takes
  its terms in true polarity, so ERR would have counted in every cycle. The
  input is tied low.
* DR-28 (medium): the response flops took the retimed fabric reset, so an
  ERROR at the first edge after release was lost. They carry no reset now.
* DR-29 (low): a sentence of the interface still counted stray statuses.
* DR-30 (low): only the stray term's fan-out-free cone may be tied off.

Bench
-----

The bench changes only where revision 0x02 changes behaviour. Each check below
failed on 1.1's RTL (commit 2d0adf8) and passes on 1.2's.

================================================== ==== ===================================
Check (report line, shortened)                     Item Failure on 1.1's RTL
================================================== ==== ===================================
start-up ID check, every test (changed)            a    ID reads 50421001
revision 0x02: ID reads 50421002 (added)           a    reads 50421001, expected 50421002
writes to read-only registers refused with ERROR   b    nine times: expected a two-cycle
(was ignored with OKAY)                                 ERROR, got resp 0
revision 0x02: writes to ID, CFGST and OCC to ERR  b    23 of the same, and ID after
refused, back to back, between legal transfers,         refused writes reads 50421001
wrong sizes (added)
revision 0x02: write to ID in the first cycle      b    expected a two-cycle ERROR, got
after ahb_hresetn refused (added)                       resp 0
fabric reset during an ERROR response ends it      b    passes on 1.1; added for the
(added)                                                 surviving mutant 7 of 1.2's draw
status with none outstanding dropped and not       c    counter ERR is 2, expected 0
counted (was dropped and counted)
DR-13 back-to-back error events (was nine stray    c    counter ERR is 9, expected 0, and
statuses count nine)                                    53, expected 40
revision 0x02: stray statuses leave ERR unchanged, c    ERR rose by 49, expected 1
an LLR length error among them counts one (added)
unit, registers: ID, refused writes, wrong size,   a, b write to read-only 000 did not get
first edge after reset                                  the two-cycle ERROR; first read
                                                        after reset wrong
unit, manager: stray status leaves every counter   c    err 3, expected 0
unchanged
================================================== ==== ===================================

Four other checks (three of the CRC-pass run and DR-10's reset during a
burst) fail on 1.1 only through ERR, because the model no longer counts the
stray statuses that they send. The reference model counts stray statuses
apart, so a check can still tell that a status was dropped. Mutants: 30 of
30 and 19 of 20 in control logic, the survivor being mutant 97 of earlier
draws. Coverage 99.6% of lines and 99.0% of branches.

Patch as applied
----------------

``make eco`` rebuilt 1.1's layout from commit 2d0adf8 with that commit's own
flow; its routed DEF had the committed digest (3a7ef306...14b8a6). The patch
``eco/rev02.tcl`` then made these changes, from the patch record of run F14:

=============================== ========================================= =======================
Spare (region AHB registers)    Function                                  Place (um), from pins
=============================== ========================================= =======================
``spare_registers_0_nor2x1_1``  NOR2(ID, CFGST)                           (15.930, 47.250), 10.4
``spare_registers_0_nand2x1_1`` read-only decode: NAND2(that, not         (15.282, 46.440), 4.6
                                counters)
``spare_registers_0_ao22x1_0``  new error term: AO22(W, read-only, E, E)  (16.956, 46.440), 15.3
``spare_registers_0_ao22x1_1``  hrdata[0]: AO22(D0, not ID, 0, 0)         (16.740, 46.980), 10.3
``spare_registers_1_ao22x1_0``  hrdata[1]: AO22(D0, ID, D1, D1)           (35.640, 51.300), 13.4
=============================== ========================================= =======================

All five are in the AHB registers region, the first four in its group 0. The
two AO22 of group 0 were taken first, so ``hrdata[1]``'s gate came from group
1. An AO22 with both B inputs on one net is an AO21, so no tie-high cell was
needed, and ``hrdata[0]``'s gate keeps its B inputs on the group's tie-low
net. Pins cut and reconnected:

* E (``_36900_``, the AND4 of the old error term) loses the NAND2 in front of
  ``ahb_hreadyout`` and the AO32 in front of ``ahb_hresp`` to the new error
  term. The same two gates' reset inputs move from the retimed fabric reset
  (``net1817``) to the new error term (DR-28).
* The data inputs of ``ahb_hrdata[0]`` and ``[1]`` move from their old
  drivers to the two AO22.
* The full adder of ``increment_err`` (``_41760_``) has its stray input tied
  to ``spare_low_manager_1_3``. The AND3, the inverter and the OA331 that
  computed that input stay in place with outputs open and inputs tied to the
  manager groups' tie-low nets (11 pins on three nets).

35 nets were rerouted: the five new ones, the nets that lost or gained a pin
(among them the reset net ``net1817`` with 47 loads and ``net1082``,
the accepted status, with five), and nine spare tie-low nets. No other net
changed, and no cell was added, moved, resized or removed (sign-off
``frozen``: ``cells_added=0``, ``cells_removed=0``, ``cells_resized=0``,
``cells_moved=0``, ``nets_rerouted=35``). The picture
``runs/eco_rev02.png`` (``make picture-eco``, run F14) shows those nets alone
over the west half of the core, the AHB registers left and the manager right.

.. image:: eco_rev02.png
   :width: 600

Masks
-----

``make masks`` compared the GDS of 1.2 with 1.1's layer by layer (run F14):

====== ========= ======== ======================================================
Layer  Shapes    XOR um2  Nets that change it
====== ========= ======== ======================================================
V1     +1        0.037    every rerouted net: the vias onto the cells' M1 pins
M2     +0        0.857    every rerouted net: pin access and short hops
V2     +6        0.073    31 nets
M3     +62       2.286    31 nets, the short connections
V3     +37       0.053    20 nets
M4     +114      3.572    20 nets, among them the AHB decode to the spares
V4     +30       0.031    17 nets
M5     +78       3.074    17 nets, the longer east-west runs
V5     +13       0.018    10 nets
M6     +25       7.034    10 nets: the ID decode, the ``hrdata`` inputs, the old
                          error term, ``net1082`` and the manager tie-low nets
V6     +4        0.008    2 nets
M7     +6        2.419    ``net1082`` and ``spare_low_manager_0_3``, which span
                          the manager region
====== ========= ======== ======================================================

Shapes are the count in 1.2 less that in 1.1, and the nets per layer come from
comparing the two routed DEF files net by net, a one-off comparison outside
the make targets.

The ECO needs twelve masks, M2 to M7 and V1 to V6. M1, the base layers
and the supply layers (M8, M9, V7, V8) are unchanged, which the sign-off
command's ``frozen`` check confirms for the base layers and M8, M9, V7, V8. A
trial that held the rerouted nets to M2 to M5 in global routing still put
wire on M6 and M7 and moved a net outside the patch, so it was not taken.

Runs
----

E1 was the first ECO on a working copy. Its sign-off ``--only frozen`` failed
on two counts, both of the configuration. ``layers`` named the router's
layers, but the command holds the layers that it names unchanged, so every
rerouted net failed there; the configuration now names M8, M9, V7 and V8.
And ``cells_added`` read 4: the patch had used four spare tie cells whose
ports were all open in 1.1, which the command's reading of the start netlist
leaves out. The patch now takes constants from the groups' tie-low nets and
makes its AO21 from an AO22, so it uses no such cell.

Naming M8, M9, V7 and V8 under ``layers`` is the correct configuration. The
cells and fill are held by ``base_layers``, and ``make masks`` lists the layers
that changed.

E2 applied the reviewed patch. Sign-off ``--only
equiv,rtl,structure,crossings,gatesim`` and ``--only
frozen,slack,electrical,parasitics,clocks`` passed: setup +58.5 ps at SS,
hold +9.8 ps at FF. M1 was the first ``make masks``.

R2 ran the full flow from the 1.2 RTL (``make final LAYOUT=respin`` in the
clean clone of F14). It reached GDS, but its clock report failed the SRAM
rule on six write data inputs of bank 2 hi, which hold repair had buffered.
A working copy before the ECO stage was committed gave the same layout and
report. Each of those nets runs from a macro-side register's inverter to
the SRAM pin and to a gate of the forwarding logic, so it has three pins and
was not held from repair, which judged the SRAM pin's hold on estimated
wires. Since commit 8c8fe4a the flow's own constraints leave hold at the 592
SRAM input pins out of repair after the tree, and sign-off, which reads the
project's SDC without that exception, judges it on the routed layout. R3
(working copy of 8c8fe4a, ``LAYOUT=respin``) reached GDS with the clock
report passing (no SRAM input behind a hold buffer), and sign-off ``--only
slack,electrical,parasitics`` on it passed with setup +56.0 ps at SS and
hold +8.2 ps at FF. The respin was not taken further: it is not the
release.

Before and after
----------------

Release 1.1 from run F12, release 1.2 from run F14 (``make signoff
SIGNOFF_ARGS=--record``, clean clone of commit 3bbc123), with their endpoint
reports and power reports. The release run F17 wrote the same sign-off
figures and the same routed DEF.

=================================== ================= =================
Figure                              1.1 (F12)         1.2 (F14)
=================================== ================= =================
setup, worst (sign-off)             +59.2 ps          +58.5 ps
hold, worst (sign-off)              +9.8 ps           +9.8 ps
SRAM read, setup / hold             450.6 / 105.4 ps  450.6 / 105.4 ps
lane to SRAM write, setup / hold    389.1 / 28.9 ps   389.1 / 28.9 ps
SRAM address and control, s / h     319.0 / 39.0 ps   319.0 / 39.0 ps
ports, inputs, setup / hold         57.1 / 10.3 ps    55.5 / 10.3 ps
AHB inputs, setup / hold            1,198 / 10.3 ps   1,114 / 10.3 ps
ports, outputs, setup / hold        212.1 / 56.2 ps   213.6 / 56.6 ps
AHB registers, setup / hold         3,149.6 / 23.1    3,149.6 / 23.1
manager and address arithmetic, s/h 58.4 / 17.0 ps    58.4 / 17.0 ps
cells, full load (mW)               14.923            14.923
total, full load (mW)               31.586            31.586
total, one carrier (mW)             10.195            10.195
total, idle (mW)                    2.410             2.410
sign-off power, workload run        54.21 mW          54.21 mW
placed cells (sign-off)             41,323            41,323
spare cells used                    none              5 (AHB registers)
spare cells free by region          420               lanes 168, manager 84,
                                                      read-out 63, detector 63,
                                                      AHB registers 37
synthesized cells (sign-off)        35,459            35,358
shift mode setup / hold             +617 / +9.8 ps    +617 / +9.8 ps
port registers from the mean        11.8 ps           11.8 ps
SLVT share                          3.6%              3.6%
starting utilization                53.16%            53.12%
placed utilization                  58.8%             58.8%
static IR drop                      1.7%              1.7% (11.8 mV)
idle / full load, cell power        9.2%              9.2%
one carrier / full load             35.1%             35.1%
throughput (bench)                  0.9902            0.9902
coverage, lines and branches        99.6%, 99.0%      99.6%, 99.0%
mutants, all                        30 of 30          30 of 30
mutants, control                    19 of 20          19 of 20
DRC, LVS, router violations         none              none
outline, pins, SRAMs against 1.0    equal (rebuilt)   equal (rebuilt)
=================================== ================= =================

The class figures are the project's endpoint report (``make endpoints``).
Setup at the input ports fell by 1.6 ps at ``dmrs_ready`` and by at most
2.1 ps at any other port outside the AHB, on paths that the patch does not
touch, which the rerouted wires nearby load differently. The AHB inputs pass
through the new decode and lose up to 84 ps of setup (``ahb_haddr[4]``, 1,114
ps left) and gain about 7 ps of hold. The AHB registers keep more than 3 ns
of setup at SS and 23 ps of hold at FF. The timing models read back against
the block now differ by up to 51.0 ps at ``ahb_hsize[0]`` at SS (44.3 ps in
1.1). Power at the typical corner differs in the sixth
digit (31.58574 against 31.58569 mW at full load), because the patched
logic barely toggles in the power window.

Release runs
------------

The release commit is 8a10ffc. F17 was ``make signoff SIGNOFF_ARGS=--record``
from a clean clone of it, 13:43 to 14:01 UTC on 2026-12-21, 18 minutes on 15
cores. It rebuilt release 1.1's routed layout from its commit (about seven
minutes), applied the ECO and the final stage (about two minutes),
synthesized the RTL and built the views. It then ran all 17 of the project's
own checks on the patched design, each with its broken input, and all passed:

* the four-state reset check and the scan flush of the routed netlist
* the floorplan, outline, scan and SLVT check
* the clock report against the port limit, with the SRAM input rule
* the spare cell check against the patch record
* the three-workload power report with the SRAM clock edge count
* the endpoint report with the timing models read back
* the base layout's digest and the layer-by-layer GDS comparison

Last came ``signoff run`` on the whole design in both modes at every corner,
which ended in SIGNOFF PASS with 30 checks, the ``[frozen]`` table included.
It read ``power_mw`` 54.2, setup +58.5 ps at SS and hold +9.8 ps at FF, with
no cell added, removed, resized or moved and 35 nets rerouted. The figures
equal F14's and left ``runs/signoff.csv`` unchanged, and the routed DEF
equals F14's (SHA-256 74cfd0a5...3374c0). Its sign-off lines for the ECO::

    PASS  frozen       10 of 10 items passed, 106 s
    PASS  equiv        6 of 6 items passed, 104 s
    PASS  rtl          7 of 7 items passed, 401 s
    PASS  gatesim      24 of 24 items passed, 316 s
    PASS  rebuilt      2 of 2 items passed, 0 s
    figures: ... power_mw=54.211 period_ns=0.889 setup_slack_ns=0.058504 hold_slack_ns=0.009769

F18 (``signoff run signoff/mieres_pbd.toml --release`` on that build, 14:01
to 14:08 UTC, 7 minutes) ended in SIGNOFF PASS with 31 checks, the record
compared (``record 18 of 18 items passed``), and nothing open.

``make ci`` from a clean clone of 8a10ffc with an empty HOME passed all 12
steps in five minutes on 15 cores, beside a sign-off run.

F15 and F16 ran the same two steps on commit 82b7f71 (11:58 to 12:49 UTC),
with the same routed DEF, figures and verdicts. They are superseded because
the router's ECO settings then moved into the make include (with an
identical DEF) and the respin flow's SRAM input fix (run R3) was committed.

Not checked, and open
---------------------

* The respin from the 1.2 RTL (``LAYOUT=respin``) was taken to GDS, its
  clock report and sign-off timing (R3), not to a whole sign-off run.
* ``check-clocks`` and ``test-clocks`` had no rules from commit a426276
  (before release 1.0) until this release, so in runs F7 to F13 they passed
  as empty phony targets. The clock report itself ran in the final stage of
  each of those runs and read RESULT PASS, but the refusal at a 1 ps limit
  was not run. The rules are back, and a sign-off check without a rule now
  fails.
* ``equiv`` rests 54 of its 23,079 compare points (lane registers
  ``floor_q``) on 20,000 random cycles rather than a proof, and compares with
  ``scan_en`` and ``scan_mode`` at 0 only (run F17).
* The power figures come from one window, TT and no glitches, as before.
* The SRAM figures rest on the kit's typical-only model.

Release 1.7: CFGST mend and full-flow layouts
=============================================

Release 1.7 mends CFGST, which could read 0 before the compute side held the
copy of a carrier's change, so that a threshold write could miss the next
header. The mend is in the RTL, so every macro has new base layers. The
1.125 GHz grade, which releases 1.2 to 1.6 built as a metal change of release
1.1's layout, is now routed by the full flow from the RTL like the other
three layouts. The locked testbench and model are release 1.2's, unchanged,
and ID still reads 0x02.

Fault and mend
--------------

CFGST returned the changed bits' next state, which the fabric side cleared at
the edge that loads the holding register. The manager takes its copy only
after the acknowledge, raised one fabric edge later, has passed its two-flop
synchronizer, so a read of 0 could come up to one fabric cycle and three
compute cycles before the copy was in use. CFG and LIFT are read at the
evaluation, after the whole DMRS burst, so only the threshold, which the
detector samples when it starts a burst, showed it.

The register block now marks the carriers of a loaded hold as in flight and
clears the marks when the request falls after the acknowledge while the
compute side holds a copy. That level is the manager's ``accept`` flag, high
from the first copy after a compute reset, and it crosses into the fabric
domain through a new ``pbd_sync``. A request that falls because of a compute
reset is then not taken for a copy: the marks stay, and the next hold loaded
after the reset adds the carriers changed since. The held level is read one
edge after the request's fall, because the two synchronizers can resolve an
edge apart. The snapshot status reports only fabric state and did not change.

The register unit bench gained a test of every CFGST read after a write, for
each carrier and register, with the write moved across the phases of the two
clocks (48 passes), compute resets that cut a copy short (4) and writes made
during a compute reset (4). On the RTL before the mend it failed 148 reads,
for example::

    read 00c at 2846.000 ns gave 00000000, carrier 0 cleared before the copy carrying the write to 100 was taken (at 2851.597 ns)
    read 00c at 12542.000 ns gave 00000000, carrier 3 cleared before the copy carrying the write to 138 was taken (at 12583.706 ns)

On the mended RTL it passes, as do the other unit benches, the four-state
reset check and the locked testbench (16 items, coverage 99.6% of lines and
99.0% of branches, 30 of 30 mutants and 19 of 20 control mutants killed).

Layouts
-------

H1 (working copy of 015fc4b) took all four layouts from synthesis to GDS and
ran ``signoff run --only slack,electrical`` on each:

=============== ========== ========= ==================================
Layout          Setup, SS  Hold, FF  Worst setup path
=============== ========== ========= ==================================
1.125 GHz       +53.2      +10.1     ``dec_ready`` to the read-out skid
                                     gate's enable
1.25 GHz        +32.2      +7.3
area-reduced    +57.1      +8.1
256x128         +62.4      +8.4
=============== ========== ========= ==================================

H2, ``make signoff --record`` on the same working copy, was stopped when the
1.125 GHz grade's endpoint report failed::

    SRAM address and control            292.1  u_combiner.u_slot_mem.gen_bank[1].u_lo.u_macro/addr_in[1]
    FAIL SRAM address and control keeps 292.1 ps, below the margin of 300 ps

The clock report put bank 1 lo 80.3 ps ahead of its registers at FF, where
the other seven SRAMs were 37.9 to 46.9 ps ahead. The feed loop after the
tree had moved its gate to the clock root in its fifth round. In the fourth,
its estimated lead had fallen from 25.1 to 24.9 ps without a move of its
own, because the other gates had moved onto the net that it shared with
them (``clknet_1_0__f_clk``), and one level up it was 72.8 ps ahead.

H3 kept every gate that had once reached the 25 ps lead where it was. The
1.125 GHz grade came out as in H4 below, but the area-reduced derivative
changed: with its bank 0 hi gate held at 23.2 ps, three other gates dropped
to 24.3 to 24.7 ps and moved to the root, 75.9 to 90.2 ps ahead on the
routed layout. It was judged at the clock report and dropped.

H4 (commit 4c0ce3d) lets a gate that has reached the lead move again only
when its estimate falls more than 1 ps below it. On the 1.125 GHz grade bank
1 lo stays on ``clknet_1_0__f_clk``, the routed leads are 38.2 to 44.5 ps,
the class keeps 339.1 ps, and sign-off setup rose to +61.3 ps (hold
+10.5 ps). The other three layouts take the same decisions as before, and
their routed DEFs are byte for byte those of H1.

H5, ``make signoff SIGNOFF_ARGS=--record`` on the working copy of 4c0ce3d,
ended in SIGNOFF PASS for all four layouts with every own check passing.

Before and after
----------------

Release 1.6 from run F32, release 1.7 from run H5. Slacks in ps, power in mW.

=============================== ========= ========= ========= ========= ========= ========= ========= =========
Figure                          1.125 GHz           1.25 GHz            area-reduced        256x128
------------------------------- ------------------- ------------------- ------------------- -------------------
\                               1.6       1.7       1.6       1.7       1.6       1.7       1.6       1.7
=============================== ========= ========= ========= ========= ========= ========= ========= =========
setup, func, SS                 +58.5     +61.3     +29.1     +32.2     +55.8     +57.1     +62.4     +62.4
hold, func, FF                  +9.8      +10.5     +8.7      +7.3      +7.9      +8.1      +8.5      +8.4
SRAM address and control, SS    319.0     339.1     222.2     226.5     321.1     318.7     448.2     455.4
power, workload run             54.21     54.34     60.04     59.94     54.35     54.25     46.89     46.91
cells at full load, TT          14.923    15.077    15.978    15.937    15.034    14.973    15.321    15.375
static drop                     1.7%      1.7%      1.9%      1.9%      1.8%      1.8%      1.8%      2.0%
placed cells                    41,323    41,238    40,965    41,593    41,298    40,654    40,871    40,914
=============================== ========= ========= ========= ========= ========= ========= ========= =========

The 1.125 GHz grade's cells draw 0.15 mW more at full load than release
1.1's layout, which its releases up to 1.6 kept. How much of that comes from
the new layout and how much from the seven new flops was not measured.

Views
-----

``make views`` rebuilt the views of all four macros from the new layouts
(``build/flow*/views``, each with its manifest). The LEF and floor plan views
equal the released ones (``[[rebuilt]]`` passed on all four). Scan chain 7
holds the seven new fabric flops (the synchronizer's two, the request's fall
and the four in-flight marks), 597 flops in place of 590, and inverts. The timing models agree with the block
within 2.9, 2.6, 3.7 and 2.2 ps, and the views' SDC reference registers lie
within 0.23 ps of the sign-off command's picks (1.125 GHz -0.23 to +0.06,
1.25 GHz -0.18 to +0.07, area-reduced -0.17 to +0.07, 256x128 -0.08 to
+0.01 ps).

H5 lines::

    SIGNOFF PASS mieres_pbd: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS mieres_pbd_1250: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS mieres_pbd_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS mieres_pbd_sram128: 29 passed; not applicable: frozen, antenna, levels, faults, record

Each of the four passed its 17 own checks. The 1.125 GHz grade no longer
runs the base digest check, the mask comparison and its refusal test, and
now runs the threshold-voltage check and its refusal test like the others.

Release runs
------------

Release 1.7 is commit 590cd2e. Its build inputs are those of 4c0ce3d: the
release commit changes only the README, the integration notes and ``runs/``.
From a clean clone of 4c0ce3d beside the locked files, with an empty HOME and
``build`` linked to an empty folder, ``make signoff SIGNOFF_ARGS=--record``
(run F37, 04:35 to 07:31 UTC on 2026-12-23, side by side with CI for its
first 27 minutes) built the four layouts and signed them off one after the
other:

* every routed DEF equals H5's (SHA-256 c6de6e32... at 1.125 GHz, cc103263...
  at 1.25 GHz, d57fc0af... area-reduced, e2e2e0e1... 256x128);
* each layout passed its 17 own checks and ended in SIGNOFF PASS with 29
  checks;
* the figures it wrote equal those in ``runs/signoff.csv`` for all four.

Lines from F37::

    SIGNOFF PASS mieres_pbd: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS mieres_pbd_1250: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS mieres_pbd_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS mieres_pbd_sram128: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff run signoff/<configuration>.toml --release``, each with its own
``--out``, ran one after the other on H5's build, whose routed DEFs are F37's,
from a checkout of da6c080, whose build inputs are those of 4c0ce3d (runs F38
to F41, 08:16 to 09:11 UTC on 2026-12-23). All four ended in SIGNOFF PASS
with nothing open, and the record check found the figures of
``runs/signoff.csv``::

    SIGNOFF PASS mieres_pbd: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS mieres_pbd_1250: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS mieres_pbd_compact: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS mieres_pbd_sram128: 30 passed; not applicable: frozen, antenna, levels, faults

``.ci/run`` on a clean clone of 590cd2e with an empty HOME passed 32 of 32
steps (05:13 to 05:40 UTC, beside F37).

Clock ratio and register bench
------------------------------

After the release the documents gained a rule: ``clk`` must run at least
twice as fast as ``ahb_hclk``. With a slower ``clk``, a fabric reset of one
``ahb_hclk`` edge can lose its configuration change. The fabric side can take
the fall of a request that ended a copy of the registers from before the reset
for the end of the copy that carries the reset, and a slow ``clk`` can miss an
acknowledge that is high for one ``ahb_hclk`` cycle. At 1.125 and 1.25 GHz
against 250 MHz neither can happen, so the RTL stays as it is.

The register unit bench (commit 15b2d6a) gained two test groups:

* 96 fabric resets, 72 of them one ``ahb_hclk`` edge long, swept over the
  running handshake. Each must be carried by a take with all four carriers
  changed and zero fields, CFGST must read 0xF until that take and 0 after.
* 32 second writes that load after the hold carrying a first write is
  acknowledged and before the compute side takes it (the model delays the
  take). The bench asserts that the window was hit, and CFGST must stay set
  until a take that carries the second write.

Its model of the compute side now sees the acknowledge two ``clk`` edges late,
as the manager does through its synchronizer and registered take. The model
was one cycle faster before, and with it no reset was lost at 4 ns. ``make
unit`` runs the whole bench at 0.889, 0.8 and 2.0 ns, and the reset group was
also run alone at other periods:

============ ============== =============================== =========
``clk``      Resets lost    CFGST read 0 before the copy    Bench
============ ============== =============================== =========
0.8 ns       0 of 96        0                               pass
0.889 ns     0 of 96        0                               pass
2.0 ns       0 of 96        0                               pass
3.0 ns       0 of 96        0                               pass
4.0 ns       3 of 96        0                               fail
8.0 ns       7 of 96        6                               fail
============ ============== =============================== =========

All 32 second writes hit their window at 0.8, 0.889 and 2.0 ns.

A third group (commit 6d9422b) emulates the two synchronizers of
``cfg_req`` and ``cfg_held`` resolving an edge apart. One level reaches the
register block 0.1 to 3.9 ns after the other, in both directions, with the
compute side's event at 16 phases of ``ahb_hclk``: a compute reset that cuts
an acknowledged copy short, the first take after a compute reset and an
ordinary take (3,744 cases). CFGST must follow the take that carries the
write and clear within 16 ns of the later level change.

================================================ ============= ============
Run                                              Checks failed Bench
================================================ ============= ============
skew 0.1 to 3.9 ns, clk 0.889, 0.8 and 2.0 ns    0             pass
skew 4.5 to 7.5 ns (two edges apart), 0.889 ns   2,370         fail
held level read at the fall's edge (scratch      624 cases     fail
RTL), skew 0.1 to 3.9 ns, 0.889 ns
================================================ ============= ============

Every failure had ``cfg_held`` late: cuts taken for copies, and first takes
lost until the next copy. The scratch register block, which the earlier
groups pass, was not committed.
``.ci/run`` on a clean clone of 15b2d6a with an empty HOME passed 32 of 32
steps (08:33 to 09:02 UTC, beside F38 to F41).

Sign-off from a clean clone without a build folder
--------------------------------------------------

From a clean clone of 63e712d with no ``build`` folder or link,
``make signoff SIGNOFF_ARGS=--record`` (run F42, 02:26 to 05:16 UTC on
2026-12-24) built the four layouts side by side and signed them off one after
the other; it ended with exit status 0:

* every routed DEF equals H5's (SHA-256 c6de6e32... at 1.125 GHz, cc103263...
  at 1.25 GHz, d57fc0af... area-reduced, e2e2e0e1... 256x128);
* each layout passed its 17 own checks and ended in SIGNOFF PASS with 29
  checks;
* the ``runs/signoff.csv`` it wrote equals the committed one.

Lines from F42::

    SIGNOFF PASS mieres_pbd: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS mieres_pbd_1250: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS mieres_pbd_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS mieres_pbd_sram128: 29 passed; not applicable: frozen, antenna, levels, faults, record

``.ci/run`` on a clean clone of 63e712d with an empty HOME passed 32 of 32
steps (02:52 to 03:19 UTC, beside F42).

Not checked or open
-------------------

* ID still reads 0x02, as the locked testbench and model require, so
  software cannot tell a layout with the mend from an earlier one.
* The synchronizers of the request and the held level resolving an edge
  apart is emulated by a fixed delay of one level at the register block's
  pins (0.1 to 3.9 ns), not by metastability, and only the compute side's
  aimed event has a controlled phase. Skews with fabric resets were not
  combined.
* The register bench's compute side is a model. Its handshake timing was
  set against the manager's RTL by reading it, and the whole block was not
  simulated with fabric resets at other clock ratios.
* The clock rule was checked at the periods in the table only. The 3 ns run
  lost nothing, though by the handshake's timing a period above about 2.7 ns
  can lose a reset. At the simulator's 1 ps resolution the bench's 0.889 ns
  clk runs at 0.890 ns.
* The 1.25 GHz grade's 10% power targets stay missed: 15.937 mW at full load
  against 15.07 and 15.164 mW on the sign-off run against 14.35.
* The feed rule's 1 ps band was chosen from the one case seen (a 0.2 ps
  drift); a drift of more than 1 ps would still move a gate a whole level.
* Power rests on one window at TT without delays and the SRAMs'
  typical-only model, as in earlier releases.

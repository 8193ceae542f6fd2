Mutant check on the RTL as its front end reads it (M1, M2)
==========================================================

The first run of the sign-off mutant check (M1, commit 0f16da7) stopped
before drawing a mutant, because two bench runs failed with no mutant on::

    error run: with no mutant on, run test=rv_sequences of mieres_pbd_tb does
    not pass on the RTL as Yosys reads it: BENCH FAIL model: slot 0 occasion
    20 word 0: got d97f81cd... expected 2c458126...

Runs ``errors`` and ``rv_sequences`` failed, the other ten passed. We rebuilt
the bench with one unit at a time replaced by that front end's reading and
found the difference in the manager. Its plan outputs were compared cycle by
cycle against the RTL, and the first difference was ``plan_slots`` for a
two-slot plan: the RTL gave slots 0 and 2, the other reading slots 0 and 0.

The slot order was built in a loop that wrote ``order_slots[2*order_count
+: 2]`` while ``order_count`` was being incremented in the same block. The
two readings disagree on that, so the second slot overwrote the first. The
order is now written position by position from the two pair sizes (commit
6521199), which every reading agrees on.

=============================== ==================== ====================
Figure                          M1 (0f16da7)         M2 (7a0cf0f)
=============================== ==================== ====================
runs failing with no mutant     2 of 12              0 of 12
mutants caught, all modules     not drawn            29 of 30 (bar 85%)
mutants caught, control logic   not drawn            15 of 20 (bar 70%)
survivors                       not drawn            6
=============================== ==================== ====================

The synthesized netlist had been proved equal to the RTL by the equivalence
check throughout, because synthesis reads the loop as the RTL simulator
does. New bench cases then caught the ``last_position`` survivor (M3, commit
b3191ba). The five that remain are listed in the README's open items and still
need better tests.

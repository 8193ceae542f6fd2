Mutant check on the RTL as its front end reads it (M1, M2)
==========================================================

The first run of the sign-off mutant check (M1, commit 0f16da7) stopped
before drawing a mutant, because two bench runs failed with no mutant on::

    error run: with no mutant on, run test=rv_sequences of mieres_pbd_tb does
    not pass on the RTL as Yosys reads it: BENCH FAIL model: slot 0 occasion
    20 word 0: got d97f81cd... expected 2c458126...

Runs ``errors`` and ``rv_sequences`` failed, the other ten passed. Rebuilding
the bench with one unit at a time replaced by that front end's reading located
the difference in the manager. Its plan outputs were compared cycle by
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

Manager survivors and the interface latencies (M4)
==================================================

The mutant check on aaa2c25 met its bars but left three control survivors, all
in the manager::

    survivor 97 (control): rtl/pbd_hyp_mgr.sv:628: 'eval_state == EVAL_ALLOC'
    inverted, in the logic of u_hyp_mgr.eval_final
    survivor 105 (control): rtl/pbd_hyp_mgr.sv:267: u_hyp_mgr.g_slot[1].busy_seen
    inverted
    survivor 110 (control): rtl/pbd_hyp_mgr.sv:285: u_combiner.comb_busy[0]
    inverted in 'inflight_q & comb_busy[s]', in the logic of
    u_hyp_mgr.g_slot[0].busy_seen

Mutants 105 and 110 clear the in-flight state of slot 1 or slot 0 one cycle
late, so that slot's read-out starts a cycle later and the slot is released a
cycle later. Every word still matched the model, and the interface gave no
latency that a check could hold the block to.

Both latencies were measured in the bench, traced through the manager,
address generator, combiner and read-out, and written into the interface note
with the conditions under which they are fixed:

* 16 cycles from an occasion's last LLR beat to the first cycle in which word
  0 of its read-out is offered,
* 5 cycles from a status after which its slot is free to ``llr_ready`` rising
  for the start that waited for that slot.

The scoreboard now checks both for equality at every occasion and status that
meets the conditions. In the twelve runs that is 34 read-outs (slots 0 to 3)
and 7 starts, including one released by a CRC pass in a new crc_pass case. The
same runs check the configuration that a waiting start takes, with a new
chains case in which the two possible copies give read-outs of 63 and 94
words. With the checks in, the mutant check catches both mutants on the
read-out latency (M4)::

    105,control,caught,test=fabric_reset: BENCH FAIL read-out latency of
    occasion 4 in slot 1: 17 cycles, expected 16
    110,control,caught,test=fabric_reset: BENCH FAIL read-out latency of
    occasion 0 in slot 0: 17 cycles, expected 16

=================================== ===================== =====================
Figure                              aaa2c25               M4
=================================== ===================== =====================
runs failing with no mutant         0 of 12               0 of 12
mutants caught, all modules         30 of 30              30 of 30
mutants caught, control logic       17 of 20 (85%)        19 of 20 (95%)
survivors                           97, 105, 110          97
latency checks in the runs          none                  34 read-outs, 7 starts
coverage, lines and branches        99.6%, 99.0%          99.6%, 99.0%
=================================== ===================== =====================

Each new check was seen to fail on a bad input, run by hand with the simulator
on copies outside the repository:

* The manager with ``comb_busy[0]`` inverted in the ``busy_seen`` term (mutant
  110 written out) failed six runs, for example ``read-out latency of occasion
  4 in slot 0: 17 cycles, expected 16``.
* The manager with a slot kept busy for one more cycle after its status
  cleared failed chains and crc_pass with ``start latency of occasion 122:
  llr_ready still low 5 cycles after the status, expected 5``.
* The bench with the latencies set to 15 and 6 failed chains on both checks.
* The model opening a waiting start with the configuration held at the end of
  the wait failed the new chains case with ``read-out of slot 3 (occasion 122)
  has 63 words, expected 94``.

The latencies are not checked at ``LANES`` = 8, which no run builds. There the
combine takes two cycles a word, the beat buffer fills, and the read-out
latency grows with the burst, so the interface gives no figure for it.
Occasions outside the conditions (several chains, wraps, back-to-back bursts)
are still checked word by word, but not for their timing.

Mutant 97 changes no output
---------------------------

The mutant loads ``eval_final`` in every cycle in which ``eval_state`` is not
EVAL_ALLOC, where the RTL loads it only in EVAL_ALLOC cycles. Both load
``eval_position == last_index``, with ``last_index = (1 << eval_k) - 1``. The
RTL shows that no input sequence tells the two apart:

* ``eval_final`` has one reader, ``final_q <= eval_final`` in each slot's chain
  record, enabled by ``take_here = plan_take & plan_set[s]``. The two versions
  can differ at an output only through a cycle with ``plan_take``.
* Take a cycle t with ``plan_take``. It needs ``plan_valid``, a flop that reset
  clears and that loads ``(eval_state == EVAL_PLAN) & ~plan_take & ...``. So
  in cycle t-1 the manager was out of reset, ``eval_state`` was EVAL_PLAN and
  ``plan_take`` was low. EVAL_PLAN is left only through ``plan_take`` or reset,
  so ``eval_state`` is still EVAL_PLAN in t. Cycle t-1 is therefore an
  EVAL_PLAN cycle, and the mutant loads ``eval_final`` at its end.
* ``eval_position`` is written only at ``eval_start``, which needs EVAL_IDLE,
  and ``eval_k`` only at ``eval_start`` and in EVAL_SELECT. An evaluation runs
  through IDLE, RELOAD, BUNDLE and SELECT, stays in ALLOC for one cycle or more
  while it waits for a slot, then stays in PLAN until the take, and a reset
  returns it to IDLE. From the first EVAL_ALLOC cycle up to the take neither
  register is written.
* In cycle t the RTL's ``eval_final`` holds the value loaded in the last
  EVAL_ALLOC cycle, and the mutant's the value loaded at the end of cycle t-1.
  Both come from the same ``eval_position`` and ``eval_k``, so ``final_q``
  takes the same value.

Between takes the two versions differ, because the mutant follows the
registers through IDLE to SELECT, but nothing reads ``eval_final`` then. A
compute reset in the middle of an evaluation sends it back to IDLE, and the
next take again follows a pass through EVAL_ALLOC. This holds in functional
mode, with the scan inputs held low as the mutant check holds them. No test
can catch the mutant, and it remains a survivor within the bar.

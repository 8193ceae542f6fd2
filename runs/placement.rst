Placement with scan at SS (P1 to P3)
====================================

Each run went through floorplan, scan swap, the first global placement,
chain stitching, timing-driven global placement, repair and detailed
placement, with corners slow and fast (``make place``). The figures come from
the flow's own timing report after detailed placement.

================== ========= ========= =========
Figure             P1        P2        P3
================== ========= ========= =========
cells              37,738    37,943    38,107
setup WNS at SS    +0.8 ps   +21.2 ps  +1.3 ps
setup TNS at SS    0         0         0
hold WNS at FF     -2.4 ps   -1.6 ps   -1.5 ps
SLVT share         3.1%      2.7%      9.1%
utilization        57.2%     57.2%     57.2%
================== ========= ========= =========

P1 and P2 ran on working copies of the RTL. Between them the read-out stopped
using the raw ``dec_ready`` in its data path and two manager paths were cut.
P3 ran on commit 0f16da7 after a clean build, and its figures are the ones in
the README.

The worst paths of P2 were the address generator's remaining-length count
(``u_addr_gen.lane[1]`` to ``e_left[12]``, 32 levels of control logic, +21.2
ps) and the lane's rounding (``llr_q`` to ``floor_q``, five full adders, +24.5
ps). In P3 the worst path moved to the manager's k0 (``eval_zc[1]`` to
``plan_k0[11]``, ten full adders for 43 Zc - F, +1.3 ps). The hold misses are
all on SRAM ``wd_in`` pins, which need 50 ps of hold and get their buffers
after the clock tree.

Not checked here: timing with a built clock tree, routed parasitics, and
the shift mode, which the early sign-off run reads for constraints only.
Every run met the trial target of -45 ps with room to spare.

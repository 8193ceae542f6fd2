Placement with scan at SS (P1 to P4)
====================================

Each run went through floorplan, scan swap, the first global placement,
chain stitching, timing-driven global placement, repair and detailed
placement, with corners slow and fast (``make place``). The figures come from
the flow's own timing report after detailed placement.

================== ========= ========= ========= =========
Figure             P1        P2        P3        P4
================== ========= ========= ========= =========
cells              37,738    37,943    38,107    37,946
setup WNS at SS    +0.8 ps   +21.2 ps  +1.3 ps   +2.9 ps
setup TNS at SS    0         0         0         0
hold WNS at FF     -2.4 ps   -1.6 ps   -1.5 ps   -1.8 ps
SLVT share         3.1%      2.7%      9.1%      2.7%
utilization        57.2%     57.2%     57.2%     57.2%
================== ========= ========= ========= =========

P1 and P2 ran on working copies of the RTL. Between them the read-out stopped
using the raw ``dec_ready`` in its data path and two manager paths were cut.
P3 ran on commit 0f16da7 after a clean build. P4 is the CI run of commit
8b26db5 from a clean checkout, after the manager's slot-order rewrite, and its
figures are the ones in the README. The die is 179.51 x 119.68 um and the core
173.02 x 115.29 um.

The worst paths of P2 were the address generator's remaining-length count
(``u_addr_gen.lane[1]`` to ``e_left[12]``, 32 levels of control logic, +21.2
ps) and the lane's rounding (``llr_q`` to ``floor_q``, five full adders, +24.5
ps). In P3 the worst path moved to the manager's k0 (``eval_zc[1]`` to
``plan_k0[11]``, ten full adders for 43 Zc - F, +1.3 ps), and in P4 to the
detector's threshold product (``product_low[1]`` to ``desc_entry[1]``, +2.9
ps). Placement moves these few picoseconds from run to run, and every path
within 25 ps of the clock is one of these arithmetic chains. The hold misses are
all on SRAM ``wd_in`` pins, which need 50 ps of hold and get their buffers
after the clock tree.

Not checked here: timing with a built clock tree, routed parasitics, and
the shift mode, which the early sign-off run reads for constraints only.
Every run met the trial target of -45 ps with room to spare.

Trial synthesis at 8 and 16 lanes (S1)
======================================

The whole design was synthesized at SS with LVT, RVT and SLVT cells, every
register kept under its name, once with ``LANES`` = 8 and once with 16
(``make cells``). The RTL was the working copy just before the datapath was
first committed.

========= ========= ========= ============= ======================
LANES     Cells     Registers Area (um2)    Estimated WNS (ps)
========= ========= ========= ============= ======================
8         32,096    6,624     9,976         -193
16        34,631    7,224     10,352        -150
========= ========= ========= ============= ======================

The lane count moves the size by only 2,500 cells, because the written-word
maps, the detector, the read-out and the manager do not scale with it. Both
counts lie below the planned 50,000. The placed count at 16 lanes was 37,943
in run P2 and 34,790 at 8 lanes in a placement of the same flow, so 16 lanes is
the nearer, and ``LANES`` stays at 16.

The design is about 12,000 cells short of the 50,000 estimate. The plan's
8,000 cells for the clock tree, hold and repair are not in these counts yet,
and the clock-tree run showed about 3,000 hold buffers on the SRAM inputs, so
about 42,000 to 45,000 cells are expected after routing. That is the corrected
planned size. No function was cut or added to move it.

The estimated slacks come before any repair and with wires by fan-out. They
named the lane multiply, the read-out's use of ``dec_ready`` and two deep
paths in the manager, which were restructured before P2.

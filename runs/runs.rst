Runs
====

Every run of the flow that decided something, in order. Slack is at SS
(``slow``) for setup and at FF (``fast``) for hold, with 5% OCV, 27 ps setup
and 8 ps hold uncertainty, ideal clocks before the tree. Overflow and DRC
count are for routed runs only. Area is the standard-cell area with the
macros.

===== ============= ========= ========== ======== ======== ========== ====== ======== =========== ========================
Run   Source        Stage     Cells      WNS (ps) TNS (ps) Hold (ps)  Overfl DRC      Area (um2)  Record
===== ============= ========= ========== ======== ======== ========== ====== ======== =========== ========================
S1    working copy  synthesis 32,096 (8) -193     -29,217  n/a        n/a    n/a      9,976       ``trial_synthesis.rst``
                              34,631     -150     -54,652                             10,352
                              (16)
P1    working copy  placement 37,738     +0.8     0        -2.4       n/a    n/a      n/a         ``placement.rst``
P2    working copy  placement 37,943     +21.2    0        -1.6       n/a    n/a      n/a         ``placement.rst``
P3    0f16da7       placement 38,107     +1.3     0        -1.5       n/a    n/a      10,499 (s)  ``placement.rst``
P4    8b26db5       placement 37,946     +2.9     0        -1.8       n/a    n/a      10,464 (s)  ``placement.rst``
===== ============= ========= ========== ======== ======== ========== ====== ======== =========== ========================

Sign-off runs that decided something:

===== ============= ================================ =========================
Run   Source        Check                            Record
===== ============= ================================ =========================
M1    0f16da7       mutants: 2 runs fail unmutated   ``mutants_baseline.rst``
M2    7a0cf0f       mutants: pass, 6 survivors       ``mutants_baseline.rst``
M3    b3191ba       mutants: pass, 5 survivors       ``mutants_baseline.rst``
===== ============= ================================ =========================

S1 slacks are the synthesis estimate with wires by fan-out, before any
repair. "(s)" marks the synthesized area of that run, which is the figure the
53% starting utilization is taken from.

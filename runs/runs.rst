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
R1    working copy  routing   n/a        n/a      n/a      n/a        0      3        n/a         ``routed.rst``
F1    working copy  sign-off  40,710     +23.9    0        +10.7      0      0        6,019       ``routed.rst``
F2    6008cf8       sign-off  40,768     +33.1    0        +9.4       0      0        6,019       ``routed.rst``
F3    f9b83a8       sign-off  39,775     +22.1    0        +8.6       0      0        5,938       ``routed.rst``
F4    d2d076b       sign-off  40,901     +27.7    0        +9.3       0      0        6,036       ``routed.rst``
T1    f6daf02 (w)   timing    n/a        +21.8    0        +10.2      n/a    n/a      n/a         ``closure.rst``
T2    1f69156 (w)   timing    n/a        +38.6    0        +8.5       n/a    n/a      n/a         ``closure.rst``
F6    41a69dc       sign-off  40,310     +38.6    0        +8.5       0      0        5,971       ``closure.rst``
F7    3d0d835       sign-off  40,310     +38.6    0        +8.5       0      0        5,971       ``closure.rst``
F8    677c0cc       sign-off  40,310     +38.6    0        +8.5       0      0        5,971       ``closure.rst``
L1    d7628f7 (w)   routing   n/a        +30.7 f  0        n/a        n/a    n/a      n/a         ``release_1_1.rst``
L3    85ee5fa (w)   routing   n/a        +12.6 f  0        n/a        n/a    n/a      n/a         ``release_1_1.rst``
L4    85ee5fa (w)   sign-off  n/a        +61.7    0        -1.9       n/a    n/a      n/a         ``release_1_1.rst``
L5    1e93508       sign-off  n/a        +59.2    0        +9.8       n/a    n/a      n/a         ``release_1_1.rst``
F11   947657b       sign-off  41,323     +59.2    0        +9.8       0      0        6,074       ``release_1_1.rst``
F12   2d0adf8       sign-off  41,323     +59.2    0        +9.8       0      0        6,074       ``release_1_1.rst``
G1    5421c0b (w)   sign-off  41,599     +56.9    0        +9.4       0      0        6,107       ``release_1_3.rst``
G2    77df1ad (w)   routing   n/a        +37.2 f  0        +8.7 f     0      n/a      n/a         ``release_1_3.rst``
G3    002a04a (w)   routing   41,599     +51.8 f  0        n/a        0      n/a      n/a         ``release_1_3.rst``
G4    8856026       sign-off  41,599     +54.5    0        +9.2       0      0        6,107       ``release_1_3.rst``
G5    9906c98 (w)   routing   41,584     +43.7 f  0        n/a        0      n/a      n/a         ``release_1_3.rst``
G6    cf513cd       sign-off  41,584     +52.2    0        +9.2       0      0        6,106       ``release_1_3.rst``
F19   cf513cd (w)   sign-off  41,323     +58.5    0        +9.8       0      0        6,074       ``release_1_3.rst``
F20   3a63a86       sign-off  41,323     +58.5    0        +9.8       0      0        6,074       ``release_1_3.rst``
                    (1.125)
F20   3a63a86       sign-off  41,584     +52.2    0        +9.2       0      0        6,106       ``release_1_3.rst``
                    (1.25)
C1    9e81ce2 (w)   sign-off  40,938     +61.3    0        +8.9       2      0        6,082 (b)   ``release_1_4.rst``
                    (deriv.)
C2    ecd865f (w)   sign-off  41,298     +55.8    0        +7.9       4      0        6,106 (b)   ``release_1_4.rst``
                    (deriv.)
C3    14d1fed       sign-off  41,298     +55.8    0        +7.9       4      0        6,073       ``release_1_4.rst``
                    (deriv.)
F23   3d4ea83       sign-off  41,323     +58.5    0        +9.8       0      0        6,074       ``release_1_4.rst``
                    (1.125)
F23   3d4ea83       sign-off  41,584     +52.2    0        +9.2       0      0        6,106       ``release_1_4.rst``
                    (1.25)
F23   3d4ea83       sign-off  41,298     +55.8    0        +7.9       4      0        6,073       ``release_1_4.rst``
                    (deriv.)
H5    4c0ce3d (w)   sign-off  41,238     +61.3    0        +10.5      0      0        6,069       ``release_1_7.rst``
                    (1.125)
H5    4c0ce3d (w)   sign-off  41,593     +32.2    0        +7.3       0      0        6,053       ``release_1_7.rst``
                    (1.25)
H5    4c0ce3d (w)   sign-off  40,654     +57.1    0        +8.1       0      0        6,026       ``release_1_7.rst``
                    (deriv.)
H5    4c0ce3d (w)   sign-off  40,914     +62.4    0        +8.4       0      0        6,029       ``release_1_7.rst``
                    (256x128)
===== ============= ========= ========== ======== ======== ========== ====== ======== =========== ========================

Sign-off runs that decided something:

===== ============= ================================ =========================
Run   Source        Check                            Record
===== ============= ================================ =========================
M1    0f16da7       mutants: 2 runs fail unmutated   ``mutants_baseline.rst``
M2    7a0cf0f       mutants: pass, 6 survivors       ``mutants_baseline.rst``
M3    b3191ba       mutants: pass, 5 survivors       ``mutants_baseline.rst``
F1    working copy  whole: fail on IR drop (4.0%)    ``routed.rst``
F2    6008cf8       whole: SIGNOFF PASS              ``routed.rst``
W1    6d6d1a8       power ratios: 20.1%, 47.9%, fail ``power.rst``
W2    working copy  power ratios: 9.2%, 40.9%, fail  ``power.rst``
W3    f9b83a8       power ratios: 10.2%, 35.9%       ``power.rst``
F3    f9b83a8       whole: rtl check error           ``routed.rst``
F4    d2d076b       whole: SIGNOFF PASS              ``routed.rst``
W4    d2d076b       power ratios: 10.0%, 35.8%       ``power.rst``
F5    dce8ecc       make signoff, clean clone: PASS  ``routed.rst``
M4    aaa2c25 (w)   mutants: 19 of 20 control, 1     ``mutants_baseline.rst``
                    survivor
T1    f6daf02 (w)   timing groups: pass, both modes  ``closure.rst``
T2    1f69156 (w)   timing groups: pass, both modes  ``closure.rst``
F6    41a69dc       make signoff, clean clone: fail  ``closure.rst``
                    on shift-mode reset crossings
F7    3d0d835       make signoff, clean clone: PASS  ``closure.rst``
W5    3d0d835       power ratios: 10.1%, 35.6%       ``power.rst``
F8    677c0cc       make signoff, clean clone: PASS  ``closure.rst``
F9    677c0cc       --release on the F8 build:       ``closure.rst``
                    SIGNOFF PASS
L4    85ee5fa (w)   slack and power only: hold       ``release_1_1.rst``
                    -1.9 ps on shift paths, netlist
                    unreadable for power
L5    1e93508       slack, electrical, clocks,       ``release_1_1.rst``
                    power, IR, rebuilt: pass,
                    power_mw 54.2
W6    1e93508       power ratios: 9.2%, 35.1%;       ``power.rst``
                    SRAM edges one per access
F10   1e93508       make signoff --record, clean     ``release_1_1.rst``
                    clone: spare check failed
                    (threshold flavour), sign-off
                    cut off by a machine stop
F11   947657b       make signoff --record, clean     ``release_1_1.rst``
                    clone: SIGNOFF PASS, 29 checks,
                    power_mw 54.2, own checks pass
F12   2d0adf8       make signoff --record, clean     ``release_1_1.rst``
                    clone of the release commit:
                    SIGNOFF PASS, 29 checks
F13   2d0adf8       --release on the F12 build:      ``release_1_1.rst``
                    SIGNOFF PASS, 30 checks
E1    7737770 (w)   make eco, first patch; sign-off  ``release_1_2.rst``
                    --only frozen: layer items and
                    cells_added 4 (configuration)
E2    034d182 (w)   make eco, reviewed patch:        ``release_1_2.rst``
                    equiv, rtl, gatesim, frozen,
                    slack pass; setup +58.5, hold
                    +9.8
M1    034d182 (w)   make masks: M2 to M7, V1 to V6   ``release_1_2.rst``
R2    3bbc123       make final LAYOUT=respin, clean  ``release_1_2.rst``
                    clone: GDS; clock report FAIL,
                    six SRAM inputs through hold
                    buffers
F14   3bbc123       make signoff --record, clean     ``release_1_2.rst``
                    clone: SIGNOFF PASS, 30 checks,
                    power_mw 54.2, frozen 0 cells
                    changed; own check-layout
                    failed (no netlist yet)
F15   82b7f71       make signoff --record, clean     ``release_1_2.rst``
                    clone: SIGNOFF PASS, 30 checks,
                    17 own checks pass
F16   82b7f71       --release on the F15 build:      ``release_1_2.rst``
                    SIGNOFF PASS, 31 checks,
                    nothing open
R3    8c8fe4a (w)   make final LAYOUT=respin: clock  ``release_1_2.rst``
                    report PASS; sign-off slack
                    +56.0, hold +8.2
F17   8a10ffc       make signoff --record, clean     ``release_1_2.rst``
                    clone of the release commit:
                    SIGNOFF PASS, 30 checks, 17 own
                    checks pass
F18   8a10ffc       --release on the F17 build:      ``release_1_2.rst``
                    SIGNOFF PASS, 31 checks,
                    nothing open
G1    5421c0b (w)   1.25 GHz, whole: every check     ``release_1_3.rst``
                    passes but record (no row yet)
G4    8856026       1.25 GHz, make signoff --record: ``release_1_3.rst``
                    SIGNOFF PASS, 29 checks
G6    cf513cd       1.25 GHz, make signoff --record: ``release_1_3.rst``
                    SIGNOFF PASS, 29 checks, own
                    checks pass
F19   cf513cd (w)   1.125 GHz, make signoff          ``release_1_3.rst``
                    GRADES=1125: SIGNOFF PASS, 31
                    checks, record compared, own
                    checks pass
F20   3a63a86       make signoff --record, clean     ``release_1_3.rst``
                    clone of the release commit:
                    SIGNOFF PASS at both grades (30
                    and 29 checks), 17 and 15 own
                    checks pass
F21   3a63a86       1.125 GHz --release on the F20   ``release_1_3.rst``
                    build: SIGNOFF PASS, 31 checks,
                    nothing open
F22   3a63a86       1.25 GHz --release on the F20    ``release_1_3.rst``
                    build: SIGNOFF PASS, 30 checks,
                    nothing open
C1    9e81ce2       derivative, whole, clean clone:  ``release_1_4.rst``
                    every check passes but record
                    (no row yet); own endpoint
                    report fails the SRAM address
                    margin (259.5 ps)
C2    ecd865f (w)   derivative, slack, power, ir:    ``release_1_4.rst``
                    pass, drop 1.80%, 54.35 mW
C3    14d1fed       derivative, make signoff         ``release_1_4.rst``
                    --record, clean clone: SIGNOFF
                    PASS, 29 checks, own checks pass
F23   3d4ea83       make signoff --record, clean     ``release_1_4.rst``
                    clone of the release commit:
                    SIGNOFF PASS at all three
                    layouts (30, 29 and 29 checks),
                    17, 15 and 15 own checks pass
F24   3d4ea83       1.125 GHz --release on the F23   ``release_1_4.rst``
                    build: SIGNOFF PASS, 31 checks,
                    nothing open
F25   3d4ea83       1.25 GHz --release on the F23    ``release_1_4.rst``
                    build: SIGNOFF PASS, 30 checks,
                    nothing open
F26   3d4ea83       derivative --release on the F23  ``release_1_4.rst``
                    build: SIGNOFF PASS, 30 checks,
                    nothing open
D1    6115868 (w)   256x128 derivative, columns:     ``release_1_5.rst``
                    every check passes but record
                    (no row yet); drop 2.54%, write
                    data registers across bank 0
D2    a0d5485 (w)   M5 pairs centred on the columns, ``release_1_5.rst``
                    input registers at their pins:
                    make signoff-grade --record,
                    SIGNOFF PASS, 29 checks, 17 own
                    checks pass, drop 1.83%
F27   869487a       make signoff --record, clean     ``release_1_5.rst``
                    clone of the release commit:
                    SIGNOFF PASS at all four layouts
                    (30, 29, 29 and 29 checks), 19,
                    17, 17 and 17 own checks pass
F28   869487a       1.125 GHz --release on the F27   ``release_1_5.rst``
                    build: SIGNOFF PASS, 31 checks,
                    nothing open
F29   869487a       1.25 GHz --release on the F27    ``release_1_5.rst``
                    build: SIGNOFF PASS, 30 checks,
                    nothing open
F30   869487a       area-reduced --release on the    ``release_1_5.rst``
                    F27 build: SIGNOFF PASS, 30
                    checks, nothing open
F31   869487a       256x128 --release on the F27     ``release_1_5.rst``
                    build: SIGNOFF PASS, 30 checks,
                    nothing open
Q1-13 (w)           1.25 GHz recovery trials at the  ``release_1_6.rst``
                    tree and global route
V1-V6 (w)           1.25 GHz recovery attempts; V6:  ``release_1_6.rst``
                    make signoff SIGNOFF_LAYOUTS=
                    1250 --record, SIGNOFF PASS, 28
                    checks, 15.238 mW cells
V6r   92034d9       V6 from a clean clone: make      ``release_1_6.rst``
                    signoff SIGNOFF_LAYOUTS=1250
                    --record, SIGNOFF PASS, 29
                    checks, same figures as V6
F32   aa5277e       make signoff --record, clean     ``release_1_6.rst``
                    clone of the release commit:
                    SIGNOFF PASS at all four layouts
                    (30, 29, 29 and 29 checks), 19,
                    17, 17 and 17 own checks pass
F33   aa5277e       1.125 GHz --release on the F32   ``release_1_6.rst``
                    build: SIGNOFF PASS, 31 checks,
                    nothing open
F34   aa5277e       1.25 GHz --release on the F32    ``release_1_6.rst``
                    build: SIGNOFF PASS, 30 checks,
                    nothing open
F35   aa5277e       area-reduced --release on the    ``release_1_6.rst``
                    F32 build: SIGNOFF PASS, 30
                    checks, nothing open
F36   aa5277e       256x128 --release on the F32     ``release_1_6.rst``
                    build: SIGNOFF PASS, 30 checks,
                    nothing open
H1    015fc4b (w)   all four layouts from the        ``release_1_7.rst``
                    mended RTL, --only slack,
                    electrical: setup +53.2, +32.2,
                    +57.1, +62.4 ps
H2    015fc4b (w)   make signoff --record, stopped:  ``release_1_7.rst``
                    1.125 GHz SRAM address class
                    292.1 ps below 300 (bank 1 lo
                    fed from the clock root)
H3    working copy  feed rule, first form: the       ``release_1_7.rst``
                    area-reduced derivative moved
                    three SRAM gates to the root;
                    dropped at the clock report
H4    4c0ce3d (w)   feed rule with a 1 ps band:      ``release_1_7.rst``
                    1.125 GHz class 339.1 ps, setup
                    +61.3; other DEFs unchanged
H5    4c0ce3d (w)   make signoff --record: SIGNOFF   ``release_1_7.rst``
                    PASS at all four layouts (29
                    checks each), 17 own checks
                    pass each
F37   4c0ce3d       make signoff --record, clean     ``release_1_7.rst``
                    clone (release 590cd2e changes
                    documents only): SIGNOFF PASS
                    at all four layouts (29 checks
                    each), 17 own checks pass each,
                    DEFs and figures equal to H5
F38   da6c080       1.125 GHz --release on the H5    ``release_1_7.rst``
                    build (DEFs equal F37's):
                    SIGNOFF PASS, 30 checks,
                    nothing open
F39   da6c080       1.25 GHz --release on the H5     ``release_1_7.rst``
                    build: SIGNOFF PASS, 30 checks,
                    nothing open
F40   da6c080       area-reduced --release on the    ``release_1_7.rst``
                    H5 build: SIGNOFF PASS, 30
                    checks, nothing open
F41   da6c080       256x128 --release on the H5      ``release_1_7.rst``
                    build: SIGNOFF PASS, 30 checks,
                    nothing open
F42   63e712d       make signoff --record, clean     ``release_1_7.rst``
                    clone with no build folder:
                    SIGNOFF PASS at all four
                    layouts (29 checks each), 17
                    own checks pass each, DEFs and
                    figures equal to H5
===== ============= ================================ =========================

"(w)" marks a working copy whose changes were committed as or after the
commit named. "f" marks a slack from the flow's own final report rather than
the sign-off command. L2, which moved every SRAM gate to the trunk, was
routed but not taken to sign-off, and is described in the record. S1 slacks are the synthesis estimate with wires by fan-out, before any
repair. From F1 on, slacks are the sign-off command's, with extracted
parasitics, setup in ``func`` at SS and hold at FF, and the area is its cell
area without fill and taps. "(s)" marks the synthesized area of that run, which is the figure the
53% starting utilization is taken from. "(b)" marks the cell area in the cell
band at global route, and the overflow of C1 to C3 is the router's, in tracks,
at global route.

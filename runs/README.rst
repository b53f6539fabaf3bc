.. ===========================================================================
.. README.rst: table of the flow runs
.. ===========================================================================

=====================
Nepheline-QTR runs
=====================

Each run is a flow variant under build/flow, judged by ``signoff run
signoff/qtr.toml -D variant=NAME``. Slack is sign-off's at the slow corner in
func for setup and the worst corner for hold, with the number of failing
endpoints. Overflow is global routing's, DRC the router's markers and then the
KLayout deck's (main rules), area the standard cells' without fill.

=======  ========  =========  ================  ===============  ==============  ==========  ============  ======================
Run      Commit    Stage      Setup WNS (ns)    Hold WNS (ns)    rx skew, slow   Overflow    DRC           Area (um2), util.
=======  ========  =========  ================  ===============  ==============  ==========  ============  ======================
base     f47b93f   GDS        -2.146 (26)       -0.068 (35)      not measured    0           0, 0          864,678, 57.0%
run3     01cee82   GDS        -0.322 (4)        -0.038 (17)      0.637 ns        0           0, 0          873,407, 57.5%
eco1     7727110   ECO, GDS   -0.058 (2)        +0.010           0.630 ns        (ECO)       0, 0          876,350, 57.6%
run4     2606e76   GDS        +0.350            +0.027           0.811 ns        0           0, not run    862,397, 57.2%
run5     eff1da1   GDS        +0.292            -0.020 (2)       1.194 ns        0           0, not run    not measured
run6     (1)       GDS        +0.313            +0.024           1.279 ns        0           0, not run    not measured
run7     0f6f75a   GDS        +0.281            +0.018           0.939 ns        0           0, not run    not measured
eco      5f51c1a   ECO, GDS   +0.374            +0.036           0.750 ns        (ECO)       0, 0          862,495, 57.2%
eco2     (2)       ECO, GDS   +0.374            +0.058           0.444 ns        (ECO)       not run       not measured
eco4     (2)       ECO, GDS   +0.374            +0.057           0.444 ns        (ECO)       0, 0          863,404, 57.2%
release  3029f11   ECO, GDS   +0.374            +0.057           0.444 ns        (ECO)       0, 0          863,404, 57.2%
r11a     (3)       ECO, GDS   +0.373            +0.035           not measured    (ECO)       0, 0          879,680, 57.7%
r11c     (3)       ECO, GDS   +0.373            +0.045           not measured    (ECO)       0, 0          882,340, 57.8%
r11d     (3)       ECO, GDS   +0.373            +0.079           0.447 ns        (ECO)       0, 0          882,410, 57.8%
r11      6344e51   ECO, GDS   +0.373            +0.079           0.447 ns        (ECO)       0, 0          882,410, 57.8%
r12      2bd0c89   ECO, GDS   +0.373            +0.079           0.447 ns        (ECO)       114 (4), 0    882,410, 57.8%
g1       (5)       tree       -0.325 (287)      not measured     0.300 ns (6)    not run     not run       not measured
g2       (5)       GRT        -0.292 (139) (6)  not measured     0.651 ns (6)    0           not run       not measured
x7_p1    (5)       route      not measured      not measured     0.609 ns        0           not run       not measured
x7_p2    (5)       route      not measured      not measured     0.396 ns        0           not run       not measured
base     (7)       route      not measured      not measured     not measured    0           946, not run  not measured
release  (8)       ECO, GDS   see (8)           see (8)          0.419 ns        0           0, 0          see (8)
g600     (9)       ECO, GDS   +0.015            +0.079           0.442 ns        0           0, 0          896,301, 58.3%
r21      (10)      ECO, GDS   +0.047            +0.099           0.453 ns        0           0, 0          918,221, 59.1%
=======  ========  =========  ================  ===============  ==============  ==========  ============  ======================

(1) run6 is run5 with the dummy loads moved beside their drivers, the change
that commit 0f6f75a keeps; its leaf-only buffer move is run7.

(2) eco2 and eco4 are the two-pass ECO on run7 in the working checkout while
its first pass was written (runs/eco4.rst); commit 3029f11 holds the scripts
of eco4. eco2's parasitics check failed on 31 misnamed nets, so its figures
rest on partial parasitics. release is ``make signoff`` at 3029f11 in a clean
checkout (runs/release.rst).

(3) r11a, r11c and r11d are ECO 1.1 on release 1.0's database in the working
checkout while its scripts were written (runs/r11.rst): r11a failed
electrical, grid, IR and frozen, r11c and r11d passed every check but the
record. r11 is ``make signoff`` at 6344e51 in a clean checkout, release 1.1,
judged by ``signoff run signoff/qtr_r11.toml -D variant=r11``.

(4) r12 is ECO 1.2, a metal-only change on r11's database, judged by
``signoff run signoff/qtr_r12.toml -D variant=r12`` (runs/r12.rst), first
in the working checkout. ``make signoff`` at 9d0e492 rebuilt it byte for
byte in a clean checkout, where ``signoff run --release`` passed on it, and
``make signoff`` at 2bd0c89 in another clean checkout rebuilt it again,
signed off all three releases and exited 0 (release 1.2's run of record).
The router's 114 markers are its non-default rule's spacing between clock
nets, untouched by the change, and the supply rails. The KLayout deck found
none.

(5) Release 2.0's trials at 6.666 ns (runs/g600.rst), in the working
checkout: g1 and g2 on the folded RTL before and after the first correlator
change, x7_p1 and x7_p2 the tree stage's padding on the placement estimate
and on global route, tried on release 1.0's placement (7.272 ns) and routed
without repair.

(6) The flow's own estimate of the stage named, not sign-off's.

(7) base with Metal2 keep-outs over the spare outputs: detailed routing
stalled at 946 markers after six passes and was stopped.

(8) release is base without the keep-outs, routed and repaired by ``make
eco``, in the working checkout at commit 4ba7fc1's flow scripts; its
sign-off figures are in runs/g600.rst. rx skew is scripts/clock_report.tcl
on the ECO's extraction of base.

(9) g600 is ``make signoff`` in a clean checkout of d33be4e, release
2.0's run of record (runs/g600.rst, section 6). An earlier clean checkout,
started at 34a45cc and brought forward to 000d87f before its sign-off
steps, built the same 6_final.odb byte for byte. The netlists of both
runs equal those of release (8), and their GDS differs from release's only
in date stamps. Each was judged by ``signoff run signoff/qtr_g600.toml -D
variant=release``, and the same database by ``signoff/qtr.toml``. rx skew is scripts/clock_report.tcl on sign-off's
extraction at slow.

Setup is sign-off's at the slow corner in func and hold the worst corner's,
with the number of failing endpoints; rx skew is scripts/clock_report.tcl on
sign-off's extraction. run4 to run7 were judged with ``--only`` on the timing
and layout checks their records name. The die is the frozen outline,
2049.12 x 1462.86 um, from run3 on. The records are base.rst, run3.rst,
eco1.rst, run4.rst, run5.rst (run5 and run6), run7.rst, eco.rst, eco4.rst
(eco2 to eco4), release.rst, r11.rst (r11a to r11) and r12.rst, with pictures in the run's folder (congestion
maps for run4, run5 and run7).
correlation.rst compares the flow's parasitics with sign-off's extraction, and
campaign.rst records the stop and restart campaign and the mutants it
answers. runs/signoff.csv holds the figures of the recorded sign-off runs of
release (rows qtr), r11 (rows qtr_r11) and r12 (rows qtr_r12).

(10) Release 2.1 (runs/r21.rst): ``make signoff`` in a clean checkout of
commit 778c9a1, the mended RTL through the flow and ``make eco``, which
takes out the rebuffer chains and splits three clock leaves. Its release
variant equals the working checkout's ECO variant r21ck byte for byte.

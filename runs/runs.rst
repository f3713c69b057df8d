.. ============================================================================
.. runs.rst   Table of the implementation runs
.. ============================================================================

The implementation runs are listed below with the record of each in this
folder. The releases built from them, with their commits, figures and
weaknesses, are listed in releases.rst.

========================= ======== ============== ======= ======= ======= ========= ===== ============ ================
Run                       Commit   Stage reached  WNS     TNS     Hold    Overflow  DRC   Area (mm2)   Record
========================= ======== ============== ======= ======= ======= ========= ===== ============ ================
synthesis, LANES = 32     tree     synthesis      none    none    none    none      none  0.731 cells  synthesis_lanes
synthesis, LANES = 24     304216c  synthesis      none    none    none    none      none  0.627 cells  synthesis_lanes
placement run 1           tree     placement      +0.049  0       none    none      none  1.628        placement
placement run 2           tree     placement      -0.609  none    none    none      none  1.614        placement
placement run 5           tree     global place   failed  failed  none    none      none  none         placement
placement run 7           5404ec9  placement      +0.026  0       -0.70   none      none  1.464        placement
back end, first route     tree     GDS            +0.188  0       +0.014  0         0     none         backend_notes
first pass, RTL caadc30   b1742fb  sign-off       -0.536  -1.917  +0.009  0         0     1.593        first_pass
second pass, RTL 2ba6b42  ee5c2f5  GDS, partial   -0.038  -0.038  -0.038  0         none  1.594        second_pass
third pass, layout a      tree     sign-off       +0.103  0       +0.028  0         38810 1.607        third_pass
third pass, layout b      tree     sign-off       +0.104  0       +0.043  0         0     1.607        third_pass
third pass, layout c      9a0ffbf  sign-off       +0.096  0       +0.025  0         0     1.607        third_pass
clean rebuild, base       3c254b9  sign-off       +0.100  0       +0.041  0         0     1.608        closure
ECO, release 1.0          bf3afdc  sign-off       +0.075  0       +0.035  none      0     1.611        eco
start of 1.1, clean clone 5bc1bb3  sign-off       +0.090  0       +0.038  0         none  1.608        repeatability
base revision 1.1         4078fbd  sign-off       +0.079  0       +0.038  none      0     1.614        functional_eco
ECO revision 1.1          4078fbd  sign-off       +0.178  0       +0.031  none      0     1.617        functional_eco
1.2 builds a and b, 1st    09a0303  GDS            none    none    none    0         none  none         release_1_2
base revision 1.2         f7e2598  sign-off       +0.156  0       +0.050  none      0     1.615        release_1_2
ECO revision 1.2          f7e2598  sign-off       +0.153  0       +0.050  none      0     1.618        release_1_2
1.3 trial on base 1.2     cb4e967  stage failed   -0.366  none    none    none      none  none         release_1_3
1.3 stage trials, clone a f87c525  stage passed   +0.989  none    +0.466  none      none  none         release_1_3
base revision 1.3         b8939be  sign-off       +0.156  0       +0.050  none      0     1.615        release_1_3
ECO revision 1.3          b8939be  sign-off       +0.153  0       +0.050  none      0     1.618        release_1_3
2.0 trial, 1.3 RTL        f7e9938  clock tree     +0.029  0       none    none      none  1.595        release_2_0
2.0 build 1               f7e9938  timing only    +0.104  0       +0.051  0         none  1.613        release_2_0
2.0 build 2               c71ef96  detailed route -0.116  -6.342  -0.014  0         none  none         release_2_0
2.0 build 3               3a97414  detailed route +0.218  0       -0.030  0         none  none         release_2_0
2.0 clean clone a, base   0cfe933  GDS            +0.241  0       +0.048  0         none  1.606        release_2_0
2.0 clean clone a, ECO    0cfe933  GDS            +0.150  0       +0.057  none      none  none         release_2_0
2.0 clones a, b, base     727a604  detailed route +0.218  0       -0.005  0         none  1.608        release_2_0
2.0 clone a, base         ba8bdbe  sign-off       +0.214  0       +0.047  0         0     1.610        release_2_0
2.0 clone a, ECO          ba8bdbe  ECO, stopped   -0.010  none    +0.048  none      none  none         release_2_0
2.0 clone a, ECO          14db1b9  sign-off       +0.207  0       +0.048  none      0     none         release_2_0
2.0 clone b, both         14db1b9  GDS            equal   equal   equal   0         none  1.610        release_2_0
2.0 guards, trials 1, 2   tree     global route   none    none    none    0         none  none         release_2_0
2.0 guards, base          5dc7db9  sign-off       +0.046  0       +0.050  0         0     1.622        release_2_0
2.0 guards, ECO, no rule  09291e7  ECO report     -0.179  -0.750  +0.049  none      none  none         release_2_0
2.0 guards, ECO           188da3e  sign-off       +0.140  0       +0.049  none      0     1.625        release_2_0
2.0 guards, clone b       6b3fd24  GDS            equal   equal   equal   0         none  1.622        release_2_0
========================= ======== ============== ======= ======= ======= ========= ===== ============ ================

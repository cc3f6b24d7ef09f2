.. ============================================================================
.. 17_release_2_1_insertion.rst    Insertion of 2.1 set on the extracted block
.. ============================================================================

=====================================================
Run 17: Release 2.1, Insertion and Release Run
=====================================================

1 Run
=====

``make signoff RECORD=1`` was run with 8 threads a line on a clean clone
of commit 0570c97, with the locked limits beside it and an empty build
folder. Its three lines built and signed off 1.0 with release 1.1,
release 2.0 and release 2.1 side by side, and every line ran to its end.
The 1.0, 1.1 and 2.0 rows of runs/signoff.csv came out byte-equal to run
14's, and 2.0's final database was byte-equal to run 16's, as was 2.1's
placed database.

::

    SIGNOFF PASS batumira_jd: 29 passed
    SIGNOFF PASS batumira_jd-eco: 31 passed
    SIGNOFF PASS batumira_jd4: 29 passed
    SIGNOFF PASS batumira_jd4-lp: 30 passed

The project's own checks passed on all four layouts, and each failing
case was rejected. Those of 2.1 are below, with the clock balance
script's comparison against the 2.0 layout of the same run::

    check_floorplan (placed and final): PASSED, 56.24 % over the L final
    loop_setup_slack_ns 1.406
    reset_xcheck: PASS (RTL and synthesized netlist)
    scan_shift: PASS, 701 cycles
    scan_shift: SRAM PASS, A_MEN low in every shift cycle
    clock_insertion_ps -2 10 -1 19
    clock_balance: aclk is within 100 ps of clk at both corners
    clock_balance: clk and aclk insertion within 50 ps of the reference at both corners

    scan-shift-sram-broken:  scan_shift: FAILED, SRAM u_sram_tap.u_macro has A_MEN 1 in shift cycle 1
    clock-insertion-broken:  clock_insertion_ps 0 0 488 205 (FAILED at both corners)

The release runs and the views of 2.1 follow in section 5.

2 Third Insertion Attempt
=========================

Runs 15 and 16 set 2.1's insertion at the tree step, on the placement
estimate. Between two builds of one tree that estimate read clk 16 and
84 ps over the extraction after routing at the slow corner, so the tree
step could not hold the insertion within 50 ps of 2.0's. Commit d49d01c
sets it on the extracted block instead (specification section 13.5):

- The tree step aims below 2.0's figure (clk 2.140 and 0.905 ns, aclk
  2.090 and 0.850 ns at slow and fast, against 2.196, 0.973, 2.215 and
  0.960 ns).
- Each slow eco round measures, in one session a corner on the round's
  own SPEF, the mean insertion and the change of it that each single
  resize of a root chain buffer and each added root buffer gives. It then
  makes the set of changes whose sum leaves the larger of the two
  corners' misses smallest. Nothing is taken out.
- A clock whose port drives its tree gets a root buffer of sg13g2_buf_16
  first. 2.1 has five eco rounds instead of three.
- A net on a path that misses setup gets a buffer beside its driver for
  its loads over 150 um away.

It was tried on run 16's placed 2.1 database (clone of bedf421 with the
flow of d49d01c), from the tree step on. The tree step's report and each
slow round's report are below. A miss is the insertion minus 2.0's, in
ns, at slow and fast; an aim is the sum of the measured changes.

::

    clk delay buffers                   0
    aclk delay buffers                  9
    clk restored insertion          2.173 ns slow    0.886 ns fast
    aclk restored insertion         2.124 ns slow    0.892 ns fast

    route.odb    setup slow -0.148 ns, hold slow +0.052 ns
    round 1      clk miss       -0.116 ns slow   -0.083 ns fast
    round 1      clk root       clk_delay_eco_1_0 sg13g2_buf_16
    round 1      aclk miss      -0.134 ns slow   -0.041 ns fast
    round 1      aclk add       aclk_delay_eco_1_0 sg13g2_buf_4
    round 1      aclk aim       -0.004 ns slow   +0.013 ns fast
    round 1      far buffers 1, setup buffers 4, nets rerouted 24
    round_2.odb  setup slow +0.072 ns, hold slow +0.051 ns
    round 3      clk miss       -0.181 ns slow   -0.070 ns fast
    round 3      clk add        clk_delay_eco_3_0 sg13g2_buf_8
    round 3      clk add        clk_delay_eco_3_1 sg13g2_buf_16
    round 3      clk aim        -0.003 ns slow   +0.008 ns fast
    round 3      aclk miss      +0.014 ns slow   +0.025 ns fast
    round 3      aclk resize    aclk_delay_0 sg13g2_buf_2
    round 3      aclk resize    aclk_delay_eco_1_0 sg13g2_buf_8
    round 3      aclk aim       -0.012 ns slow   +0.012 ns fast
    round 5      clk miss       -0.001 ns slow   +0.011 ns fast
    round 5      aclk miss      -0.015 ns slow   +0.011 ns fast
    report       setup slow +0.072 ns, hold +0.051 ns slow, +0.033 ns fast

The clk root buffer took over the root wire from the port's modelled
driver (sg13g2_buf_4) and shortened clk by 65 ps at slow. Its change is
not measured, which is why it stands alone in its round. The
measured changes predicted the rounds' results within 3 ps in round 3,
and within 18 ps at slow and 12 ps at fast for aclk's added buffer in
round 1, whose cause was not traced.

The one path that missed setup at the start of round 1 ran from
map_select_odd_reg to g_lane[0]'s variance[5] (-0.148 ns), and the rule
put four buffers on it, after which no path missed. u_builder's
rp_im_carry[10], run 16's miss, missed at the start of no round in this
build, and its D net is still driven by the o21ai_1 about 417 um from
the register.

The release run of section 1 rebuilt the same tree and routed database
byte for byte, and its rounds took the same steps for clk. For aclk its
first round resized aclk_delay_0 to sg13g2_buf_4 and added an
sg13g2_buf_8 (aim -7 and +11 ps, result -3 and +16 ps), and its third
round made no change (-3 and +17 ps). Its report gave clk 2.194 and
0.983 ns and aclk 2.214 and 0.979 ns, which the clock balance script
repeated on the command's SPEF. The root chains then hold three eco
buffers on clk (no tree-step buffer) and nine tree-step and one eco
buffer on aclk.

Two trial sessions stopped on the way and were mended before the commit:
taking a trial buffer out leaves its net without the extracted
parasitics, which read aclk 4.5 ps and clk 13 ps short after the trials.
Each added buffer is now measured from the mean just before it, and the
session's check of the mean after its trials allows 25 ps.

3 Figures of 2.1
================

The sign-off command's figures of the 2.1 layout of this run are below,
beside 2.0's from the same run, which equal run 14's.

======================================  ====================  ====================
Figure                                  2.0                   2.1
======================================  ====================  ====================
workload power, typical                 66.161 mW             48.207 mW
tree buffers and gates                  16.417 mW             6.557 mW
clock nets                              9.955 mW              6.799 mW
register internal                       20.776 mW             16.439 mW
logic                                   12.471 mW             12.370 mW
SRAMs                                   6.529 mW              6.028 mW
leakage                                 0.014 mW              0.013 mW
clk insertion, slow / fast              2.196 / 0.973 ns      2.194 / 0.983 ns
aclk insertion, slow / fast             2.215 / 0.960 ns      2.214 / 0.979 ns
aclk minus clk, slow / fast             +19 / -13 ps          +20 / -5 ps
SRAM lead at the tree step, slow        0.42 to 0.54 ns       0.47 to 0.57 ns
SRAM lead at the tree step, fast        0.24 to 0.29 ns       0.20 to 0.25 ns
hold buffers at SRAM inputs             105 of 259            115 of 370
placed cells                            49,156                47,245
standard-cell area                      0.786 mm2             0.741 mm2
setup WNS, func, slow                   +0.219 ns             +0.072 ns
setup WNS, shift, slow                  +3.191 ns             +3.194 ns
hold WNS, slow / fast                   +0.095 / +0.028 ns    +0.046 / +0.034 ns
port skew, slow                         0.300 ns              0.362 ns
clock slew at register pins, typical    --                    105.6 ps
static IR drop, VDD / VSS               0.108% / 0.171%       0.110% / 0.101%
clock gates                             6                     45
gate enables, worst setup slack         --                    +0.488 ns
======================================  ====================  ====================

The power groups come from make power-split on the final database with
the command's typical SPEF and every pin at the activity that the command
annotated (SPLIT_CLOCKS=annotated), whose total equals the command's
48.207 mW. 2.1's power is 27.1% below 2.0's, against the target of 15%.
2.0's groups, hold buffers and port skew are those of run 16, whose 2.0
final database this run rebuilt byte for byte. The hold buffers at SRAM inputs are
the instances named hold* on a straight path back from a macro input.
make gate-enables with the command's slow SPEF gave every one of the 45
gates a positive setup slack on its enable; the worst, +0.488 ns, is
u_gate_builder's, from builder_reset_n_reg (+0.761 ns in run 16).

Against run 16 the root buffers and the setup buffers of the eco rounds
are the change. The worst setup path still ends at u_builder's
rp_im_carry[10], now at +0.072 ns with the same o21ai_1 driving its D
net (section 2). The picture shows the cells that 2.1's eco rounds added
(red) on the final layout: hold and setup buffers, and the clk root
buffers at the bottom edge by the clk port.

.. image:: 17_eco_cells_2_1.png
   :width: 600

4 Worst Paths
=============

The eco stage's report sessions on the final database, with the
extraction that the command also makes, gave the endpoints below (setup
at slow, hold at fast, func). The command's own worst paths are the same
to 1 ps: setup +0.072 ns from u_builder.y_rp_re[3]_reg, hold +0.034 ns
from g_lane[3].u_lane.mf_im[10]_reg.

::

    setup, slow                                           required  actual   slack
    u_builder.rp_im_carry[10]_reg/D                          9.433    9.361   0.072
    u_fe.sym_count[9]_reg/D                                  9.835    9.715   0.119
    u_builder.rp_im_sum[12]_reg/D                            9.618    9.427   0.190
    u_builder.rp_im_carry[13]_reg/D                          9.614    9.405   0.209
    u_builder.rp_im_sum[11]_reg/D                            9.623    9.406   0.218

    hold, fast
    g_lane[1].u_lane.mf_im[1]_reg/SCD                        1.055    1.088   0.034
    g_lane[0].u_lane.mf_hold_im[13]_reg/SCD                  1.000    1.035   0.035
    g_lane[2].u_lane.self_pipe[2]_reg/SCD                    0.969    1.005   0.036
    g_lane[0].u_lane.acc_im[0]_reg/SCD                       0.990    1.027   0.038
    g_lane[0].u_lane.acc_im[10]_reg/SCD                      0.984    1.022   0.038

5 Views and Release Runs
========================

``signoff run --release`` on each of the four configurations, in the same
clone after the make signoff, passed::

    SIGNOFF PASS batumira_jd: 30 passed
    SIGNOFF PASS batumira_jd-eco: 32 passed
    SIGNOFF PASS batumira_jd4: 30 passed
    SIGNOFF PASS batumira_jd4-lp: 31 passed

``make jd4lp-views`` wrote the views of 2.1 in the same clone, and
``make jd4lp-read-views`` read them back as the chip does and passed.
Every port check of both modes at both corners lies within 10 ps of the
block at the nominal, weak and between points (48 groups of port checks,
none optimistic or pessimistic by more than 10 ps), and the block's own
timing equals the sign-off report's at 665, 675, 884 and 884 port checks
(func slow, func fast, shift slow, shift fast).
The power of every model lies within 0.01% of the block's, with equal
leakage: 48.207 mW in func and 22.082 mW in shift at the typical corner,
against 66.161 and 27.106 mW for 2.0. The failing cases were run after
it, each on a damaged copy that the read-back must reject:

::

    read-views-broken              FAIL dec_apr_data[0] of the netlist is missing in the LEF
    read-views-antenna-broken      FAIL dec_apr_data[0] has no ANTENNAGATEAREA, the final database gives 0.3146
    read-views-derate-broken       FAIL func slow at nominal: dec_apr_data[1] setup, the model is 125.8 ps optimistic
    read-views-power-broken        FAIL func slow power: the model gives 0.000000 mW, the block 39.59878947 mW
    read-views-shift-power-broken  FAIL shift slow power: the model gives 0.061603 mW, the block 18.29082182 mW
    read-views-scan-broken         FAIL shift slow at weak: scan_in[3] setup is timed only at the block

Each of the six was rejected.

6 Not Run and Open
==================

- The kit's extra DRC rules were not run, since each layout has over
  10,000 cells.
- The trial of section 2 was signed off once beside the release run (its
  checks passed but two, both from the trial's clone: a pending row of
  run 16 that nothing failed under any more, and its excepted-endpoint
  count against run 16's recorded row). It is not a release.
- The clk root buffer that a slow round adds where no chain stands is not
  measured before it goes in; its effect is read in the next slow round.

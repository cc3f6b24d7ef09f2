.. ============================================================================
.. 16_release_2_1.rst    Release run of 2.1 with 1.0, 1.1 and 2.0
.. ============================================================================

==========================================
Run 16: Release 2.1, Power Recovery
==========================================

1 Run
=====

``make signoff RECORD=1`` was run with 8 threads a line on a clean clone
of commit facf515, with the locked limits beside it and an empty build
folder. Its three lines built and signed off 1.0 with release 1.1,
release 2.0 and release 2.1 side by side. The 1.0, 1.1 and 2.0 lines
passed. The 2.1 line stopped in its third eco round with RSZ-0074 (an
unbuffer move on a net whose incremental global route had lost pins).
Commit bedf421 limits the later rounds of 2.1 to sizing and pin swaps.
In the same clone, which then held bedf421 (a change of
jd4/flow_lp.patch alone), ``make jd4lp-final`` ran 2.1's eco stage
again from its routed database and ``make jd4lp-signoff RECORD=1`` signed
it off against the 2.0 layout of the same build. 2.1 was therefore not
built and signed off by one clean ``make signoff`` of its final commit.

The verdicts are below. The 1.0, 1.1 and 2.0 rows of runs/signoff.csv
came out byte-equal to run 14's, and the command's release run then
passed on each of those three layouts.

::

    SIGNOFF PASS batumira_jd: 29 passed          release run: 30 passed
    SIGNOFF PASS batumira_jd-eco: 31 passed      release run: 32 passed
    SIGNOFF PASS batumira_jd4: 29 passed         release run: 30 passed
    SIGNOFF FAIL batumira_jd4-lp (not signed off): 29 passed; failed: slack
            fail setup/func/slow_1p08V_125C: -0.071839 ns (at least 0),
            u_builder.x_difference[6]_reg/Q to u_builder.rp_im_carry[10]_reg/D;
            1 of 10527 endpoints miss

The project's own checks on 2.1 passed except for the two that judge its
clock insertion, and the floorplan check, whose clock trace stopped after
16 cells (section 4)::

    scan_shift: PASS, 701 cycles
    scan_shift: SRAM PASS, A_MEN low in every shift cycle
    loop_setup_slack_ns 1.373
    clock_insertion_ps 78 32 -49 -5
    clock_balance: FAILED, clk insertion is 78 ps from the reference at the slow corner, more than 50 ps
    clock_balance: FAILED, aclk is -109 ps from clk at the slow corner, more than 100 ps

The failing cases of the two new checks were rejected as they must be:
scan-shift-sram-broken (``scan_shift: FAILED, SRAM u_sram_tap.u_macro has
A_MEN 1 in shift cycle 1``) and clock-insertion-broken (aclk 488 ps from
the reference at slow, 206 ps at fast).

Two release runs came before it. The first (commit c245630) stopped in
2.1's first eco round, which took an aclk delay buffer out as 2.0's rounds
do when aclk comes out late, and the incremental global route then failed
(GRT-0703). 2.1's rounds now leave aclk's root as the tree step set it
(commit 48857fa). That layout was taken on to GDS by hand, and its
extraction gave a mean clk insertion of 2.123 ns at slow and 0.904 ns at
fast, 73 and 69 ps under 2.0's, while its tree step had read 2.207 and
0.895 ns on the placement estimate. The root targets were given that
offset (commit facf515) and the second run was stopped for it. In run 16
the same tree with four more root buffers read 2.290 ns at the tree step
and 2.274 ns extracted, so the offset between estimate and extraction
changed by 68 ps between two builds of one tree, and aclk's by 50 ps with
its root unchanged. The insertion therefore cannot be set at the tree
step to within 50 ps. It has to be set on the extracted block, in the
eco rounds, as 2.0 sets aclk against clk there. That third attempt was
not made.

The placed 2.1 layout (make jd4lp-image) keeps 2.0's floorplan: the
eight SRAMs, the lane field between the correlation rows and the notch
at the upper right.

.. image:: 16_placement_2_1.png
   :width: 600

2 Before and After
==================

Both layouts are those of this run, on the command's typical SPEF and
workload activity of each (make power-split, every pin as the command
annotated it). The 2.1 power is 27.1% below 2.0's, against the target of
15%.

======================================  ====================  ====================
Figure                                  2.0                   2.1
======================================  ====================  ====================
workload power, typical                 66.161 mW             48.235 mW
tree buffers and gates                  16.417 mW             6.566 mW
clock nets                              9.955 mW              6.783 mW
register internal                       20.776 mW             16.438 mW
logic                                   12.471 mW             12.407 mW
SRAMs                                   6.529 mW              6.029 mW
leakage                                 0.014 mW              0.013 mW
clk ungated: flops, mW                  1,308, 15.724         833, 9.775
builder gate: flops, mW                 1,359, 15.956         927, 8.946
filter gate: flops, mW                  621, 4.033            298, 1.589
lane gates: flops each, mW each         346 to 351, 2.40      318 to 323, 1.81
                                        to 2.80               to 2.05
aclk: flops, mW                         200, 1.156            131, 0.700
bank gates: flops, mW                   none                  1,411, 1.177
clock gates                             6                     45
tree buffers                            1,121 sg13g2_buf_16   340 buf_16, 115
                                                              buf_8, 461 buf_4,
                                                              272 buf_2, plus root
                                                              buffers
clk insertion, slow / fast              2.196 / 0.973 ns      2.274 / 1.005 ns
aclk insertion, slow / fast             2.215 / 0.960 ns      2.166 / 0.955 ns
SRAM lead at the tree step, slow        0.42 to 0.54 ns       0.45 to 0.54 ns
SRAM lead at the tree step, fast        0.24 to 0.29 ns       0.21 to 0.24 ns
hold buffers at SRAM inputs             105 of 259            115 of 389
placed cells                            49,156                47,253
standard-cell area                      0.786 mm2             0.742 mm2
setup WNS, func, slow                   +0.219 ns             -0.072 ns
setup WNS, shift, slow                  +3.191 ns             +3.197 ns
hold WNS, slow / fast                   +0.095 / +0.028 ns    +0.060 / +0.030 ns
port skew                               0.300 ns              0.340 ns
static IR drop, worst rail              0.171%                0.123%
======================================  ====================  ====================

The flops of a domain are those of make power-split, which counts the
registers of the final netlist by the gate that clocks them. The LLR
SRAM's wrapper went from 0.715 to 0.226 mW with one read a word. The
hold buffers at SRAM inputs are the instances named hold* on a straight
path back from a macro input, counted on each final database.

3 Clock Gate Enables
====================

make gate-enables on the 2.1 final netlist with the command's slow SPEF
gave every one of the 45 gates a positive setup slack on its enable.
The worst are below, with those whose enable comes from a port.

::

    # 45 clock gates, slow corner, slow_1p08V_125C.spef
    gate                                              slack ns  enable path from
    u_gate_builder.u_cell                                0.761  builder_reset_n_reg/Q
    u_seq.u_gate_recent.u_cell                           0.874  u_builder.phase[1]_reg/Q
    u_builder.u_gate_result.u_cell                       0.928  builder_reset_n_reg/Q
    u_filter.u_gate_save.u_cell                          0.949  u_filter.phase[1]_reg/Q
    u_fe.u_gate_even.u_cell                              1.511  fe_sym_valid
    u_dec.u_gate_output.u_cell                           2.375  dec_ext_ready
    u_regs.u_gate_write.u_cell                           5.677  s_axi_wvalid
    gate_enables: worst enable slack 0.761 ns over 45 gates

4 Failures and Items Not Checked
================================

The floorplan check of 2.1's final database reported every chain as
mixing clocks, because its clock trace (flow/scan.tcl) followed at most
16 cells and 2.1 puts up to about 30 between a flip-flop and its port.
The trace follows 64 cells from commit 43adb6e, and the check then passed
on the same database with chains of 668 or 669 and 200 flip-flops and a
final utilization of 56.25% over the L. It was not run again by make on
that commit.

2.1's mutants reached 96.7% of all draws and 90% in control logic with
the extra bench (93.3% by the 2.0 bench alone), and coverage was 99.7% of
lines and 98.4% of branches. The release run of 2.1 and the read-back of
its views follow in section 5. Its insertion and its one setup miss stand in
signoff/pending. The kit's extra DRC rules were not run in the release
runs, since each layout has over 10,000 cells.

5 Views and Release Run of 2.1
==============================

``make jd4lp-views`` wrote the views of 2.1 in the same clone. Their power
figures by corner and mode are in section 14 of the integration notes:
48.235 mW in func and 22.084 mW in shift at the typical corner, against
66.161 and 27.106 mW for 2.0. ``make jd4lp-read-views`` then read them
back as the chip does, at the nominal, weak and between points, and
passed: every port check of both modes at both corners lies within 10 ps
of the block at each point, the power of every model within 0.01% of the
block's, with equal leakage. Each of the six failing cases (abstract pin,
antenna entry, derate, power, shift power, scan pin) was rejected.

``signoff run --release`` on 2.1 gave SIGNOFF FAIL with 30 passed and
slack failed, as it must while its setup miss stands.

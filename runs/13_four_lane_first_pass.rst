.. ============================================================================
.. 13_four_lane_first_pass.rst    First full pass of batumira_jd4
.. ============================================================================

==============================================
Run 13: Four-Lane Derivative, First Full Pass
==============================================

1 Run
=====

The placed database of run 12 was taken on through ``make jd4-final``
(clock trees, routing, the eco stage's one-corner repair rounds and the
GDS) at 8 threads, and ``make jd4-signoff RECORD=1`` then ran the sign-off
command with 8 jobs and the project's own checks on the layout. The
layout was built from the RTL and flow of commit c8390ea. The sign-off
run and the checks ran on commit 8b59104, with the bench of e2144cb and
the frozen outline of aab2cee, whose floorplan database is byte-equal to
the one that the layout was built on, so make rebuilt nothing. The clock trees took 6 minutes, routing 14, the eco stage 14 and
the GDS one, so the first pass went from the placed database to GDS in
35 minutes.

A first sign-off run on the same layout with the bench of c8390ea, which
still expected VERSION 0x00010100, failed bench, gatesim, coverage and
mutants on that alone, and record because it was not run with
``--record``. Every check of the layout passed in it. It also showed the
scan shift simulation refusing two chains (section 4).

2 Flow
======

The stages gave these figures at the slow corner in func, with hold at
both corners where given.

============================  ==========  ==========  ==========  ================================
Point                         Setup       Hold slow   Hold fast   Note
============================  ==========  ==========  ==========  ================================
placement                     -0.001      --          --          ideal clocks (run 12)
global route (groute stage)   -0.973      --          --          ideal clocks (run 12)
clock tree                    +0.003      +0.017      +0.030      aclk within 4 ps of clk
route, before repair          -1.125      -0.005      -0.119      global-route estimate
route, after repair           -0.263      +0.096      +0.030      global-route estimate
route, extracted              +0.474      +0.053      +0.009
eco stage, final              +0.219      +0.095      +0.028      sign-off's extraction
sign-off                      +0.219      +0.095      +0.028      both modes, sign-off's SPEF
============================  ==========  ==========  ==========  ================================

The tree step's report gives the mean insertion of clk as 2.127 ns at the
slow corner and 0.891 ns at the fast one, aclk's as 1.037 and 0.427 ns
before its balance buffers, and the SRAM clock lead as 0.42 to 0.54 ns
(slow) from its measured slack, as for the two-lane block. Detailed
routing ended with no violation and five antenna violations, which the
router's own antenna round cleared (140 diodes in the final netlist). The
eco stage's first round added one aclk balance buffer and six far-pin
buffers and rerouted 26 nets, the second rerouted 8, and the third found
nothing to do. The final netlist has 49,156 cells.

.. image:: 13_first_full_pass.png
   :width: 600

The picture was drawn from build/batumira_jd4/final/final.def with
scripts/layout_image.py, as ``make eco-image`` draws the ECO layout.

3 Sign-off
==========

``make jd4-signoff RECORD=1`` gave, after 29 minutes, most of them in DRC::

    SIGNOFF PASS batumira_jd4: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

signoff/pending holds no row, and the command wrote the derivative's rows
of runs/signoff.csv. Its main figures are below.

=====================================  ==================================================
Figure                                 Value
=====================================  ==================================================
setup, func, slow                      +0.219 ns (map_select_odd_reg to lane 0's variance)
hold, worst (fast, func and shift)     +0.028 ns (u_builder.issue_j[3] to u_seq scan input)
output setup and hold                  +0.376 ns and +0.164 ns (fe_tap_ready)
synthesized cells                      36,194 (36,178 without buffers and ties)
cell area                              786,103 um2
die area                               4,101,397 um2, the goal of the freeze
wire length                            2.79 m
workload power, typical corner         66.16 mW (internal 48.56, switching 17.59)
of which clock network                 27.86 mW
of which SRAM macros                   6.53 mW
static IR drop                         0.108% VDD, 0.171% VSS (limit 3%)
DRC, LVS, antennas                     clean (862 KLayout rules, no waiver)
bench and figures                      cycles_per_group 48, apr_to_ext_cycles 75,
                                       cycles_per_pass 8,448, slot_cycles_iter8 82,939
coverage                               99.68% of lines, 98.50% of branches
mutants                                27 of 30 and 17 of 20 caught
=====================================  ==================================================

The workload power of 66.16 mW compares with 50.43 mW for the two-lane
block (run 11), within the plan's 65 to 70 mW: the lanes double and both
correlation macros are read in every cycle of a pass. The mutants' six
survivors are listed in section 12.6 of the specification. The command's
notes are those of the two-lane block: the SRAMs are black boxes in LVS
and DRC, density was not checked by the DRC deck, equivalence compares
the functional mode, and 2 of 16,888 compare points of the RTL check rest
on random cycles.

4 Own Checks
============

Every own check ran on the routed layout and passed, with the command's
SPEF where it reads parasitics.

===============================  =====================================================
Check                            Result
===============================  =====================================================
floorplan, placed database       passed; lane field 56.7%, upper leg 60.1%, under the
                                 notch 26.9%
floorplan, final database        passed; 57.59% over the L without fill, lane field
                                 61.7%, no cell in a halo, macros where placed
floorplan, damaged final copies  both rejected (a cell in a halo, a macro moved)
accumulator loops                16 of 16 groups (four lanes and the builder) close
                                 through logic alone; damaged copies rejected
loop slack, slow corner          +1.192 ns (u_builder.acc_r0_im), lanes +1.708 ns
                                 at worst
four-state reset                 passed on the RTL and the synthesized netlist
scan shift                       all eight chains shift (701 cycles), 7 x 668 or
                                 669 clk flops and 200 aclk flops
clock balance                    aclk minus clk +19 ps slow, -13 ps fast
IR-drop feed points              match the grid
===============================  =====================================================

The first sign-off run's own checks failed the scan shift: the netlist
check refused chains 2 and 3, where the next flop's clock passes more
tree cells than the previous one's, since the kit's zero-delay model
would take the new bit there::

    scan_netlist: FAIL chain 2 has a link with a clock tree too deep for a zero-delay simulation
    scan_netlist: FAIL chain 3 has a link with a clock tree too deep for a zero-delay simulation

That is a limit of the simulation, not of the layout, whose shift mode
hold the command signs off at +0.028 ns. Commit 8b59104 gives the scan
flip-flop a model of its own with a 100 ps clock-to-Q delay
(tests/scan_shift_cells.v) and drops the depth rule. The two-lane layout
of run 11 still shifts every chain, CI's failing cases (a cut scan input,
a short chain) are still rejected, and the four-lane layout passes.

5 Clean Rebuild
===============

``make signoff RECORD=1`` was then run on a clean clone of commit c586d05
with 8 threads. It rebuilt 1.0, built the ECO of 1.1 on it and the
derivative from scratch, and ran the command and the own checks on all
three layouts in 168 minutes::

    SIGNOFF PASS batumira_jd: 28 passed
    SIGNOFF PASS batumira_jd-eco: 30 passed
    SIGNOFF PASS batumira_jd4: 28 passed

Every own check passed on each layout, the derivative's eco database was
byte-equal to that of this run, and runs/signoff.csv came out byte-equal
to the committed file, so the figures of runs 11 and 13 repeat. The lock
check had nothing to compare in the clone, which has no locked copy
beside it.

6 Not Run
=========

The hand-off views of the derivative (LEF, Liberty models, SPEF and SDC)
were not written, and ``signoff run --release`` was not run on it. Shift
mode power was not simulated, as for release 1.1.1.

.. ============================================================================
.. 14_release_2_0.rst    Release 2.0 and views revision 1.1.2
.. ============================================================================

============================================
Run 14: Release 2.0 and Views Revision 1.1.2
============================================

1 Run
=====

``make signoff RECORD=1`` was run with 8 threads on a clean clone of
commit 8be7fa8, the release commit of 2.0 and of views revision 1.1.2,
with the locked limits beside it and an empty build folder. It took 162
minutes. The clone then ran the command's release run on each of the
three configurations, and wrote and read back the views of each layout
with their failing cases. The views of 1.0 and 1.1 and the release runs of
1.0 and 1.1 ran beside the derivative's build and sign-off, in make
invocations of their own that touch only their layouts' stages.

Continuous integration (``.ci/run``) passed on a clean clone of the same
commit with an empty HOME in 9 minutes 14 seconds.

2 Read-back Points
==================

Before the release run the new read-back was tried on the 1.0 layout of
run 13's clean rebuild (commit c586d05), with the model generators of
release 1.1.1. Three settings were tried for the points away from the
nominal one, and the bars were met at the third.

1. The weak point (sg13g2_buf_1 on every input, 100 fF on every output)
   and a between point that loaded the clock pins with 100 fF of chip wire
   (sg13g2_buf_8) and the data pins with 5 fF (sg13g2_buf_4), as set_load
   on the block's ports. The weak point was 46.9 ps optimistic for every
   input's setup and 51.8 ps pessimistic for its hold at the slow corner,
   the same at every port, so the error lay in the clock insertion. Its
   clock slew, 1.339 ns at clk, is twice that of the slowest clock point
   (clock2, 0.677 ns), and the model extrapolated the insertion from the
   nominal and clock2 points. The fast corner's weak point was within
   10 ps. The between point was 16 to 18 ps off at the slow corner.
   OpenSTA drops set_load on an input port whose net has parasitics: on
   the block, sg13g2_buf_8 gave clk's registers the same latency, 1.886 ns
   at noise[6]_reg, with and without the 100 fF, while the chip's
   lumped driver took it.
2. The wire was put into a copy of sign-off's extraction at each input
   port's node, so that the block saw it too. The between point then came
   out 90 to 102 ps off at the slow corner, pessimistic for the inputs'
   setup and optimistic for their hold. The block's clk driver took 0.257
   ns against the chip's lumped 0.182 ns, and the slew that the wire gives
   at the pin no longer told the insertion at the registers, which the
   model assumes. The cause inside OpenSTA's driver model for a net with
   parasitics was not analysed further. The wire was dropped, and the
   integration notes (section 7) ask for a clock driver next to the pin.
3. A clock point clock1 (sg13g2_buf_1 on the clock pins) was added, so
   that the clock index reaches the weakest kit buffer, and the between
   point drives the clock pins with sg13g2_inv_8, whose slew lies between
   those of clock16 and clock8 (0.174 ns at clk against 0.101 and 0.181),
   and the data pins with sg13g2_buf_4 behind a 0.15 ns ramp, with 35 fF
   on the outputs. A probe of the kit's single-output cells found no other
   driver between two clock points, since they all come in the strengths
   of the buffers. Every port check at all three points then met the
   bars. None was more than 3.9 ps optimistic, and the most pessimistic
   was test_mode's setup in the shift mode, 14.4 ps at the slow corner.

The input-to-output arcs of the shift mode (the resets and test_mode to
the AXI4-Lite outputs) were given full tables at the same time, since the
weak point's 100 fF moves them by about 0.1 ns against the nominal 20 fF
(aresetn to an output, 5.098 ns at 20 fF and 5.205 ns at 100 fF in the
slow shift model of the 1.0 layout).

3 Sign-off
==========

``make signoff RECORD=1`` rebuilt 1.0 to GDS, signed it off while the ECO
of release 1.1 was built on it, signed off 1.1, and then built and signed
off the derivative, with the project's own checks on each layout::

    SIGNOFF PASS batumira_jd: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record
    SIGNOFF PASS batumira_jd-eco: 31 passed; not applicable: rebuilt,
    levels, record
    SIGNOFF PASS batumira_jd4: 29 passed; not applicable: frozen,
    rebuilt, levels, faults, record

The lock check passed on each, since the clone had the locked limits
beside it, which run 13's clone had not. Every own check passed on the
three layouts: the floorplan at placement and on the final layout, the
accumulator loops with their slack (+1.761 ns for 1.0 and 1.1, +1.192 ns
for the derivative), the reset four-state simulation, the scan shift
through every chain (566 cycles for 1.0 and 1.1, 701 cycles for the
derivative), the clock balance and the feed points. The damaged
floorplan and loop copies that make signoff checks beside them were
rejected. The command rewrote runs/signoff.csv with the figures of all
three, and the file came out byte-equal to the committed one of run 13,
so every recorded figure of runs 11 and 13 repeats (setup +0.159, +0.159
and +0.219 ns, hold +0.032, +0.031 and +0.028 ns, workload power 50.426,
50.438 and 66.161 mW at the typical corner).

The command's release run then passed on each configuration, with its own
output folder beside the sign-off run's::

    SIGNOFF PASS batumira_jd: 30 passed; not applicable: frozen, rebuilt,
    levels, faults
    SIGNOFF PASS batumira_jd-eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS batumira_jd4: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

They took 21, 25 and 28 minutes. Each notes that the kit's extra DRC
rules were not run, since the release has over 10,000 cells.

4 Views and Read-back
=====================

The views of all three layouts were written from the run's final
databases and read back, each with its six failing cases: ``make views
read-views`` with the cases for 1.0, the same with the eco- prefix for
1.1, and with the jd4- prefix for the derivative. The views and cases of
1.0 and 1.1 took 67 minutes in one make invocation with 6 threads,
beside the derivative's build. The derivative's views and read-back took
26 minutes, and its cases 2 more, run after its read-back with
READ_CASE_BASE empty so that each case did not repeat it. The views of
all three came out byte-equal to those written in the trials before the
run from the layouts of run 13's clean rebuild. Every read-back passed,
and every failing case was rejected on its damage alone.

Each layout has 1,976 port checks at each point (492 in each functional
corner, 496 in each shift corner). The largest differences of the model's
slack from the block's, over both modes and corners, are below in ps,
with the port and check that gives them.

=========  ========  ===========================================  =============================================
Layout     Point     Largest optimism                             Largest pessimism
=========  ========  ===========================================  =============================================
1.0        nominal   0.1, dec_apr_data[13] setup, func slow       14.1, test_mode setup, shift slow
1.0        weak      0.9, test_mode setup, shift fast             9.5, test_mode setup, shift slow
1.0        between   3.9, dec_apr_ready setup, func slow          14.4, test_mode setup, shift slow
1.1        nominal   0.1, fe_tap_data[12] setup, func slow        14.2, test_mode setup, shift slow
1.1        weak      0.9, test_mode setup, shift fast             9.5, test_mode setup, shift slow
1.1        between   3.9, dec_apr_ready setup, func slow          14.4, test_mode setup, shift slow
2.0        nominal   0.1, dec_apr_data[1] hold, func slow         0.1, fe_sym_data[1] setup, func slow
2.0        weak      0.1, dec_ext_data[2] setup, func slow        0.3, fe_tap_data[0] setup, func fast
2.0        between   4.4, s_axi_wdata[14] hold, func slow         4.4, s_axi_wdata[1] setup, func slow
=========  ========  ===========================================  =============================================

No check is optimistic by more than 10 ps or pessimistic by more than
50 ps, so nothing needs the explanation that the bars ask for over 50 ps.
The 14 ps at test_mode of the two-lane layouts was 6.2 ps with the 1.1.1
models, which held one figure for its arcs to the outputs. The reports of
the shift slow analysis at the nominal point show the cause. The block's
worst path runs from a falling test_mode through the registers' clear to
s_axi_wready and leaves 14.0809 ns of slack::

    10.0000   12.1694 v input external delay
     0.0476   12.2170 v test_mode (in)
                      14.0809   slack (MET)

The chip takes the rising edge through the model's non-unate arc, whose
table for that output edge is the falling input's, at the rising edge's
later driver and slower slew (0.0844 against 0.0687 ns)::

    12.1694   12.1694 ^ input external delay
     0.0511   12.2205 ^ test_mode (in)
     5.6838   17.9043 ^ u_block/s_axi_wready (batumira_jd)
                      14.0668   slack (MET)

Arcs of their own for the two input edges would remove it. In the
derivative's models test_mode's setup is within 4.0 ps of the block. The
derate case was up to 279.8 ps optimistic on 1.0 and was rejected at 338
of the 492 functional slow checks at each point.

The chip's power of every model came within 0.01% of the block's figure
of its mode and corner, and its leakage equal to the block's.

5 Shift Power
=============

The shift models carry the power of the scan shift simulation of each
routed netlist at 25 MHz, and the read-back holds them to it. The block's
figures are below in mW, beside the workload's at the typical corner.

=========  ===========  ===========  ===========  ====================
Layout     Shift, slow  Shift, typ   Shift, fast  Functional, typ
=========  ===========  ===========  ===========  ====================
1.0        18.293       22.217       28.057       50.426
1.1        18.308       22.234       28.077       50.438
2.0        22.333       27.106       34.022       66.161
=========  ===========  ===========  ===========  ====================

The clk domain takes 96% of it. Every flip-flop shifts in each cycle and
every clock gate is open, and the SRAMs are enabled by flip-flops in the
chains, so they read and write during a shift.

6 Not Run
=========

- The kit's extra DRC rules, as in every release run.
- A chip wire ahead of a clock pin (section 2), and drivers or loads
  other than those of the three points.
- Arcs for each input edge of the input-to-output arcs, which would
  remove test_mode's 14 ps in the two-lane models.
- Shift power with a test program's own fill, and with cell delays.
- The models were read by OpenSTA only, the timer of the block's own
  analysis.

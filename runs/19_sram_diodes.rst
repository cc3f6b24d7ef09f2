.. ============================================================================
.. 19_sram_diodes.rst    Diodes at the SRAM edges, releases 1.0.1 to 2.1.2
.. ============================================================================

=============================================================
Run 19: Releases 1.0.1, 1.1.4, 2.0.2 and 2.1.2
=============================================================

1 Cause
=======

The kit's antenna rule, counted on the GDS with the metal and gates
inside the SRAMs and with a diode or a driver protecting a gate only from
the layer whose metal joins it, failed on nets into SRAMs. The sign-off
command's antenna check runs check_antennas, which sees an SRAM only
through its abstract, and it passed.

Commit 278b368 was rebuilt from a clean clone with 8 threads (1.0 and the
ECO of 1.1.3), and its 1.0 figures came out equal to run 14's. ``make
antenna-gds`` of commit 0acaa0c then ran on its GDS. Both layouts gave
the same markers, at four gates, all inside SRAMs. The instance at the
end of each marker line was added from the marker's place in the final
database::

    rule                markers  worst ratio  standing
    Ant.b_Metal2              2        209.3         2
    Ant.b_Metal3              6        239.8         4
    ...
    Ant.b_Metal3          239.8 fails   batumira_jd    442.460   1441.550   u_sram_tap
    Ant.b_Metal3          218.5 stands  batumira_jd    431.240   1433.150   u_sram_tap
    Ant.b_Metal2          209.3 stands  batumira_jd     70.600    231.130   u_sram_c0a
    Ant.b_Metal3          201.5 stands  batumira_jd   1229.960    231.130   u_sram_c1a

2.1.1, rebuilt the same way with run 18's figures, gave 237.5 on Metal4
at a gate inside u_sram_llr, which fails, and four gates from 200.9 to
208.8 inside u_sram_mf1, u_sram_c0b and u_sram_c1b, which stand. 2.0.1
was not rebuilt.

Such a net can run along the macro on Metal3 for a hundred um or more
before a higher layer joins it to its driver, and the SRAM's own wire
behind the pin adds to that. Section 3 traces one.

2 Fix
=====

Commit 0acaa0c places, before global routing, one diode beside each SRAM
input that logic drives and one beside each gate input that an SRAM
output drives (specification section 15.2), and adds ``make antenna-gds``
to make signoff on every layout (section 15.4). Every layout took 1,112
diodes. They were legalized alone, and in 1.0.1 moved::

    Total cells:                    1112
    Diamond Move Success:           1112 (100.00%)
    max displacement           83.7 u

The picture shows the cells of 1.0.1 that the rebuild of 278b368 lacks
(red), nearly all of them diodes along the SRAM edges.

.. image:: 19_sram_diodes.png
   :width: 480

3 Trial
=======

The trial ran in the working tree with 8 threads a layout. 1.0.1, 1.1.4
and 2.0.2 closed in the unchanged eco rounds. The strict check found
nothing on 1.0.1 and 1.1.4, and on 2.0.2 three gates between 201 and
206, two inside u_sram_mf0 and u_sram_mf1 and one in a lane (an
sg13g2_a22oi_1), which stand.

In one 2.0.2 net (u_sram_mf1 A_DIN[15]) the router leaves the pin on
Metal2, runs 184 um of Metal3 along the macro to a Metal4 trunk, and
reaches the diode by a Metal4 branch from the middle of that Metal3. The
diode therefore joins the pin only at Metal4, and the ratio at Metal3 is
205.4.

2.1.2's eco stage stopped in its fifth round::

    Error: eco.tcl, 179 aclk reads 2.1693 ns after the trials and 2.3175 ns before

The first round's antenna repair had put a diode (ANTENNA_150) on the
aclk port net, beside the first aclk delay buffer. The root chain counted
it as a second load and was taken to be empty, so the third round put a
buffer at the port, which took over the port's wire, and the fifth
round's trials lost that wire's parasitics. The chain now passes over
diodes. With that, 2.1.2 ended with clk at 2.217 ns at slow, 55 ps before
2.0.2's 2.272 ns. The rounds had taken the chain as set once the larger
miss of the two corners was under 20 ps, and at slow the window that
2.0.2 and run 14's 2.0 both allow is only 24 ps wide. The rounds now aim
at the mean of the two and score a miss beyond each corner's share of
that window (specification section 15.3). On the fifth round's tables of
that trial the new score resizes clk's first chain buffer to
sg13g2_buf_16, predicted -2.3 ps at slow and +15.6 ps at fast against
the targets.

The trial's last report of 2.1.2 then read::

    round 3      clk miss       -0.236 ns slow   -0.086 ns fast
    round 3      clk add        sg13g2_buf_4 and sg13g2_buf_4
    round 3      clk aim        +0.006 ns slow   +0.016 ns fast
    round 5      clk miss       +0.009 ns slow   +0.018 ns fast
    round 5      clk resize     clk_delay_eco_3_011032 sg13g2_buf_16
    round 5      aclk miss      -0.021 ns slow   -0.004 ns fast
    report       setup slow +0.062 ns, hold +0.078 ns slow, +0.026 ns fast
    report       clk 2.236 / 1.009 ns, aclk 2.213 / 0.959 ns

4 Release Run
=============

``make signoff RECORD=1`` was run with 8 threads a line on a clean clone
of commit 0acaa0c, with the locked limits beside it and an empty build
folder. Every layout's final netlist and DEF came out byte-equal to the
trial's.

::

    SIGNOFF PASS batumira_jd: 29 passed
    SIGNOFF PASS batumira_jd-eco: 31 passed
    SIGNOFF PASS batumira_jd4: 29 passed
    SIGNOFF PASS batumira_jd4-lp: 30 passed

The project's own checks passed on all four layouts, and each failing
case was rejected. The strict antenna check and the figures that differ
from run 18 are below::

    1.0.1  antenna_gds: markers 0, 0 standing, 0 failing
    1.0.1  check_floorplan (final): PASSED, 57.38 % over the L
    1.0.1  loop_setup_slack_ns 1.786; scan_shift: PASS, 566 cycles; clock_balance_ps -40 -58
    1.1.4  antenna_gds: markers 0, 0 standing, 0 failing
    1.1.4  check_floorplan (final): PASSED, 57.41 % over the L; chain 4 537 flops, chain 7 200
    1.1.4  goals cells_added 67 (at most 90), cells_moved 0, nets_rerouted 208 (at most 280)
    2.0.2  antenna_gds: markers 30, 30 standing, 0 failing (worst 205.4 on Metal3)
    2.0.2  check_floorplan (final): PASSED, 57.86 % over the L
    2.0.2  loop_setup_slack_ns 1.008; scan_shift: PASS, 702 cycles; clock_balance_ps -21 -47
    2.1.2  antenna_gds: markers 0, 0 standing, 0 failing
    2.1.2  check_floorplan (final): PASSED, 56.40 % over the L
    2.1.2  loop_setup_slack_ns 1.354; scan_shift: PASS, 702 cycles; SRAM PASS
    2.1.2  clock_insertion_ps -36 -2 -38 -5 (against 2.0.2 of this run)
    1.0.1, 2.0.2, 2.1.2  antenna-gds-broken: Ant.b_Metal2 at 480.2, rejected

The sign-off command's release run, each with an --out of its own on
this run's build, passed on every configuration, with the 'tool:' row
in the pending list::

    SIGNOFF PASS batumira_jd: 30 passed
    SIGNOFF PASS batumira_jd-eco: 32 passed
    SIGNOFF PASS batumira_jd4: 30 passed
    SIGNOFF PASS batumira_jd4-lp: 31 passed

``make read-views``, ``make eco-read-views``, ``make jd4-read-views``
and ``make jd4lp-read-views`` then wrote the views of the four layouts
in this run's build, on its sign-off results, each with two model jobs,
and read them back. Every port check at the three driver and load points
lies within 5 ps of the block, and the models' power equals the block's
within 0.01% in each mode and corner.

==============================  ============  ============  ============  ============
Figure                          1.0.1         1.1.4         2.0.2         2.1.2
==============================  ============  ============  ============  ============
model optimism, worst (ps)      3.1           3.1           3.4           3.0
model pessimism, worst (ps)     1.9           1.9           4.7           3.1
shift power, typical (mW)       22.239        22.263        27.367        21.976
workload power, typical (mW)    50.426        50.482        67.060        48.156
==============================  ============  ============  ============  ============

5 Figures
=========

The sign-off command's figures of the four layouts are below, beside
those of the releases that they replace (runs 14 and 18).

======================================  ========  ========  ========  ========  ========  ========  ========  ========
Figure                                  1.0       1.0.1     1.1.3     1.1.4     2.0.1     2.0.2     2.1.1     2.1.2
======================================  ========  ========  ========  ========  ========  ========  ========  ========
setup, func, slow (ns)                  +0.159    +0.096    +0.159    +0.097    +0.131    +0.200    +0.133    +0.062
setup, shift, slow (ns)                 +3.959    +4.073    +2.982    +3.023    +2.523    +2.719    +3.053    +2.999
hold, slow (ns)                         +0.047    +0.071    +0.047    +0.072    +0.054    +0.035    +0.058    +0.078
hold, fast (ns)                         +0.032    +0.017    +0.032    +0.017    +0.023    +0.023    +0.032    +0.026
port skew (ps)                          260       252       258       249       267       254       356       340
loop setup slack (ns)                   +1.761    +1.786    +1.761    +1.786    +0.947    +1.008    +1.448    +1.354
workload power, typical (mW)            50.426    50.426    50.476    50.482    67.006    67.060    48.060    48.156
cells                                   37,990    39,158    38,059    39,226    49,206    50,339    47,150    48,316
======================================  ========  ========  ========  ========  ========  ========  ========  ========

Setup fell by 0.063 ns in 1.0.1 and by 0.071 ns in 2.1.2. Their worst
paths are u_builder.x_re[1]_reg to u_builder.rp_im_carry[12]_reg and
g_lane[0].u_lane.first_pipe[3]_reg to g_lane[0].u_lane.acc_im[8]_reg,
with no diode on either, so the new routes moved them. 2.1's eco rounds
size and swap only after the first.

6 Not Run or Open
=================

- 2.0.2 keeps three gates over the rule's 200 that may stand (201.1 to
  205.4). No second mend was tried on them.
- 2.0.1 was not rebuilt, so its figure before the mend is not measured.
- The kit's extra DRC rules, as in earlier runs.
- The read-back's failing cases on the views of this run.
- 1.0.1's aclk insertion moved by 102 ps at slow against 1.0, and 2.0.2's
  clk by 76 ps against run 14's 2.0. The chip times each layout with its
  own views.

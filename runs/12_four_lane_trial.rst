.. ============================================================================
.. 12_four_lane_trial.rst    Trial synthesis and placement of batumira_jd4
.. ============================================================================

===============================================
Run 12: Four-Lane Derivative, Trial Placement
===============================================

1 Run
=====

The derivative ``batumira_jd4`` was built from commit c8390ea with
``make jd4-floorplan``, ``jd4-place``, ``jd4-groute``,
``jd4-check-floorplan`` and ``jd4-image`` at 8 threads. The RTL is the 1.0
RTL with the 1.1 register file patch and jd4/batumira_jd4.patch (top name,
``LANES`` = 4, VERSION), and the flow is that of 1.0 with jd4/flow.patch
(level name, outline from the netlist, lane field). Synthesis took half a
minute, the floorplan and grid one minute, placement 8 minutes and global
routing one minute. Before any layout, the release 1.1 bench run on the
four-lane RTL with only its lane count and DUT name changed passed every
run except the three that check VERSION (axi, reset_min, taken), with
``cycles_per_group`` 48 and ``apr_to_ext_cycles`` 75.

2 Size
======

The cell counts by module are in section 12.4 of the specification. In
short:

=====================================  ==========  ==========
Figure                                 2 lanes     4 lanes
=====================================  ==========  ==========
synthesized logic cells                27,151      36,194
placed cells, placement stage          36,132      46,897
scan-replaced cell area                491,900     632,411 um2
=====================================  ==========  ==========

The two-lane figures are those of the release 1.0 build of run 11 at the
same stages. A lane adds 4,840 placed cells, the filter 667 and the
decoder interface 306. The planned 47,000 placed cells stands.

3 Floorplan
===========

``jd4-floorplan`` wrote::

    standard cells               632410.9 um2
    macros                      1130436.7 um2
    die bounding box              2395.20 x 1712.34 um
    core L area                 3328128.5 um2
    utilization over the L          52.97 %
    MF and front-end channels        150.4 um
    lane field                      322.7 um

The floorplan check passed on the placed database (no object in the notch,
263 signal pins on their edges, macros R0 and MX with clear halos, Metal2
to Metal5, eight chains within one clock each). Its region densities are
below, with those of the two-lane placement of run 03 for comparison.

===================================  ========  ========
Region                               Run 03    Run 12
===================================  ========  ========
upper leg                            55.7%     60.1%
lane field                           52.1%     56.7%
under the notch                      23.7%     26.9%
bottom strip                         0.0%      4.5%
correlation rows and MF channel      62.2%     50.4%
===================================  ========  ========

The lane field holds 246,132 um\ :sup:`2` of cells in 434,288 um\ :sup:`2`
of rows. The placer puts the four lanes side by side along the field
rather than lanes 0 and 1 against the ``a`` row and 2 and 3 against the
``b`` row, since each lane reads both banks (c0 on the left, c1 on the
right) and the field is 322.7 um high. The mean positions in the placed
database are given below. Each lane's field registers sit toward the row
that feeds them, and its broadcast registers within about 100 um of the
lane's centre.

=========================  ===============  ===============  ===============
Lane                       Lane cells       Field registers  Broadcast regs
=========================  ===============  ===============  ===============
0 (``a``)                  (898, 444)       (727, 291)       (844, 386)
1 (``a``)                  (1,401, 383)     (1,468, 290)     (1,294, 379)
2 (``b``)                  (571, 437)       (334, 471)       (669, 412)
3 (``b``)                  (1,589, 456)     (1,613, 501)     (1,521, 470)
=========================  ===============  ===============  ===============

The lane field lies between y = 236.7 um (top of the ``a`` row) and
y = 559.4 um (bottom of the ``b`` row). Positions are in um.

.. image:: 12_placement_four_lanes.png
   :width: 600

4 Timing
========

Placed setup at the slow corner, with scan flip-flops, clock gates, 5% OCV
and 250 ps uncertainty, is -0.001 ns, within the 5% of the period
(-0.41 ns) that the plan asks of placement. No RTL or floorplan change
was needed. The worst paths are inside the lanes, as in the two-lane
block::

    g_lane[0].u_lane.term_pwr[13]_reg/D     7.332    7.333   -0.001 (VIOLATED)
    g_lane[3].u_lane.square_im[22]_reg/D    7.532    7.522    0.010 (MET)
    g_lane[3].u_lane.square_im[21]_reg/D    7.534    7.521    0.013 (MET)
    g_lane[3].u_lane.product_re[10]_reg/D   7.253    7.221    0.031 (MET)
    u_builder.rp_im_carry[13]_reg/D         7.400    7.350    0.050 (MET)

The first path is the power term's product with the variance: 27 cells
from ``variance_3`` through two fanout buffers. Slew was over its limit
on the control pins of four SRAMs (A_REN, A_MEN and A_WEN, 0.67 to 0.87 ns
against 0.60), as in the two-lane placement, and the later repair steps
take these.

Global routing had no overflow on any layer. It used Metal2 to 31.2%,
Metal3 to 36.3%, Metal4 to 7.8% and Metal5 to 9.3%, against 29.6% and
32.2% on Metal2 and Metal3 for two lanes in run 03, so the congestion map
has no hot spot. Setup after global routing, with ideal clocks, was -0.973 ns (TNS
-55.3 ns), led by fe_tap_ready and the lane products, which is the usual
reading of 0.6 to 0.9 ns worse than placement on this block (run 09 read
-0.708 ns). The clock tree stage of run 13 recovers it.

=======================  ============  ============
Point                    WNS (ns)      TNS (ns)
=======================  ============  ============
placement                -0.001        -0.001
global route             -0.973        -55.30
=======================  ============  ============

5 Not Run
=========

The trial did not look at the shift mode, at hold, or at the fast corner,
which the first full pass (run 13) covers.

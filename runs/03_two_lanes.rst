.. ============================================================================
.. 03_two_lanes.rst    Placement and global route at two lanes
.. ============================================================================

=================================
Run 03: Two Lanes
=================================

1 Result
========

Commit 87167fc (``LANES`` = 2, builder pipelined, a reset copy per unit,
the filter's LLR product registered) was taken through placement with
timing repair and then through global routing.

=====================================  ======================
Figure                                 Value
=====================================  ======================
synthesized logic cells                26,416
placed cells                           35,280
utilization over the L                 53.02%
WNS and TNS at placement               -0.272 ns, -0.590 ns
global-route overflow                  0
routing resource used                  20.1%
WNS and TNS after global route         -2.139 ns, -68.99 ns
=====================================  ======================

The placed WNS is within 5% of the period (-0.41 ns). The cell density
over the row area of each region was as follows.

===================================  ========
Region                               Density
===================================  ========
upper leg                            55.7%
lane field                           52.1%
under the notch                      23.7%
bottom strip                         0.0%
correlation rows and MF channel      62.2%
===================================  ========

The bottom strip has no rows left once the macro halos are cut. Global
routing used Metal2 to 29.6%, Metal3 to 32.2%, Metal4 to 7.4% and Metal5 to
9.3%, with no overflow in any global-routing cell, so no congestion map has
a hot spot to show. The macro-row cut between the upper leg and the lane
field carries the routes through the 120 um gap between the c0 and c1
columns without overflow.

.. image:: 03_placement_two_lanes.png
   :width: 600

2 Diagnosis
===========

The worst paths at placement were the filter's LLR product and the lanes'
products, all within 0.3 ns. After global routing the filter fell to
-2.14 ns::

    u_filter.g_symbol[0].digit[0]_reg/D     7.527   9.666   -2.139 (VIOLATED)
    u_filter.noise_product[21]_reg/D        7.554   8.799   -1.246 (VIOLATED)
    u_filter.llr_sum[25]_reg/D              7.527   8.758   -1.232 (VIOLATED)

The divider takes two quotient bits a cycle in 6.5 ns of logic and then
drives a 0.195 pF wire (1.8 ns), and the noise value reaches the filter
straight from the sequencer's register with 1.1 ns on its output wire
before a 12x11 multiply.

A second synthesis with ABC's delay target lowered from 8,138 ps to
6,000 ps gave the same netlist cell for cell (26,436 cells both times), so
the target does not steer this mapping and was left at the period.

3 Fix
=====

The filter captures the noise value locally, splits its multiplies and
makes the divider step shallower, within a latency of at most 19 cycles
from the lane results. Detailed routing waits for that change.

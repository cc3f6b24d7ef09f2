.. ============================================================================
.. 04_filter_and_halos.rst    Placement from a clean checkout
.. ============================================================================

========================================
Run 04: Filter Stages and Halo Blockages
========================================

1 Result
========

The continuous-integration script was run on a clean clone of commit
eaeabd9 with an empty home folder. Its placement stopped::

    [INFO DPL-0034] Detailed placement failed on the following 12 instances:
    [ERROR DPL-0036] Detailed placement failed.

Run 03 had placed the same floorplan, so the failure depended on where the
global placer happened to leave a few cells.

2 Diagnosis
===========

The global placer does not read the rows. It left cells inside macro
halos, whose rows ``cut_rows`` had removed, and the legalizer's default
search window did not reach a free row. With a window of 500 um the same
run legalized, but the first legalization still moved one cell 450 um.

3 Fix
=====

Each macro halo is now also a placement blockage, and legalization may move
a cell 500 um across and 200 um up or down. The filter of this commit
(233fd98) also takes the noise value into a register of its own and
spreads its multiplies over more stages. From the clean clone:

=====================================  ==================  ==================
Figure                                 Run 03 (87167fc)    Run 04 (233fd98)
=====================================  ==================  ==================
placed cells                           35,280              36,295
utilization over the L                 53.02%              53.03%
largest legalization move              --                  403.9 um
WNS and TNS at placement               -0.272, -0.590 ns   0.000, 0.000 ns
WNS and TNS after global route         -2.139, -68.99 ns   -2.398, -52.60 ns
global-route overflow                  0                   0
=====================================  ==================  ==================

The largest move is still 404 um, so some cells still land where no row
is near. That was not traced further here.

After global routing the worst path is in lane 0 (``product_im`` at
-2.40 ns), where an o21ai_1 drives 0.196 pF for 2.3 ns at the end of a
5 ns adder. The route stage repairs timing on the global-routing
parasitics before detailed routing. The cell density over the row area of
each region at placement was as follows.

===================================  ========
Region                               Density
===================================  ========
upper leg                            57.7%
lane field                           48.9%
under the notch                      26.8%
bottom strip                         0.0%
correlation rows and MF channel      59.6%
===================================  ========

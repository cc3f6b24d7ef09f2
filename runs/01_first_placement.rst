.. ============================================================================
.. 01_first_placement.rst    First placement at four lanes
.. ============================================================================

===============================
Run 01: First Placement
===============================

1 Result
========

The first complete RTL (commit fd1c135, ``LANES`` = 4) was synthesized,
floorplanned at 53% over the L and placed with the flow of commit 359a03e,
which still ended placement with ``repair_design`` and no timing repair.

=====================================  ======================
Figure                                 Value
=====================================  ======================
synthesized logic cells                38,538
scan-replaced cell area                664,738 um2
die bounding box                       2,417.28 x 1,727.46 um
utilization over the L                 52.99%
placed cells                           49,455
WNS and TNS, func, slow                -5.289 ns, -640.7 ns
=====================================  ======================

The cell density over the row area of each region was as follows.

===================================  ========
Region                               Density
===================================  ========
upper leg                            56.8%
lane field                           54.1%
under the notch                      31.0%
bottom strip                         14.9%
correlation rows and MF channel      55.2%
===================================  ========

.. image:: 01_first_placement.png
   :width: 600

2 Diagnosis
===========

The report lines of the two worst groups were::

    u_builder.y_rp_difference[11]_reg/D   7.399  12.580  -5.182 (VIOLATED)
    u_seq.a_period[5]_reg/D               7.532  12.021  -4.489 (VIOLATED)

The builder path ran from a spreading adder tree through a nor3_1 driving
0.124 pF (1.9 ns) into the product sums, so a whole stage held the
spreading and the pre-add of the products. The sequencer path started at
the synchronized core reset, which drove about 5,000 flip-flops through a
chain of buffers (5.9 ns) before it entered the issue logic. The size was
the larger problem: 49,455 placed cells against the planned 32,000, with
the builder at 13,599 cells and the filter at 8,597.

3 Fix
=====

The builder lost its tap copy buffer and took Booth rows with a stage of
their own, the filter shares its multipliers, every unit takes a registered
copy of the core reset, and placement ends with ``repair_timing``. A lane
costs about 4,300 placed cells, so ``LANES`` = 2 comes nearest the planned
size and the block is built with two lanes (run 03). The region under the
notch stayed sparse at 31%, which leaves room for the builder's growth.

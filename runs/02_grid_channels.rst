.. ============================================================================
.. 02_grid_channels.rst    Grid channel failure after the outline shrank
.. ============================================================================

================================
Run 02: Grid Channels
================================

1 Result
========

With two lanes the cell area fell to 477,331 um\ :sup:`2`, and the outline
shrank to 2,288.16 x 1,632.96 um. The grid stage then stopped::

    [WARNING PDN-0178] Remaining channel (869.7600, 1349.2400) - (870.7200, 1629.4000) on Metal1 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

2 Diagnosis and Fix
===================

The top row of the L holds the tap SRAM and the LLR SRAM with their halos.
At the smaller outline a sliver of rows 1 um wide, and with the LLR SRAM
moved, one 21.6 um wide, was left between the two halos. No TopMetal1
strap crosses such a sliver and the Metal5 straps stop at the macros, so
its Metal1 rails could not be fed. The floorplan now drops every row
narrower than 60 um when it cuts the rows around the macros
(``cut_rows -row_min_width 60``), and the grid stage passes. No cell is
lost, because such a sliver holds too few sites to matter.

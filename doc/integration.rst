.. ============================================================================
.. integration.rst    Integration notes for the Batumira-JD macro
.. ============================================================================

===============================
Batumira-JD Integration Notes
===============================

1 Block
=======

Batumira-JD is delivered as one hard macro for each carrier. The chip
places three of them. Each is an L whose notch, at the upper right, takes
the turbo decoder. Nothing of the block lies in the notch. The outline
follows the netlist until RTL freeze (specification section 7.1).

2 Pins
======

The signal pins sit on Metal2 to Metal5 on the edges below. TopMetal2 is
not used by the block and is left to the chip.

================================  ================================================
Ports                             Edge
================================  ================================================
fe_*                              left edge
dec_apr_*                         vertical inner edge of the notch
dec_ext_*                         horizontal inner edge of the notch
s_axi_*, irq, scan, clocks,       bottom edge
resets
================================  ================================================

3 Supply
========

VDD and VSS are TopMetal1 straps 6.0 um wide that run upright over the
full height of the block. The two nets alternate 37.8 um apart, so each
net has a strap every 75.6 um. The twelve straps of each net below the
notch end at y = 901.78 um. These straps are the block's supply pins, and
the chip feeds them through vias where its own TopMetal2 straps of the same
net cross them. The static drop is limited to 3% per rail from those
crossings. The block's grid is designed for at most 2%, so that at least
1% is left to the chip's grid.

The block's figure assumes the chip grid below. Positions are measured
from the lower-left corner of the block's die, for k = 0, 1, 2 and so on,
and the chip's straps also pass over the notch, where the block has no
metal.

========================  ================================================
Chip grid                 Value
========================  ================================================
layer, direction          TopMetal2, horizontal
strap width               10 um
VDD strap centres         y = 75.6 + k * 151.2 um
VSS strap centres         y = 151.2 + k * 151.2 um
pitch                     75.6 um between neighbours, 151.2 um per net
========================  ================================================

The chip must give at least this density of crossings, one of each net
every 151.2 um along every block strap of that net, because the block's
figure rests on it. A sparser chip grid needs the drop to be analysed
again.

For the analysis each net is held at its supply only at these crossings,
one feed point per crossing at the centre of the block's strap on the
centre line of the chip's strap. The points are taken from the grid of
the pdn stage and kept with the sign-off configuration, and
``make power-sources`` fails when they no longer match the grid. The drop
was measured in run 07 at the workload's 50.5 mW at the typical corner
(1.20 V). The crossings are ideal supplies there, so the chip's own drop
is not included.

==========  ==============  ===========  ==========  ========================================
Net         Feed points     Drop (mV)    Drop (%)    Worst instance (x, y in um)
==========  ==============  ===========  ==========  ========================================
VDD         270             1.17         0.098       clkbuf_leaf_36_clk_regs (10.8, 1316.0)
VSS         240             1.20         0.100       fanout6903 (1373.2, 918.3)
==========  ==============  ===========  ==========  ========================================

Both rails are well inside the 2% design figure. With every strap fed
over its whole length, the run-06 layout dropped 0.076% and 0.059%, and
fed at the crossings 0.079% and 0.060%, so the drop is set by the rails
and via stacks under the straps and hardly by the distance to the
crossings.

4 Clocks, Resets and Timing
===========================

clk and aclk must come from one source with aclk rising on every second
rising edge of clk. The block times every path between them as a
synchronous path, and its aclk tree is balanced to the clk tree within
100 ps. The port budgets of specification section 6 count from the mean
clock arrival at the block's registers, so the chip's timing of the
interfaces must use the Liberty views of the block, which carry that
arrival. rst_n and aresetn may be asserted and released asynchronously;
each is synchronized inside the block.

5 Test
======

Scan shift runs both clocks at 25 MHz in phase with scan_en and test_mode
high. The eight chains run from scan_in[7:0] to scan_out[7:0]; chain 7 is
clocked by aclk and the others by clk. The chain lengths are in the
stitching report of the flow.

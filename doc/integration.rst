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

VDD and VSS are TopMetal1 straps 6.0 um wide at a 75.6 um pitch that run
the full height of the block. They are the block's supply pins. The chip
joins them where its own TopMetal2 straps cross them, and the block's
static drop is stated from those crossings. The grid is designed for 2%
drop per rail so that the chip's grid keeps a share of the 3% budget. The
drop has not been measured yet, because the block has not been routed.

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

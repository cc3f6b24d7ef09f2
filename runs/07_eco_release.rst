.. ============================================================================
.. 07_eco_release.rst    Clock branches, halo moves and the eco stage
.. ============================================================================

==================================================
Run 07: Clock Branches, Halo Moves and ECO Repair
==================================================

1 Causes
========

Run 06 left four groups of misses, and each was traced to its cause in the
layout before any change was made.

==============================  ================================================================
Miss in run 06                  Cause found
==============================  ================================================================
setup -0.797 ns at              three delay cells, added by hold repair at global route, stood
fe_mf_wdata[43]                 on the input fe_sym_data[11] and drove 226 fF with a 1.43 ns slew
hold at SRAM A_DIN              the route stage extracted both corners at nominal RC, while
                                sign-off takes the capacitance 12% high at the slow corner
clock-pin slew 298 ps           the tree builder put leaf buffers in halos and above the core's
                                top edge, and legalization moved them up to 344 um from their
                                registers
clkbuf_0_aclk fanout 32         the builder skipped the upper levels of the compact aclk tree
SRAM A_DOUT loads 96 fF         registers were legalized on the far side of a macro (a lane
                                product register 287 um from its lane, MF read registers out of
                                the 43 um gap between the stacked MF banks)
SRAM clock leads 0.23-0.98 ns   the SRAM clock pins were tapped from upper tree nets up to
                                1,280 um away
==============================  ================================================================

The placement log of run 06 showed the largest first legalization move::

    max displacement          417.7 u

2 Fixes
=======

The flow of commits 8d3e110 and 488186c makes these changes.

- Placement and the clock tree step move every cell that lies in a
  blockage (a halo or the notch) or outside the core out on the side of
  its neighbours' pins before legalization. The largest first move fell
  to 62.4 um.
- Each SRAM clock pin has a branch of its own from a root buffer at the
  clk port, with a repeater every 200 um and delay buffers to a lead of
  0.5 ns. The leads came out at 0.445 to 0.558 ns (slow) and 0.390 to
  0.437 ns (fast).
- Clock nets with more than 8 loads, or with registers more than 250 um
  from their driver, are split after the trees are built (65 buffers).
- The gap between the correlation columns is 150 um, so the clock,
  reset and scan pins below it have rows for their buffers.
- A new eco stage extracts the routed block as sign-off does and repairs
  it in two rounds of a session each: buffers for pins left over a slew
  or load limit, repair_design, setup and hold repair, legalization of
  new and resized cells only, and rerouting of the nets that changed.

The first attempt of this run stopped in the second eco round::

    [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance far_buffer_1_0

A pin of a first-round buffer was itself over its slew limit. The second
round now passes over pins and loads of dont_touch cells (488186c), and
the run was started again from a clean clone.

3 Result
========

``make signoff RECORD=1`` was run with 8 threads on a clean clone of
commit 488186c (RTL of b2a930b). It built every stage and the GDS in 38
minutes and ran the sign-off command and the project's own checks, 59
minutes in all. The command's verdict was SIGNOFF OPEN, with slack and
electrical open and every other check passed, and it wrote runs/signoff.csv.
The route stage reproduced the trial run of the same flow exactly, so the
eco figures below are the run's own.

The eco stage's two rounds gave these figures on its own extraction.

==============  =============  ==========  ==========  ==========  ============
Point           Setup (ns)     Hold slow   Hold fast   Buffers     Nets rerouted
==============  =============  ==========  ==========  ==========  ============
routed          -0.862         -0.337      -0.072      --          --
round 1         -0.084         -0.218      -0.021      31          476
round 2         -0.080         +0.037      +0.036      3           39
==============  =============  ==========  ==========  ==========  ============

The sign-off figures of run 07 are set against those of run 06 below.

=====================================  =====================  =====================
Figure                                 Run 06                 Run 07
=====================================  =====================  =====================
placed cells (sign-off count)          38,565                 38,985
standard-cell area                     623,738 um2            633,086 um2
setup WNS, func, slow                  -0.797 ns (32 ends)    -0.080 ns (3 ends)
hold WNS, slow / fast                  -0.143 / -0.045 ns     -0.126 / -0.036 ns
hold endpoints missing, slow           10                     1
clock-pin slew, typical                298 ps (9 over)        104 ps (none over)
electrical misses, slow                30                     3
clock insertion clk / aclk, slow       2.011 / 1.998 ns       2.127 / 1.978 ns
router violations, DRC markers         0, 0                   0, 0
LVS                                    clean                  clean
power, workload                        49.1 mW                50.5 mW
static IR drop                         0.076%, every strap    0.100%, crossings
loop setup slack, slow                 +1.723 ns              +1.332 ns
first legalization move                417.7 um               62.4 um
=====================================  =====================  =====================

The project's own checks passed except clock-balance.

========================  ===============================================
Check                     Result
========================  ===============================================
check-floorplan           passed
check-loops               passed, 10 of 10 loop groups, and its bad case
loop-slack                +1.332 ns at the slow corner, sign-off SPEF
reset-xcheck              passed on the RTL and the netlist
scan-shift                passed, 566 cycles through the eight chains
clock-balance             failed, -148 ps slow and -80 ps fast (limit 100)
power-sources             passed, the feed points match the grid
========================  ===============================================

The picture shows the routed block without its fill cells.

.. image:: 07_release_layout.png
   :width: 560

4 Open Items
============

Four misses remain, each in signoff/pending.

- Setup misses by 0.080 ns on three SRAM read paths (A_DOUT to its read
  register), whose registers sit a channel away from the pins.
- Hold misses by 0.126 ns at the slow corner from scan_in[6] to the filter.
  The eco stage read this port path as met, because its session holds both
  corners and its port budgets take another reference register than the
  sign-off's one-corner sessions.
- A lane product register across u_sram_c0b still leaves 2.755 ns of slew
  at the input of its new buffer, whose driver is an o21ai_1, and one
  register output carries 0.4 fF over its limit.
- aclk's mean insertion is 148 ps before clk's at the slow corner. The
  clock tree step balanced the two within 6 ps on its placement estimate,
  and routing slowed the larger clk tree. The balance is to be measured
  and set again after routing, on the extracted block.

Views were not rebuilt in this run (``make views`` was not run on it).

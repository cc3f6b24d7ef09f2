.. ============================================================================
.. 09_release.rst    Clean sign-off run and release 1.0
.. ============================================================================

===========================================
Run 09: Clean Sign-off Run and Release 1.0
===========================================

1 Run
=====

``make signoff RECORD=1`` was run with 8 threads on a clean clone of
commit f02327b (RTL of b2a930b). It built every stage and the GDS in 42
minutes and ran the sign-off command and the project's own checks, 66
minutes in all. The command's verdict was SIGNOFF PASS, with signoff/pending
empty, and it wrote runs/signoff.csv::

    SIGNOFF PASS batumira_jd: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

The first clean run, of commit 98a98b5, stopped in its first eco round::

    Error: eco.tcl, 241 invalid command name "NULL"

aclk came 202 ps before clk on the extracted block, so the round added two
balance buffers, and the second one looked for the first under the plain
name that insert_buffer had extended with a number. Commit f02327b finds
each buffer by that name, and the run was started again from a clean clone.
A scratch copy of that first clone, resumed from its routed database with
the fix and 6 threads, reached the same eco figures as run 09.

2 Flow
======

The stages gave these figures at the slow corner in func (hold at both
corners where given).

============================  ==========  ==========  ==========  ================================
Point                         Setup       Hold slow   Hold fast   Note
============================  ==========  ==========  ==========  ================================
placement                     -0.005 ns   --          --          largest first move 62.2 um
clock trees                   +0.003 ns   +0.040 ns   +0.030 ns   aclk 2.030, clk 2.027 ns (est.)
global route, after the tree  -0.708 ns   +0.078 ns   -0.036 ns   overflow 0
global route, repaired        -0.229 ns   +0.115 ns   +0.031 ns
routed, eco extraction        +0.159 ns   +0.052 ns   --          6 electrical misses
eco round 1 (slow)            +0.159 ns   --          +0.007 ns   2 aclk and 10 far-pin buffers
eco round 2 (fast)            +0.159 ns   +0.047 ns   --          hold buffers, 32 nets rerouted
eco round 3 (slow)            +0.159 ns   +0.047 ns   +0.032 ns   nothing to repair
============================  ==========  ==========  ==========  ================================

The SRAM clock leads came out at 0.48 to 0.53 ns (slow) and 0.25 to 0.31
ns (fast) against each SRAM's own registers. aclk, 202 ps before clk after
routing, ended 49 ps after it at the slow corner and 23 ps before it at the
fast corner.

3 Sign-off
==========

Every check of the command passed. Its figures are set against run 07
below, and the eco stage's last reports against the command's figures for
the same database.

=====================================  =====================  =====================
Figure                                 Run 07                 Run 09
=====================================  =====================  =====================
placed cells (sign-off count)          38,985                 37,992
standard-cell area                     633,086 um2            618,621 um2
setup WNS, func, slow                  -0.080 ns (3 ends)     +0.159 ns
hold WNS, slow / fast                  -0.126 / -0.036 ns     +0.047 / +0.032 ns
setup and hold WNS, shift              -- / -0.126 ns         +3.959 / +0.032 ns
slew, load and fanout misses           3                      0
largest load, slow                     300.4 fF (limit 300)   279.9 fF
clock-pin slew, typical                104 ps                 106 ps
port-register skew, clk, slow          --                     260 ps (limit 500)
clock insertion clk / aclk, slow       2.127 / 1.978 ns       2.066 / 2.115 ns
router violations, DRC markers         0, 0                   0, 0
LVS                                    clean                  clean
power, workload                        50.5 mW                50.4 mW
static IR drop, VDD / VSS              0.098% / 0.100%        0.088% / 0.083%
loop setup slack, slow                 +1.332 ns              +1.761 ns
=====================================  =====================  =====================

=======================  ==============  ==============
Figure                   eco report      sign-off
=======================  ==============  ==============
setup, slow              +0.159 ns       +0.1590 ns
hold, slow               +0.047 ns       +0.0467 ns
hold, fast               +0.032 ns       +0.0322 ns
=======================  ==============  ==============

4 Own Checks
============

The project's own checks ran after the command on the final database and
the command's parasitics, and all passed.

==================================  ================================================
Check                               Result
==================================  ================================================
check-floorplan                     passed on the placed database
check-floorplan-final               passed, no cell in the notch or a halo, macros
                                    unmoved, 57.16% over the L (78.97% with fill)
check-floorplan-final-broken        rejects a cell in a halo and a moved macro
check-loops, check-loops-broken     passed, 10 of 10 loop groups, and its bad cases
loop-slack                          +1.761 ns at the slow corner, sign-off SPEF
reset-xcheck                        passed on the RTL and the netlist
scan-shift                          passed, 566 cycles through the eight chains
clock-balance                       +49 ps slow, -23 ps fast (limit 100)
power-sources                       passed, the feed points match the grid
==================================  ================================================

The accumulator loop check on the final netlist reported::

    accumulator                  width flops own loop group fan-in cells  result
    g_lane[0].u_lane.acc_re         14    14    14/14           14    21  pass
    g_lane[1].u_lane.acc_pwr        16    16    16/16           16    23  pass
    u_builder.acc_rp_im             18    18    18/18           18    24  pass
    loop_groups          10/10
    loop_longest_cells   24

and the loop slack report on the sign-off slow SPEF::

    accumulator                  flops   slack ns  worst path
    g_lane[1].u_lane.acc_re         14      1.971  acc_re[0]_reg/Q -> acc_re[8]_reg/D
    u_builder.acc_rp_im             18      1.761  acc_rp_im[1]_reg/Q -> acc_rp_im[13]_reg/D
    all accumulators               160      1.761

Both reports list all ten groups; three rows of each are shown.

The picture shows the routed block without its fill cells.

.. image:: 09_release_layout.png
   :width: 560

5 Release 1.0
=============

On the same clone, ``signoff run signoff/batumira_jd.toml --release --out
build/signoff/release`` took 10 minutes and gave::

    SIGNOFF PASS batumira_jd: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

The command notes that the kit's extra DRC rules were not run, since the
release has over 10,000 cells.

``make views read-views read-views-broken`` with 4 threads then wrote the
hand-off views from the run's final database and read them back in 2
minutes. The read-back passed: 263 signal pins in the LEF, both Liberty
models and the netlist, both SPEF files equal to sign-off's extraction,
the GDS top cell batumira_jd with its bounding box at (0, 0) to
(2,298.24, 1,640.52) um and nothing in the notch. The broken abstract was
rejected. The sampled ports are in the integration notes, section 7.

6 Open Items
============

Nothing is open in signoff/pending. The following were seen and stay as
they are.

- Global route still reads setup 0.71 ns worse than the tree step, above
  the 0.5 ns aimed at, because lane 0's accumulators sit north of
  u_sram_c0b (run 08, review row L17). The eco stage closes the rest.
- The hold slack at the fast corner is 32 ps, on fe_sym_data[21] to
  fe_mf_wdata[53]_reg, within the 30 ps hold margin of the repair.

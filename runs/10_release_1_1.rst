.. ============================================================================
.. 10_release_1_1.rst    Release 1.1 as an ECO, signed off with 1.0
.. ============================================================================

==============================================
Run 10: Release 1.1 as an ECO, with 1.0 Again
==============================================

1 Run
=====

``make signoff RECORD=1`` was run with 8 threads on a clean clone of
commit eac85e4, with the lock beside it. It rebuilt 1.0 from its own
sources to GDS in 36 minutes, signed 1.0 off while the ECO
stage built release 1.1 on the 1.0 database, then signed off release 1.1
and ran the project's own checks on both layouts, 98 minutes
in all. Both verdicts were SIGNOFF PASS, and the figures of both were
written to runs/signoff.csv::

    SIGNOFF PASS batumira_jd: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record
    SIGNOFF PASS batumira_jd-eco: 31 passed; not applicable: rebuilt,
    levels, record

The ECO stage took 15 minutes from the 1.0 GDS: 8 for the edit with its
incremental route and 7 for the three repair rounds and the GDS. The
planted wiring slip failed equivalence, as it must::

    FAIL  equiv        5 of 6 items passed, 26 s
            fail outputs: 1 of 71 outputs differ from the synthesised netlist: irq

Every own check passed on both layouts: the floorplan check on the final
layout, the loop check (10 of 10 groups) and loop slack (+1.761 ns on
both), the reset four-state simulation of the RTL and the synthesized
netlist, the scan shift (chain 7 with 198 flip-flops in 1.0 and 200 in
1.1), the clock balance (aclk +49 and -23 ps from clk in 1.0, +45 and -25
ps in 1.1) and the feed points. The failing cases of the 1.0 checks ran in
the same run and were rejected as they should be.

2 ECO Stage
===========

The cone comparison found the five changed roots that the change implies
and nothing else::

    cones: 5 changed roots, 29 cells to add, 4 registers matched by their input
    cones: register s_axi_rdata[3]_reg
    cones: register s_axi_rdata[8]_reg
    cones: new_register u_regs.irq_en[3]_reg
    cones: new_register u_regs.status[3]_reg
    cones: output irq

The two registers that the flat synthesis leaves without a name of their
own (registered address decodes) and the two lane reset copies were
matched by their data inputs. The edit report of the ECO stage::

    1.0 cells frozen              37998
    reconnected                  s_axi_rdata\[3\]_reg/D from _00794_
    reconnected                  s_axi_rdata\[8\]_reg/D from _00789_
    reconnected                  output201/A from net201
    chain neighbour              u_regs.w_data\[20\]_reg, clock clknet_5_13__leaf_aclk with 7 loads
    fanout buffer                _20300_, 2 of 9 loads moved
    fanout buffer                net8393, 3 of 10 loads moved
    cells added                      33
    largest legalization move     110.3 um
    nets to route                    77
    1.0 cells left without load       2  _29508_ _29538_
    1.0 nets kept from repair     38188

The 33 cells are 27 gates, the two new scan flip-flops, their two tie
cells and two fanout buffers (one on the scan enable net, which the new
flip-flops took to 10 loads). Two 1.0 gates fed only the replaced logic
and stay in place with no load. The irq port buffer now sits at the end
of a long net from a nand2_1, so the first repair round put a far-pin
buffer beside that gate. The rounds gave these figures on the extracted
block.

============================  ==========  ==========  ==========  ================================
Point                         Setup       Hold slow   Hold fast   Note
============================  ==========  ==========  ==========  ================================
1.0 database (eco, run 10)    +0.159 ns   +0.047 ns   +0.032 ns   37,990 cells
edit, routed                  +0.159 ns   +0.047 ns   --          3 slew misses on the irq net
round 4 (slow)                +0.159 ns   --          +0.031 ns   1 far-pin buffer, 4 nets rerouted
round 5 (fast)                --          --          +0.031 ns   nothing to repair
round 6 (slow)                +0.159 ns   +0.047 ns   --          nothing to repair
============================  ==========  ==========  ==========  ================================

3 What Failed on the Way
========================

The stage was first tried on the run-09 database in a scratch folder.

- With every 1.0 instance set dont_touch, the first repair round stopped
  where repair_design buffered a new load's net ahead of a 1.0 pin::

      [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin '_23616_/C1' is dont_touch. Cannot insert a buffer.
      [ERROR RSZ-3006] Failed to insert buffer before loads for net _20300_

  The 1.0 cells stay locked but are no longer dont_touch. Every 1.0 net
  is dont_touch instead, and the fanout of 9 that the new logic gave
  _20300_ is mended in the edit by a buffer of its own.
- Rounds numbered 1 to 3, as for 1.0, stopped on the names of 1.0's own
  far-pin buffers::

      [ERROR ODB-0440] Attempt to connect iterm output201/A to a null net

  dbNet_create returns no net for a name that exists, so the ECO's rounds
  are numbered 4 to 6.
- The first full edit ended with ``invalid command name "t:"`` after it
  had written its database, right after a ``puts`` to the log. The cause
  was not found. The edit now writes that line to its report, and the
  error has not come back in the two runs since.

4 Before and After
==================

The table sets release 1.1 against the 1.0 database that it started
from, both signed off in this run.

==========================================  ====================  ====================
Figure                                      1.0 (run 10)          1.1 (run 10)
==========================================  ====================  ====================
placed cells (sign-off count)               37,990                38,026
standard-cell area                          618,611 um2           619,064 um2
utilization over the L, final layout        57.16%                57.18%
setup WNS, func, slow                       +0.159 ns             +0.159 ns
hold WNS, func, slow / fast                 +0.047 / +0.032 ns    +0.047 / +0.031 ns
setup WNS, shift, slow                      +3.959 ns             +3.514 ns
hold WNS, shift, slow / fast                +0.047 / +0.032 ns    +0.047 / +0.031 ns
slew, load and fanout misses                0                     0
largest load, slow                          279.9 fF              279.9 fF
clock-pin slew, typical                     106 ps                106 ps
port-register skew, clk / aclk, slow        260 / 18 ps           261 / 18 ps
static IR drop, VDD / VSS                   0.088% / 0.083%       0.088% / 0.083%
power, workload, typical                    50.43 mW              50.44 mW
DRC markers, LVS                            0, clean              0, clean
cells added / moved / removed / resized     --                    34 / 0 / 0 / 0
nets rerouted (sign-off count)              --                    112
mutants, coverage of lines and branches     93.3%, 99.7%, 98.3%   93.3%, 99.7%, 98.3%
==========================================  ====================  ====================

The shift-mode setup figure is the path from aresetn, which test_mode
passes straight to the register file's reset logic, to s_axi_wready. The
new gates load the register file's reset net, and the path lost 0.45 ns
of its 40 ns period. The fast-corner hold at 0.031 ns is a 1.0 scan path
(u_seq.filter_drain[1]_reg to u_filter.llr_save_sum[11]_reg/SCD), 1 ps
below 1.0's worst. Which rerouted net moved it was not traced.

5 Repeatability
===============

Every stage of 1.0 up to the route stage gave byte-equal databases in two
runs at 8 threads. The eco stage did not, because buffer_far_pins sorted a
net's far loads by the text of their object handles, which holds memory
addresses. Commit e30d002 sorts them by name. Two whole eco stages from one
routed database then gave byte-equal databases, and run 10 rebuilt 1.0
with 37,990 cells against run 09's 37,992, the two antenna diodes that the
old grouping happened to need in run 09. Setup and hold are the same as in
run 09.

6 Release 1.1
=============

Release 1.1 is built from commit eac85e4. On the same clone,
``signoff run signoff/batumira_jd_eco.toml --release -j 6 --out
build/signoff/release-eco`` gave SIGNOFF PASS (32 checks passed, the
recorded figures within 2%). Its DRC check notes that the kit's extra
rules were not run, because the release has over 10,000 cells.
``make eco-views eco-read-views`` wrote the 1.1 views from the ECO layout
and read them back (read-back passed, antenna data of 263 pins equal to
the database), and ``make views read-views read-views-broken
read-views-antenna-broken`` did the same for the 1.0 layout of this run,
with every failing case rejected. The picture below, from
``make eco-image``, shows the cells that the ECO added in red: the new
logic beside the register file's flip-flops in the upper leg and the far
buffer of irq at the bottom edge.

.. image:: 10_eco_cells.png
   :width: 600

7 Not Checked
=============

- The planted wiring slip is judged on the wired netlist before placement,
  since equivalence needs no layout. It does not show that routing or the
  repair rounds would catch such a slip.
- The cone comparison matches nets by 4,096 random values. A false match
  would be a wrong connection, which equivalence at sign-off would show.
- The two 1.0 gates without load are not removed, as the frozen
  placement requires. They cost about 20 um2 and their leakage.

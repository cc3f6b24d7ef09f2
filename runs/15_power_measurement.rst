.. ============================================================================
.. 15_power_measurement.rst    Power of release 2.0 and the first 2.1 trials
.. ============================================================================

==================================================
Run 15: Power of Release 2.0 and Tree Trials
==================================================

1 Measurement
=============

The workload power of release 2.0 was split with scripts/power_split.tcl
on the final database of run 14 (commit 8be7fa8), with the sign-off
command's typical SPEF and its workload activity of the same layout, every
pin as the command annotated it. The total equals the command's figure.

::

    # final.odb, typical corner, parasitics from typ_1p20V_25C.spef, clock activity annotated
    total                            66.161 mW

The groups are below. Tree cells are the buffers and gates that drive a
clock net, whose switching power is that of the clock nets. Register
internal power is mostly the flip-flops' clock pins.

============================  ==========  =======
Group                         mW          Share
============================  ==========  =======
tree buffers and gates        16.417      24.8%
clock nets                    9.955       15.0%
register internal             20.776      31.4%
logic                         12.471      18.8%
SRAMs                         6.529       9.9%
leakage                       0.014       0.0%
============================  ==========  =======

By clock domain, with the share of workload cycles in which the domain's
gate is open:

============================  =======  ==========  ======  ==========
Domain                        Flops    Tree cells  Open    mW
============================  =======  ==========  ======  ==========
clk, ungated                  1,308    367         1.000   15.724
builder gate                  1,359    379         0.865   15.956
filter gate                   621      125         0.619   4.033
each lane gate                346-351  61-85       0.615   2.40-2.80
aclk                          200      56          1.000   1.156
============================  =======  ==========  ======  ==========

Every one of the 1,121 tree buffers was an sg13g2_buf_16: 704 leaves, 337
trunk buffers, 64 split buffers, 15 of the tree builder's delay buffers
and the SRAM root. They alone took 26.37 mW. By module the builder took
11.76 mW, each lane 2.46 to 2.78, the filter 2.08 and the sequencer 1.14.
The SRAM wrappers took 2.03 mW (tap), 1.04 (c0a, c0b), 0.74 (c1a, c1b),
0.72 (llr) and 0.30 (mf0, mf1). The macros' A_MEN was high in 44.7% of
the workload's cycles at the tap SRAM, 34.0% and 28.4% at the
correlation banks, 39.5% at the LLR SRAM and under 2% at the MF SRAMs.

The load-enable duty of every register bank was taken with
scripts/enable_duty.sh from the bench's workload run on the 2.0 RTL
(151,355 clk cycles). Of its 94 banks of 16 flip-flops or more, the ones
below about half are those that release 2.1 gates (specification section
13.4): the builder's eight tap words (5.4% each) and results (0.68%), the
sequencer's configuration copies (0.02%) and MF words (1.28%), the
decoder interface's FIFO entries (0.5%) and output (2.56%), the front
end's even symbol (0.93%), the lanes' MF holds (1.28%), the register
file's write and read data (0.04% and 0.14% of aclk cycles) and twelve
filter banks (2.56% to 17.9%). The SRAM read-data registers load in every
cycle, and the builder and lane arithmetic whenever their gate is open.

The insertion of 2.0 from the clock balance script on the sign-off SPEF
was 2.196 ns (clk) and 2.215 ns (aclk) at the slow corner, 0.973 and 0.960
ns at the fast one. Its tree stage gave 2.210 and 2.206 ns at slow on the
placement estimate, and SRAM leads of 0.42 to 0.54 ns at slow and 0.24
to 0.29 ns at fast.

2 Tree Trials
=============

The tree step of 2.0's flow was run again on 2.0's placed database with
the sizing rule of section 13.3 under trial settings, and each result was
judged on the placement estimate with 2.0's workload activity before any
routing. The clocks take the rate of their root, scaled at each gate by
its open share, which gave 65.21 mW for 2.0's own tree (0.95 mW under the
routed figure).

============================================  ===========  ===============  =========
Trial                                         Power (mW)   clk insertion,   Worst tree
                                                           slow (ns)        slew (ns)
============================================  ===========  ===============  =========
2.0 tree, every buffer sg13g2_buf_16          65.21        2.210            --
leaves sized at 130 ps                        56.33        2.253            0.157
trunk at 60 ps, leaves at 130 ps              55.30        2.304            0.152
every buffer at 130 ps                        51.11        2.925            0.148
trunk every 400 um, leaves at 130 ps          53.94        1.969            0.158
trunk every 400 um and at 80 ps, leaves 130   51.71        2.056            0.153
============================================  ===========  ===============  =========

Sizing only the leaves saved 8.9 mW but left the trunk's 440 buffers of
sg13g2_buf_16. Sizing the trunk to the leaves' target saved 14 mW and
added 0.7 ns of insertion, which no root delay can take back. The tree
builder's trunk rebuffered every 400 um in place of 200 um kept 86 fewer
trunk buffers and took the insertion down by 0.28 ns, so the trunk could
then be sized to 80 ps and the tree still came out 0.15 ns short of 2.0's
insertion, which the root buffers give back. The tree builder then added
382 dummy loads for its own balance, against 74 in 2.0. They take 1.5 mW
and stay.

The bank gates of release 2.1 changed the tree (section 4), and on the
2.1 placement a trunk at 80 ps came 55 ps over 2.0's insertion after
sizing (2.265 ns), with no way back by root delay. With the trunk at
50 ps the sized tree came to 2.153 ns at slow, and with the trunk left
at sg13g2_buf_16 to 2.135 ns. The release takes 50 ps.

3 Failed Trials
===============

The first sizing loop read the slew after each replace_cell without
estimating the two nets again. replace_cell drops their estimated
parasitics, so every slew was read without wire, the trunk went down to
sg13g2_buf_2 and sg13g2_buf_4, and the estimate made afterwards showed
749 ps of slew and 3.65 ns of insertion. The loop now estimates both nets
of the resized buffer before it reads the slew.

The first root delay put its buffer at the clk port, where it drove the
245 um wire to the tree's root: one sg13g2_buf_1 added 0.96 ns and one
sg13g2_buf_2 0.37 ns. The buffers now go beside the root's load, where
one sg13g2_buf_8 or sg13g2_buf_16 in series adds about 96 ps at the slow
corner and 41 ps at the fast one, and the first one takes 91 ps off
because the port no longer drives the root's load. With the SRAM root
still on the port, the SRAM branches needed 14 to 19 delay buffers and
their lead fell to 0.08 to 0.11 ns at the fast corner. The SRAM root now goes in
before the root delay, so that its branches start behind it as the
register tree does.

4 Bank Gates
============

The first build with the 39 bank gates (commit 7b2d21c) hung the gates
of the builder's, the filter's and the lanes' banks below their unit's
gate. The tree builder balances every gated subtree against the rest,
and its tree step reported a mean clk insertion of 3.02 ns at slow
before sizing, against 1.85 ns without the bank gates, and 3.32 ns after
it. With its balance of gated subtrees turned off the mean came to
2.14 ns, but the nested banks were clocked 0.5 to 0.9 ns after it. In
commit b7ee83a those gates take the free clock and the unit's own enable,
so that every gate hangs from the top of the tree. The tree step then
gave 2.05 ns before sizing, with the gated banks' means between 1.93 and
2.73 ns.

The sign-off run of the first layout of the release (trial 1, SRAM
enables only, no bank gates) passed every check but one. Its register
comparison failed on 134 registers of the filter's component queue. In
that netlist synthesis had mapped the queue, an unpacked array, as two
memory words, where 2.0's netlist had one, and the comparison paired
names of different bits. The queues are packed arrays from commit
b7ee83a. Its workload power was 53.635 mW, with setup +0.143 ns and hold
+0.020 ns at sign-off.

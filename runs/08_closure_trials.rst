.. ============================================================================
.. 08_closure_trials.rst    Causes of the run-07 misses and trial layouts
.. ============================================================================

==============================================
Run 08: Causes of the Run-07 Misses and Trials
==============================================

1 Method
========

Run 08 is a set of trial runs from the frozen netlist of run 07 (RTL of
b2a930b), each started from the stage that its change touched and judged
at global route or on the extracted block. The final trial layout was then
signed off with the command in a scratch checkout. Every figure below comes
from these trials, and the commits that hold the changes are named with
them.

2 Causes
========

Each run-07 miss was traced on the run-07 databases before any change.

Port hold at scan_in[6]. The path ends at u_filter.phase[2]_reg, whose
clock came 0.69 ns after the reference register at the slow corner::

    0.7456    1.5950 ^ u_gate_filter.u_cell/GCLK (sg13g2_slgcp_1)
    0.4286    2.0236 ^ clkbuf_0_filter_clk/X (sg13g2_buf_16)
             -0.1260   slack (VIOLATED)

The filter's clock gate drove 140 fF of wire with a 0.89 ns slew. The tree
builder moves a clock gate to the centre of its registers, often over a
macro, and the move out of the blockage then took the gate toward its
enable logic, 500 to 590 um from the first buffer of its tree. The eco
stage read this path as met (+0.037 ns) because its session read the
constraints before any parasitics, so the port budgets took their
reference register on an unloaded tree. The eco stage's own extraction,
read before the constraints with both corners loaded, gave -0.118 ns, and
sign-off's extraction with one corner loaded -0.126 ns.

aclk to clk balance. The tree step's estimate used the platform's wire
figures. scripts/layer_rc.tcl measured the extracted run-07 layout:

========  ========  ============  ============  ===============
Kind      Layer     Length (um)   ohm per um    fF per um (nom.)
========  ========  ============  ============  ===============
signal    Metal2    537,236       0.432         0.1357
signal    Metal3    833,287       0.440         0.1692
signal    Metal4    405,081       0.437         0.1492
signal    Metal5    427,041       0.440         0.1721
clock     Metal2    39,131        0.433         0.1318
clock     Metal3    72,292        0.440         0.1618
clock     Metal4    50,606        0.434         0.1485
clock     Metal5    13,863        0.440         0.1661
========  ========  ============  ============  ===============

The platform's estimate has 0.63 to 2.54 ohm per um (1.4 to 5.8 times the
extracted resistance) and 2 ohm a via against the extraction's 20. With
those figures the aclk port net, 1,586 um from the port to the first aclk
delay buffer, was timed 0.24 ns slow in the tree step, and aclk came out
148 ps early after routing. With the measured figures the same net still
reads 273 fF estimated against 188 fF extracted (this long clock wire has
less coupling than the layer means), so 0.14 ns of the offset is left to
the eco stage.

SRAM read setup. mf_rdata[44]_reg sat 0.64 ns of wire and three buffers
from u_sram_mf1's A_DOUT[44], and its clock came 0.22 ns before the SRAM's,
because the SRAM lead had been set against the mean of the whole tree
while the read registers sit early in it.

Electrical. The 2.755 ns slew at far_buffer_1_0/A was a lane product
register's D net: the global placer sees no macro between two pins, so it
spread lane 0 over both sides of u_sram_c0b (666 of 1,558 named lane cells
lay north of the lane field), and the eco buffer meant for the driver's
side was legalized across the macro row.

3 Changes
=========

The following changes were kept (commits 75fcd5c and 98a98b5).

- set_design_rc takes the measured resistance and capacitance above,
  scaled 1.12 at the slow corner and 0.88 at the fast one as at sign-off.
- Each SRAM read register is held in front of its A_DOUT pin, outside the
  halo, while the global placer runs. The named lane cells north of the
  lane field fell from 666 to 128.
- Each port buffer stands at its port (a constant output's buffer had
  been placed 1.3 mm from it with a 2.8 ns slew, which repair passes over).
- Each clock gate stands beside the first buffer of its tree after the
  tree is built.
- The SRAM clock lead is set against the SRAM's own registers, with a
  repeater every 400 um. The leads came out at 0.48 to 0.53 ns (slow).
- The eco stage runs slow, fast and slow rounds with one corner loaded,
  reads the constraints after the parasitics, sets the aclk balance on
  the extracted block and ends with a report session at each corner.

Three attempts to keep every lane cell in the lane field were made and
dropped. The lane cells are named only at their registers, since synthesis
is flat.

==========================================  ===========================================
Attempt                                     Result
==========================================  ===========================================
lane registers pulled into the field        global route overflow 3,273, demand +61%
after global placement                      (20.3% to 32.7% of the resources)
lane registers and the logic in front of    placed WNS -1.769 ns against -0.005 ns, on
them (8,327 cells) pulled into the field    the lane multipliers
exclusive region over the lane field        ``[ERROR GPL-0305] RePlAce diverged during
during global placement                     gradient descent calculation``, twice
==========================================  ===========================================

4 Correlation
=============

Placement's estimate against global route's, both with the same wire
figures of their run, at the slow corner in func:

=================================  ==============  ==================  ========
Layout                             Placed WNS      Global route WNS    Gap
=================================  ==============  ==================  ========
run 07, platform wire figures      0.000 ns        -2.144 ns           2.14 ns
run 07 placement, measured RC      --              -2.408 ns           --
trial, measured figures            -0.005 ns       -0.933 ns           0.93 ns
trial, after the tree              +0.002 ns       -0.710 ns           0.71 ns
=================================  ==============  ==================  ========

The gap of run 07 came from the lane registers that global routing took
round u_sram_c0b (lane 0's product registers were the twenty worst paths).
With the read registers at their pins, the worst global-route paths are
lane 0's acc_im loop, whose registers still sit in the MF channel north of
the macro row. The gap is 0.71 to 0.93 ns, above the 0.5 ns aimed at, and
stays open with the lane-field attempts above.

5 Trial Layout
==============

The trial layout (placement as above, the tree step before the clock-gate
change) was routed and repaired by the eco stage. Each eco session reports
at its one corner, and the last two are report sessions on the final
database.

=======================  ==========  ==========  ==========  ==========  ==============
Database, session        Setup       Hold slow   Hold fast   Electrical  aclk - clk
=======================  ==========  ==========  ==========  ==========  ==============
routed, slow             +0.098 ns   +0.035 ns   --          6           -173 ps
round 1, fast            --          --          -0.017 ns   0           -35 ps (fast)
round 2, slow            +0.100 ns   +0.037 ns   --          2           -41 ps
round 3, report slow     +0.099 ns   +0.037 ns   --          2           -41 ps
round 3, report fast     --          --          +0.010 ns   0           -34 ps (fast)
=======================  ==========  ==========  ==========  ==========  ==============

Round 1 added one aclk buffer, 6 buffers at far pins and hold buffers,
round 2 (fast) hold buffers only, and round 3 found nothing that its
repairs could change.

The sign-off command on the same database, in a scratch checkout, read
setup +0.0994 ns, hold +0.0367 ns (slow) and +0.0098 ns (fast): the eco
stage's last figures agree with sign-off's within 1 ps. Its verdict was
SIGNOFF FAIL on three checks:

- electrical: two constant-output port buffers (_46215_ and _46217_,
  s_axi_rresp[0] and s_axi_bresp[0]) with 2.826 and 2.513 ns of slew;
- clocks::

      fail port_skew/func/slow_1p08V_125C/clk: 0.54473 ns (at most 0.5),
      u_filter.llr_low_carry_reg/CLK at 2.719, mean 2.174

- record, since setup had moved from the recorded -0.080 ns, and the
  pending row for slack, under which nothing failed.

Both layout misses were fixed in placement and in the tree step (98a98b5),
and the pending rows were removed for the release run. DRC, LVS, IR,
routing, antennas, crossings, bench, mutants and coverage passed on the
trial layout.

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

The signal pins are stubs on Metal2 (horizontal edges) and Metal3
(vertical edges), spread evenly over the stretches below. Positions are
pin centres in um from the lower-left corner of the die. TopMetal2 is not
used by the block and is left to the chip.

==============================================  =====  ======  ======================================
Ports                                           Pins   Layer   Edge and stretch
==============================================  =====  ======  ======================================
fe_*                                            82     Metal3  left edge, y = 1,254.5 to 1,401.5
dec_apr_*                                       27     Metal3  notch vertical edge x = 1,378.5,
                                                               y = 922.3 to 1,393.1
dec_ext_*                                       27     Metal2  notch horizontal edge y = 902.9,
                                                               x = 1,405.9 to 2,271.4
clk, rst_n, scan_en, test_mode, scan_in[6:0],   18     Metal2  bottom edge, x = 833.8 to 975.4
scan_out[6:0]
aclk, aresetn, s_axi_*, irq, scan_in[7],        109    Metal2  bottom edge, x = 1,806.2 to 2,286.2
scan_out[7]
==============================================  =====  ======  ======================================

The notch, 919.20 x 737.10 um from x = 1,379.04 and y = 903.42 to the
upper-right corner, is free of the block on every layer, and the LEF
abstract leaves it without obstruction, so the decoder can be placed and
routed there, with its a-priori and extrinsic ports facing the notch's two
inner edges.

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
was measured in run 09 at the workload's 50.4 mW at the typical corner
(1.20 V). The crossings are ideal supplies there, so the chip's own drop
is not included.

==========  ==============  ===========  ==========  ========================================
Net         Feed points     Drop (mV)    Drop (%)    Worst instance (x, y in um)
==========  ==============  ===========  ==========  ========================================
VDD         270             1.06         0.088       clkload2 (889.2, 726.3)
VSS         240             0.99         0.083       clkbuf_leaf_211_builder_clk (933.4, 578.0)
==========  ==============  ===========  ==========  ========================================

Both rails are well inside the 2% design figure, and the chip keeps at
least 2.9% of the 3% supply budget for its own grid and bumps. With every strap fed
over its whole length, the run-06 layout dropped 0.076% and 0.059%, and
fed at the crossings 0.079% and 0.060%, so the drop is set by the rails
and via stacks under the straps and hardly by the distance to the
crossings.

4 Clocks, Resets and Timing
===========================

clk and aclk must come from one source with aclk rising on every second
rising edge of clk. The block times every path between them as a
synchronous path, and its aclk tree is balanced to the clk tree within
100 ps. The insertion delays below are the mean clock arrival at the
block's registers from each clock port, with the sign-off parasitics of
run 09, as the project's clock-balance check measures them.

==========  ==================  ==================
Clock       Slow corner         Fast corner
==========  ==================  ==================
clk         2.066 ns            0.913 ns
aclk        2.115 ns            0.890 ns
==========  ==================  ==================

The chip must deliver clk and aclk to the block's ports with the same
skew that it allows between its own registers and these insertion delays.
The Liberty models carry the insertion in their arcs: an input's setup and
hold and an output's clock-to-output are measured from the clock port, and
the models assume an ideal edge at the port (no driving cell).

The port budgets of specification section 6 count from the mean clock
arrival at the block's registers. In the delivered SDC each budget names a
reference register whose arrival is nearest that mean at both corners, so
the chip's timing of the interfaces must use the Liberty views of the
block, which carry that arrival, or the delivered SDC with the SPEF.

rst_n and aresetn may be asserted and released asynchronously; each is
synchronized inside the block for assertion and release. The minimum
lengths are 4 clk cycles for rst_n and 4 aclk cycles for aresetn, with
both clocks running (interface section 5). rst_n and aresetn carry only a
4.0 ns maximum delay to the first synchronizer stage and no hold check.

5 Test
======

Scan shift runs both clocks at 25 MHz in phase with scan_en and test_mode
high; test_mode bypasses the reset synchronizers, so rst_n and aresetn
must be held high while shifting. The eight chains run from scan_in[7:0]
to scan_out[7:0], stitched by placement; their lengths in run 09 are given
below.

==========  ==========  ============
Chain       Clock       Flip-flops
==========  ==========  ============
0 to 6      clk         532 to 534
7           aclk        198
==========  ==========  ============

A chain shifts one bit a cycle, so a full load takes as many shift
cycles as its longest chain. ``make scan-shift`` shifts a pattern through
every chain of the final netlist. No ATPG pattern set is delivered with
the block.

6 Hand-off Views
================

``make views`` writes the views below from the final database of a run
into the views folder of its build.

=====================================  ==============================================
File                                   Content
=====================================  ==============================================
batumira_jd.gds                        layout, top cell batumira_jd
batumira_jd.lef                        abstract with the L outline, obstructions and
                                       pins
batumira_jd.v                          routed netlist without fill cells and supply
                                       ports
batumira_jd_slow.spef                  parasitics at slow_1p08V_125C
batumira_jd_fast.spef                  parasitics at fast_1p32V_m40C
batumira_jd_slow.lib                   timing model at slow_1p08V_125C
batumira_jd_fast.lib                   timing model at fast_1p32V_m40C
batumira_jd_func.sdc                   block constraints of the functional mode
batumira_jd_shift.sdc                  block constraints of the scan shift mode
=====================================  ==============================================

The abstract is 2,298.24 x 1,640.52 um. Its OVERLAP layer states the L as
two rectangles, and the obstructions on Metal1 to TopMetal1 cover the same
two rectangles, so the notch (919.20 x 737.10 um at the upper right) is free
on every layer and TopMetal2 is free over the whole block. The signal pins
lie on Metal2 and Metal3 in run 09, and VDD and VSS are the TopMetal1 straps
of section 3.

The SDC files hold the block's constraints as the timer holds them after
reading them on the routed block. Every port budget counts from the clock
pin of one register, the one nearest the mean clock arrival at both corners
(u_builder.stage_flags[0][17]_reg for clk and cfg_codes[59]_reg for aclk
in run 09), so the files apply to the
block's own netlist only. The chip times the interfaces with the Liberty
models.

6.1 Parasitics and Timing Models
--------------------------------

The SPEF files are the block's sign-off extraction. The routed database is
extracted once with the kit's OpenRCX rules (IHP_rcx_patterns.rules) and
the via resistances below. The result is written twice, with the
capacitance unit scaled to 1.12 pF at the slow corner and 0.88 pF at the
fast corner. Extraction runs in a session of its own, because it rewrites
the wires that it reads. In run 09 both files equal the sign-off command's
own extraction line for line, apart from the date.

The via resistances are:

==================  ==================
Cut layer           Resistance (ohm)
==================  ==================
Cont                22.0
Via1 to Via4        20.0
TopVia1             4.0
TopVia2             2.2
==================  ==================

Each Liberty model is written by OpenSTA's write_timing_model in a session
that loads only that corner's cell and SRAM libraries and that corner's
SPEF. The constraints are those of the functional mode without
set_driving_cell, because the model would otherwise carry the driver's
delay on every arc. An input has setup and hold times to clk or aclk, and
an output has a clock-to-output delay against its load. The clock pins
carry the tree's insertion delay as clock tree path arcs.
VDD and VSS are pg_pin groups. There is no model of the scan shift mode,
and the models carry no power data. The area attribute is the sum of the
placed instances with fill (2,416,000 um2 in run 09), not the outline.

Note that write_timing_model leaves the 5% derates of the SDC out of the
model. At dec_apr_data[0] at the slow corner the model's setup time is
-1.054 ns, and its slack under the budget is 0.124 ns larger than the
block's own derated analysis gives (run 09).
Section 7 shows what this costs at the sampled ports.

6.2 Antenna Data
----------------

Every signal pin of the abstract carries the antenna data of its net
inside the block in LEF 5.8 syntax, so that the chip's antenna check can
add the block's share to its own wires. ``make views`` writes the entries
from the final database and from the kit's cell and SRAM LEF, after
write_abstract_lef, which writes none.

- An input states ANTENNAGATEAREA under ANTENNAMODEL OXIDE1. This is the sum
  of the gate areas that the cell LEF gives every cell input on the net.
  It also states ANTENNADIFFAREA where antenna diodes (sg13g2_antennanp)
  sit on the net.
- An output states ANTENNADIFFAREA, the diffusion area of its driver's
  output pin in the cell LEF. It states ANTENNAGATEAREA only where cell
  inputs share the net, which no output does on the run-09 layout.
- ANTENNAPARTIALMETALAREA gives the net's metal on each layer. This
  covers the pin, every routed segment with its end extensions, the
  router's patches and the enclosures of every via, and overlapping shapes
  are counted once. ANTENNAPARTIALCUTAREA gives the via cuts on each cut
  layer.

The gate and diffusion entries name the layer of the block's pin, as the
kit's cells and SRAMs do. The figures are in um2, rounded to 0.0001 um2.
Note that the metal figures cover the whole net on each layer, including
metal that joins the pin only through a higher layer. The chip's check
therefore sees at least the real area, which keeps it on the safe side.

On the run-09 layout, 174 of the 184 inputs have gate areas from 0.1092 to
4.3524 um2 (clk), and 21 of them also carry the diffusion of one or two
diodes. The 79 outputs have diffusion areas of 1.4136 um2 (sg13g2_buf_4)
or 0.7086 um2 (sg13g2_buf_1). Ten AXI4-Lite inputs (s_axi_araddr[1:0],
s_axi_awaddr[1:0], s_axi_arprot[2:0] and s_axi_awprot[2:0]) are connected
to no cell. Each of them states a gate area of 0 and only its 0.2 um2 pin
as metal. The median net has 4.4 um2 of metal.

The table below lists every pin that is among the five largest in gate,
diffusion or metal area on the run-09 layout, in um2, as the read-back prints them.
Metal is the sum over Metal1 to Metal5, and cut is the sum over Via1 to
Via4.

================  =========  ======  =========  ========  ======  ==================
Pin               Direction  Gate    Diffusion  Metal     Cut     Largest layer
================  =========  ======  =========  ========  ======  ==================
aclk              input      0.3146  0          324.7255  0.5415  Metal2, 163.2734
clk               input      4.3524  0          270.3858  0.7942  Metal2, 143.6025
scan_out[6]       output     0       1.4136     216.1535  0.1805  Metal3, 167.5400
fe_sym_data[16]   input      0.3146  2.0154     194.4003  0.2527  Metal2, 100.7375
scan_out[5]       output     0       1.4136     193.2495  0.1805  Metal3, 136.5320
fe_tap_data[33]   input      0.1092  4.0308     104.2591  0.3249  Metal3, 95.9290
dec_apr_data[0]   input      0.3146  4.0308     95.9681   0.3249  Metal4, 86.4100
dec_apr_data[1]   input      0.3146  4.0308     90.6691   0.3249  Metal4, 83.0308
dec_apr_data[3]   input      0.3146  2.0154     88.6154   0.2166  Metal4, 75.4060
dec_apr_data[2]   input      0.3146  2.0154     85.1404   0.2166  Metal4, 78.3460
fe_sym_valid      input      0.7254  0          4.6268    0.0722  Metal3, 3.5810
aresetn           input      0.3146  0          1.9259    0.0361  Metal2, 1.8650
================  =========  ======  =========  ========  ======  ==================

7 Read-back
===========

``make read-views`` reads the views as the chip reads them, compares them
with each other and with the frozen outline, and sets the models beside
the sign-off command's results for the same layout. It writes
views/read_back.rpt and fails on any missing file or mismatch.
``make read-views-broken`` gives it an abstract without the pin
dec_apr_data[0], and passes only if the read-back fails on it (263 signal
pins in the Liberty models and the netlist against 262 in the LEF).

The read-back also takes the antenna figures of every port afresh from the
final database, in a session of its own that reads the cells' areas
through OpenROAD's database interface instead of the LEF text. It fails
where an input has no ANTENNAGATEAREA, an output has no ANTENNADIFFAREA,
an entry is missing for a figure above zero, or a value differs from the
database by more than 0.0001 um2. ``make read-views-antenna-broken`` gives
it one abstract in which dec_apr_data[0] has no ANTENNAGATEAREA and one in
which that entry is 0.1000 um2. It passes only if the read-back rejects
both for that entry and nothing else.

The views are read as follows:

- The LEF is read in OpenROAD after the kit's technology and cell LEF.
- Both Liberty models are read in OpenSTA, each as its own corner with the
  kit's cell library.
- A wrapper netlist, generated from the LEF pins, holds batumira_jd as
  instance u_block and is linked against the LEF and both models.
- The block's netlist is linked with the kit's LEF, cell and SRAM views in
  a session of its own, and both SDC files are read on it.
- The SPEF files are compared with sign-off's extraction.
- The GDS is opened in KLayout.

The results for run 09 are:

==========================================  ==========================================
Check                                       Run 09
==========================================  ==========================================
LEF size                                    2,298.24 x 1,640.52 um
LEF notch                                   919.20 x 737.10 um from (1,379.04, 903.42)
LEF obstructions in the notch               0
LEF signal pins on Metal2 to Metal5         263, each on its edge
LEF pins by edge                            82 left, 27 and 27 notch, 127 bottom
LEF supply pins                             VDD and VSS, 30 TopMetal1 shapes each
Liberty signal pins, slow and fast          263, names and directions as in the LEF
Liberty supply pins                         VDD and VSS as pg_pin
Netlist ports                               263, names and directions as in the LEF
Netlist cells                               38,000 of 50 kinds, each modelled at both
                                            corners
SDC objects not found on the netlist        0 in func and shift
Wrapper                                     linked, u_block with 265 pins
SPEF against sign-off's extraction          equal, C_UNIT 1.12 and 0.88
GDS top cell                                batumira_jd, the only top cell
GDS bounding box                            (0, 0) to (2,298.24, 1,640.52) um
GDS polygons in the notch                   0
LEF antenna data                            263 pins equal to the database, 184 with
                                            ANTENNAGATEAREA, 100 with ANTENNADIFFAREA
==========================================  ==========================================

The wrapper's ports carry the budgets of the functional SDC, counted from
the reference register's clock arrival that sign-off reports, taken 5%
late for setup and 5% early for hold as sign-off takes it. Inputs are
driven by sg13g2_buf_4 and outputs drive 20 fF. The table gives the
model's figure (the setup or hold time of an input, or an output's
arrival from the clock edge at the chip's clock pin), the slack that the
model gives under the budget and the slack that sign-off reports for the
same port, in ns from run 09.

================  ======  ======  ==========  ==========  ==========
Port              Check   Corner  Model       Slack       Sign-off
================  ======  ======  ==========  ==========  ==========
dec_apr_data[0]   setup   slow    -1.054      3.968       3.844
dec_apr_data[0]   hold    slow    1.187       0.611       0.461
dec_ext_data[0]   setup   slow    2.927       4.024       4.010
dec_ext_data[0]   hold    slow    2.836       0.617       0.752
s_axi_rdata[0]    setup   slow    3.397       6.539       6.525
s_axi_rdata[0]    hold    slow    3.287       1.016       1.116
dec_apr_data[0]   setup   fast    -0.539      4.606       4.541
dec_apr_data[0]   hold    fast    0.588       0.183       0.133
dec_ext_data[0]   setup   fast    1.274       4.581       4.612
dec_ext_data[0]   hold    fast    1.241       0.232       0.260
s_axi_rdata[0]    setup   fast    1.426       7.345       7.371
s_axi_rdata[0]    hold    fast    1.383       0.399       0.413
================  ======  ======  ==========  ==========  ==========

At the outputs the models agree with sign-off within 0.03 ns for setup
and are up to 0.14 ns pessimistic for hold. At the input the models are
0.05 to 0.15 ns optimistic, mostly because they carry no derate, so the
chip must keep that margin at the block's inputs. A difference above
0.3 ns fails the read-back.

The following are not checked by the read-back:

- timing arcs of ports other than the three above, beyond their presence
- scan shift timing at the chip, for which no model exists
- the GDS against the LEF pins, and the layout rules, which sign-off checks
- the SPEF read on the netlist at the chip
- power data, which the views do not carry

The read-back needs the sign-off command's results of the same layout, so
sign-off runs first on a new layout.

8 Estimates
===========

The figures below rest on models that are not signed-off views of the
layout, and are estimates.

==============================  ====================================================
Figure                          Basis
==============================  ====================================================
power, 50.4 mW (run 09)         typical corner, activity of the bench's workload run
                                without cell delays, so glitch power is left out
static IR drop                  ideal supplies at the assumed TopMetal2 crossings,
                                the chip's own drop not included
SRAM timing                     the kit's Liberty views of the macros at each corner
SRAM layout                     abstract views, black boxes in LVS
==============================  ====================================================


9 Release 1.1
=============

Release 1.1 is an ECO of release 1.0 that adds the interrupt for a taken
commit (specification section 11). The macro keeps its name, outline,
pins, pin order, supply straps and the place of every 1.0 cell, so a chip
floorplan made for 1.0 takes 1.1 unchanged.

The ECO starts from the 1.0 database that make rebuilds from the 1.0
sources. Since commit e30d002 every stage repeats exactly at a fixed thread
count (two whole eco stages from one routed database gave byte-equal
databases). Before it, the eco stage shared a net's far loads among its
buffers in an order taken from the objects' memory addresses, so the
database of the 1.0 release (run 09, 37,992 cells) differs from the one
that make now rebuilds (37,990 cells) by two antenna diodes, with the same
timing figures. The 1.1 views are therefore to be used with the 1.1 GDS,
never mixed with the 1.0 views.

9.1 For Chip Software
---------------------

The register changes are below (interface section 3). Software written for
1.0 runs unchanged on 1.1 and sees no new interrupt, because IRQ_EN bit 3
resets to 0.

=========  =====================  ==========================================
Register   Release 1.0            Release 1.1
=========  =====================  ==========================================
STATUS     bits 2:0 errors, bit   bit 3 TAKEN (RW1C): set by the edge at
           8 CORE_RESET           which the core's acknowledge clears COMMIT
IRQ_EN     bits 2:0, reset 0x7    bits 3:0, reset 0x7
irq        STATUS[2:0] enabled    STATUS[3:0] enabled
VERSION    0x00010000             0x00010100
=========  =====================  ==========================================

A driver that enables bit 3 can write the next staging set in the handler
of TAKEN, since COMMIT is clear by then, and clears TAKEN by writing 0x8 to
STATUS with the strobe of byte 0. With the builder idle, TAKEN is set
within 8 aclk cycles of the slot's last tap or symbol transfer, whichever
comes later.

9.2 For Chip Integration
------------------------

The views of 1.1 are built by ``make eco-views`` with the generators of
1.0 and read back by ``make eco-read-views``, under the same file names
in build/batumira_jd_eco/views. The following differ from 1.0.

====================================  ==================================================
Item                                  Release 1.1
====================================  ==================================================
irq                                   driven through new gates and a new buffer from
                                      the STATUS and IRQ_EN flip-flops; its output
                                      figures are in the 1.1 Liberty models
scan chain 7 (aclk)                   200 flip-flops (198 in 1.0): the two new
                                      registers follow u_regs.w_data[20]_reg
cells                                 38,026 placed, 34 more than 1.0, none of 1.0
                                      moved or removed (run 10)
other ports, clocks, supply, IR       as in 1.0 (section 9.3 gives the figures)
====================================  ==================================================

9.3 Figures
-----------

The figures of both layouts come from run 10, in which 1.0 was rebuilt
and signed off and 1.1 was built on it and signed off.

====================================  ====================  ====================
Figure                                1.0 (run 10)          1.1 (run 10)
====================================  ====================  ====================
setup WNS, func, slow                 +0.159 ns             +0.159 ns
hold WNS, func, slow / fast           +0.047 / +0.032 ns    +0.047 / +0.031 ns
setup WNS, shift, slow                +3.959 ns             +3.514 ns
clock insertion clk / aclk, slow      2.066 / 2.115 ns      2.070 / 2.114 ns
aclk minus clk, slow / fast           +49 / -23 ps          +45 / -25 ps
port-register skew, clk, slow         260 ps                261 ps
static IR drop, VDD / VSS             0.088% / 0.083%       0.088% / 0.083%
power, workload, typical (est.)       50.43 mW              50.44 mW
scan chain 7                          198 flip-flops        200 flip-flops
====================================  ====================  ====================

The read-back of the 1.1 views gave s_axi_rdata[0] 3.435 ns clock to
output at the slow corner (3.398 ns in 1.0), within 0.02 ns of sign-off.
The 1.1 abstract's antenna data equal the 1.1 database for all 263
pins.

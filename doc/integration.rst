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
hold and an output's clock-to-output are measured from the clock pin of
the macro, after the chip's own driver (section 6.1).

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
batumira_jd_slow.lib                   timing model, functional mode, slow_1p08V_125C,
                                       late arcs
batumira_jd_slow_min.lib               the same, early arcs
batumira_jd_fast.lib                   timing model, functional mode, fast_1p32V_m40C,
                                       late arcs
batumira_jd_fast_min.lib               the same, early arcs
batumira_jd_shift_slow.lib             timing model, scan shift mode, slow_1p08V_125C,
                                       late arcs
batumira_jd_shift_slow_min.lib         the same, early arcs
batumira_jd_shift_fast.lib             timing model, scan shift mode, fast_1p32V_m40C,
                                       late arcs
batumira_jd_shift_fast_min.lib         the same, early arcs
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

The chip reads one pair of Liberty models for each mode and corner, the
late model with ``read_liberty -max`` and the early one with
``read_liberty -min``. A pair is needed because OpenSTA keeps only one
timing group of a kind on a pin and has no flag for an early arc. Both
files of a pair hold the same checks, power data and area, and each
library is named after its file. VDD and VSS are pg_pin groups.

flow/timing_model.tcl writes the models from the final database and the
sign-off extraction. Nine characterization points are each timed in an
OpenSTA session of their own, with only that corner's cell and SRAM
libraries loaded and the mode's SDC without its port budgets, drivers and
loads. A point drives the clock ports and the data inputs with a cell of
the kit and loads every output as below. The table index of a point is
the slew that the chip's timer computes at the macro's pin for that
driver, so the chip's own set-up (sg13g2_buf_4 and 20 fF) falls exactly on
the nominal point.

==========  ==============  ==============  ==========
Point       Clock driver    Data driver     Load (pF)
==========  ==============  ==============  ==========
nominal     sg13g2_buf_4    sg13g2_buf_4    0.020
clock16     sg13g2_buf_16   sg13g2_buf_4    0.020
clock8      sg13g2_buf_8    sg13g2_buf_4    0.020
clock2      sg13g2_buf_2    sg13g2_buf_4    0.020
clock1      sg13g2_buf_1    sg13g2_buf_4    0.020
data16      sg13g2_buf_4    sg13g2_buf_16   0.005
data8       sg13g2_buf_4    sg13g2_buf_8    0.050
data2       sg13g2_buf_4    sg13g2_buf_2    0.100
data1       sg13g2_buf_4    sg13g2_buf_1    0.200
==========  ==============  ==============  ==========

A table holds the nominal figure plus the change that each index makes on
its own: the clock slew from the clock points, and the data slew or the
output load from the data points. Where two drivers give a light pin
nearly the same slew, the nominal one is kept. An input pin's capacitance
is its whole net inside the block, wire and cell pins, which OpenSTA lumps
on a driving cell at the block and at the chip alike.

Every figure is measured from the macro's pins. An input's setup or hold
is the data's arrival at the register less the data driver's delay, plus
the register's check, less the clock's arrival at the register less the
clock driver's delay. An output's delay is its arrival less the clock
driver's delay. The chip then adds its own drivers, as for any cell.

The chip's 5% derate must be counted exactly once. OpenSTA applies it to
a macro as follows, which run 11 shows on these models:

- A clock-to-output or input-to-output arc is a cell delay, so the chip's
  set_timing_derate scales it (1.05 late, 0.95 early). These arcs are
  therefore written without derate, and the chip's derate then treats
  the block's path as the block's own analysis does, every cell and net
  of it scaled.
- A setup, hold or recovery arc is a timing check, which cell and net
  derates leave alone. Only -cell_check would reach it. The checks
  therefore carry the block's derates inside them: the data path late and
  the clock path early for setup, the other way round for hold.
- OpenSTA puts a driving cell's delay on the port's net, so the net
  derate scales it at the block and at the chip alike.

The chip must therefore derate cells and nets by 5% early and late, as
the set_timing_derate lines of the delivered SDC do (they name no type,
which OpenSTA takes as cells and nets), and must not derate checks.

rst_n and aresetn carry the bound of the SDC (set_max_delay
-ignore_clock_latency). Their arcs hold the path from the pin and the
check of the register that it reaches, but no clock insertion, so the
chip must keep the bound with -ignore_clock_latency and the false hold
path from the delivered SDC. In the shift mode the resets and test_mode
also reach outputs through the registers' asynchronous clear. These
input-to-output arcs have tables over the input's slew and the output's
load. The data points change both at once, so the load's share of each
point is taken from a clock-to-output arc of the same output, which ends
in the same output stage, and the rest is the input slew's share. A
non-unate arc takes, for each output edge, the input edge that is worse at
the nominal point.

The shift models time the shift mode as its SDC holds it, with scan_en and
test_mode high. The arcs of scan_en and test_mode themselves are measured
with that case analysis lifted, against clk and aclk, so that the chip can
time the change of these pins before a shift. The chip times the shift
mode with both pins held high, as the delivered shift SDC does, and the
change of the two pins in a second analysis with that case analysis
lifted. The functional models hold both low and give them no arcs.

The clock pins carry the insertion at the registers, the least and the
greatest over all of them and without derate, as clock tree path arcs.
These are for information, and OpenSTA adds nothing of them to the
clock's arrival.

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

6.3 Power Data and Area
-----------------------

Every model carries the block's leakage at its corner as
cell_leakage_power. The functional models also carry the workload's
dynamic power of each clock domain as internal power on its clock pin,
half on each edge, so that the chip's power analysis with clk at 122.88
MHz and aclk at 61.44 MHz gives the block's workload figure.
flow/power_model.tcl measures the figures as the sign-off command
measures its own, from the activity of the testbench's workload run on
the routed netlist with the sign-off extraction and only that corner's
libraries, and at the typical corner it must equal the command's figure
within one part in a million. The shift models carry the scan shift
power in the same way. Its activity comes from the scan shift simulation
of the routed netlist (scripts/scan_shift.sh with both clocks at 25 MHz),
which first fills every chain and then records one shift through the
longest chain and 32 more cycles of a pseudo-random pattern. Every pin of
the netlist is annotated from that record. A register, clock gate, SRAM or clock buffer
belongs to the clock at its clock pin or output, and any other cell to the
clock that launches data through it. A cell that both clocks launch
through, or that no clock reaches, is counted with clk. Every model
carries the workload's leakage.

The block's own figures are below, from run 11 on the 1.0 layout, in mW.
Every figure rests on the workload's activity from a simulation without
cell delays, so glitch power is left out, and the SRAM leakage on one
figure per SRAM view. The typical figure is sign-off's own estimate, and
the slow and fast figures are estimates on the same activity, which
sign-off does not measure. The kit's fast SRAM views are characterized
at -55 C, against -40 C for the cells. The models carry the slow and
fast figures.

===================  ==========  ==========  ==========  ==========  ===========
Corner               Total       clk         aclk        Leakage     of it SRAM
===================  ==========  ==========  ==========  ==========  ===========
slow_1p08V_125C      40.949      40.010      0.883       0.0566      0.0196
typ_1p20V_25C        50.426      49.311      1.104       0.0114      0.0030
fast_1p32V_m40C      62.553      61.175      1.353       0.0258      0.0070
===================  ==========  ==========  ==========  ==========  ===========

The clk and aclk columns are dynamic power. Cells that both clocks launch
through add 0.018 to 0.028 uW to clk, and cells that no clock reaches
under 0.001 uW.

The scan shift figures of the 1.0 layout at 25 MHz, for the chip's test
plan, are below from run 14, in mW. The 1.1 layout gives 18.308, 22.234
and 28.077 mW. They are estimates on the same terms as the workload's.
Every flip-flop shifts in each cycle and every clock gate is open, so the
clock trees draw their full power. The SRAMs' enables and write enables
come from flip-flops in the chains, so the macros read and write during
a shift and lose their contents. A test program with a quieter fill than
the pseudo-random one draws less.

===================  ==========  ==========  ==========  ==========
Corner               Total       clk         aclk        Leakage
===================  ==========  ==========  ==========  ==========
slow_1p08V_125C      18.293      17.508      0.727       0.0575
typ_1p20V_25C        22.217      21.337      0.869       0.0115
fast_1p32V_m40C      28.057      26.981      1.050       0.0259
===================  ==========  ==========  ==========  ==========

The area attribute is the footprint of the L as the abstract's outline
gives it, 2,298.24 x 1,640.52 um less the notch of 919.20 x 737.10 um, that
is 3,092,766.36 um\ :sup:`2`. The chip's floorplan counts the block with
this area. The notch is not part of it.

7 Read-back
===========

``make read-views`` reads the views as the chip reads them, compares them
with each other and with the frozen outline, and sets the models beside
the sign-off command's results for the same layout. It writes
views/read_back.rpt and fails on any missing file or mismatch.

Every signal port is timed in both modes and at both corners, once on
the routed block as sign-off times it and once at a chip that reads the
models (scripts/read_timing.tcl). The block is timed with the corner's
libraries, the command's own SPEF and the committed SDC, and every
endpoint of the command's report whose worst path starts or ends at a
port is timed again and must agree with the report within 0.5 ps. The
chip is a netlist that holds the block as instance u_block, with the pair
of models of the mode and corner. It takes the delivered SDC's clocks,
uncertainty, derates, case analysis and reset bounds, and the drivers and
loads of one of the read-back points below. Each budget counts from the
reference register's clock arrival, taken 5% late for setup and 5% early
for hold as sign-off takes it. At the nominal point that arrival is the
one that sign-off reports, and the block's own must equal it. At the other
points it is the block's own at the same point, because the block's
budgets follow the clock arrival that the point's clock driver gives. On
a path bounded by set_max_delay -ignore_clock_latency (the resets in the
shift mode, which reach outputs) the block's timer drops that arrival
from an output's budget, and the chip's bound is set lower by the same
amount. In the shift mode scan_en and test_mode are timed on both sides
with their case analysis lifted, against a budget of 10.0 ns from clk's
reference register, as the shift SDC gives the functional ports.

The nominal point is the chip's set-up of section 6.1 and a
characterization point itself. The two others lie off the grid of
characterization points, so that they test the tables' interpolation and
the sum of each index's change.

==========  ==================  ==========================  ==========
Point       Clock driver        Data driver                 Load (pF)
==========  ==================  ==========================  ==========
nominal     sg13g2_buf_4        sg13g2_buf_4                0.020
weak        sg13g2_buf_1        sg13g2_buf_1                0.100
between     sg13g2_inv_8        sg13g2_buf_4, 0.15 ns ramp  0.035
==========  ==================  ==========================  ==========

The kit's buffers come in steps of two in strength, and every other cell
with one output matches one of them at the clock pins, so the between
point drives the clock pins with an inverter, which gives a slew between
those of clock16 and clock8, and the data pins with sg13g2_buf_4 behind a
0.15 ns input ramp. At light data pins the drivers' slews lie within a few
picoseconds of each other and not in the order of their strength, so some
data pins fall outside their table's index. The read-back counts, for each
point, the clock pins, data pin edges and outputs that fall between two
index values, on one, or outside the index.

A chip wire on the clock pins was tried as a load on the block's port and
left out. OpenSTA drops set_load on an input port whose net has
parasitics, and with 0.1 pF put into a copy of the extraction at the
port nodes the models came out up to 102 ps off at the slow corner, and
optimistic for the inputs' hold (run 14, section 2). The clk and aclk
pins lump 0.213 and 0.185 pF of wire and cell pins inside the block at the
slow corner, which the block's own analysis sees as a distributed net.
The chip should therefore drive clk and aclk from a buffer next to the
pin, as the characterization points do.

For each port, point, mode and corner the worst setup and the worst hold
slack are compared. An input's setup and hold are its setup and hold arcs,
and an output's are its clock-to-output arcs at max and at min. The
read-back fails where the model is more than 10 ps optimistic or more than
100 ps pessimistic, or where a port is timed on one side only, and it
lists every port that is more than 50 ps pessimistic. It also fails where
the chip's power analysis of a model, with the clocks at their
frequencies, differs from the block's figure of its mode at that corner
by more than 5% (the workload for the functional models, the scan shift
for the shift models), where any model's leakage differs from the block's
by more than 1%, or where a model's area is not the abstract's
footprint.

The following make targets each damage one view and pass only if the
read-back fails on that damage and on nothing else:

==================================  ==============================================
Target                              Damage
==================================  ==============================================
read-views-broken                   abstract without the pin dec_apr_data[0]
read-views-antenna-broken           dec_apr_data[0] without its ANTENNAGATEAREA,
                                    and with 0.1000 um2
read-views-derate-broken            functional slow models written without the
                                    derates in their checks
read-views-power-broken             functional slow models without their
                                    leakage and internal power
read-views-shift-power-broken       shift slow models without the internal
                                    power of their clock pins
read-views-scan-broken              shift slow models without the pin
                                    scan_in[3]
==================================  ==============================================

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
- All eight Liberty models are read in OpenSTA, for their pins, supply
  pins and area.
- A wrapper netlist, generated from the LEF pins, holds batumira_jd as
  instance u_block and is linked against the LEF.
- Each pair of models is read by a chip netlist generated from the
  model's own pins, in a session of its own, as above.
- The block's netlist is linked with the kit's LEF, cell and SRAM views in
  a session of its own, and both SDC files are read on it.
- The SPEF files are compared with sign-off's extraction.
- The GDS is opened in KLayout.

The results for the 1.0 layout in run 14 are below. The 1.1 layout gave
the same apart from the figures that section 9 lists, and the derivative
those of section 12.

==========================================  ==========================================
Check                                       Run 14, 1.0 layout
==========================================  ==========================================
LEF size                                    2,298.24 x 1,640.52 um
LEF notch                                   919.20 x 737.10 um from (1,379.04, 903.42)
LEF obstructions in the notch               0
LEF signal pins on Metal2 to Metal5         263, each on its edge
LEF pins by edge                            82 left, 27 and 27 notch, 127 bottom
LEF supply pins                             VDD and VSS, 30 TopMetal1 shapes each
Liberty signal pins, all eight models       263, names and directions as in the LEF
Liberty supply pins                         VDD and VSS as pg_pin
Liberty area, all eight models              3,092,766.36 um2, the abstract's L
Netlist ports                               263, names and directions as in the LEF
Netlist cells                               37,998 of 50 kinds, each modelled at both
                                            corners
SDC objects not found on the netlist        0 in func and shift
Wrapper                                     linked, u_block with 265 pins
SPEF against sign-off's extraction          equal, C_UNIT 1.12 and 0.88
GDS top cell                                batumira_jd, the only top cell
GDS bounding box                            (0, 0) to (2,298.24, 1,640.52) um
GDS polygons in the notch                   0
LEF antenna data                            263 pins equal to the database, 184 with
                                            ANTENNAGATEAREA, 100 with ANTENNADIFFAREA
block timing against sign-off's report      equal within 0.05 ps at 635, 637, 846 and
                                            844 port paths (func slow, func fast,
                                            shift slow, shift fast)
models against the block, nominal and       within 0.2 ps, except test_mode setup in
weak points                                 shift (14.1 ps and 9.5 ps pessimistic, slow)
models against the block, between point     within 4.4 ps, except test_mode setup in
                                            shift (14.4 ps pessimistic, slow)
ports over 50 ps pessimistic                none
power at the chip, func slow and fast       40.949 and 62.553 mW, equal to the block
power at the chip, shift slow and fast      18.292 and 28.057 mW, within 0.01% of the
                                            block
leakage at the chip, all models             equal to the block
==========================================  ==========================================

Each mode and corner times 170 inputs for setup, 168 for hold (rst_n and
aresetn have none) and 77 outputs for both, and 172 and 170 inputs in the
shift mode, where scan_en and test_mode are timed too. The rest are the
ten AXI4-Lite inputs that reach no cell and the two outputs that are tied
low (s_axi_bresp[0] and s_axi_rresp[0]). The table below gives the
count of port checks in each band of the model's slack less the block's,
at each mode, corner and point of the 1.0 layout in run 14.

==========  ======  ========  ============  ============  ============  ============  ============
Mode        Corner  Point     Optimistic    Within        10 to 50 ps   50 to 100 ps  Over 100 ps
                              over 10 ps    10 ps         pessimistic   pessimistic   pessimistic
==========  ======  ========  ============  ============  ============  ============  ============
func        slow    nominal   0             492           0             0             0
func        slow    weak      0             492           0             0             0
func        slow    between   0             492           0             0             0
func        fast    nominal   0             492           0             0             0
func        fast    weak      0             492           0             0             0
func        fast    between   0             492           0             0             0
shift       slow    nominal   0             495           1             0             0
shift       slow    weak      0             496           0             0             0
shift       slow    between   0             495           1             0             0
shift       fast    nominal   0             496           0             0             0
shift       fast    weak      0             496           0             0             0
shift       fast    between   0             496           0             0             0
==========  ======  ========  ============  ============  ============  ============  ============

The largest difference is at test_mode's setup in the shift mode, 14.4 ps
pessimistic at the slow corner. The block's worst path there runs from a
falling test_mode through the registers' clear to s_axi_wready. The
model's non-unate arc to that output holds one table for the falling
edge, which the chip applies to the rising edge too, whose driver is 3.5
ps slower and whose slew lies above that table's index. The arc's two
input edges would need arcs of their own to remove it. The derate
case (``make read-views-derate-broken``) was up to 279.8 ps optimistic,
and the read-back rejected it at 338 of the 492 port checks at each
point.

The following are not checked by the read-back:

- the GDS against the LEF pins, and the layout rules, which sign-off checks
- the SPEF read on the netlist at the chip
- drivers and loads other than those of the three points, and a chip wire
  ahead of a clock pin, which the between point leaves out (section 7)
- a pin that a bus keeps in the model without its pin group, which the
  pin count does not see (the timing comparison does, as the scan case
  shows)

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
scan shift power (run 14)       activity of a pseudo-random shift without cell
                                delays, at every corner
power, slow and fast (run 11)   the same activity at the other corners, which
                                sign-off does not measure
SRAM leakage                    one cell_leakage_power figure in each SRAM view
                                for every state of the macro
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
power, slow / fast (est., run 11)     40.95 / 62.55 mW      40.96 / 62.57 mW
scan chain 7                          198 flip-flops        200 flip-flops
====================================  ====================  ====================

The 1.1.1 models of the 1.1 layout agree with the block's own analysis
as those of 1.0 do, every port within 0.1 ps apart from test_mode in the
shift mode (6.2 ps pessimistic, run 11). The 1.1 abstract's antenna data
equal the 1.1 database for all 263 pins.

10 Release 1.1.1
================

Release 1.1.1 changes the hand-off views of both layouts and nothing
else. It is built from commit a542443, and run 11 signed both layouts off
again and wrote and read back their views. The GDS, LEF, netlist, SPEF and SDC are those of release 1.1 (and of
1.0 for the 1.0 layout), written by the same generators. The following
changed, for both layouts.

====================================  ==================================================
Item                                  Release 1.1.1
====================================  ==================================================
Liberty models                        a late and an early model for each mode and
                                      corner, eight files (section 6.1), read with
                                      read_liberty -max and -min
derates                               in the checks and not in the delay arcs, so the
                                      chip derates cells and nets 5% and not checks
driver and load                       characterized with kit drivers at the pins, so
                                      the chip's sg13g2_buf_4 and 20 fF fall on the
                                      nominal point
scan shift mode                       models of their own, scan_en and test_mode
                                      timed with their case lifted
power                                 leakage in every model, workload internal power
                                      on clk and aclk in the functional ones
area                                  the L's footprint, 3,092,766.36 um2
read-back                             every signal port in both modes and at both
                                      corners, power and area (section 7)
====================================  ==================================================

A chip set up for the 1.0 or 1.1 models must change three things: read the
pair of its mode and corner with -max and -min, apply the delivered
SDC's derates to cells and nets only (the models' checks already hold the
block's), and leave scan_en and test_mode free when it times the change of
these pins with a shift model. With the models of 1.0 and 1.1 the inputs
were up to 0.15 ns optimistic. With those of 1.1.1 every port is within
0.1 ps of the block's own analysis at the chip's nominal drivers and loads,
apart from test_mode in the shift mode, 6.2 ps pessimistic (run 11).

Release 1.1.1 left three items open, which release 1.1.2 closes (section
11). A path from an input port to an output port (the resets and
test_mode in the shift mode) was modelled at the nominal driver and load
only, the tables between the characterization points were not compared
with the block, and the shift models carried no internal power.

11 Release 1.1.2
================

Release 1.1.2 changes the hand-off views of the 1.0 and 1.1 layouts and
nothing else. The layouts, and with them the GDS, LEF, netlist, SPEF and
SDC, are those of release 1.1.1, rebuilt byte for byte in run 14. The
Liberty models change as follows.

====================================  ==================================================
Item                                  Release 1.1.2
====================================  ==================================================
clock characterization                a ninth point, clock1 (sg13g2_buf_1 on the
                                      clock pins), so that the clock index reaches the
                                      slew of the weakest kit buffer
input-to-output arcs                  tables over input slew and output load (the
                                      resets and test_mode to the outputs in the shift
                                      mode), where 1.1.1 held one figure
shift power                           the scan shift simulation's internal power on clk
                                      and aclk in the shift models (section 6.3)
read-back                             at the nominal point and at two points off the
                                      grid, the weak and the between point (section 7)
====================================  ==================================================

With the models of 1.1.1 the weak point was 46.9 ps optimistic at the
slow corner, because the clock insertion was extrapolated from the
nominal and clock2 points to a slew twice that of clock2 (run 14,
section 2). A chip that reads the 1.1.1 models with a clock driver weaker
than sg13g2_buf_2 should take the 1.1.2 models. Nothing else changes for
the chip.

12 Release 2.0
==============

Release 2.0 is the four-lane derivative ``batumira_jd4`` (specification
section 12), a macro of its own for chips whose carriers need eight
passes a slot. It has the ports, registers, clocks, resets, modes and
formats of release 1.1, in a larger outline. Its views are built by
``make jd4-views`` with the generators of 1.0 and read back by
``make jd4-read-views`` and its failing cases, under the same file names
with batumira_jd4 in place of batumira_jd, in build/batumira_jd4/views.
Sections 6 and 7 hold for them as for 1.0, with the figures below.

12.1 For Chip Software
----------------------

The registers are those of release 1.1 (interface section 3), and VERSION
reads 0x00020000 where 1.1 reads 0x00010100 and 1.0 reads 0x00010000, so
software tells the three apart by that register alone. A pass holds the
lanes for 176 groups, 8,448 cycles in all, and each group gives two
extrinsic words, the second 17 cycles after the first.

12.2 For the Decoder
--------------------

The slot of 82,944 cycles holds eight passes only if the decoder answers
each pass in time. From a pass's last extrinsic transfer to the last
a-priori transfer of the next set must take at most 1,875 cycles, of which
352 are the set's own transfers, so the decoder's own time is at most
1,523 cycles a pass. This holds for every set, the final one included. At
that interval a slot of eight passes takes 82,939 cycles (specification
section 12.2). A decoder that needs more delays every later slot.

12.3 For Chip Integration
-------------------------

The pins keep the edges, layers and order of section 2, placed by the
same rules on the larger outline. Their stretches in the abstract of
run 14 are below, as pin centres in um from the lower-left corner.

==============================================  =====  ======  ======================================
Ports                                           Pins   Layer   Edge and stretch
==============================================  =====  ======  ======================================
fe_*                                            82     Metal3  left edge, y = 1,326.4 to 1,473.4
dec_apr_*                                       27     Metal3  notch vertical edge x = 1,436.6,
                                                               y = 961.0 to 1,464.5
dec_ext_*                                       27     Metal2  notch horizontal edge y = 940.7,
                                                               x = 1,464.5 to 2,367.8
clk, rst_n, scan_en, test_mode, scan_in[6:0],   18     Metal2  bottom edge, x = 833.8 to 975.4
scan_out[6:0]
aclk, aresetn, s_axi_*, irq, scan_in[7],        109    Metal2  bottom edge, x = 1,806.7 to 2,382.7
scan_out[7]
==============================================  =====  ======  ======================================

The other items that differ from release 1.1 are below.

====================================  ==================================================
Item                                  batumira_jd4
====================================  ==================================================
macro and GDS cell                    batumira_jd4
abstract                              2,395.20 x 1,712.34 um, notch 958.08 x 771.12 um
                                      from x = 1,437.12 and y = 941.22 to the
                                      upper-right corner
area attribute                        3,362,602.12 um2, the L's footprint
supply                                TopMetal1 straps as in section 3, 31 shapes of
                                      VDD and 32 of VSS in the abstract
scan chains                           seven clk chains of 668 or 669 flip-flops and
                                      one aclk chain of 200
====================================  ==================================================

12.4 Figures
------------

The layout's figures are below, from run 14, in which the derivative was
built from a clean checkout and signed off with 1.0 and 1.1 and its views
were read back.

====================================  ======================
Figure                                batumira_jd4 (run 14)
====================================  ======================
setup WNS, func, slow                 +0.219 ns
hold WNS, func and shift, fast        +0.028 ns
setup WNS, shift, slow                +3.191 ns
clock insertion clk / aclk, slow      2.196 / 2.215 ns
aclk minus clk, slow / fast           +19 / -13 ps
static IR drop, VDD / VSS             0.108% / 0.171%
models against the block              every port within 10 ps at the three points
====================================  ======================

The block's power by corner and mode is below in mW. The functional
figures rest on the workload's activity and the shift figures on the scan
shift simulation at 25 MHz (section 6.3), and all are estimates. The
models of both modes carry the workload's leakage.

===================  ======  ==========  ==========  ==========  ==========
Corner               Mode    Total       clk         aclk        Leakage
===================  ======  ==========  ==========  ==========  ==========
slow_1p08V_125C      func    53.761      52.767      0.927       0.0665
typ_1p20V_25C        func    66.161      64.986      1.162       0.0137
fast_1p32V_m40C      func    81.929      80.471      1.427       0.0309
slow_1p08V_125C      shift   22.333      21.504      0.762       0.0678
typ_1p20V_25C        shift   27.106      26.182      0.910       0.0138
fast_1p32V_m40C      shift   34.022      32.891      1.100       0.0310
===================  ======  ==========  ==========  ==========  ==========

14 Release 2.1
==============

Release 2.1 (sign-off name ``batumira_jd4-lp``, specification section 13)
is the four-lane macro of release 2.0 with its workload power recovered.
It is meant to replace the 2.0 macro in the chip without a new floorplan
or clock balance, and run 17 meets that (section 14.2). The macro, GDS
cell and top module keep the name ``batumira_jd4``, and the ports, pin
shapes, pin order, outline, abstract and supply shapes are those of 2.0,
which the sign-off command's frozen check holds against the 2.0 layout of
the same build. Its views are built by ``make jd4lp-views`` with the
generators of 2.0 and read back by ``make jd4lp-read-views`` and its
failing cases, under the file names of 2.0 in build/batumira_jd4_lp/views.
Sections 6, 7 and 12.3 hold for them, with the figures below.

14.1 For Chip Software and the Decoder
--------------------------------------

Nothing changes. The registers, VERSION (0x00020000), the cycle figures
and the decoder's interval of section 12.2 are those of 2.0, and the
function is the same bit for bit.

14.2 For Chip Integration
-------------------------

The chip's floorplan, power grid, routing to the pins and clock balance of
2.0 stay, which needs the mean clock insertion of 2.1 held to within 50 ps
of 2.0's. The figures below come from the clock balance script on each
layout's final database with the sign-off SPEF, both built in run 17. Each
clock's ports move by its difference against 2.0's views: at most 19 ps,
inside the 50 ps allowed. Run 16's layout, whose clk came 78 ps late at
slow, is replaced by this one.

=========  ==========  ==========  ==========  ==========  ==========  ==========
Clock      2.0 slow    2.1 slow    Difference  2.0 fast    2.1 fast    Difference
=========  ==========  ==========  ==========  ==========  ==========  ==========
clk        2.196       2.194       -2 ps       0.973       0.983       +10 ps
aclk       2.215       2.214       -1 ps       0.960       0.979       +19 ps
=========  ==========  ==========  ==========  ==========  ==========  ==========

The timing models are new, since the clock tree and the placement inside
the macro are new, and the chip must time with the 2.1 Liberty files.
The read-back of section 7 passed on them in run 17, with every port check
within 10 ps of the block at the three driver and load points, and
rejected each of its six failing cases. No SRAM is enabled while scan_en
is high, so a shift neither reads nor writes the macros and their contents
outlast a scan test, where 2.0 read and wrote them in every shift cycle.

14.3 Figures
------------

The layout's figures are below, from run 17, whose 2.0 layout equals
run 14's and run 16's.

====================================  =========================  =========================
Figure                                batumira_jd4 (run 17)      batumira_jd4-lp (run 17)
====================================  =========================  =========================
setup WNS, func, slow                 +0.219 ns                  +0.072 ns
hold WNS, func and shift, fast        +0.028 ns                  +0.034 ns
setup WNS, shift, slow                +3.191 ns                  +3.194 ns
static IR drop, VDD / VSS             0.108% / 0.171%            0.110% / 0.101%
cells                                 49,156                     47,245
clock gates                           6                          45
====================================  =========================  =========================

The block's power by corner and mode is below in mW. The functional
figures rest on the workload's activity and the shift figures on the scan
shift simulation at 25 MHz (section 6.3), and all are estimates.

===================  ======  ==========  ==========  ==========  ==========
Corner               Mode    Total       clk         aclk        Leakage
===================  ======  ==========  ==========  ==========  ==========
slow_1p08V_125C      func    39.599      38.967      0.570       0.0616
typ_1p20V_25C        func    48.207      47.486      0.708       0.0126
fast_1p32V_m40C      func    59.392      58.503      0.860       0.0288
slow_1p08V_125C      shift   18.291      17.524      0.704       0.0627
typ_1p20V_25C        shift   22.082      21.231      0.838       0.0128
fast_1p32V_m40C      shift   27.659      26.624      1.006       0.0289
===================  ======  ==========  ==========  ==========  ==========

Against 2.0 the workload power at the typical corner falls from 66.161
to 48.207 mW, and the shift power from 27.106 to 22.082 mW (run 17).

15 Releases 1.1.3, 2.0.1 and 2.1.1
==================================

Releases 1.1.3, 2.0.1 and 2.1.1 replace 1.1, 2.0 and 2.1 with three
faults of event crossing and reset mended (specification section 14).
Their macros, GDS cells, top modules, ports, registers, VERSION values
and cycle figures are those of the releases that they replace, and the
interface holds for them as written. Each layout is built by the make
targets of the release that it replaces and signed off under the same
name (run 18).

15.1 For Chip Software
----------------------

A driver for 1.1, 2.0 or 2.1 runs unchanged. What software can see
differently is below.

====================================  ===============================  ===============================
Case                                  1.1, 2.0 and 2.1                 1.1.3, 2.0.1 and 2.1.1
====================================  ===============================  ===============================
two stream errors on consecutive clk  the error bit can stay clear     each sets its bit, the second
cycles                                                                 up to one clk cycle later
irq during aresetn                    high for one aclk cycle after    low from aclk edge 1 until the
                                      edge 1 when an enabled bit is    reset ends
                                      set or being set
slot start at clk edge 1 of rst_n     the acknowledge can be counted   counted only when an aclk edge
with COMMIT set                       after the reset has lost the     samples it by clk edge 2,
                                      set that it took                 otherwise COMMIT stays set
STATUS.CORE_RESET                     set from clk edge 3 to clk       set from clk edge 2 to clk
                                      edge 3 after the release         edge 2 after the release
====================================  ===============================  ===============================

15.2 For Chip Integration
-------------------------

Release 1.1.3 is the ECO of release 1.1 on the routed 1.0 block, now with
the mend as well. Its outline, pins, supply and every 1.0 cell stay, so a
floorplan made for 1.0 or 1.1 takes it unchanged. It adds 66 cells to 1.0
and reroutes 213 nets. The sequencer's four new registers follow
u_seq.bank_noise[1][7]_reg in clk chain 4, which grows to 537 flip-flops,
and aclk chain 7 keeps its 200.

Releases 2.0.1 and 2.1.1 are new runs of the flows of 2.0 and 2.1. Their
outline, pins, pin order and supply straps are those of 2.0, and their
placement and clock trees are new, so the chip must time them with their
own views. The clk chains hold 668 to 670 flip-flops and the aclk chain
200. The mean insertion of each layout is below in ns, against the 2.0
layout of run 14 on which the chip was balanced.

=========  ==========  ==========  ==========  ==========  ==========  ==========
Clock      2.0 slow    2.0.1 slow  2.1.1 slow  2.0 fast    2.0.1 fast  2.1.1 fast
=========  ==========  ==========  ==========  ==========  ==========  ==========
clk        2.196       2.265       2.217       0.973       1.011       0.999
aclk       2.215       2.260       2.226       0.960       0.968       0.968
=========  ==========  ==========  ==========  ==========  ==========  ==========

2.0.1's clk ports move by up to 69 ps against 2.0's models, so a chip
that swaps 2.0 for 2.0.1 balances its clock again. 2.1.1 lies within
50 ps of both 2.0 and 2.0.1 at both corners (within 26 ps of 2.0), so it
replaces 2.1 in a chip balanced on 2.0.

15.3 Figures
------------

The figures of the three layouts are below, from run 18. Power rests on
simulations without cell delays and is an estimate.

====================================  ====================  ====================  ====================
Figure                                1.1.3                 2.0.1                 2.1.1
====================================  ====================  ====================  ====================
setup WNS, func, slow                 +0.159 ns             +0.131 ns             +0.133 ns
hold WNS, func and shift, slow        +0.047 ns             +0.054 ns             +0.058 ns
hold WNS, func and shift, fast        +0.032 ns             +0.023 ns             +0.032 ns
setup WNS, shift, slow                +2.982 ns             +2.523 ns             +3.053 ns
static IR drop, VDD / VSS             0.088% / 0.083%       0.184% / 0.114%       0.124% / 0.112%
cells                                 38,059                49,206                47,150
power, workload, typical              50.476 mW             67.006 mW             48.060 mW
power, shift, typical                 22.241 mW             27.333 mW             21.921 mW
models against block, optimistic /    3.9 / 34.1 ps         3.8 / 4.8 ps          3.2 / 5.0 ps
pessimistic, worst port
====================================  ====================  ====================  ====================

The 34.1 ps of 1.1.3 is test_mode's setup in the shift mode at the weak
point, whose arc is not unate (section 7).

16 Releases 1.0.1, 1.1.4, 2.0.2 and 2.1.2
==========================================

Releases 1.0.1, 1.1.4, 2.0.2 and 2.1.2 replace 1.0, 1.1.3, 2.0.1 and
2.1.1 with an antenna diode beside every SRAM input that logic drives and
beside every gate that an SRAM output drives (specification section 15).
Their function, macros, GDS cells, top modules, ports, registers, VERSION
values, outline, pins and supply are those of the releases that they
replace, so software and the floorplan see no difference. Each layout is
built by the make targets of the release that it replaces and signed off
under the same name (run 19).

16.1 For Chip Integration
-------------------------

Each layout is a new route on the placement and clock trees of the
release before, with the diodes added, so the chip times it with its own
views. 1.1.4 is the ECO of 1.1 on the 1.0.1 block and keeps 1.0.1's
trees. The mean insertion of each layout is below in ns, beside the
layout that it replaces.

================  ==========  ==========  ==========  ==========
Layout            clk slow    clk fast    aclk slow   aclk fast
================  ==========  ==========  ==========  ==========
1.0 (run 14)      2.066       0.913       2.115       0.890
1.0.1             2.053       0.910       2.013       0.852
1.1.4             2.055       0.911       2.014       0.853
2.0 (run 14)      2.196       0.973       2.215       0.960
2.0.1 (run 18)    2.265       1.011       2.260       0.968
2.0.2             2.272       1.011       2.251       0.964
2.1.1 (run 18)    2.217       0.999       2.226       0.968
2.1.2             2.236       1.009       2.213       0.959
================  ==========  ==========  ==========  ==========

1.0.1's aclk arrives 102 ps earlier than 1.0's at slow and 38 ps at fast,
because the eco stage balanced it against clk with one delay buffer
where 1.0 took two. It stays within 100 ps of clk (-40 and -58 ps). 2.1.2
lies within 50 ps of both 2.0.2 and run 14's 2.0 at both corners, so it
replaces 2.1 in a chip balanced on 2.0.

Every GDS was checked with the kit's antenna deck, counting a diode or a
driver only from the metal that joins it and the metal and gates inside
the SRAMs (``make antenna-gds``). The abstracts' antenna data is written
from each layout as before (section 6.2).

16.2 Figures
------------

The figures of the four layouts are below, from run 19. Power rests on
simulations without cell delays and is an estimate.

====================================  ===============  ===============  ===============  ===============
Figure                                1.0.1            1.1.4            2.0.2            2.1.2
====================================  ===============  ===============  ===============  ===============
setup WNS, func, slow                 +0.096 ns        +0.097 ns        +0.200 ns        +0.062 ns
hold WNS, func and shift, slow        +0.071 ns        +0.072 ns        +0.035 ns        +0.078 ns
hold WNS, func and shift, fast        +0.017 ns        +0.017 ns        +0.023 ns        +0.026 ns
setup WNS, shift, slow                +4.073 ns        +3.023 ns        +2.719 ns        +2.999 ns
static IR drop, VDD / VSS             0.088% / 0.083%  0.088% / 0.082%  0.180% / 0.118%  0.121% / 0.112%
cells                                 39,158           39,226           50,339           48,316
power, workload, typical              50.426 mW        50.482 mW        67.060 mW        48.156 mW
power, shift, typical                 22.239 mW        22.263 mW        27.367 mW        21.976 mW
models against block, optimistic /    3.1 / 1.9 ps     3.1 / 1.9 ps     3.4 / 4.7 ps     3.0 / 3.1 ps
pessimistic, worst port
====================================  ===============  ===============  ===============  ===============

17 Repository
=============

The block's repository holds the parts below. ``make`` builds every
layout and view from it, and the README lists the main targets.

====================  ===========================================================
Folder                Contents
====================  ===========================================================
doc/                  specification, interface, design review, integration notes
rtl/                  SystemVerilog RTL of release 1.0, one module per file
tb/                   self-checking top-level testbench of release 1.0
eco/                  release 1.1: RTL and bench patches, cone comparison and
                      the ECO stage; the mend of 1.1.3, 2.0.1 and 2.1.1; the
                      register file synthesis of 1.1 to 1.1.2, no longer run
jd4/                  releases 2.0 and 2.1: RTL, bench and flow patches of the
                      four-lane block and their design descriptions
model/                bit-exact reference model and case generator
tests/                generated cases, the reset four-state and scan shift
                      benches, the SRAM access bench of 2.1, the event bench,
                      planted faults
constraints/          SDC of the modes func and shift
flow/                 Tcl flow: synthesis, floorplan, grid, placement, routing,
                      views and their timing and power models
scripts/              floorplan, accumulator-loop, reset, scan, insertion,
                      gate-enable and GDS antenna checks, power split and
                      enable duty, read-back of the views, pictures
signoff/              sign-off configurations, locked limits, pending list
runs/                 run table and run records
====================  ===========================================================

.. ============================================================================
.. specification.rst    Batumira-JD joint detector specification
.. ============================================================================

=====================================
Batumira-JD Joint Detector
=====================================

1 Design
========

Batumira-JD is the iterative soft-cancelling joint detector of one
TD-SCDMA carrier. It serves 16 SF16 codes received on 8 antennas and is
delivered as one hard macro on IHP SG13G2, closed at 122.88 MHz (96 times
the chip rate). The chip carries three of these macros, one per carrier.

A timeslot carries 704 symbols, which are 2 data fields of 22 symbol
periods with 16 codes in each period. It lasts 864 chips, which is 82,944
core cycles. For each slot the front end delivers channel taps and
matched-filter (MF) symbols. The band-matrix builder spreads the taps
into code-spread channels and correlates them into three 16x16 blocks:
R0 for the same symbol period, R+1 for the next one and R-1 for the
previous one. A pass then runs over all 704 symbols. The soft-mean mapper
turns each neighbour's a-priori LLR pair into a QPSK mean and variance,
the cancellation lanes remove the neighbours' interference from their MF
values, and the filter unit emits extrinsic LLRs to the turbo decoder.
The decoder returns a-priori LLRs after every pass and the next pass
starts. The builder works on the next slot while the current one
iterates.

The design is one flat level named ``batumira_jd``. Flat timing across a
hierarchy therefore does not apply to it.

2 Number Formats and Arithmetic
===============================

2.1 Formats
-----------

All values are two's complement integers unless marked unsigned. The
formats at the block's boundary and between units are listed below.

================  =====  ========  ===========================================
Quantity          Bits   Signed    Use
================  =====  ========  ===========================================
tap (I, Q)        12     yes       channel tap of one antenna and code
spread chip       12     yes       code-spread channel b, I and Q
correlation       12     yes       R-1, R0, R+1 entries, I and Q
MF symbol         14     yes       matched-filter output y, I and Q
residual          14     yes       accumulator ``acc_re``, ``acc_im``
LLR               6      yes       a-priori and extrinsic LLRs
soft mean         6      yes       mapper output, I and Q
variance          6      no        mapper output, 63 stands for 1.0
power term        14     no        \|R\|\ :sup:`2` times variance
power             16     no        accumulator ``acc_pwr``
noise variance    12     no        register NOISE
reciprocal        12     no        filter quotient
gain              12     no        filter gain
================  =====  ========  ===========================================

2.2 Operators
-------------

Every operation rounds half up and then saturates, exactly as follows.

* ``rnd(x, s)`` is ``floor((x + 2^(s-1)) / 2^s)`` for ``s > 0``, which is an
  arithmetic right shift after adding half an LSB.
* ``sat(x, n)`` clamps ``x`` to ``[-2^(n-1), 2^(n-1) - 1]``.
* ``satu(x, n)`` clamps ``x`` to ``[0, 2^n - 1]``.
* ``conj(R)`` is ``(R.re, sat(-R.im, 12))``.

2.3 Spreading
-------------

Each of the 16 code slots ``k`` has an OVSF index ``c_k`` (0 to 15) and
the cell has one 16-chip scrambling code ``v``. Chip ``q`` (0 to 15) of
code ``k`` is -1 when ``parity(c_k AND q) XOR v[q]`` is 1 and +1 otherwise.
The spread channel of code ``k`` on antenna ``a`` has 23 chips:

``b[a][k][m] = sat(rnd(sum over p of chip_k[m-p] * h[a][k][p], 2), 12)``

for ``m`` = 0 to 22, with the sum over taps ``p`` = 0 to 7 where
``0 <= m-p <= 15``. I and Q are spread alike and the sum is exact.

2.4 Correlation Blocks
----------------------

The product of two spread chips is

``prod(x, y).re = sat(rnd(x.re*y.re + x.im*y.im, 10), 16)``

``prod(x, y).im = sat(rnd(x.re*y.im - x.im*y.re, 10), 16)``

which is ``conj(x) * y``. The builder visits pairs ``(i, j)`` in the order
``i`` = 0 to 15, then ``j`` = 0 to 15. Each sum starts at zero and adds one
product at a time with ``acc = sat(acc + prod, 18)``, antenna by antenna
(``a`` = 0 to 7) and, within an antenna, by rising ``m``. A finished sum
gives ``fin(acc) = sat(rnd(acc, 4), 12)`` for I and Q.

* For ``j >= i``: the R0 sum runs over ``m`` = 0 to 22 of
  ``prod(b[a][i][m], b[a][j][m])``. Then ``R0[i][j] = fin(acc)`` and
  ``R0[j][i] = conj(R0[i][j])``.
* For every pair: the R+1 sum runs over ``m`` = 0 to 6 of
  ``prod(b[a][i][m+16], b[a][j][m])``. Then ``R+1[i][j] = fin(acc)`` and
  ``R-1[j][i] = conj(R+1[i][j])``.

The imaginary part of ``R0[k][k]`` is zero by construction.

2.5 Soft-Mean Mapper
--------------------

An LLR ``L`` (-32 to 31, positive for a positive symbol component) maps to a
mean ``TM[L]`` and a square term ``TQ[L]`` by table. ``TM[-L] = -TM[L]``,
``TM[-32] = -31`` and ``TQ[-L] = TQ[L]`` (``TQ[-32] = 30``). For ``L`` = 0
to 31 the table is:

=====  ==============================================================
Table  Values for L = 0, 1, 2, ... 31
=====  ==============================================================
TM     0 4 8 11 14 17 20 22 24 25 26 27 28 29 29 30 30 30 30 30, then 31
TQ     0 1 2 4 6 9 13 15 18 20 21 23 25 26 26 28 28 28 28 28, then 30
=====  ==============================================================

``TM[L]`` is ``round(31 tanh(L/8))`` and ``TQ[L]`` is ``rnd(TM[L]^2, 5)``.
For an LLR pair ``(L_I, L_Q)`` the mean is ``(TM[L_I], TM[L_Q])`` and the
variance is ``min(63, 64 - TQ[L_I] - TQ[L_Q])``. On the first pass of a
slot every neighbour in the symbol's own data field has mean 0 and
variance 63. A neighbour outside the slot or in the other data field has
mean 0 and variance 0.

2.6 Cancellation
----------------

Symbol ``(n, k)`` is code ``k`` in symbol period ``n`` (0 to 43; periods 0
to 21 form data field 0 and 22 to 43 data field 1). Its 48 neighbour terms
``t`` = 0 to 47 take block ``B = t / 16`` (0 for R-1, 1 for R0, 2 for R+1),
code ``j = t mod 16`` and period ``n' = n + B - 1``. With ``R = R_B[k][j]``
and the neighbour's mean ``u`` and variance ``v``:

``P.re = sat(rnd(R.re*u.re - R.im*u.im, 3), 14)``

``P.im = sat(rnd(R.re*u.im + R.im*u.re, 3), 14)``

``e = satu(rnd(R.re^2 + R.im^2, 8), 14)``

``w = satu(rnd(e * v, 6), 14)``

For the term ``t = 16 + k`` (the symbol itself), ``P`` and ``w`` are zero
and ``rkk = R0[k][k].re`` is kept. The residual and the power then
accumulate in order of ``t``:

``acc(0) = sat(y[n][k] - P(0), 14)`` and ``acc(t) = sat(acc(t-1) - P(t), 14)``

``pwr(0) = satu(w(0), 16)`` and ``pwr(t) = satu(pwr(t-1) + w(t), 16)``

for I and Q of ``acc`` alike.

2.7 Filter
----------

With ``N0`` from register NOISE and ``r = max(rkk, 0)``:

``D = satu(pwr + rnd(N0 * r, 4), 16)``

``q = min(4095, floor(2^20 / max(D, 1)))``

``g = satu(rnd(r * q, 8), 12)``

``LLR_I = sat(rnd(acc.re * g, 16), 6)`` and ``LLR_Q = sat(rnd(acc.im * g, 16), 6)``

These are the extrinsic LLRs of symbol ``(n, k)``.

2.8 Iteration
-------------

A slot runs ``P`` passes (register ITER, 1 to 8). Pass 1 uses mean 0 and
variance 63 for every neighbour in the symbol's own data field. Pass
``p`` > 1 uses the a-priori set that the decoder returned after pass
``p - 1``. The decoder returns one set after every pass, the last one
included, and the set after pass ``P`` is accepted and discarded.

3 Architecture
==============

3.1 Units
---------

The units of the level and their instances are given below. The cell
counts come from a standalone synthesis of each module with the slow
Liberty, and the planned figures are those of the first plan.

=======================  =====================  ==============================================  =======  ========
Module                   Instance               Function                                        Planned  Measured
=======================  =====================  ==============================================  =======  ========
``batumira_jd``          top                    wiring, SRAM port selection, clock gates        300      40
``jd_fe_if``             ``u_fe``               tap and symbol streams into their SRAMs         1,000    325
``jd_band_builder``      ``u_builder``          spread channels, two complex MACs               7,500    10,683
``jd_pass_seq``          ``u_seq``              slots, passes, groups, neighbours, addressing   2,500    2,008
``jd_soft_mapper``       ``u_mapper``           LLR pair to mean and variance                   400      240
``jd_cancel_lane``       ``g_lane[i].u_lane``   product, residual and power accumulators        3,000    3,935
``jd_filter``            ``u_filter``           reciprocal and extrinsic LLRs, a word at once   3,000    4,538
``jd_dec_if``            ``u_dec``              a-priori stream, extrinsic FIFO                 1,200    606
``jd_axi_regs``          ``u_regs``             AXI4-Lite register file (aclk)                  1,400    848
``jd_sram_512x64``       ``u_sram_*``           macro wrapper, output register                  64       67
``jd_sram_512x32``       ``u_sram_llr``         macro wrapper, output register                  32       35
``jd_clock_gate``        per lane, filter,      sg13g2_slgcp_1, test enable from scan_en        1        1
                         builder
``jd_reset_sync``        ``u_rst_core``,        two-flop reset synchronizer                     3        3
                         ``u_rst_axi``
=======================  =====================  ==============================================  =======  ========

3.2 Lanes and Groups
--------------------

The sizing parameter is ``LANES``, built at 2 (section 9 gives the
reason). A group is ``LANES`` codes of one symbol period, so a pass has
44 x 16 / ``LANES`` groups (352 with two lanes) in the order period 0 group
0, period 0 group 1 and so on. Lane ``l`` of group ``g`` serves code
``k = g * LANES + l``. A group takes 48 cycles, one neighbour term per cycle,
and groups follow back to back, so a pass takes 352 x 48 = 16,896 cycles.

The correlation bank holds one 128-bit word for each set of four codes and
term. The word of codes ``4c`` to ``4c + 3`` and term ``t`` is at address
``c * 48 + t``, so a bank uses 192 of its 512 words. It holds one 32-bit field
for each code (12-bit I in bits 11:0, 12-bit Q in bits 23:12, bits 31:24
zero). The fields of codes ``4c`` and ``4c + 1`` sit in the ``a`` macro of the
bank and those of ``4c + 2`` and ``4c + 3`` in the ``b`` macro. With two lanes
a group reads one macro of its bank each cycle, ``a`` for even groups and
``b`` for odd ones, and each lane takes its own field. With four lanes
(section 12) both macros are read as one word. The mean and variance of the term's neighbour are broadcast to every lane
through a register next to each lane.

The lane pipeline is the SRAM output register, the lane's field and
broadcast registers, two stages for the complex product (four 12x6
multiplies, then the sums with rounding and saturation), and three stages
for the power term (two squares, their sum, the product with the variance).
The product path is delayed to meet the power path at the accumulators.
Each accumulator closes its adder, overflow detect, saturation and load
multiplexer in one cycle, since the model saturates after every term. Stalls
act only at group boundaries, so the accumulator loops carry no stall
multiplexer.

On the term whose neighbour is the lane's own code in R0, the sequencer
marks the lane, the product and power registers are cleared ahead of the
accumulators, and the field's I part is kept as ``rkk`` and passed to the
filter with the accumulators.

3.3 Filter and Output
---------------------

An extrinsic word carries the LLR pairs of codes ``2i`` and ``2i + 1`` of one
period, so a group of two lanes gives one word (four lanes would give two).
The filter captures the lane results when they are ready and takes the
words of a group one after the other. For each symbol a restoring divider forms the 12 quotient bits two
at a time (6 cycles), and the gain ``r * q`` is built from the quotient
digits as they come out, so no gain multiplier is needed. One noise
multiplier serves both symbols of a word, the divider of the odd symbol runs
one cycle behind that of the even one, and one LLR multiplier takes the four
components in turn. The noise value is captured by the filter when the
lane results arrive, the noise product and the LLR product are spread over
two and three stages, and each quotient step subtracts in two halves. The
two symbols of a word therefore finish together.
Words enter an output FIFO that is three groups deep (3 words with two
lanes), counting the output register. A group is issued only when it holds credits for all of its
words. The credits are taken at issue and returned as words leave the FIFO,
so the FIFO never overflows and, with dec_ext_ready high, never slows the
48-cycle rate.

3.4 Slot Flow
-------------

The tap SRAM holds one slot and is filled by the front end while the
builder is idle. The MF and correlation banks alternate by slot: bank 0
holds the MF symbols, correlation blocks and configuration of one slot and
bank 1 those of the next. A slot is complete when both its streams have
ended. A complete slot whose streams both ended correctly is built into the
bank that its symbols were written to, and a slot with a stream error is
dropped without building. The builder starts a slot only when that bank's
earlier slot has finished all its passes.

The passes of a slot start once it is built and the earlier slot has
finished. Pass 1 starts as soon as possible. Pass ``p`` > 1 issues its first
group on the cycle of the last a-priori transfer, because the first 16
terms of period 0 lie outside the slot and read no LLR. A slot finishes when
its final a-priori set has been accepted and discarded.

3.5 Latency
-----------

The latency from the transfer of the last a-priori word of a set to the
first extrinsic transfer of the next pass is at most 80 cycles with
dec_ext_ready high. The bound holds after a set of 352 transfers. After an
a-priori error, the next slot's first pass waits until every word of the
earlier slot has left the output FIFO. Its first extrinsic transfer then
comes up to 105 cycles (two lanes) or 122 cycles (four lanes) after the
set's last transfer, with that slot built. The budget table below follows
the RTL's stages. The bench measures the figure ``apr_to_ext_cycles`` on
every pass.

===================================================  ======
Step                                                 Cycles
===================================================  ======
issue of group 0 and its 48 terms                    48
SRAM read and output register                        2
field and broadcast registers                        1
product (2 stages) aligned to the power term         3
accumulate                                           1
filter: noise product (2), denominator and load,     18
6 quotient cycles, gain, LLR product (3)
FIFO write and output register                       2
total                                                75
===================================================  ======

The builder writes a slot's three blocks within 41,472 cycles (half a slot)
of the slot's last tap when its bank is free.

3.6 Configuration
-----------------

Configuration is staged in the aclk domain. Software writes the staging
registers and sets CTRL.COMMIT. When the builder starts a slot it loads the
shadow set of that slot's bank: with COMMIT set it copies the staging set,
which also becomes the most recent set, and clears COMMIT; with COMMIT clear
it copies the most recent set. A slot is therefore built and iterated under
one configuration, and a committed set applies to every later slot until
the next commit.

4 Memories
==========

All macros are RM_IHPSG13_1P single-port SRAMs: 784.48 x 191.34 um for
512x64 and 416.64 x 191.34 um for 512x32. Each sits behind a wrapper whose
read data goes straight into a register. The slow-corner Liberty gives
6.42 to 6.73 ns from A_CLK to A_DOUT against the 8.138 ns period, so this
path binds. A_DLY is tied to 1 and the BIST pins are tied off.

The instances and their contents are:

================  =======  ==========================================  ===========  ==========
Instance          Macro    Contents                                    Written by   Read by
================  =======  ==========================================  ===========  ==========
``u_sram_tap``    512x64   taps of one slot, one transfer a word       front end    builder
``u_sram_mf0``    512x64   MF symbols of bank 0, two a word            front end    sequencer
``u_sram_mf1``    512x64   MF symbols of bank 1                        front end    sequencer
``u_sram_c0a``    512x64   correlation bank 0, codes 4c, 4c + 1        builder      lanes
``u_sram_c0b``    512x64   correlation bank 0, codes 4c + 2, 4c + 3    builder      lanes
``u_sram_c1a``    512x64   correlation bank 1, codes 4c, 4c + 1        builder      lanes
``u_sram_c1b``    512x64   correlation bank 1, codes 4c + 2, 4c + 3    builder      lanes
``u_sram_llr``    512x32   a-priori LLRs of one slot, one word each    decoder      mapper
================  =======  ==========================================  ===========  ==========

The tap word at address ``(a * 16 + k) * 4 + r`` holds taps ``2r`` and
``2r + 1`` of antenna ``a`` and code ``k`` as the transfer carries them. The MF
word at address ``n * 8 + k / 2`` holds symbol ``(n, k)`` for even ``k`` in bits
27:0 and odd ``k`` in bits 59:32. The LLR word at address ``n * 8 + i`` holds
the a-priori word of period ``n`` and codes ``2i`` and ``2i + 1``.

5 Clocks and Resets
===================

The block has two clocks from one source. Both are created on their ports
with aligned waveforms, and every path between them is timed as a
synchronous path with no exception.

=========  ======  ==========  =============  ===========================================
Clock      Port    Period      Frequency      Use
=========  ======  ==========  =============  ===========================================
``clk``    clk     8.138 ns    122.88 MHz     core and every data port but AXI4-Lite
``aclk``   aclk    16.276 ns   61.44 MHz      AXI4-Lite register file and irq
=========  ======  ==========  =============  ===========================================

aclk rises with every second rising edge of clk. The aclk tree is balanced
to the mean insertion delay of the clk tree within 100 ps, because every
crossing is timed in one clk period. The tree step balances the two within
50 ps on its estimate, and the eco stage sets the rest on the extracted
block at the slow corner, one buffer of about 0.13 ns for each 0.13 ns of
offset once it is over 30 ps. A signal from clk to aclk is a level
or a toggle that stays for at least two clk cycles. A signal from aclk to
clk is a level. The staging set and COMMIT are levels that are stable
whenever the core samples them, because a staging write is refused while
COMMIT is set.

Each reset is synchronized into its own domain for assertion and release
(interface section 5), and every register is reset synchronously from the
result. The clock gates are held open during reset so that the gated
registers see the reset.

The macros clock 0.5 ns ahead of the mean of their own registers (those
that capture A_DOUT and those that drive the other pins directly), because
the A_DIN hold time is up to 1.05 ns at the slow corner and the read path
gains the same amount. Each read register stands in front of its A_DOUT
pin, outside the halo. Each macro's clock pin is driven by a branch of its
own from a root buffer at the clk port, which runs up the gap between the
correlation columns and then along the macro's pin edge with a repeater
every 400 um. Delay buffers ahead of the last repeater then bring the lead
to within 0.08 ns of 0.5 ns at the slow corner. The branches keep long wires off the
register tree. After the trees are built, a clock net with more than 8
loads has its loads split among new buffers, and so has a trunk net whose
registers lie more than 250 um from its driver.

6 Modes, Test and Constraints
=============================

The modes are ``func`` (functional) and ``shift`` (scan shift with both
clocks at 25 MHz in phase). Scan is full scan with clock gating
throughout: every flip-flop is a scan flip-flop and every clock gate is an
sg13g2_slgcp_1 whose test enable is scan_en. Eight chains run from
scan_in[7:0] to scan_out[7:0], each within one clock domain and no longer
than 1,000 flip-flops, stitched by placement. With test_mode high the reset
synchronizers are bypassed so that the resets are controlled from their
ports.

The constraints are constraints/func.sdc and constraints/shift.sdc. The
interface budgets count from the mean clock arrival at the registers, with
a minimum delay of 0. Every input is driven by sg13g2_buf_4 and every
output drives 20 fF.

==============  ================  ======  ==========================
Interface       Ports             Clock   Input and output delay
==============  ================  ======  ==========================
Front end       fe_*              clk     3.7 ns
Decoder         dec_*             clk     2.9 ns
AXI4-Lite       s_axi_*, irq      aclk    8.1 ns of 16.276 ns
==============  ================  ======  ==========================

Setup uncertainty is 250 ps and hold uncertainty 50 ps in both modes,
with 5% derates early and late on cells and nets. Setup is signed off at
slow_1p08V_125C and hold at slow_1p08V_125C and fast_1p32V_m40C.

7 Floorplan
===========

7.1 Outline
-----------

The outline is an L. Its bounding box is 1.4:1, and the notch for the
turbo decoder is 40% of the width by 45% of the height at the upper right,
so the L covers 82% of its bounding box. Utilization is standard-cell plus
macro area over the core area of the L. It is 53% at the floorplan with
the synthesized, scan-replaced netlist, before tree and repair. Nothing of
the block (cell, wire, pin or fill) lies in the notch.

The outline follows from the cell area ``A_cell`` and the macro area
``A_macro`` (1.130 mm\ :sup:`2`):

``A_L = (A_cell + A_macro) / 0.53``, ``H = sqrt(A_L / (0.82 x 1.4))``,
``W = 1.4 H``

The RTL was frozen at commit b2a930b. Its scan-replaced netlist holds
491,900 um\ :sup:`2` of cells, and the outline was frozen from that
figure. It stays for later netlists.

=====================================  ======================
Figure                                 Value
=====================================  ======================
die bounding box                       2,298.24 x 1,640.52 um
core bounding box                      2,288.64 x 1,632.96 um
core area of the L                     3,059,715 um2
notch of the die                       919.20 x 737.10 um
utilization over the L                 53.02%
channels for the MF and front end      150.4 um
=====================================  ======================

The channels between the MF SRAMs and their neighbours come out at 150 um
rather than the first plan's 200 um, because the outline shrank with
two lanes.

7.2 Macros and Pins
-------------------

The macros face their pins (all on one long edge) toward the logic that
they serve, stand in rows of R0 or MX only and keep halos of at least
40 um. The left column runs the full height of the L. The tap SRAM and the
LLR SRAM sit in the top row, the LLR SRAM against the a-priori pins on the
notch's vertical inner edge. The two MF SRAMs stack below the tap SRAM
with channels of about 200 um for the front-end and MF read logic. The
correlation banks form two rows (macros ``a`` at the bottom, ``b`` above)
with the lane field of about 250 um between them, so both halves of either
bank face the lanes. The c0 and c1 columns keep a gap of 150 um for the
vertical routes between the upper leg and the lane field. It leaves 70 um
of rows between the two halos, where the clock, reset and scan pins below
the gap have their buffers. The
builder, the sequencer, the filter and the output FIFO sit under the notch,
east of the c1 bank, next to the extrinsic pins on the notch's horizontal
inner edge.

The ports are placed by interface:

================================  ==============================================
Ports                             Edge
================================  ==============================================
fe_*                              left
dec_apr_*                         notch, vertical inner edge
dec_ext_*                         notch, horizontal inner edge
s_axi_*, irq, scan, clocks,       bottom
resets
================================  ==============================================

8 Power Grid
============

Signals use Metal1 to Metal5. The grid uses Metal1 rails, Metal5
horizontal straps across the core and over the macros (where they cross
the SRAMs' Metal4 VDD!, VDDARRAY! and VSS! pins) and TopMetal1 vertical
straps, which are the block's supply pins. TopMetal2 is left to the chip.
The straps are 2.0 um Metal5 at a 37.8 um pitch and 6.0 um TopMetal1 at a
75.6 um pitch. Static drop is at most 3% per rail, fed at the crossings of
the block's TopMetal1 pins with the chip's TopMetal2 straps. The grid is
designed for 2%, so that the chip's own grid keeps a share of the supply
budget.

9 Sizing
========

The first synthesis at ``LANES`` = 4 gave 38,538 logic cells, and its
placement 49,455 placed cells against the planned 32,000. The builder
(13,599 cells against 7,500) and the filter (8,597 against 3,000) were
the largest misses. Both were restructured without a change of function
(tap words loaded straight into the working registers and Booth rows in
the builder, a shared noise multiplier, quotient digits that build the gain
and one LLR multiplier in the filter). A lane costs about 4,300 placed
cells, so ``LANES`` = 2 comes nearest the planned 32,000 placed cells, and
the block is built with two lanes. ``LANES`` = 3 is not offered, because a
group of three codes would split an extrinsic word between two groups.

The sizes measured at ``LANES`` = 2 are given below, from the placement
run 04 of the run table (commit 233fd98).

===================================================  ============
Figure                                               Value
===================================================  ============
synthesized logic cells (without the 8 macros)       27,164
placed cells (tie cells included)                    36,295
tie cells among them                                 5,348
standard-cell area after scan replacement            492,301 um2
standard-cell area after placement                   564,062 um2
macro area                                           1,130,437 um2
===================================================  ============

The planned size is corrected to about 36,300 placed cells. Every flip-flop
of the kit has a reset pin, and a flip-flop whose reset is synchronous has
that pin tied high by a tie cell of its own, so about one placed cell in
seven is a tie cell.

With two lanes a pass takes 16,896 cycles, so four passes take 67,584 of
a slot's 82,944 cycles before the decoder's own time between passes is
counted. The ITER register allows up to eight passes, and a slot that runs
more than the slot time allows delays the slots after it. The per-group rate of 48 cycles and the
latency of section 3.5 are unchanged. The four-lane derivative of section
12 serves eight passes in a slot.


10 Verification
===============

The reference model (model/jd_model.py) implements section 2 and writes the
cases in tests/cases. The self-checking testbench drives the ports as the
interface describes and checks every extrinsic word bit-exact against the
case's expected words, every dec_ext_last and the AXI4-Lite protocol. Its
runs are listed below.

===============  ==================================================================
Run              Content
===============  ==================================================================
workload         four slots back to back under three configurations, ready high,
                 prints ``FIGURE cycles_per_group`` and ``FIGURE apr_to_ext_cycles``
stalls           dec_ext_ready low at every offset of a group, gaps on the inputs
commit           commits during a build and during a pass, refused staging writes
errors_stream    early and late last on the tap and symbol streams
errors_apr       early and late last on the a-priori stream, final set included
reset_core       rst_n alone in mid-traffic, pending commit, event after the reset
reset_axi        aresetn alone during commits and slot starts
reset_sweep      each reset at 12 successive clk offsets of a commit and an error
reset_min        minimum-length resets alone and together from random state
axi              register map, strobes, errors, same-cycle read and write
p8               eight passes of one slot, then the single pass of case rnd, in which
                 most LLR products lie one or two LSBs below their rounding point
taken            releases 1.1 and 2.0: STATUS.TAKEN and irq, section 11.4
===============  ==================================================================

The project's own checks cover what the sign-off command does not judge.

===============================  =====================================================
Check                            Content
===============================  =====================================================
``make check-floorplan``         utilization over the L, notch, pin edges, macro
                                 orientation and halos, layers, scan chains, density
``make check-floorplan-final``   the same on the final database, with every cell out
                                 of the halos and the macros where the floorplan put
                                 them
``make check-loops``             each accumulator's feedback passes no other register
``make loop-slack``              worst setup slack on the accumulator loops
``make reset-xcheck``            no control output unknown after reset, four-state
``make scan-shift``              a pattern shifted through every chain of the netlist,
                                 and with SCAN_SRAM=1 the A_MEN pin of every SRAM
                                 macro low in every shift cycle
``make clock-balance``           aclk's mean insertion within 100 ps of clk's, at the
                                 slow and fast corners on the sign-off parasitics,
                                 and with BALANCE_REFERENCE the mean insertion of
                                 clk and of aclk within 50 ps of the reference
                                 build's at both corners
``make power-sources``           the IR-drop feed points match the grid
``make antenna-gds``             the kit's antenna deck on the final GDS, with a
                                 diode or driver counted only from the metal that
                                 joins it (section 15.4)
``make read-views``              the hand-off views read back as the chip reads them
===============================  =====================================================

Each check has a target that runs it on a damaged input and expects it to
fail. The same checks run on the four-lane derivative as ``make
jd4-TARGET`` (section 12.3) and on release 2.1 as ``make jd4lp-TARGET``
(section 13.6). The design is one flat level, so flat timing across a hierarchy does
not apply.

The sign-off mutants check passes its bars in run 07 (commit 488186c)
with 93.3% of all mutants and 85% in control logic (default seed) and
leaves five survivors. No test of
the ports can see them, for the reasons below. A carry bit of the filter's
LLR product, which shows only when the product sits at its rounding point,
is caught by case rnd. The bench covers 99.7% of the RTL's lines and 98.3%
of its branches.

=========================================  ==================================================================
Survivor                                   Reason it survives
=========================================  ==================================================================
u_sram_llr A_REN held high                 adds a write-through read to a-priori writes, whose read data
                                           no pass uses, because a pass never reads while the set arrives
u_seq.filter_drain past zero               keeps the filter's clock gate open longer, which only costs power
u_seq.bank_state, bank 1 not freed         nothing decodes the free and running states apart, and every way
                                           out of them is the same
u_seq.commit_guard never set               matters only if a second slot start met a commit within the 2 to
                                           3 cycle acknowledge, while a build lasts 32,700 cycles
g_lane[1] valid_pipe without reset         the 4-cycle minimum reset flushes the 3-stage pipe, and the first
                                           term of a group reloads the accumulators
=========================================  ==================================================================

11 Release 1.1
==============

11.1 Function
-------------

Release 1.1 adds an interrupt for the taken commit, so that software no
longer polls CTRL.COMMIT before it writes the next staging set. STATUS
bit 3 (TAKEN) is set by the core's acknowledge that clears COMMIT, IRQ_EN
bit 3 enables it, irq covers STATUS bits 3:0, and VERSION reads
0x00010100. The interface gives the register rows, the cases where
requests meet and what each reset does, each row marked with the release
that it applies to. Only the register file changes. No port, clock,
memory or other unit changes, and the register file keeps its own aclk
branch with no clock gate, so the new flip-flops are clocked in every
aclk cycle and TAKEN is set with the bus idle.

11.2 Form of the Change
-----------------------

Release 1.1 is an ECO on the routed 1.0 block. The 1.0 RTL, testbench,
constraints and flow stay as they are, and make rebuilds and signs off
the 1.0 database from them. The RTL and bench changes are patches in
eco/ that make applies to a copy, and from release 1.1.3 the copy also
carries the mend of section 14. The ECO stage then works on the 1.0
database as follows.

1. The patched copy is synthesized as 1.0 was. This netlist is the
   reference for equivalence and the source of the new logic. Its
   registers keep the names of the 1.0 synthesis, because the flow is
   the same, so only the changed cones differ.
2. eco/cones.py simulates this netlist and the 1.0 synthesized netlist
   with the same 4,096 random values on every register output and port
   of the same name. A net of the new logic whose values
   equal those of a 1.0 net, and are not constant, is taken as that net.
   A register whose data input changes its values, a new register and an
   output whose values change are the changed roots, and their fan-in
   cones are copied up to the matched nets. Equivalence at sign-off
   proves the result.
3. eco/edit.tcl locks every 1.0 cell, adds the copied cells, and
   connects each changed root to its new cone ahead of any buffer that
   repair put in front of it. The new registers are scan flip-flops.
   Those of one unit take the leaf clock net, the scan enable and the
   place in the chain of that unit's flip-flop nearest to their logic
   whose clock net has room for them under the fanout limit of 8. The
   register file's join the aclk chain on its own clock branch, and the
   sequencer's a clk chain on the sequencer's branch, so each chain keeps
   one clock. A 1.0 net that the new loads take past a fanout of 8 gets a
   buffer for the new loads and the nearest 1.0 loads.
4. The new cells are legalized into free sites with every 1.0 cell
   locked. Only new and touched nets lose their wires and are routed
   again by incremental global and detailed routing.
5. Every 1.0 net is set dont_touch, and the eco stage's one-corner rounds
   (slow, fast, slow) extract and repair the block as for 1.0. They can
   buffer and size only on the nets of the ECO and legalize only new
   cells.

11.3 Targets
------------

The ECO's own targets are goals of its sign-off configuration and derive
from the change. Release 1.1 alone bounded the cells added at 60 and the
nets rerouted at 160, from 29 cells of new logic and 77 edited nets (run
10). From release 1.1.3 the ECO also carries the mend of section 14, and
its bounds derive from both changes as follows.

=================  ========  ====================================================================
Figure             Bound     Derivation
=================  ========  ====================================================================
cells_added        at most   55 cells of new logic (49 gates and 6 flip-flops), a tie cell for
                   90        each flip-flop's reset pin, up to one fanout buffer for each of the
                             new logic's 1.0 sources with a full net, and the repair rounds'
                             buffers, which 1.0's own rounds kept to a few tens
cells_moved        0         every 1.0 cell is locked through the ECO
cells_removed      0         no 1.0 cell is removed, so the gates that only fed the replaced
                             logic stay in place with no load
nets_rerouted      at most   the new and touched nets (136 in the edit of run 18) and as many
                   280       again of neighbours that the detailed router rips up
=================  ========  ====================================================================

11.4 Verification
-----------------

The bench of release 1.1 is the 1.0 bench with the patch of eco/, and it
runs on the patched copy, its synthesis and the ECO database's netlist.
Its twelfth run, taken, covers the following:

- TAKEN and irq after each commit is taken, with the taps last, the
  symbols last, a slot's symbols early behind a busy builder and its taps
  early behind a bank in use (taps cannot arrive while the builder reads
  the tap SRAM, since fe_tap_ready is low then);
- irq within 8 aclk cycles of the last transfer with no AXI access at all
  (3 measured), and every read of CTRL and STATUS on either side of the
  edge that sets TAKEN;
- a staging write from the handler, answered OKAY and applied;
- the clear by a write of 1 to bit 3, writes that leave it set, and a
  clear swept around the event, in whose cycle the set wins;
- IRQ_EN's reset value, bit 3 written and read back, and no irq with bit 3
  clear while TAKEN is set;
- no TAKEN from rst_n in mid-slot with COMMIT set, from aresetn alone
  clearing a set COMMIT, or from aresetn at 12 clk offsets around the
  acknowledge;
- an access in the first aclk cycle after rst_n alone and after aresetn
  alone, and VERSION.

The 1.0 runs check TAKEN where their commits set it and VERSION as
0x00010100. The twelve runs take 5.0 s. Against the 1.0 RTL the taken run
fails with 10 errors, the first being VERSION. Mutants and coverage run on
the patched copy: 93.3% of all mutants and 85% in control logic, 99.68%
of lines and 98.32% of branches. The survivors are the four of section 10
other than the filter drain mutant, and one in the
register file: axi_in_reset held at 0 in the register file changes
nothing at the ports, because the core takes a commit only while it sees
COMMIT set, and aresetn clears COMMIT in the same cycle that it sets
axi_in_reset. It was probed with stream errors and acknowledges swept
across short and long aresetn pulses and 30 seeds of reset_min.

A planted wiring slip in eco/edit.tcl, which has irq take IRQ_EN[2] in
place of IRQ_EN[3], is a fault of the sign-off configuration and must
fail equivalence.

12 Release 2.0: Four-Lane Derivative
====================================

12.1 Function
-------------

The derivative ``batumira_jd4`` is the detector of release 1.1 built with
``LANES`` = 4, as a hard macro of its own. Its ports, registers, clocks,
resets, modes and number formats are those of release 1.1, and VERSION
reads 0x00020000, so that software can tell the two blocks apart. Four
lanes halve the time that a pass holds the lanes, so that a slot can
iterate eight times (section 12.2). The changes that four lanes bring are
listed below.

=========================  ===========================================  ===========================================
Item                       Release 1.0 and 1.1 (two lanes)              Derivative (four lanes)
=========================  ===========================================  ===========================================
group                      codes ``2g`` and ``2g + 1`` of one period    codes ``4g`` to ``4g + 3`` of one period
groups in a pass           352                                          176
correlation read           one macro of the bank a cycle, ``a`` for     both macros of the bank every cycle, as one
                           even groups and ``b`` for odd ones           128-bit word
lane field                 lane ``l`` takes field ``l`` of the macro    lane ``l`` takes field ``l`` of the word,
                           read, through a 2:1 field multiplexer        lanes 0 and 1 from ``a``, 2 and 3 from ``b``
extrinsic words a group    1                                            2, the second 17 cycles after the first
output FIFO and credits    3 words                                      6 words (three groups)
VERSION                    0x00010000 and 0x00010100                    0x00020000
=========================  ===========================================  ===========================================

Release 1.0 already reads both correlation macros, one a cycle, so both
read paths are timed in 1.0 and the derivative adds none. Reading both
macros in every cycle of a pass changes the power, and the 2:1 field
multiplexer of the two-lane build is not present. The filter takes the
two words of a group one after the other (section 3.3): the first word
leaves 75 cycles after its group issues, as in section 3.5, and the
second 17 cycles later. The rate of 48 cycles a group and the latency of
at most 80 cycles are unchanged.

12.2 Pass and Slot Budget
-------------------------

A pass holds the lanes for 176 x 48 = 8,448 cycles. The bench measures
this as ``cycles_per_pass``: the spacing from the first extrinsic word of
a pass's first group to the first word of its last group, plus the last
group's 48 cycles, over every pass of the workload run. The largest is
the figure, bounded at 8,448.

A slot's passes follow each other through the decoder. Counted from the
issue of its first group, a pass's last extrinsic transfer comes at cycle
175 x 48 + 75 + 17 = 8,492 with dec_ext_ready high. The decoder then
answers with the next a-priori set, and the next pass issues its first
group in the cycle of that set's last transfer. The interval ``D`` from a
pass's last extrinsic transfer to the last a-priori transfer of the next
set therefore sets the pass period at 8,492 + ``D``. The slot ends with its
final set (section 3.4), and the next slot's first pass issues 3 cycles
after the final set's last transfer when that slot is built. A slot of
eight passes thus takes

``8 x (8,492 + D) + 3`` cycles,

which fits the slot of 82,944 cycles for ``D`` of at most 1,875 cycles.
The 352 transfers of a set take 352 of them, so the decoder's own time
between the last extrinsic LLR of a pass and the first a-priori LLR that
it returns is at most 1,523 cycles. A decoder that needs more delays the
slots that follow, as any ITER above the budget does.

The bench checks the budget in its p8 run. Its decoder model returns each
set so that the last transfer comes exactly 1,875 cycles after the pass's
last extrinsic transfer, and the final set likewise. The figure
``slot_cycles_iter8`` is the count from the first extrinsic transfer of
the slot's first pass to the first extrinsic transfer of the next slot's
first pass, and the run fails if it exceeds 82,944. The RTL gives 82,939.

12.3 Sources
------------

The derivative's RTL is the 1.0 RTL with release 1.1's register file patch
and the patch jd4/batumira_jd4.patch, which renames the top to
``batumira_jd4``, sets ``LANES`` to 4 and sets VERSION. Instance names are
those of 1.0, so the flow's queries, the loop check and the scan rules
find them. Any further RTL change must come from a failing test or a
report and goes into the same patch with its reason. The bench is the
release 1.1 bench with jd4/batumira_jd4_tb.patch, and the flow and the
project's own checks are those of 1.0 with jd4/flow.patch, which names the
level and gives the derivative its outline and lane field. make copies the
project into build/batumira_jd4/src, applies the patches there and runs
its Makefile in that copy, so every 1.0 file stays as it is. The cases in
tests/cases serve both blocks, since a symbol's result does not depend on
its lane.

12.4 Size
---------

The derivative was planned at about 47,000 placed cells. The trial of run
12 (commit c8390ea) counted the cells of each module in the synthesized
netlist and after placement, with scripts/module_cells.py, and set them
beside the same counts of the two-lane block at the same stages (the
release 1.0 build of run 11). A cell without a module in its name is
counted with the named register, latch, clock gate or tie cell nearest
downstream of it.

=======================  ==========  ==========  ==========  ==========
Module                   Synthesis   Synthesis   Placement   Placement
                         2 lanes     4 lanes     2 lanes     4 lanes
=======================  ==========  ==========  ==========  ==========
lanes (all)              8,324       16,628      9,759       19,439
lane clock gates         5           9           8           12
``u_builder``            10,469      10,452      12,889      12,847
``u_filter``             4,436       4,914       5,435       6,102
``u_seq``                777         775         1,073       1,083
``u_dec``                211         410         300         606
``u_regs``               247         254         391         399
``u_fe``                 166         166         233         230
top level                2,382       2,455       3,998       4,131
SRAM wrapper tie cells   0           0           1,408       1,408
others                   134         131         638         640
total                    27,151      36,194      36,132      46,897
=======================  ==========  ==========  ==========  ==========

A lane costs 4,157 synthesized and 4,840 placed cells, against the plan's
4,300. The filter's capture of four lanes and its second word add 667
placed cells, and the output FIFO's three extra words 306. The derivative places at 46,897 cells, so
the planned 47,000 stands and the 51,000 of the plan's worst case does not
arise. Its scan-replaced cell area is 632,411 um\ :sup:`2`, against the
plan's 0.62 mm\ :sup:`2`.

12.5 Outline and Floorplan
--------------------------

The outline follows section 7.1 from the derivative's own scan-replaced
cell area, with the rules of the two-lane block: bounding box 1.4:1, notch
of 40% by 45% at the upper right, 53% utilization over the L at the
floorplan.

=====================================  ======================
Figure                                 Value
=====================================  ======================
die bounding box                       2,395.20 x 1,712.34 um
core bounding box                      2,385.60 x 1,704.78 um
core area of the L                     3,328,129 um2
notch of the die                       958.08 x 771.12 um
utilization over the L                 52.97%
lane field height                      322.7 um
channels for the MF and front end      150.4 um
=====================================  ======================

The macros keep the arrangement of section 7.2, computed from the LEF
sizes and the outline. The MF and front-end channels keep the two-lane
block's 150 um, so all the height that the outline gains goes to the lane
field between the correlation rows, which grows from 250 to 322.7 um.
Each cycle 64 bits go from each ``a`` macro to lanes 0 and 1 and 64 bits
from each ``b`` macro to lanes 2 and 3, through the bank multiplexer, and
the 18-bit mean and variance reach the broadcast registers inside each
lane. All four lanes are placed in the lane field, and the region east of
the c1 bank keeps the builder, sequencer, filter, decoder interface and
register file. The lanes' results go to the filter under the notch. Pin
edges and the order of the pins within each interface are those of the
two-lane block. The scan chains are seven clk chains of 668 or 669
flip-flops and one aclk chain of 200.

12.6 Verification
-----------------

The bench of the derivative is the release 1.1 bench with
jd4/batumira_jd4_tb.patch, and it checks VERSION as 0x00020000. Every
extrinsic word is compared bit-exact in all twelve runs, and every pass
must end after 176 groups of two words. With dec_ext_ready high the
second word of a group must come exactly 17 cycles after the first, and
under back-pressure no later than that once ready has stayed high since
the first word. The workload run prints ``cycles_per_pass``. In the p8 run
the decoder returns every set, the final one included, 1,875 cycles after
the last extrinsic transfer of the pass, and the run prints
``slot_cycles_iter8`` and fails above 82,944. In the taken run the final
set of wl0 is held until the taps of wl3 are in, because four lanes would
otherwise finish wl0 before the builder frees the tap SRAM, and the case
of early taps behind a bank in use would not arise.

The figures on the derivative's RTL are below (commit e2144cb).

=====================  ==========  ==========
Figure                 Bound       Measured
=====================  ==========  ==========
cycles_per_group       48          48
apr_to_ext_cycles      80          75
cycles_per_pass        8,448       8,448
slot_cycles_iter8      82,944      82,939
=====================  ==========  ==========

In p8 the last extrinsic word of every pass comes 8,417 cycles after its
first, passes start 10,367 cycles apart, and rnd's first word comes 78
cycles after the final set of p8, as section 12.2 derives. Each new check
was seen to fail on a bad setting of the bench's own limits, which only
plusargs outside the sign-off runs set: ``+apr_interval=1876`` gives a
slot of 82,947 cycles, ``+pass_groups=175`` and ``+word_cycles=16`` fail
the group checks, and ``+latency_limit=77`` fails the start of rnd.

Coverage reaches 99.68% of lines and 98.50% of branches, and 27 of 30
mutants and 17 of 20 in control logic are caught. Four survivors are
those of section 10 (all but lane 1's valid pipe), and two are new.

=========================================  ==================================================================
Survivor                                   Reason it survives
=========================================  ==================================================================
u_sram_llr A_REN held high                 as in section 10
u_seq.filter_drain past zero               as in section 10
u_seq.bank_state, bank 1 not freed         as in section 10
u_seq.commit_guard never set               as in section 10
g_lane[2] mf_hold_im load inverted         the register takes the lane's MF input in every cycle but the
                                           group's first term, and the held value is used four cycles after
                                           that term. The sequencer changes the MF input once a group, for
                                           the next group, from a fetch that it starts at term 2 of its own
                                           count, which reaches the lane after that use (read from the RTL).
                                           Stalls act only between groups. The stalls and reset_min runs
                                           with seeds 1 to 8 did not catch it, and no better test has been
                                           found.
g_lane[0] sum_im bit 0 inverted            the sum is rounded by 3 bits, and bit 0 never changes the rounded
                                           value. One sign-off run proved it equivalent and the run above
                                           left the proof undecided, so it counts as a survivor.
=========================================  ==================================================================

12.7 Freeze
-----------

The derivative's sources are frozen at commit aab2cee, after its first
full pass (run 13). Its RTL patch is the one of commit c8390ea, and no RTL
change was needed for placement or the first pass. The outline is frozen
from that netlist's 632,410.9 um\ :sup:`2` of scan-replaced cells, which
flow.patch holds as the figure of section 7.1, so later netlists keep the
die below. The derivative's locked limits hold the bounding box as a goal
on die_area_um2 (4,101,396.8 um\ :sup:`2`), and the slot budget as a goal
on bench_slot_cycles_iter8 (at most 82,944 cycles). A later change to the
derivative's patches needs a reason from a report, a review or a failing
test.

=====================================  ======================
Figure                                 Value
=====================================  ======================
die bounding box                       2,395.20 x 1,712.34 um
notch of the die                       958.08 x 771.12 um
core area of the L                     3,328,129 um2
utilization over the L at floorplan    52.97%
=====================================  ======================

12.8 First Full Pass
--------------------

The first full pass of the derivative (run 13) was signed off with
SIGNOFF PASS and nothing pending, and every own check passed on its
layout. Its figures are below.

=====================================  ======================
Figure                                 Value
=====================================  ======================
setup slack, slow corner               +0.219 ns
hold slack, worst corner and mode      +0.028 ns
cells in the final netlist             49,156
cell area                              786,103 um2
utilization over the L, no fill        57.59%
workload power, typical corner         66.16 mW
static IR drop, worst rail             0.171%
accumulator loop slack, slow corner    +1.192 ns
=====================================  ======================

The workload power rises from the two-lane block's 50.43 mW because the
lanes double and both correlation macros are read in every cycle of a
pass.

12.9 Release
------------

Release 2.0 is commit 8be7fa8. Run 14 built it with 1.0 and 1.1 from a
clean checkout and signed all three off with SIGNOFF PASS, and the
sign-off command's release run passed on each. Its hand-off views are
those of section 6 of the integration notes under the cell name
batumira_jd4, and the read-back held the models within 10 ps of the
block at every port, in both modes, at both corners and at all three
read-back points. The block's figures in that run equal those of run 13.

13 Release 2.1: Power Recovery
==============================

13.1 Function and Targets
-------------------------

Release 2.1 is the four-lane block of section 12 with its workload power
reduced, and it replaces the 2.0 macro in the chip with no change to the
chip. Its sign-off name is ``batumira_jd4-lp`` and its top module is still
``batumira_jd4``. Ports, pin shapes, pin order and outline are those of
the 2.0 layout, and the function, the cycle figures of section 12.6 and
every locked limit of ``batumira_jd4`` are unchanged. VERSION reads
0x00020000 as in 2.0, because the function is the same and the locked
bench checks that value. Software cannot tell the two releases apart,
and the hand-off views identify them (integration notes, section 14).

The targets of the release are listed below against the figures of the
2.0 layout in run 14.

====================================  ===========================  ===========================
Figure                                Release 2.1                  Release 2.0 (run 14)
====================================  ===========================  ===========================
workload power, typical corner        at most 56.2 mW              66.16 mW
scan shift power, 25 MHz, typical     at most 27.106 mW            27.106 mW
SRAMs enabled while scan_en is high   none                         all eight
mean insertion of clk, slow / fast    within 50 ps of 2.0's        2.196 / 0.973 ns
mean insertion of aclk, slow / fast   within 50 ps of 2.0's        2.215 / 0.960 ns
function, cycle figures, limits       as 2.0                       sections 12.1 to 12.7
VERSION                               0x00020000                   0x00020000
====================================  ===========================  ===========================

The workload power is the sign-off command's figure at the typical corner
on the unchanged bench, and 56.2 mW lies 15% below 2.0's 66.161 mW. The
shift power rests on the release's own scan shift simulation, measured as
section 6.3 of the integration notes describes. The insertion is the
clock balance script's figure on the final database with the sign-off
parasitics, and it is compared with the 2.0 layout of the same make
signoff rather than with the figures of run 14.

The insertion must hold because the chip was timed and balanced with the
2.0 models, whose arcs carry that insertion. The block's own port budgets
count from its mean clock arrival and would pass at any insertion, while
a later clock at the ports would move the chip's timing of every
interface.

13.2 Power of Release 2.0
-------------------------

Every change of the release follows a measurement on the 2.0 layout, and
the changes were taken in the order of their measured gain. Run 15 split
the workload power of the 2.0 final database with ``make power-split`` on
the typical SPEF of the sign-off command and the workload activity of the
run-14 layout. Its total of 66.161 mW equals the sign-off figure. The
split by group is below. The logic group includes the switching power of
the register outputs, and the SRAM group holds the macros alone.

==========================  ==========  ==========
Group                       Power, mW   Share
==========================  ==========  ==========
tree buffers and gates      16.417      24.8%
clock nets                  9.955       15.0%
register internal           20.776      31.4%
logic                       12.471      18.8%
SRAMs                       6.529       9.9%
leakage                     0.014       0.0%
total                       66.161      100%
==========================  ==========  ==========

A clock domain is a clock port or a clock gate with the tree below it. Its
power in the next table is that of its tree cells and clock nets plus the
internal power of its registers, and its share of open cycles is the duty
of the gate's enable on the workload.

==========================  ==========  ==========  ==========  ==========
Domain                      Flip-flops  Tree cells  Open        Power, mW
==========================  ==========  ==========  ==========  ==========
aclk                        200         56          1.000       1.156
clk, ungated                1,308       367         1.000       15.724
``g_lane[i].u_gate``, each  346 to 351  61 to 85    0.615       2.40 to 2.80
``u_gate_builder``          1,359       379         0.865       15.956
``u_gate_filter``           621         125         0.619       4.033
==========================  ==========  ==========  ==========  ==========

The split by module is below. A cell that is not a register, gate or
macro counts with the named cell that it feeds.

==========================  ==========
Module                      Power, mW
==========================  ==========
clock tree                  26.373
``u_builder``               11.755
``g_lane[i].u_lane``, each  2.46 to 2.78
``u_filter``                2.081
``u_seq``                   1.137
``u_dec``                   0.646
``u_fe``                    0.266
``u_regs``                  0.184
top-level registers, logic  5.092
SRAM wrappers               see below
==========================  ==========

The SRAM wrappers, with the share of workload cycles in which each macro's
A_MEN is high, are below.

==========================  ==========  ==========
Wrapper                     A_MEN duty  Power, mW
==========================  ==========  ==========
``u_sram_tap``              0.447       2.030
``u_sram_c0a``, ``c0b``     0.340       1.04 each
``u_sram_c1a``, ``c1b``     0.284       0.74 each
``u_sram_llr``              0.395       0.715
``u_sram_mf0``              0.019       0.30
``u_sram_mf1``              0.016       0.30
==========================  ==========  ==========

The clock network (tree cells, clock nets and register internal power)
draws 47.1 mW of the 66.2 mW. The 2.0 tree holds 1,121 buffers, all of
them sg13g2_buf_16 (704 leaf, 337 trunk, 64 split and 15 delay buffers
and the SRAM root), and 74 dummy loads. The lane gates are open in 61.5%
of the workload's cycles, and a slot of eight passes holds the lanes for
8 x 8,448 of its 82,944 cycles, about 82%. Finer gating in the lanes
would give little, so their gates stay as they are, and most of the
10 mW to be recovered must come from the tree.

13.3 Register Bank Gates
------------------------

The workload run of the bench on the 2.0 RTL (``make jd4-enable-duty``,
151,355 clk cycles) counts the loads of every register bank. A bank's
duty is its loads over the clk cycles of the run, or over the aclk cycles
for the register file. Of the 94 banks of 16 flip-flops or more, those
that load in less than about half of the cycles each get a clock gate in
release 2.1, as listed below.

====================  ======================================  ======  ======  ===========================  ======  ===========================
Module                Bank                                    Copies  Flops   Enable                       Duty    Gate
====================  ======================================  ======  ======  ===========================  ======  ===========================
``u_builder``         tap words tap_i and tap_j, re and im    8       48      load_word[w]                 5.4%    ``g_word_gate[w]``
``u_builder``         result_r0 and result_rp, re and im      1       48      stage 7 finish flag          0.68%   ``u_gate_result``
``u_seq``             recent codes, scramble, noise, iter     1       95      commit taken at build start  0.02%   ``u_gate_recent``
``u_seq``             bld_codes, bld_scramble                 1       80      build_go                     0.02%   ``u_gate_build``
``u_seq``             slot_count                              1       16      finished                     0.02%   ``u_gate_count``
``u_seq``             mf_re and mf_im words                   2       56      MF word w valid              1.28%   ``g_mf_word[w]``
``u_fe``              even_symbol                             1       28      even symbol taken            0.93%   ``u_gate_even``
``u_dec``             fifo_data entries                       5       24      write to entry e             0.5%    ``g_entry[e]``
``u_dec``             dec_ext_data                            1       24      fifo_pop                     2.56%   ``u_gate_output``
``u_regs``            w_data, w_strb                          1       36      W handshake                  0.04%   ``u_gate_write``
``u_regs``            s_axi_rdata, r_slverr                   1       33      read_fire                    0.14%   ``u_gate_read``
``g_lane[i].u_lane``  mf_hold_re, mf_hold_im                  4       28      first term of a group        1.28%   ``u_gate_hold``
``u_filter``          noise_low, noise_high                   1       35      noise_phase                  5.1%    ``u_gate_noise``
``u_filter``          divisor                                 2       16      take_denominator             2.56%   ``g_symbol[s].u_gate_divisor``
``u_filter``          upper_1 to upper_3, divisor_triple      2       48      load                         2.56%   ``g_symbol[s].u_gate_load``
``u_filter``          remainder, digit                        2       18      load or step                 17.9%   ``g_symbol[s].u_gate_step``
``u_filter``          r_single, r_triple                      2       24      noise phase of the symbol    2.56%   ``g_symbol[s].u_gate_r``
``u_filter``          llr_save_sum, llr_save_carry            1       54      llr_phase                    10.2%   ``u_gate_save``
``u_filter``          llr_low_carry, llr_high_sum and carry   1       23      carry_phase                  10.2%   ``u_gate_carry``
``u_filter``          ext_data                                1       24      shift_phase                  10.2%   ``u_gate_shift``
====================  ======================================  ======  ======  ===========================  ======  ===========================

The Flops column gives the flip-flops of one copy. The table adds 39
gates in front of 1,436 flip-flops. Every gate is a ``jd_clock_gate``
(sg13g2_slgcp_1) with scan_en on its test enable. Its enable is the
bank's own load condition ORed with the inverted reset of its domain, so
the gate is open during reset and the registers see the reset as in
section 5. An enable comes from registers, or from a port through a few
gates (the front end's symbol take, and the decoder interface's fifo_pop
through dec_ext_ready). An enable from a front-end input arrives 3.7 ns
into the cycle and still leaves about 3.7 ns before a gate whose subtree
adds 1.0 ns of insertion. The registers behind a gate lose their load
multiplexer.

A bank inside the builder, the filter or a lane would sit behind two
gates if its gate took the unit's gated clock. The tree builder balances
every gated subtree against the rest, so in the first build with such
nested gates the tree's mean clk insertion rose from 1.85 to 3.02 ns at
the slow corner, and with that balance turned off the nested banks came
0.5 to 0.9 ns after the mean. These banks' gates therefore take the free
clock and the unit's own clock enable, ANDed with the bank's condition,
so that each hangs from the top of the tree beside the unit's gate. A
register behind such a gate is clocked exactly when both gates of the
nested form would open it.

The filter's queues of symbols and components are packed arrays in 2.1.
Unpacked, they were inferred as memories, whose words synthesis may
split differently from one netlist to the next, and the sign-off
command's register comparison then paired register names of different
bits.

The accumulators keep their one-cycle loop with its load multiplexer
(section 3.2). The banks that load in more than half of the cycles keep
theirs too: the SRAM read registers, which load in every cycle, and the
arithmetic of the builder and the lanes, which loads whenever its gate is
open.

13.4 SRAM Enables
-----------------

Each SRAM wrapper takes scan_en. A_MEN is the wrapper's request while
scan_en is low, A_WEN is A_MEN with a write and A_REN is A_MEN without
one. A shift therefore neither reads nor writes a macro, and with scan_en
low every access is made as in 2.0.

An LLR word holds the LLRs of an even term and of the odd term after it.
In 2.0 the LLR SRAM was read in every cycle of a pass, and again in every
cycle in which a group waited for credits. In 2.1 a word is read once, as
its even term leaves the term stage, and the odd term takes the word that
the macro still drives. Nothing else reads the macro during a pass, and a
write (A_REN low) leaves its output as it was, so the word is still there
one cycle later. The correlation, MF and tap macros already read only
words that are used.

The rules below hold at the macro pins.

- Every access is a read or a write and never both, so A_WEN and A_REN
  are never high together, and neither is high while A_MEN is low.
- ``u_sram_llr`` is never read in two consecutive cycles.
- The first pass of a slot reads no LLR.
- A_MEN of every macro is low in every cycle in which scan_en is high.

13.5 Clock Tree
---------------

The tree step of 2.0 (section 5) stays, with the changes below. The tree
builder rebuffers the trunk every 400 um instead of every 200 um. In the
first trials this removed 86 of 440 trunk buffers and brought the mean clk
insertion at the slow corner from 2.13 to 1.85 ns before sizing.

After the split of section 5, every tree and split buffer is sized,
deepest first, to the smallest of sg13g2_buf_2, sg13g2_buf_4,
sg13g2_buf_8 and sg13g2_buf_16 whose loads see no more slew at the slow
corner than its target. A leaf drives register clock pins, which sign-off
allows 150 ps at the typical corner, and its target is 130 ps. A trunk
buffer drives long wires, and its target of 50 ps keeps the insertion
short. Up to four rounds then step up any buffer whose loads went over
the target after its driver shrank. The fanout limit of 8 stays. Each
clock gate stands at the root of its registers' subtree, because the
tree builder builds each gated subtree below its gate, and the gate is
moved next to the first buffer of its subtree as in 2.0.

The trials of run 15 on the 2.0 placement gave the powers below, on the
placement estimate with the 2.0 workload activity.

==================================================  ==========
Tree                                                Power, mW
==================================================  ==========
every buffer sg13g2_buf_16, as in 2.0               65.21
leaves sized to 130 ps                              56.33
every buffer sized to 130 ps                        51.11
400 um trunk, leaves sized to 130 ps                53.94
400 um trunk, leaves to 130 ps, trunk to 80 ps      51.71
==================================================  ==========

Sizing the leaves alone added 43 ps to the mean insertion at the slow
corner, and sizing every buffer to 130 ps added 715 ps. The tree of the
last row has a sized mean clk insertion of 2.056 ns at the slow corner.
With the bank gates of 2.1 on the 2.1 placement the same rule gave
2.265 ns, 55 ps over 2.0's, which no root buffer can take back, so the
release sizes the trunk to 50 ps, which gave 2.153 ns.

The mean insertion of each clock is then brought back to 2.0's figure
at both corners, for the reason given in section 13.1, in two steps.

The tree step aims below 2.0's figure. Between builds of the same tree,
its placement estimate read clk 16 to 84 ps over the extracted figure at
the slow corner, and up to 37 ps under it at the fast corner (runs 16 and
17), so it cannot hold the insertion to 50 ps. Its targets are clk 2.140
and 0.905 ns and aclk 2.090 and 0.850 ns at slow and fast, below 2.0's by
more than those offsets. Buffers go in at the clock's root, each beside
the root's load, while the mean at the slow corner is more than 48 ps
short of the target. Each is given whichever of sg13g2_buf_16, _8, _4, _2
and _1 leaves the larger of the two corners' misses smallest, and once the
chain stands every buffer in it, and the tree's own buffers that it
drives, is sized again in the same way. A size whose loads would see more
than 150 ps of slew is passed over.

The eco rounds then set the insertion on the extracted block, where it is
measured as the clock balance script measures it. Each round at the slow
corner first runs two sessions of its own, one a corner, on the round's
database and SPEF. Each measures the mean insertion of clk and aclk and
the change of it that each single change of the clock's root chain gives:
the first, the last and the next-to-last chain buffer resized to
sg13g2_buf_2, _4, _8 or _16, and a buffer of each of those sizes added
ahead of the last chain buffer, where it drives one buffer input. The
round then takes, for each clock, the set of those changes (a size for
each of the three chain buffers and up to three added buffers) whose
summed changes leave the larger of the two corners' misses of 2.0's
figure smallest, counting 2 ps a change. It makes them when the present
miss is over 20 ps and the set takes it down by 10 ps or more. A change
whose buffer's loads would see more than 150 ps of slew at the slow corner
is left out. A clock whose port drives its tree directly, with no root
chain, first gets a root buffer of sg13g2_buf_16 beside the port's
nearest load, since a buffer added there takes over the port's wire, and
the next slow round measures from that chain. No buffer is taken out,
because a removal broke the incremental global route (GRT-0703, run 16).
2.1 has five eco rounds (slow, fast, slow, fast, slow), two more than
2.0, so that a root buffer that the third round adds is followed by a hold
round and a last slow round. The aclk root takes 2.0's aclk insertion in
the same way, which replaces 2.0's rule of aclk within 50 ps of clk at the
tree step. The check of aclk within 100 ps of clk in section 5 still
applies. The insertion of 2.0 in run 14 is below in ns. The tree step's
figures come from its own report on the placement estimate. The final
figures are the clock balance script's on the final database with the
sign-off SPEF, and are the targets of the eco rounds.

==========  ==========  ==========  ==========  ==========
Clock       Tree step   Tree step   Final       Final
            slow        fast        slow        fast
==========  ==========  ==========  ==========  ==========
clk         2.210       0.928       2.196       0.973
aclk        2.206       0.911       2.215       0.960
==========  ==========  ==========  ==========  ==========

The SRAM clock root is now placed before the clk root's delay buffers go
in, so that they drive it too and the SRAM branches start from the same
point as the register tree. The lead of each branch is then set as in
section 5, to within 0.08 ns of 0.5 ns at the slow corner, and measured
at both corners. The leads of 2.0 at the tree step are below (run 14),
set with 2 to 8 delay buffers a branch.

==========  ==========  ==========
Macro       Lead slow   Lead fast
==========  ==========  ==========
c0a         0.476 ns    0.260 ns
c0b         0.423 ns    0.240 ns
c1a         0.542 ns    0.286 ns
c1b         0.522 ns    0.261 ns
llr         0.540 ns    0.284 ns
mf0         0.505 ns    0.267 ns
mf1         0.477 ns    0.250 ns
tap         0.539 ns    0.280 ns
==========  ==========  ==========

The final insertion is measured by the clock balance script on the final
database with the sign-off SPEF. make signoff builds the 2.0 layout in the
same run, and ``clock_balance.sh -c`` compares the two and fails when the
mean insertion of either clock at either corner lies more than 50 ps from
2.0's.

Timing repair in 2.1's eco rounds after the first sizes and swaps pins
only, without buffering, buffer removal or gate cloning, since those met
nets whose incremental global route had lost pins (RSZ-0074, run 16). A
net on a path that misses setup at the start of a slow round gets a
buffer beside its driver for its loads more than 150 um away, as a pin
over a slew or load limit does. In run 16 sizing alone left an o21ai_1
that drove 119 fF to u_builder's rp_im_carry[10] 0.072 ns short. In run
17 that path missed at no round's start, and the rule put four buffers
on the one that did, from map_select_odd_reg to g_lane[0]'s variance[5]
(-0.148 ns), after which no path missed.

13.6 Sources and Sign-off
-------------------------

Release 2.1 is a sign-off level of its own, ``batumira_jd4-lp``,
configured by signoff/batumira_jd4_lp.toml, which includes the locked
limits of ``batumira_jd4``. make copies the project into
build/batumira_jd4_lp/src, applies the patches of 2.0 (section 12.3) and
then jd4/batumira_jd4_lp.patch (RTL) and jd4/flow_lp.patch (tree step),
and ``make jd4lp-TARGET`` runs a target of the copy's Makefile. The 2.0 RTL
and bench patches are locked, so 2.1 runs the 2.0 bench unchanged.
Release 2.0 stays as it is and keeps building.

The configuration's frozen table starts from the 2.0 final database and
keeps its pins, their order and the outline. Placement, clock tree and
routing are done again from the 2.0 floorplan, whose macro positions and
power grid stay. The power goal of at most 56.2 mW stands in the
release's own configuration, as the targets of release 1.1 stand in its
own (section 11.3). A miss of 2.1 is listed as pending under the key
``batumira_jd4-lp``, so that it cannot appear under a row of 2.0, and 2.0
keeps nothing pending.

``make jd4lp-signoff`` signs off the 2.1 layout with the 2.0 layout of the
same build as its reference for the frozen pins and the insertion, and
then runs the project's own checks on it with SCAN_SRAM=1 and
BALANCE_REFERENCE set, together with the failing cases
``scan-shift-sram-broken`` and ``clock-insertion-broken``.

13.7 Verification
-----------------

The 2.0 bench runs unchanged on the 2.1 RTL and netlists. An extra
testbench, tests/batumira_jd4_lp_tb.sv, is listed in the configuration
as an extra bench of the sign-off command. It holds the 2.0 bench and
watches the pins of the eight macros at every rising clk edge while the
bench runs its own tests. It must fail in the cycle in which an access
breaks a rule of section 13.4, and also when it has seen none of the
accesses that its test must make, so that a broken probe cannot pass. The
bench keeps scan_en low, so the scan rule is checked on the routed
netlist.

The checks added for 2.1 are below, and make signoff runs the first two
on the 2.1 layout.

=============================================  ==========================================  ==============================================
Check                                          Content                                     Failing case
=============================================  ==========================================  ==============================================
``make scan-shift`` with SCAN_SRAM=1           A_MEN of every macro low in every shift     ``scan-shift-sram-broken`` ties A_MEN of
                                               cycle of the routed netlist                 ``u_sram_tap`` to scan_en. The 2.0 layout
                                                                                           fails, with all eight macros enabled in shift
``make clock-balance`` with BALANCE_REFERENCE  mean insertion of clk and aclk at both      ``clock-insertion-broken``
                                               corners within 50 ps of the reference
                                               build's
``make power-split``                           power by group, domain and module, a        none, since it judges nothing
                                               measurement
``make jd4lp-enable-duty``                     duty of every register bank on the          fails when the bench fails, seen on a copy
                                               workload run, and ``make jd4-enable-duty``  with a damaged expected word
                                               for 2.0
=============================================  ==========================================  ==============================================

The sign-off mutants check of ``batumira_jd4-lp`` passed in runs 16 and 17
with 29 of 30 mutants caught (96.7%) and 18 of 20 in control logic (90%),
and with 28 of 30 (93.3%) by the 2.0 bench alone, which is what binds at a
release. The extra bench caught the LLR macro's A_REN held high, a write
that also reads the word back, which no port shows. The survivors are
below.

=========================================  ==================================================================
Survivor                                   Reason it survives
=========================================  ==================================================================
u_seq.filter_drain past zero               as in section 10
u_seq.bank_state, bank 1 not freed         as in section 10
u_seq.commit_guard never set               as in section 10
=========================================  ==================================================================

13.8 Results
------------

Run 16 built 2.1 with its insertion set at the tree step. Its clk came
78 ps over 2.0's at the slow corner, because the placement estimate at
the tree step read 16 and 84 ps over the extracted figure between two
builds of the same tree, and one setup path missed by 0.072 ns. Run 17
set the insertion in the eco rounds (section 13.5) and built 2.1 beside
1.0, 1.1 and 2.0 in one clean make signoff, which signed off all four.

Its workload power at the typical corner is 48.207 mW, 27.1% below 2.0's
66.161 mW, and no SRAM is enabled in shift. Its mean insertion is clk
2.194 and 0.983 ns and aclk 2.214 and 0.979 ns at slow and fast, against
2.0's 2.196, 0.973, 2.215 and 0.960 ns from the same run: at most 19 ps
apart, against 50 ps. aclk lies 20 ps after clk at slow. Setup in func at
the slow corner is +0.072 ns and hold +0.046 and +0.034 ns at slow and
fast. The records of runs 16 and 17 give the tables before and after,
and section 14 of the integration notes the figures for the chip.

14 Releases 1.1.3, 2.0.1 and 2.1.1: Event Crossing and Resets
==============================================================

14.1 Function
-------------

Releases 1.1, 2.0 and 2.1 broke three rules of the interface with legal
input. None lost data, but each showed at the ports. Releases 1.1.3
(two lanes), 2.0.1 and 2.1.1 (four lanes) mend them, and nothing else
changes: ports, registers, VERSION, cycle figures and the data path are
those of the release that each replaces. The table below gives each
fault and its mend.

==============================  ==========================================  ==========================================
Rule (interface section)        Fault                                       Mend
==============================  ==========================================  ==========================================
an early last sets the          two stream errors on consecutive clk        after any error toggle flips, no error
stream's error bit (2.4), and   cycles flip an error toggle and flip it     toggle flips in the next clk cycle, and
a toggle holds for two clk      back within one aclk period, so the         an error that arrives then waits one
cycles (section 5)              register file sees neither                  cycle, so every toggle value stays two
                                                                            clk cycles
irq is low while the register   STATUS takes an event at aclk edge 1 of     irq is gated by the register file's
file is in reset (5)            aresetn, and irq is high for one aclk       synchronized reset, as the bus channels
                                cycle inside the reset                      are
an acknowledge is not counted   the core's in-reset level rose at clk       the level is registered from the core's
while the core is in reset      edge 3, so an acknowledge taken at edge 1   synchronized reset, so it is high from
(3, 5)                          was counted after the reset had wiped       clk edge 2 of rst_n until clk edge 2 after
                                the set that it took                        the edge that first samples rst_n high
==============================  ==========================================  ==========================================

The acknowledge toggle needs no hold of its own. After a commit is taken
the sequencer takes none until it has seen COMMIT low, which is at least
two clk cycles later. A slot start at clk edge 0 or 1 of a core reset
still takes a set COMMIT, because the core is not yet in reset, and its
acknowledge is counted when an aclk edge falls on clk edge 2 (interface
section 4). The mend costs four flip-flops in the sequencer (error_wait
for each stream and error_flipped) and about 20 gates.

14.2 Form of the Change
-----------------------

The mend is one RTL patch, eco/events.patch, on batumira_jd.sv,
jd_pass_seq.sv and jd_axi_regs.sv. It applies after the register file
patch of release 1.1, so every copy that carries release 1.1's patches
carries it too. The 1.0 RTL, bench and layout stay as they are, and so
do the locked patches and benches of 1.1 and 2.0.

- Release 1.1.3 is the ECO of section 11 on the routed 1.0 block, with
  the mend in its patched copy. The sequencer's new registers join the
  clk chain of the sequencer's own registers (section 11.2).
- Releases 2.0.1 and 2.1.1 are new runs of the 2.0 and 2.1 flows on
  their mended copies, with the floorplans, grids, constraints and flow
  scripts of 2.0 and 2.1. Their placement and clock trees are therefore
  new.

VERSION keeps its values (0x00010100 and 0x00020000), because the locked
benches read them. The views and the README tell the releases apart.

14.3 Insertion of Release 2.1.1
-------------------------------

The chip was balanced on the 2.0 models of run 14, and release 2.1 held
its insertion within 50 ps of them. Release 2.0.1 is a new layout whose
mean insertion differs from run 14's (table below), and make signoff
compares 2.1.1 with 2.0.1. The eco rounds of 2.1.1 therefore aim at the
mean of run 14's and 2.0.1's figures, so that 2.1.1 lies within 50 ps of
both and replaces 2.1 in a chip balanced on 2.0 as well. The means in ns
are below.

=========  ==========  ==========  ==========  ==========  ==========  ==========
Clock      2.0 slow    2.0.1 slow  2.1.1 slow  2.0 fast    2.0.1 fast  2.1.1 fast
=========  ==========  ==========  ==========  ==========  ==========  ==========
clk        2.196       2.265       2.217       0.973       1.011       0.999
aclk       2.215       2.260       2.226       0.960       0.968       0.968
=========  ==========  ==========  ==========  ==========  ==========  ==========

Against 2.0.1, 2.1.1 lies -48 and -12 ps on clk and -34 and 0 ps on
aclk at slow and fast, and against run 14's 2.0 +21, +26, +11 and +8 ps.
The clk miss at slow is 2 ps inside the limit, because the rounds take
the root chain as set once the miss is under 20 ps.

14.4 Verification
-----------------

Each fault has a directed run in the extra bench tests/events_tb.sv,
written from the interface. It drives the ports only and runs in every
configuration of 1.1, 2.0 and 2.1, where it counts for coverage and
mutants. jd4/events_tb.patch gives it the four-lane top's name.

=============  ==============================================================================
Run            Cases
=============  ==============================================================================
error_pair     two early symbol lasts on consecutive clk cycles, then cross-stream pairs
               (symbol and tap, symbol and a-priori at 1 to 3 cycles, three streams in a row),
               each with the first error between aclk edges and on one; every error bit and
               irq set, SLOTS as given
irq_reset      aresetn of minimum length at 0 to 3, 8 and 12 aclk cycles after a tap error, a
               symbol error and a taken commit, in both phases; irq, the readies and the valids
               low from aclk edge 1, STATUS 0 after the reset
ack_reset      a core reset of minimum length first sampled two clk cycles after the last
               transfer of a slot that takes a set COMMIT with ITER = 1; TAKEN 0 and COMMIT 1
               through the reset, and the next slot takes the set and runs two passes. With the
               last transfer on an aclk edge either outcome of interface section 4 is accepted
               if TAKEN and COMMIT agree with the next slot's passes
=============  ==============================================================================

The extra bench fails on the unmended copy of each release, with the
runs' first failing lines in the record of run 18, and passes on the
mended ones. The mutant draws of all three configurations moved with the
new expressions. The survivors are those below, and the error_wait
mutant that the first draw of 1.1.3 left was caught once error_pair had
its cross-stream pairs.

=========================================  ==================================================================
Survivor                                   Reason it survives
=========================================  ==================================================================
g_lane[1] round_re bit 3 inverted in the   the compare is ``value > 8191`` on a 16-bit value, which depends
saturation compare (1.1.3, 2.0.1, 2.1.1)   only on bits 15 to 13, so bit 3 never changes it. It is
                                           equivalent, and the command's proof did not finish in its time
u_sram_llr A_REN held high (1.1.3, 2.0.1)  as in section 10
u_seq.filter_drain past zero (2.0.1,       as in section 10
2.1.1)
u_seq.bank_state, bank 1 not freed         as in section 10
u_seq.commit_guard never set               as in section 10
g_lane[1] valid_pipe without reset         as in section 10
(1.1.3)
g_lane[2] mf_hold_im load inverted         as in section 12.6
(2.0.1)
=========================================  ==================================================================

By each design's own bench alone, which binds at a release, 1.1.3
catches 27 of 30 mutants (90%) and 17 of 20 in control logic (85%),
2.0.1 26 and 17 (86.7% and 85%), and 2.1.1 26 and 18 (86.7% and 90%).
With the extra benches 1.1.3 and 2.1.1 catch 28 of 30 (93.3%) and 2.0.1
27 (90%).

14.5 Results
------------

Run 18, a clean make signoff of commit ca301da, built 1.0, 1.1.3, 2.0.1
and 2.1.1 and gave SIGNOFF PASS for each, and the sign-off command's
release run passed on each. The layouts are byte-equal to those of the
trial that preceded the run (final netlist and DEF), and 1.0's figures
equal run 14's. 2.1.1 draws 48.060 mW on the workload, inside its goal
of 56.2 mW, and 21.921 mW in shift against 2.0's 27.106 mW, with no
SRAM enabled in shift. The figures of the three mended layouts are
below.

======================================  ===============  ===============  ===============
Figure                                  1.1.3            2.0.1            2.1.1
======================================  ===============  ===============  ===============
setup, func, slow                       +0.159 ns        +0.131 ns        +0.133 ns
hold, slow / fast                       +0.047 / +0.032  +0.054 / +0.023  +0.058 / +0.032
setup, shift, slow                      +2.982 ns        +2.523 ns        +3.053 ns
workload power, typical                 50.476 mW        67.006 mW        48.060 mW
cells                                   38,059           49,206           47,150
clk insertion, slow / fast              2.067 / 0.913    2.265 / 1.011    2.217 / 0.999
aclk insertion, slow / fast             2.116 / 0.890    2.260 / 0.968    2.226 / 0.968
======================================  ===============  ===============  ===============

15 Releases 1.0.1, 1.1.4, 2.0.2 and 2.1.2: Diodes at the SRAM Edges
=====================================================================

15.1 Fault
----------

The kit's antenna rule sums a net's metal over the layers up to each
layer and divides it by the gate area that this metal reaches, and a
diode or a driver protects the gates only from the layer whose metal
joins them. Counted so, with the metal and gates inside the SRAMs, the
GDS of 1.0 and 1.1.3 had cumulative ratios of 239.8 and 218.5 on Metal3
at two gates inside u_sram_tap and 209.3 and 201.5 inside u_sram_c0a and
u_sram_c1a, and that of 2.1.1 had 237.5 on Metal4 inside u_sram_llr,
against 200 (run 19). The sign-off command's antenna check
runs check_antennas, which sees an SRAM only through its abstract, and
the kit's own antenna deck counts a driver that only a higher metal
joins, so neither showed them.

15.2 Mend
---------

Before global routing, the route stage places one antenna diode
(sg13g2_antennanp) beside each SRAM input that logic drives and one
beside each gate input that an SRAM output drives. Tied inputs (A_DLY
and the BIST pins) get none, because their tie cell's drain sits beside
the pin and protects the net as a diode does. Only the diodes are
legalized, with every other cell locked, so the placement and clock
trees stay those of the build before. An SRAM pin's diode lands in the
nearest free site outside the 40 um halo. Each layout takes 1,112 such
diodes, and the antenna repair after routing adds its own as before, so
the diodes add about 1,200 cells to each layout's count.

Nothing else changes in the RTL, constraints or flow, so ports, outline,
pins, registers and VERSION stay. Each layout is a new route and takes
its own views.

- Release 1.0.1 is the 1.0 flow with the diodes.
- Release 1.1.4 is the ECO of section 11.2, with the mend of section 14,
  on the routed 1.0.1 block.
- Releases 2.0.2 and 2.1.2 are the flows of 2.0.1 and 2.1.1 with the
  diodes.

The eco rounds of release 2.1 find a clock's root chain from its port.
An antenna diode that the repair put on the aclk port net of the trial
had counted as a second load, so the chain was not found. The chain now
passes over diodes.

15.3 Insertion of Release 2.1.2
-------------------------------

Release 2.1.2 must lie within 50 ps of release 2.0.2, which make signoff
compares, and of run 14's 2.0, on which the chip was balanced. For clk
at slow these leave a window of 24 ps. The eco rounds therefore aim at
the mean of run 14's and 2.0.2's figures. Each corner's window is the
distance from that mean to the nearer end of the 50 ps that both allow,
12 and 31 ps for clk and 32 and 48 ps for aclk at slow and fast. A slow
round changes a clock's root chain when the clock lies less than 8 ps
inside its window at either corner. It takes the changes that leave the
larger miss beyond the windows smallest, if they bring the clock 5 ps or
more further in. The means in ns are below.

=========  ==========  ==========  ==========  ==========  ==========  ==========
Clock      2.0 slow    2.0.2 slow  2.1.2 slow  2.0 fast    2.0.2 fast  2.1.2 fast
=========  ==========  ==========  ==========  ==========  ==========  ==========
clk        2.196       2.272       2.236       0.973       1.011       1.009
aclk       2.215       2.251       2.213       0.960       0.964       0.959
=========  ==========  ==========  ==========  ==========  ==========  ==========

Against 2.0.2, 2.1.2 lies -36 and -2 ps on clk and -38 and -5 ps on
aclk at slow and fast, and against run 14's 2.0 +40, +36, -2 and -1 ps
(run 19).

15.4 Antenna Check
------------------

``make antenna-gds`` runs the kit's antenna deck on a layout's final
GDS, with the SRAMs' own layout, in a copy made at run time. In the copy
a diode or a driver lowers a gate's ratio only on the layers whose metal
already joins it to the gate. The check lists every marker with its
cumulative ratio and fails on any marker except one of metal up to 220,
which the sign-off command's closing notes for this kit let stand. It
runs on all four layouts in make signoff, and ``make
antenna-gds-broken`` shows it failing on one inverter whose input takes
400 um of Metal2. The command's own antenna check stays as it is, and
the pending list holds a 'tool:' row that names this check as its stand-in.

15.5 Results
------------

Run 19, a clean make signoff of commit 0acaa0c, built 1.0.1, 1.1.4,
2.0.2 and 2.1.2 and gave SIGNOFF PASS for each, the strict antenna check
passed on each, and the sign-off command's release run passed on each.
The layouts are byte-equal to those of the trial that preceded the run
(final netlist and DEF). The worst ratio that the strict check found on
each layout before and after the mend is below. The layouts before were
rebuilt from commit 278b368 and came out with run 14's and run 18's
figures.

===============  ===========================================  ==================================
Layout           Before                                       After
===============  ===========================================  ==================================
1.0 and 1.1      239.8 on Metal3 inside u_sram_tap (fails),   no marker
                 three gates standing (1.0, 1.1.3)
2.0              not measured (2.0.1)                         205.4 on Metal3, three gates
                                                              standing (2.0.2)
2.1              237.5 on Metal4 inside u_sram_llr (fails),   no marker
                 four gates standing (2.1.1)
===============  ===========================================  ==================================

The sign-off figures of the four layouts are below.

======================================  ===============  ===============  ===============  ===============
Figure                                  1.0.1            1.1.4            2.0.2            2.1.2
======================================  ===============  ===============  ===============  ===============
setup, func, slow                       +0.096 ns        +0.097 ns        +0.200 ns        +0.062 ns
hold, slow / fast                       +0.071 / +0.017  +0.072 / +0.017  +0.035 / +0.023  +0.078 / +0.026
setup, shift, slow                      +4.073 ns        +3.023 ns        +2.719 ns        +2.999 ns
workload power, typical                 50.426 mW        50.482 mW        67.060 mW        48.156 mW
cells                                   39,158           39,226           50,339           48,316
clk insertion, slow / fast              2.053 / 0.910    2.055 / 0.911    2.272 / 1.011    2.236 / 1.009
aclk insertion, slow / fast             2.013 / 0.852    2.014 / 0.853    2.251 / 0.964    2.213 / 0.959
======================================  ===============  ===============  ===============  ===============

1.0.1's aclk insertion is 102 ps earlier than 1.0's at slow. The eco
stage adds one aclk delay buffer for each 0.13 ns that aclk leads clk,
and it took one for a lead of 156 ps where 1.0 took two for 202 ps. The
ECO of 1.1.4 keeps 1.0.1's trees. The ECO's goals hold with 67 cells
added, none moved and 208 nets rerouted.

The RTL is that of the releases before, and the mutant survivors are
those of sections 10 and 14.4, except that the draws of 1.1.4 and 2.0.2
no longer take lane 1's saturation compare bit.

.. ============================================================================
.. interface.rst    Ports, streams, registers and resets of Batumira-JD
.. ============================================================================

==============================
Batumira-JD Interface
==============================

1 Ports
=======

The block has the ports below. Every port of a stream interface is
sampled or driven on the rising edge of its clock. A transfer takes place
in a cycle in which both valid and ready are high. This document holds for
releases 1.1.3, 2.0.1 and 2.1.1, and a row that names an earlier release
holds from that release on.

================  =====  ===  =====  =================================================
Port              Bits   Dir  Clock  Function
================  =====  ===  =====  =================================================
clk               1      in   --     core clock, 122.88 MHz
rst_n             1      in   --     core reset, active low
aclk              1      in   --     register clock, 61.44 MHz, rises with every
                                     second rising edge of clk
aresetn           1      in   --     register reset, active low
fe_tap_valid      1      in   clk    tap transfer valid
fe_tap_ready      1      out  clk    tap transfer ready
fe_tap_last       1      in   clk    last tap transfer of a slot
fe_tap_data       48     in   clk    two taps of one antenna and code
fe_sym_valid      1      in   clk    symbol transfer valid
fe_sym_ready      1      out  clk    symbol transfer ready
fe_sym_last       1      in   clk    last symbol transfer of a slot
fe_sym_data       28     in   clk    one MF symbol
dec_apr_valid     1      in   clk    a-priori transfer valid
dec_apr_ready     1      out  clk    a-priori transfer ready
dec_apr_last      1      in   clk    last a-priori transfer of a set
dec_apr_data      24     in   clk    a-priori LLR pairs of two codes
dec_ext_valid     1      out  clk    extrinsic transfer valid
dec_ext_ready     1      in   clk    extrinsic transfer ready
dec_ext_last      1      out  clk    last extrinsic transfer of a pass
dec_ext_data      24     out  clk    extrinsic LLR pairs of two codes
s_axi_awvalid     1      in   aclk   AXI4-Lite write address channel
s_axi_awready     1      out  aclk
s_axi_awaddr      8      in   aclk
s_axi_awprot      3      in   aclk   not used
s_axi_wvalid      1      in   aclk   AXI4-Lite write data channel
s_axi_wready      1      out  aclk
s_axi_wdata       32     in   aclk
s_axi_wstrb       4      in   aclk
s_axi_bvalid      1      out  aclk   AXI4-Lite write response channel
s_axi_bready      1      in   aclk
s_axi_bresp       2      out  aclk
s_axi_arvalid     1      in   aclk   AXI4-Lite read address channel
s_axi_arready     1      out  aclk
s_axi_araddr      8      in   aclk
s_axi_arprot      3      in   aclk   not used
s_axi_rvalid      1      out  aclk   AXI4-Lite read data channel
s_axi_rready      1      in   aclk
s_axi_rdata       32     out  aclk
s_axi_rresp       2      out  aclk
irq               1      out  aclk   interrupt, active high level
scan_en           1      in   --     scan shift enable
test_mode         1      in   --     test mode, bypasses the reset synchronizers
scan_in           8      in   --     scan chain inputs
scan_out          8      out  --     scan chain outputs
================  =====  ===  =====  =================================================

In functional mode scan_en and test_mode are held low.

2 Streams
=========

2.1 Word Formats
----------------

Every field is two's complement. The packing of each stream word is:

==============  ==========  ==================================================
Stream          Bits        Field
==============  ==========  ==================================================
fe_tap_data     11:0        I of tap 2r
                23:12       Q of tap 2r
                35:24       I of tap 2r + 1
                47:36       Q of tap 2r + 1
fe_sym_data     13:0        I of the MF symbol
                27:14       Q of the MF symbol
dec_apr_data,   5:0         LLR of I, code 2i
dec_ext_data    11:6        LLR of Q, code 2i
                17:12       LLR of I, code 2i + 1
                23:18       LLR of Q, code 2i + 1
==============  ==========  ==================================================

2.2 Order and Length
--------------------

Each stream of a slot has a fixed length and order:

=============  ========  ==================================================
Stream         Length    Order of transfer ``x`` (from 0)
=============  ========  ==================================================
taps           512       ``x = (a * 16 + k) * 4 + r``: antenna ``a``, code ``k``,
                         tap pair ``r``
symbols        704       ``x = n * 16 + k``: period ``n``, code ``k``
a-priori set   352       ``x = n * 8 + i``: period ``n``, codes ``2i`` and ``2i + 1``
extrinsic      352       as the a-priori set
=============  ========  ==================================================

The last transfer of each stream carries its last flag. dec_ext_last is
high on the 352nd word of every pass.

2.3 Flow Control
----------------

fe_tap_ready and fe_sym_ready stay high through a slot's stream, the
transfers after a missing last included. fe_tap_ready is low from the
slot's last transfer until the builder has read the slot or, after a
stream error, until both streams of the slot have ended. The symbol
streams of successive slots go to MF banks 0 and 1 in turn, a dropped slot
taking its turn too, and fe_sym_ready is high while the bank whose turn it
is is free. A bank is free once the slot that it holds has finished, or
once both streams of that slot have ended if the slot is dropped. A
front-end ready rises within 16 clk cycles of its SRAM or bank becoming
free.

dec_apr_ready is high only while the detector waits for an a-priori set,
which is after every group of a pass has been issued, and never while a
pass reads the LLR SRAM. It rises once the pass's last group has been
through its 48 terms and stays high until the set's transfer with last.
dec_ext_valid is high while the output FIFO holds a word.

2.4 Stream Errors
-----------------

A last flag that comes early or late is an error of that stream. The
outcomes are:

===================================  ==========================================================
Case                                 Outcome
===================================  ==========================================================
last before the fixed length         the transfer is taken, the stream's error bit is set,
                                     and the slot ends there
no last on the final transfer        the stream's error bit is set, and further transfers are
                                     taken and discarded up to and including the one with last,
                                     which ends the slot
tap or symbol stream error           the slot is dropped: it is not built and its symbols are
                                     discarded. The other stream still carries the slot to its
                                     own last, and its transfers are discarded. The transfers
                                     of each stream after the slot's last belong to the next
                                     slot
a-priori set error before pass P     the error bit is set, the slot's remaining passes are not
                                     run, and the slot finishes
a-priori set error on the final set  the error bit is set, and the slot finishes
===================================  ==========================================================

No SRAM address wraps, and a dropped slot never overwrites data of a slot
that is being built or iterated. On an early last the error bit is set by
the transfer with last. On a late last it is set one cycle after the
transfer that reached the fixed length. A final a-priori set, and the words
after a missing last, are not written to the LLR SRAM.

3 Registers
===========

The register file sits on aclk. Addresses are byte addresses, and
accesses are 32 bits wide. The map is below. Release 1.1 adds one status
bit and its enable, and the rows marked 1.1 apply to that release only.
Every other row applies to both releases. The four-lane derivative
``batumira_jd4`` (release 2.0) has the register file of release 1.1, so
its rows are those marked both or 1.1, with its own VERSION.

=======  ==========  ======  ==========  =======  ==================================================
Offset   Name        Access  Reset       Release  Fields
=======  ==========  ======  ==========  =======  ==================================================
0x00     CTRL        RW      0x0000      both     bit 0 COMMIT: write 1 to commit the staging set,
                                                  reads 1 until the core takes it
0x04     STATUS      RW1C    0x0000      both     bit 0 TAP_ERR, bit 1 SYM_ERR, bit 2 APR_ERR
                     RW1C                1.1      bit 3 TAKEN: the core has taken a committed set
                     RO                  both     bit 8 CORE_RESET: the core is in reset
0x08     IRQ_EN      RW      0x0007      1.0      bits 2:0 enable for STATUS bits 2:0
                     RW      0x0007      1.1      bits 3:0 enable for STATUS bits 3:0
0x10     CODES_LO    RW      0x76543210  both     bits 4j+3:4j OVSF index of code j, j = 0 to 7
0x14     CODES_HI    RW      0xFEDCBA98  both     bits 4j+3:4j OVSF index of code 8 + j
0x18     SCRAMBLE    RW      0x0000      both     bits 15:0 scrambling chip q in bit q
0x1C     NOISE       RW      0x0100      both     bits 11:0 noise variance N0
0x20     ITER        RW      0x0000      both     bits 2:0 number of passes minus one
0x24     SLOTS       RO      0x0000      both     bits 15:0 slots finished since the core's reset,
                                                  cleared by rst_n, kept by aresetn
0x3C     VERSION     RO      0x00010000  1.0      block version
                             0x00010100  1.1      block version
                             0x00020000  2.0      block version of the four-lane derivative
=======  ==========  ======  ==========  =======  ==================================================

Registers 0x10 to 0x20 are the staging set. Bits outside the fields read
0, and writes to them have no effect. A write to STATUS clears the
bits that it writes as 1 only with the strobe of byte 0 set. irq is high while any STATUS
bit in 2:0 (3:0 in release 1.1) and its IRQ_EN bit are both set, and the
register file is not in reset (section 5). irq is driven from the STATUS
and IRQ_EN flip-flops and the register file's synchronized reset through
gates only, so it follows them in the same aclk cycle. A core event sets its STATUS bit
within 8 aclk cycles of the clk cycle in which it occurs, which for a
stream error is given in section 2.4. STATUS.CORE_RESET follows each edge
of rst_n within 8 aclk cycles. Write strobes select bytes of
RW registers. A write to a read-only register has no effect and answers
OKAY. An access to an address outside the map answers SLVERR and a read
returns 0. Address bits 1:0 are ignored.

The slave takes one write and one read at a time. A write takes effect at
the end of the aclk cycle after the later of its address and data
handshakes, and a read samples its register in the cycle after its address
handshake, so a write takes at least 3 aclk cycles. The slave takes a
write address or write data within 16 aclk cycles of its valid while no
other write is outstanding, and a read address likewise while no other
read is outstanding. It answers each access within 16 aclk cycles of the
access's last handshake. Writing 0 to COMMIT has
no effect, and only the core's acknowledge clears it. A staging write is
refused whenever COMMIT is set in the cycle that the write takes effect,
whatever its strobes. SLOTS counts the slots whose passes have finished,
including a slot cut short by an a-priori error, and not a dropped slot.

In release 1.1, TAKEN is set at the aclk edge at which the core's
acknowledge clears COMMIT, which is the edge from which a read of CTRL
returns COMMIT = 0. The builder takes a commit when it starts a slot
(specification section 3.4). With the builder idle and the slot's bank
free, TAKEN is set within 8 aclk cycles of the later of the slot's last tap
transfer and last symbol transfer, with the AXI bus idle or busy. No access
is needed for TAKEN or irq to rise. An acknowledge is not counted while the
core is in reset, as in release 1.0, and COMMIT cleared by aresetn sets
nothing. Software written for release 1.0 sees no new interrupt, because
IRQ_EN bit 3 resets to 0. A handler that runs on TAKEN may write the next
staging set at once, since COMMIT is already clear.

4 Where Requests Meet
=====================

Where two requests can meet on one register or resource, the outcome
is as follows.

=====================================================  ===========================================================
Case                                                   Outcome
=====================================================  ===========================================================
AXI read and write accepted in the same aclk cycle     both complete; the read returns the value before the write
write address and write data on different cycles       the write is accepted once both have arrived, in either order
staging write while COMMIT is set                      refused with SLVERR; the staging set is unchanged
write of 1 to COMMIT while it is set                   no effect; COMMIT stays set
STATUS bit set by the core in the cycle that software  the bit stays set (TAKEN included, release 1.1)
clears it
tap transfer while the builder reads the tap SRAM      not possible; fe_tap_ready is low
a-priori transfer while a pass reads the LLR SRAM      not possible; dec_apr_ready is low
a-priori set while no pass waits for one               not possible; dec_apr_ready is low
mismatched last flag                                   as section 2.4
slot start while COMMIT is set                         the staging set is copied, and COMMIT clears
slot start while aresetn clears a set COMMIT           the staging set is copied if the core still samples
                                                       COMMIT set at the slot start, and the most recent
                                                       set is used otherwise; either outcome is allowed
acknowledge of a commit in the cycle of an aresetn     release 1.1: TAKEN reads 0 after the reset, and irq stays
                                                       low; the acknowledge is not counted
core reset while COMMIT is set                         release 1.1: TAKEN is not set, COMMIT stays set and the
                                                       commit is taken at the first slot start after the reset.
                                                       A slot start at clk edge 0 or 1 of the reset takes the
                                                       commit before the core is in reset. Its acknowledge is
                                                       counted if an aclk edge samples it by clk edge 2, and
                                                       the set taken is then lost with the core's reset as in
                                                       section 5, or else it is masked as above
=====================================================  ===========================================================

5 Resets
========

rst_n resets the core (clk) and aresetn the register file (aclk). Both are
active low and are synchronized into their own domain by two flip-flops,
for assertion and release alike. Every register of a domain is reset
synchronously by its synchronized reset, with the clock gates held open, so
no asynchronous edge reaches either domain. With test_mode high the
synchronizers are bypassed.

The minimum lengths are 4 clk cycles for rst_n and 4 aclk cycles (8 clk
cycles) for aresetn, with both clocks running. For rst_n they cover the
two synchronizer stages, the registered copy of the reset that each unit
takes, and the cycle in which the registers clear. For aresetn they cover
the two synchronizer stages, the cycle in which the registers clear and one
cycle of margin.

Counting the clock edge that first samples a reset low as edge 0, the
core is in reset from clk edge 2 until clk edge 2 after the edge that
first samples rst_n high, and the register file from aclk edge 1 until aclk
edge 1 after the edge that first samples aresetn high. While a domain is in
reset, no port of that domain accepts a transfer (all ready and valid
outputs of that domain are low), irq is low while the register file is in
reset, and the other domain keeps running. Each domain passes its in-reset state to the other as a
level. An event that the other domain signals by a toggle is not counted
while either domain is in reset, and is compared normally from the first
cycle after both resets have ended.

====================  =========================================================================
Reset                 What the other side sees
====================  =========================================================================
rst_n alone           STATUS.CORE_RESET reads 1. TAKEN (release 1.1) is not set by the reset. Slots in flight are lost, and the core's shadow
                      and most recent configuration return to the staging reset values. COMMIT
                      keeps its value, and a pending commit is taken at the first slot start
                      after the reset. The register file keeps its contents. Software commits
                      again after rst_n to apply its configuration. Nothing records a core
                      reset once it has ended, so software learns of it from the system that
                      drives rst_n.
aresetn alone         The register file returns to its reset values and the core sees COMMIT
                      low. The core keeps running its slots with their shadow sets. Stream errors
                      signalled during the reset are not recorded, nor is an acknowledge (TAKEN
                      in release 1.1).
both                  Each side as above.
====================  =========================================================================

.. ============================================================================
.. design_review.rst    Findings against the Batumira-JD plan
.. ============================================================================

=============================
Batumira-JD Design Review
=============================

1 Plan Review
=============

The plan was read against the requirements by reviewers who had no part in
it, working concrete cases through it. Each finding below gives the failing
case, its severity, the fix now in the specification and the test or run
that covers it. The status column says whether that test or run has passed
(partly: the part that can run before detailed routing has passed).

====  ==========================================================  ========  ======================================================  ============================================  ========
No.   Failing case                                                Severity  Fix                                                     Covered by                                    Status
====  ==========================================================  ========  ======================================================  ============================================  ========
R1    With one symbol leaving the filter every 12 cycles, the     high      A word is codes 2i and 2i+1 of one period and the       bench run ``workload``, figure                passed   
      second symbol of the first word is ready 12 cycles after              filter finishes both together. The first group of a     ``apr_to_ext_cycles`` on every pass
      the first, so the first extrinsic transfer comes 87 cycles            pass issues on the cycle of the last a-priori
      after the last a-priori transfer, against 80.                         transfer. Budget 72 cycles (specification 3.5).
R2    The builder works one slot ahead, so a commit taken at the  high      The builder copies the staging set into the shadow      bench run ``commit``                          passed   
      start of slot N+1's passes pairs new codes with blocks                set of the bank it fills; the passes use that set.
      built under the old ones.                                             COMMIT reads 1 until taken and a staging write while
                                                                            it is set answers SLVERR.
R3    aresetn alone clears the aclk-side toggle and the clk side  high      Crossing sources reset synchronously; each domain       bench runs ``reset_core``, ``reset_axi``,     passed   
      sees a phantom commit. An asynchronous assertion reaches              passes its in-reset state as a level; receivers         ``reset_both``
      the other domain untimed.                                             follow the toggle while either domain is in reset.
R4    Results reach the FIFO 70 to 106 cycles after issue, so a   medium    Credits for a group's words are taken at issue and      bench run ``stalls``                          passed   
      room check on current occupancy admits groups that                    returned on each pop, with a FIFO of 6 words.
      overflow it while dec_ext_ready is low.
R5    A late fe_tap_last wraps the tap address, an early one      medium    Every stream is counted against its length, ready goes  bench run ``errors``                          passed   
      leaves old taps, an early dec_apr_last starts a pass on               low at the count, a mismatched last sets an error bit
      stale words, and a transfer during a pass collides on the             and irq and drops the slot, and dec_apr_ready is low
      LLR SRAM.                                                             while a pass reads.
R6    A lane cancels its own symbol, so its output is not         high      The sequencer marks the own-code term, the product is   bench run ``own``, every pass after the       passed   
      extrinsic; zeroing the diagonal would lose R_kk.                      cleared ahead of the accumulator and R_kk is passed to  first in every run
                                                                            the filter.
R7    One 48-bit transfer per tap would need 1,024 words for a    high      One transfer carries two taps of one antenna and code,  every bench run drives 512 tap transfers a    passed   
      slot against the 512 of the tap SRAM.                                 512 transfers a slot.                                   slot
R8    With the builder and sequencer above the correlation rows,  high      The builder and sequencer sit under the notch east of   first placement, per-region density           passed   
      the upper leg holds 81% before repair while the bottom                the c1 bank; the upper correlation row drops.
      strip is at 27%.
R9    The upper leg reaches the lane field only through 40 um     medium    A gap of at least 120 um between the c0 and c1          global route of the first full pass           passed
      strips, about 290 nets against about 320 usable tracks.               columns.
R10   A 12x6 multiply, round, saturate, add and saturate take     medium    Two product stages and three power stages; the          placed timing and the loop slack report       passed
      about 9 ns against about 7.5 ns available.                            accumulator loops stay one cycle.
R11   Measured from the chip's TopMetal2 crossings, the whole 3%  medium    The limit stays 3% from those feed points; the grid is  IR drop fed at the TopMetal2 crossings,       passed
      would go to the block.                                                designed for 2%.                                        0.098% on VDD and 0.100% on VSS (run 07)
====  ==========================================================  ========  ======================================================  ============================================  ========

2 Second Review
===============

A second reading of the plan found the cases below. Each held for the plan
and is fixed in the specification.

====  ==========================================================  ========  ======================================================  ============================================  ========
No.   Failing case                                                Severity  Fix                                                     Covered by                                    Status
====  ==========================================================  ========  ======================================================  ============================================  ========
S1    A commit reaches only the shadow set of the bank that the   high      At a slot start with COMMIT clear the most recent set   bench run ``workload`` (wl2 reuses wl1's      passed   
      next slot starts in; later slots alternate between the                is copied into the new bank's shadow set.               configuration) and ``commit``
      new and the old set.
S2    The set that the decoder returns after a slot's last pass   high      The decoder returns a set after every pass and the      bench run ``workload``                        passed   
      is stored and used by the next slot's second pass.                    final one is accepted and discarded.
S3    After a late tap last, the surplus transfer is taken as     medium    Transfers after the count are taken and discarded up    bench run ``errors``                          passed   
      the first of the next slot, so every later slot pairs                 to the one with last, as part of the same slot.
      taps with the wrong symbols.
S4    An asynchronous reset assertion reaches the crossing        high      Both resets are synchronized for assertion and release  bench runs ``reset_core``, ``reset_axi``;     passed
      source registers inside their setup window and the other              and every register is reset synchronously.              sign-off check ``crossings``
      domain samples them untimed.
S5    An error event in the cycle after a core reset is lost,     medium    The receiver's reference follows the toggle only while  bench run ``reset_core``                      passed   
      because the receiver copies the toggle without an event               a domain is in reset and compares from the first
      in that cycle.                                                        cycle after.
====  ==========================================================  ========  ======================================================  ============================================  ========

The second review's cases were taken into the specification before any of
them was run. R9 passed at global routing (run 03) and in detailed routing
with no violation (run 05). R10 passed at placement (0.000 ns against
-0.41 ns, run 04), and the loop slack report on the routed netlist gives
+1.676 ns (run 05). R11 passed on the run-06 layout once the grid was fed
only at the chip's TopMetal2 crossings (0.079% on VDD and 0.060% on VSS),
and run 07 gives 0.098% and 0.100%.
S4 has passed in the bench and in the crossings check on the final
netlist (run 06).

3 Later Findings
================

Work on the design found the cases below.

====  ==========================================================  ========  ======================================================  ============================================  ========
No.   Failing case                                                Severity  Fix                                                     Covered by                                    Status
====  ==========================================================  ========  ======================================================  ============================================  ========
L1    At four lanes the first placement held 49,455 cells         high      LANES = 2 and a corrected planned size of about         specification section 9, run 03               passed
      against the planned 32,000.                                           35,300 placed cells.
L2    LANES = 3 would split an extrinsic word (codes 2i, 2i+1)    low       LANES = 3 is not offered.                               specification section 9                       passed
      between two groups.
L3    dec_ext_last was unknown in the first cycle of reset,       low       dec_ext_last is gated by the decoder interface's reset  four-state reset simulation (make              passed
      one edge before its register cleared.                                 copy, as dec_ext_valid is.                              reset-xcheck)
L4    After global routing the filter's divider step and its      medium    The noise value is captured in the filter, and the      run 05, no filter path among the worst        passed
      noise product missed the period by 2.1 ns.                            divider and multiplies are split into shorter stages.
L5    After routing, a lane product register legalized 300 um     medium    Cells left in a halo are moved out on the side of       run 07, largest first legalization move       passed
      from its driver missed setup by 0.49 ns.                              their pins before legalization, at placement and after  448 um before, 83 um after; the eco stage
                                                                            the clock trees; the eco stage repairs what is left.    repairs the rest
L6    Six register clock pins reach 324 ps of slew at the         medium    Tree buffers are moved out of halos and off the core's  sign-off check clocks, 104 ps (run 07)        passed
      typical corner against 150 ps.                                        top edge before legalization, and clock nets with more
                                                                            than 8 loads or registers 250 um from their driver are
                                                                            split.
L7    aclk's mean insertion came out 108 ps after clk's.          medium    Each aclk delay buffer is legalized before the next     make clock-balance                            passed
                                                                            measurement.
L8    From an all-ones start the bench judged an extrinsic word   low       The bench judges no extrinsic word before the first     sign-off check gatesim                        passed
      before the first reset had acted.                                     core reset has acted.
L9    The shift-mode reset crossing entry matched nothing,        low       The entry was removed, since the command searches no    sign-off check crossings, 3 of 3 on the       passed
      first after the main mode's entry and then alone.                     crossing in a mode that only shifts the chains.         run-06 layout
L10   The SRAM clocks were tapped from upper tree nets up to      medium    Each SRAM clock pin has a branch of its own from a      clock_tree.rpt of the cts stage, run 07       passed
      1,280 um from the pins, with leads of 0.23 to 0.98 ns.                root buffer at the clk port, with a repeater every
                                                                            200 um and delay buffers to a lead of 0.5 ns.
L11   The route stage read setup 0.35 ns better than sign-off,    high      The eco stage extracts as sign-off does and repairs     run 09, setup and hold met at both corners    passed
      and hold buffers stacked on a front-end input gave -0.797             slew, load, setup and hold on the routed block, in      in both modes
      ns at sign-off.                                                       rounds of one corner each.
L12   The clock, reset and scan pins under the gap between the    low       The gap is 150 um, which leaves 70 um of rows between    floorplan check, run 07                       passed
      correlation columns had no rows, so their buffers were                the halos.
      legalized 280 um away.
L13   After routing, aclk's mean insertion came out 148 ps        medium    The tree step takes each layer's extracted wire RC,     make clock-balance, run 09                    passed
      before clk's at the slow corner, against 100 ps.                      and the eco stage sets the rest on the extracted
                                                                            block at the slow corner.
L14   The eco stage read the scan_in[6] hold as met (+0.037 ns)   high      Each eco session loads one corner and reads the         run 08, eco and sign-off within 1 ps          passed
      where sign-off found -0.126 ns: it read the constraints               constraints after the parasitics.
      before any parasitics, so the port budgets took another
      reference register.
L15   The tree builder moves a clock gate over a macro, and the   medium    Each gate stands beside the first buffer of its tree.   sign-off check clocks, port skew, run 09      passed
      move out of the halo took the filter's gate 590 um from
      its tree: a filter port register was clocked 0.55 ns after
      the mean.
L16   A constant output's port buffer was placed 1.3 mm from      low       Each port buffer stands at its port.                    sign-off check electrical, run 09             passed
      its port, with a 2.8 ns slew that repair passes over.
L17   The global placer spreads lane 0 over both sides of         medium    The SRAM read registers are held at their pins, which   run 08, three attempts listed                 open
      u_sram_c0b, since it sees no macro between two pins, and              cut the lane cells outside the field from 666 to 128;
      global route then reads setup 0.7 to 0.9 ns worse than                keeping every lane cell in the field failed in three
      placement.                                                            attempts. The eco stage repairs the rest.
====  ==========================================================  ========  ======================================================  ============================================  ========


4 Release 1.1 Review
====================

The plan's release 1.1 section, then a slot-done interrupt, was read
against the requirements by a reviewer who had no part in it. The findings
and the tests or runs that cover them are below.

====  ==========================================================  ========  ======================================================  ============================================  ========
No.   Failing case                                                Severity  Fix                                                     Covered by                                    Status
====  ==========================================================  ========  ======================================================  ============================================  ========
E1    If the ECO configuration judged a resynthesis of the        high      The final netlist is written from the ECO database and  sign-off checks equiv, gatesim, lvs on the    passed  
      patched copy, a wiring slip in the ECO script (irq                    every check judges it. The patched copy's synthesis is  ECO database, run 10; the planted fault
      taking IRQ_EN[2] for IRQ_EN[3]) would pass, and LVS and               the reference for equivalence and, since release        ``irq_enable_slip`` fails equivalence
      the SPEF would not match that netlist.                                1.1.3, the source of the new logic, whose registers
                                                                            keep the 1.0 names.
E2    New flip-flops behind a gate enabled only by 1.0 load       high      The register file has no gate, so the new flip-flops    bench run ``taken``: irq rises with the bus   passed  
      conditions are not clocked at a slot end with the bus                 take a leaf net of its own aclk branch.                 idle and no error
      idle, and the interrupt rises only at a later access.
E3    A slot-done bit does not make the staging set writable:     medium    The new bit is TAKEN, set by the acknowledge that       bench run ``taken``: early and late taps,     passed  
      with late taps a handler run on slot-done writes while                clears COMMIT. SLOTS stays the slot count.              a staging write from the handler, no TAKEN
      COMMIT is still set and gets SLVERR.                                                                                          from aresetn or rst_n
E4    Legalizing repair buffers after the ECO moves 1.0 cells,    medium    Every 1.0 cell is locked before the ECO and every 1.0   sign-off checks frozen (placement) and        passed  
      and the frozen placement and cells-moved goal fail; the               net is dont_touch in the repair rounds, so buffers go   slack at both corners in both modes, goal
      new scan hops are hold-critical at the fast corner.                   only in free sites. The rounds run slow, fast, slow.    cells_moved = 0, run 10
E5    Stitching the new flops into the chain that passes          low       The new flops join the aclk chain behind a flop of the  ``make eco-scan-shift`` on the ECO netlist    passed  
      nearest could put them in a clk chain under the notch,                register file, on that flop's leaf clock net.           (chain 7 with 200 flops), run 10
      mixing clocks in a chain.
====  ==========================================================  ========  ======================================================  ============================================  ========


5 Release 2.0 Review
====================

The plan's release 2.0 section, the four-lane derivative ``batumira_jd4``,
was read against the requirements and the rest of the plan by a reviewer
who had no part in it. The findings and the tests or runs that cover them
are below.

====  ==========================================================  ========  ======================================================  ============================================  ========
No.   Failing case                                                Severity  Fix                                                     Covered by                                    Status
====  ==========================================================  ========  ======================================================  ============================================  ========
D1    A decoder budget of 1,920 cycles a pass ignores the 352     high      The budget is the interval from a pass's last           bench run ``p8`` of the derivative: figure    passed  
      a-priori transfers and the drain of the last group, so                extrinsic transfer to the last a-priori transfer of     ``slot_cycles_iter8`` at most 82,944 with
      eight passes take about 85,960 cycles and the slots fall              the next set, at most 1,875 cycles, of which 1,523      the decoder at 1,875 cycles; figure
      behind.                                                               are the decoder's own (specification 12.2).             ``cycles_per_pass`` at most 8,448 (82,939
                                                                                                                                    and 8,448 at commit e2144cb)
D2    Lanes east of the c1 macros would pull u_sram_c0b's 64      medium    All four lanes stay in the lane field between the       ``make jd4-check-floorplan`` with the lane    passed  
      bits 900 um through the lane field and put the broadcast              correlation rows, which takes the outline's added       field's density; placement maps, worst paths
      copies 500 um from their lanes, in a region that                      height (322.7 um against 250), with the broadcast       and picture in run 12
      already holds the builder, sequencer, filter and                      register copy in each lane. The east region keeps its
      register file.                                                        1.0 contents.
D3    If the trials' difference were all lanes, a lane would      low       The trial synthesis decides, and the planned size,      cell counts by module at synthesis and        passed  
      cost 6,580 cells and the block about 51,000, with a                   outline, chains and power follow from it.               placement in run 12; outline from the
      larger outline than planned.                                                                                                  derivative's own netlist
D4    The latency was quoted as 75 and 72, section 3 said both    low       The specification's budget table (75) is the figure;    placed and routed timing of the derivative    passed  
      bank macros are read every cycle in 1.0, and the                      1.0 reads one macro a cycle and the derivative both     at the slow corner and its workload power,
      derivative's view set was not described.                              (specification 12.1). The view set is that of 1.1.      run 13: setup +0.219 ns, 66.16 mW
====  ==========================================================  ========  ======================================================  ============================================  ========


6 Release 2.1 Review
====================

The cases below held for release 2.1, the power recovery of
``batumira_jd4`` as ``batumira_jd4-lp`` (specification section 13), as it
was first described. Each is fixed in the specification, and run 16
covered each. P1 was missed in run 16, where 2.1's clk insertion came
78 ps over 2.0's at the slow corner, and passed in run 17, where the eco
rounds set the insertion on the extracted block (specification 13.5 and
13.8).

====  ==========================================================  ========  ======================================================  ============================================  ========
No.   Failing case                                                Severity  Fix                                                     Covered by                                    Status
====  ==========================================================  ========  ======================================================  ============================================  ========
P1    The port budgets count from the block's own mean clock      high      The mean insertion of clk and aclk at both corners      make signoff: 2.1's insertion against 2.0's   passed
      arrival and pass at any insertion, but the chip was timed             stays within 50 ps of 2.0's, brought back with delay    at both corners, failing beyond 50 ps
      and balanced on the 2.0 models, whose arcs carry 2.0's                buffers at each root. The clock balance script's        (``clock-insertion-broken``); the 2.1 views
      insertion. Smaller tree buffers and the new gate stages               figure stands beside 2.0's from the same make           read back at the three points
      add about 0.4 ns at the slow corner and 0.2 ns at the                 signoff, and the integration notes state it
      fast corner. dec_ext_* then leave 0.4 ns later, which                 (specification 13.1, 13.5).
      cuts the decoder's 2.9 ns to 2.5 ns, and the chip loses
      up to 0.2 ns of hold on dec_apr_* at fast. No check of
      the 2.1 sign-off sees it.
P2    A pending row keyed ``batumira_jd4`` also covers the        medium    Rows of 2.1 are keyed ``batumira_jd4-lp`` and 2.0       CI lock check on the 2.1 configuration; the   passed
      level ``batumira_jd4-lp``, so a miss of 2.1 would show                keeps nothing pending. The power goal stands in the     release run of each configuration with
      as OPEN under a row of 2.0.                                           release's own configuration (specification 13.6).       nothing pending
P3    The 0.5 ns SRAM lead is the difference between the SRAM     low       The lead is set again at the tree step from the         hold at fast in both modes and setup at       passed
      branch and the register branch below one split, and                   measured slack at both corners, as section 5 of the     slow; the leads at both corners and the SRAM
      resizing moves both. If the SRAM branch gains 0.2 ns, the             specification sets it (specification 13.5).             hold-buffer count in the before-and-after
      lead falls to 0.3 ns, each of about 576 macro inputs                                                                          table of the run record
      needs 0.8 ns of data delay for the A_DIN hold of 1.05 ns,
      and the read path loses 0.2 ns.
P4    Port data banks load in 0.6 to 3.4% of cycles, so the       low       An enable comes from a register, or from a port with    placed and routed timing of every gate        passed
      gating rule takes them, but their enables come from                   at most a few gates after it. The lanes keep their      enable at slow; the power by group and
      fe_tap_valid and other ports, which a rule of enables                 gates and the tree carries most of the target           domain, before and after, in the run record
      from registers alone forbade. An enable at the 3.7 ns                 (specification 13.2, 13.3, 13.5).
      input delay still has about 3.7 ns before a gate with
      1.0 ns of subtree insertion. Nor was the change that
      carries the target named. The lanes load in about 82% of
      a slot's cycles, so about 10 mW of the clock network
      must come mainly from the tree.
====  ==========================================================  ========  ======================================================  ============================================  ========

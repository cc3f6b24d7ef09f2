.. ============================================================================
.. 05_first_signoff.rst    First whole sign-off run on a routed layout
.. ============================================================================

===================================
Run 05: First Whole Sign-off Run
===================================

1 Result
========

The RTL of commit 233fd98 was taken through the clock tree, routing and
GDS with the scripts first committed in 37890e3, and the whole sign-off
command was run on the result. Its verdict was SIGNOFF FAIL. The run
table gives the stage figures, and the sign-off figures were these.

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
placed cells (sign-off count)          38,134
setup WNS, func, slow                  -0.486 ns (11 endpoints, -1.19 ns in all)
hold WNS, slow / typical / fast        -0.019 / -0.004 / -0.010 ns
clock insertion clk, slow / fast       1.946 / 0.859 ns
clock insertion aclk, slow / fast      2.055 / 0.884 ns
clock-pin slew, typical                324 ps on 6 of 3,929 pins (limit 150)
router violations, antennas            0, 0
DRC markers                            0 (862 KLayout rules)
LVS                                    clean (102,944 instances, 265 ports)
power, workload                        48.5 mW
static IR drop, VDD / VSS              0.079% / 0.070%, fed from every strap
loop slack, slow, sign-off SPEF        +1.676 ns
=====================================  ==========================================

2 Diagnosis
===========

The checks that failed and their causes were these.

=====================  =====================================================================
Check                  Cause
=====================  =====================================================================
gatesim                from an all-ones start the bench judged an extrinsic word in cycle 1,
                       before the first reset had acted
rtl                    the two-bit AXI response registers, whose bit 0 is constant, were not
                       matched to the RTL's
structure              the constant response bit 0 and the unread address bits 1:0 were not
                       listed
crossings              the shift-mode reset entry came after the main mode's, so it matched
                       nothing
slack, setup           a lane product register was legalized 300 um from its driver, whose
                       o21ai_1 drives 155 fF with a 2.3 ns slew that is within its limit
slack, hold            u_sram_tap A_DIN, where the SRAM clock leads by 0.48 ns
clocks                 six register clock pins at 324 ps of slew at the typical corner
electrical             36 pins over the slew limit and 27 over 300 fF at the slow corner
record                 runs/signoff.csv had no row yet
=====================  =====================================================================

Every other check that failed did so only because its pending row then
covered nothing.

3 Fix
=====

The bench ignores extrinsic words until the first core reset has acted,
each AXI response is held in one SLVERR register, the constant and unread
bits are listed with their reasons, and the shift-mode crossing entry comes
first (commit b2a930b). After that change gatesim passes 22 of 22 runs.
The route stage now keeps 30% slew and capacitance margin in its repairs,
which took setup after global-route repair from -0.158 ns to -0.055 ns in a
trial. The static drop was measured with every TopMetal1 strap as a feed
point, so it does not yet answer R11.

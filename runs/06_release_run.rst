.. ============================================================================
.. 06_release_run.rst    make signoff from a clean checkout
.. ============================================================================

=======================================
Run 06: make signoff from a Clean Clone
=======================================

1 Result
========

``make signoff`` was run with 8 threads on a clean clone of commit
37890e3 (RTL of b2a930b, frozen since). It built every stage and the GDS
in 31 minutes, ran the sign-off command in 22 minutes and then the
project's own checks. The command's verdict was SIGNOFF FAIL, on the
crossings check alone, with slack, clocks, electrical and record open.

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
placed cells (sign-off count)          38,565
standard-cell area                     623,738 um2
setup WNS, func, slow                  -0.797 ns (32 endpoints)
hold WNS, slow / fast                  -0.143 / -0.045 ns (10 endpoints)
clock insertion clk / aclk, slow       2.011 / 1.998 ns
clock-pin slew, typical                298 ps on 9 of 3,929 pins (limit 150)
router violations, DRC markers         0, 0
LVS                                    clean
power, workload                        49.1 mW
static IR drop                         0.076%, fed from every strap
=====================================  ==========================================

The project's own checks gave these figures.

========================  ===============================================
Check                     Result
========================  ===============================================
check-floorplan           passed
check-loops               passed, 10 of 10 loop groups, and its bad case
loop-slack                +1.723 ns at the slow corner, sign-off SPEF
reset-xcheck              passed on the RTL and the netlist
scan-shift                passed, 566 cycles through the eight chains
clock-balance             -14 ps slow, +7 ps fast (limit 100 ps)
========================  ===============================================

2 Diagnosis and Fix
===================

The crossings check failed on the shift-mode reset entry::

    fail other/rst_n: rst_n, aresetn: matches no crossing that an earlier entry has not taken
    note: mode shift only shifts scan chains, and was not searched

The command searches no crossing in a mode that only shifts the chains, so
the entry could match nothing and was removed. The crossings check alone,
rerun on the same layout with that change, passes 3 of 3. With it the
run's verdict would be SIGNOFF OPEN, since every other failure stands in
the pending list.

The setup miss moved from the lanes (run 05) to the front end's symbol
write data and the hold miss from the tap SRAM to the LLR SRAM. Both sit
at SRAM inputs whose clock leads the registers by about 0.5 ns, and the
input budget of fe_sym_data (3.7 ns) leaves the rest of the period to that
path. The SRAM output nets carry up to 96 fF against the macros' 64 fF
limit, and the aclk root buffer drives 32 loads, both of which the tree
and repair steps leave to fix. None of these was changed after this run.

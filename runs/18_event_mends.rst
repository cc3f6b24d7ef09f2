.. ============================================================================
.. 18_event_mends.rst    Event crossing and reset mends, releases 1.1.3 to 2.1.1
.. ============================================================================

=========================================================
Run 18: Releases 1.1.3, 2.0.1 and 2.1.1
=========================================================

1 Cause
=======

Releases 1.1, 2.0 and 2.1 broke three rules of the interface at their
ports (specification section 14.1):

- Two early symbol lasts on consecutive clk cycles flipped the symbol
  error toggle and flipped it back between two aclk edges, so SYM_ERR
  stayed clear and irq never rose.
- At aclk edge 1 of aresetn the bus channels were closed but the
  register file's registers, reset synchronously, still took an event at
  that edge, and irq was high for one aclk cycle inside the reset.
- The core's in-reset level was registered from the sequencer's own
  reset copy and rose at clk edge 3 of rst_n. A slot start at edge 1 took
  a set COMMIT and flipped the acknowledge toggle, the reset wiped the set
  at edge 3, and the aclk edge at clk edge 3 still counted the
  acknowledge: COMMIT cleared, TAKEN was set and the next slot ran under
  the staging reset values.

Commit ca301da mends all three in eco/events.patch, which every patched
copy applies after release 1.1's register file patch, and adds the extra
bench tests/events_tb.sv with one run for each fault.

2 Bench Before and After
========================

The extra bench was built by Verilator on the copies of each release
without and with the mend (seed 1, and 12 to 20 seeds with the same
verdicts). Each run fails on every unmended copy and passes on every
mended one. Its first failing lines on the unmended copies are below,
the same in 1.1, 2.0 and 2.1::

    error_pair  BENCH FAIL symbol early last at T and early last at T+1, T between aclk
                edges, irq with SYM_ERR enabled at 976.560 ns, clk edge 120: expected irq 1
                within 32 aclk cycles, seen irq 0
    irq_reset   BENCH FAIL TAP_ERR error at clk edge T between aclk edges, aresetn 0 aclk
                cycles after T, register file output at aresetn edge 1 (edge 0 at clk edge
                49) at 415.038 ns, clk edge 51: expected irq, awready, wready, arready,
                bvalid, rvalid 000000, seen 100000
    ack_reset   BENCH FAIL acknowledge at core reset, C between aclk edges, irq with TAKEN
                enabled through the core reset at 10603.814 ns, clk edge 1303: expected
                irq 0, seen irq 1

The first sign-off of the mended 1.1 copy left a new mutant survivor,
u_seq.error_wait[2] held at 0, because no run put an a-priori error in
the cycle after another stream's error. error_pair then gained the
cross-stream pairs of specification section 14.4, which fail on a copy
with that mutation (an a-priori error two cycles after a symbol error
leaves APR_ERR clear) and on one that drops a delayed tap error. The
mutant was caught in every later run.

3 Trial
=======

The trial ran in the working tree with 8 threads a layout, from the same
sources as the release run of section 4.

1.0 was rebuilt, and the ECO of 1.1.3 was built on it. Four slips in
eco/edit.tcl stopped the first tries and were mended before the commit:
a port that feeds new logic (test_mode and rst_n, in the in-reset
level's cone) had never been reached, and two bracket slips in that
branch gave no net; the chain of a neighbour register was looked up
through the buffers on its shift path as if they were registers; and the
chain report's names carry escaped brackets, which the lookup had
stripped. The edit then reported::

    reconnected                  core_in_reset_reg/D from net7844
    reconnected                  error_toggle\[0\]_reg/D from _01666_
    reconnected                  error_toggle\[1\]_reg/D from _01665_
    reconnected                  error_toggle\[2\]_reg/D from _02965_
    chain neighbour              u_regs.w_data\[20\]_reg, chain 7, clock clknet_5_13__leaf_aclk with 7 loads
    chain neighbour              u_seq.bank_noise\[1\]\[7\]_reg, chain 4, clock clknet_leaf_111_clk_regs with 5 loads
    cells added                      65
    largest legalization move     134.4 um
    nets to route                   136
    1.0 cells left without load       5

The picture shows the cells that the ECO added (red) on the part of the
1.0 layout around them.

.. image:: 18_eco_cells_1_1_3.png
   :width: 480

Its sign-off failed only on the goals of release 1.1 (cells_added 66
against 60, nets_rerouted 213 against 160) and on the recorded figure
excepted_endpoints (446 against 438), which RECORD=1 rewrites. The
goals were derived again from both changes (specification section
11.3).

2.0.1 is a new run of the 2.0 flow. Its signal pins came out equal to
those of the unmended 2.0 floorplan, its timing closed in the three eco
rounds of 2.0, and its sign-off failed only on the recorded
excepted_endpoints (436 against 434). Its mean insertion moved against
run 14's 2.0:

=========  ==========  ==========  ==========  ==========
Clock      2.0 slow    2.0.1 slow  2.0 fast    2.0.1 fast
=========  ==========  ==========  ==========  ==========
clk        2.196       2.265       0.973       1.011
aclk       2.215       2.260       0.960       0.968
=========  ==========  ==========  ==========  ==========

2.1's eco rounds had aimed at run 14's figures, which would have left
2.1.1 about 69 ps early against 2.0.1 at slow, over the 50 ps that make
signoff allows. Commit ca301da aims them at the mean of the two (clk
2.231 and 0.992 ns, aclk 2.238 and 0.964 ns). The 2.1.1 trial's rounds
then read::

    route.odb    setup slow -0.453 ns (TNS -4.482 ns), hold slow +0.017 ns
    round 1      clk miss       -0.152 ns slow   -0.098 ns fast
    round 1      clk root       clk_delay_eco_1_010937 sg13g2_buf_16
    round 1      aclk miss      -0.207 ns slow   -0.072 ns fast
    round 1      aclk aim       -0.006 ns slow   +0.007 ns fast
    round 1      far buffers 1, setup buffers 17, nets rerouted 54
    round 3      clk miss       -0.233 ns slow   -0.086 ns fast
    round 3      clk add        sg13g2_buf_2 and sg13g2_buf_4
    round 3      clk aim        -0.007 ns slow   +0.011 ns fast
    round 5      clk miss       -0.014 ns slow   +0.007 ns fast
    round 5      aclk miss      -0.012 ns slow   +0.004 ns fast
    report       setup slow +0.133 ns, hold +0.058 ns slow, +0.032 ns fast
    report       clk 2.217 / 0.999 ns, aclk 2.226 / 0.968 ns

4 Release Run
=============

``make signoff RECORD=1`` was run with 8 threads a line on a clean clone
of commit ca301da, with the locked limits beside it and an empty build
folder. Every layout's final netlist and DEF came out byte-equal to the
trial's, and the 1.0 rows of runs/signoff.csv byte-equal to run 14's.

::

    SIGNOFF PASS batumira_jd: 29 passed
    SIGNOFF PASS batumira_jd-eco: 31 passed
    SIGNOFF PASS batumira_jd4: 29 passed
    SIGNOFF PASS batumira_jd4-lp: 30 passed

The project's own checks passed on all four layouts, and each failing
case was rejected. Those of the three mended layouts are below::

    1.1.3  check_floorplan (final): PASSED, 57.20 % over the L
    1.1.3  loop_groups 10/10, loop_setup_slack_ns 1.761
    1.1.3  scan_shift: PASS, 569 cycles; clock_balance_ps 49 -23
    2.0.1  check_floorplan (placed and final): PASSED, 57.68 % over the L final
    2.0.1  loop_groups 16/16, loop_setup_slack_ns 0.947
    2.0.1  scan_shift: PASS, 702 cycles; clock_balance_ps -5 -43
    2.1.1  check_floorplan (placed and final): PASSED, 56.20 % over the L final
    2.1.1  loop_groups 16/16, loop_setup_slack_ns 1.448
    2.1.1  scan_shift: PASS, 702 cycles; SRAM PASS, A_MEN low in every shift cycle
    2.1.1  clock_insertion_ps -48 -12 -34 0 (against 2.0.1 of this run)
    2.1.1  clock-insertion-broken: clock_insertion_ps 0 0 488 206 (FAILED at both corners)
    2.1.1  gate_enables: worst enable slack 1.077 ns over 45 gates (run by hand after make)

5 Figures
=========

The sign-off command's figures of the three mended layouts are below,
beside those of the releases that they replace, from the runs that the
README names for them (runs 10 to 17).

======================================  ===========  ===========  ===========  ===========  ===========  ===========
Figure                                  1.1          1.1.3        2.0          2.0.1        2.1          2.1.1
======================================  ===========  ===========  ===========  ===========  ===========  ===========
setup, func, slow (ns)                  +0.159       +0.159       +0.219       +0.131       +0.072       +0.133
setup, shift, slow (ns)                 +3.514       +2.982       +3.191       +2.523       +3.194       +3.053
hold, slow (ns)                         +0.047       +0.047       +0.095       +0.054       +0.046       +0.058
hold, fast (ns)                         +0.031       +0.032       +0.028       +0.023       +0.034       +0.032
port skew (ps)                          261          258          --           267          362          356
static IR drop, VDD (%)                 0.088        0.088        0.108        0.184        0.110        0.124
loop setup slack (ns)                   +1.761       +1.761       +1.192       +0.947       +1.406       +1.448
workload power, typical (mW)            50.438       50.476       66.161       67.006       48.207       48.060
cells                                   38,026       38,059       49,156       49,206       47,245       47,150
======================================  ===========  ===========  ===========  ===========  ===========  ===========

In every layout the shift setup figure is the path from aresetn through
its synchronizer's bypass multiplexer (test_mode is high in shift) to
s_axi_wready, against its output budget. The mend adds irq's new gate as
a load on that reset net, and 1.1.3's figure falls by 0.53 ns against
1.1's, with 2.98 ns left. The excepted endpoints of the reset ports' 4 ns
bound grow by 8 in 1.1.3 (446), 2 in 2.0.1 (436) and 2 in 2.1.1 (440),
because irq and the core's in-reset level now follow the synchronizer
outputs, which the bypass joins to the reset ports.

6 Views and Release Runs
========================

``make eco-read-views``, ``make jd4-read-views`` and ``make
jd4lp-read-views`` wrote the views of the three mended layouts and read
them back, each with two model jobs. They ran in the trial's build, whose
final netlists and DEF are byte-equal to this run's, on the trial's
sign-off results. Every port check at the three driver and load points
lies within 10 ps of the block, except test_mode's setup in the shift
mode of 1.1.3, 34.1 ps pessimistic at the weak point (14.2 ps at
nominal), whose arc is not unate. The read-back's six failing cases were
not run for these views. The models' power equals the block's within
0.01% in each mode and corner.

==============================  ============  ============  ============
Figure                          1.1.3         2.0.1         2.1.1
==============================  ============  ============  ============
model optimism, worst (ps)      3.9           3.8           3.2
model pessimism, worst (ps)     34.1          4.8           5.0
shift power, typical (mW)       22.241        27.333        21.921
workload power, typical (mW)    50.476        67.006        48.060
==============================  ============  ============  ============

The sign-off command's release run, each with an --out of its own on
this run's build, passed on every configuration::

    SIGNOFF PASS batumira_jd: 30 passed
    SIGNOFF PASS batumira_jd-eco: 32 passed
    SIGNOFF PASS batumira_jd4: 30 passed
    SIGNOFF PASS batumira_jd4-lp: 31 passed

7 Not Run or Open
=================

- The kit's extra DRC rules, as in earlier runs.
- The read-back's failing cases on the views of this run.
- The bounds of interface sections 2.3 and 3 have no bench check. The
  event bench allows 32 aclk cycles for an error bit against the stated
  8.
- 2.1.1's clk insertion at slow lies 48 ps from 2.0.1's, 2 ps inside the
  limit.
- The equivalent saturation-compare mutant is not proved by the command.

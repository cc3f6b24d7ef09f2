.. ============================================================================
.. 11_release_1_1_1.rst    Release 1.1.1, views that the chip can sign off
.. ============================================================================

==============================================
Run 11: Release 1.1.1, Views for Chip Sign-off
==============================================

1 Run
=====

``make signoff RECORD=1`` was run with 8 threads on a clean clone of
commit 4b473be, with the lock beside it. It rebuilt 1.0 to GDS in 33
minutes, signed 1.0 off while the ECO stage built release 1.1, then signed
off release 1.1 and ran the project's own checks on both layouts, 80
minutes in all. Both verdicts were SIGNOFF PASS, as in run 10::

    SIGNOFF PASS batumira_jd: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record
    SIGNOFF PASS batumira_jd-eco: 31 passed; not applicable: rebuilt,
    levels, record

The command rewrote runs/signoff.csv with the figures of both, and the
file came out byte-equal to the one of run 10, so every recorded figure
equals run 10's: setup +0.159 ns, hold +0.032 ns (1.0) and +0.031 ns
(1.1), 618,611 and 619,064 um2 of cells, 50.426 and 50.438 mW at the
typical corner. Every own check passed on both layouts, and each of their
failing cases was rejected.

On the same clone ``make views read-views`` wrote and read back the 1.0
views while the ECO configuration was signed off. The clone was then
brought to commit a542443, which adds the port timing to
``make eco-read-views`` and widens one column of the report, and
``make read-views`` with the five failing cases, and ``make eco-views
eco-read-views``, were run on it. Both read-backs passed and every failing
case was rejected. The two commits hold the same generators of the
views.

The first try started ``make eco-views eco-read-views`` at the same
moment as the pull and the read-back targets, so that make read the
Makefile of 4b473be and raced the other make on a stamp file. The
read-back make stopped on the stamp, and the other ran the floorplan
stage of 1.0 again and then the old ECO read-back, which failed for want
of the port timing. The floorplan database came out byte-equal to the
stamped one, so no later stage ran. Both were then run again on
a542443, one after the other.

2 Models Against Sign-off
=========================

The read-back times every signal port of the block twice in each mode and
at each corner. scripts/read_timing.tcl first times the routed block as
sign-off does (the corner's libraries, the command's own SPEF and the
committed SDC), and checks that against the command's report: every
endpoint of that report whose worst path starts or ends at a port is
timed again and must agree within 0.5 ps. It then times a chip netlist
that holds the block as a macro from its pair of models, set up as the
integration notes tell the chip (section 6.1): the delivered SDC's clocks,
uncertainty, derates and reset bounds, sg13g2_buf_4 on every input, 20 fF
on every output and each budget counted from the reference register's
arrival that sign-off reports, late for setup and early for hold. The
difference is the model's slack less the block's, so a positive figure is
optimism.

Every port check of both layouts fell within 10 ps, and none was more
than 50 ps pessimistic. The counts by band, the same for both layouts:

==========  ======  ========  ============  ==============  ============  =============  ============
Mode        Corner  Checks    Optimistic    Within 10 ps    10 to 50 ps   50 to 100 ps   Over 100 ps
                              over 10 ps                    pessimistic   pessimistic    pessimistic
==========  ======  ========  ============  ==============  ============  =============  ============
func        slow    492       0             492             0             0              0
func        fast    492       0             492             0             0              0
shift       slow    496       0             496             0             0              0
shift       fast    496       0             496             0             0              0
==========  ======  ========  ============  ==============  ============  =============  ============

The read-back prints the two most optimistic and the two most pessimistic
ports of each arc type, in ns. For the 1.0 layout::

    func slow: block timing equals sign-off's report within 0.0000 ns at 635 port checks
      arc            port                sign-off     model difference
      input setup    dec_apr_valid         0.4929    0.4930    0.0001
      input setup    dec_apr_data[13]      4.0702    4.0703    0.0001
      input setup    fe_tap_data[43]       2.3796    2.3795   -0.0001
      input setup    s_axi_wdata[7]        6.1690    6.1689   -0.0001
      input hold     dec_apr_data[0]       0.4611    0.4611    0.0000
      input hold     fe_sym_data[1]        0.8234    0.8233   -0.0001
      input hold     fe_sym_data[20]       0.2941    0.2942    0.0001
      input hold     fe_tap_data[5]        0.6734    0.6735    0.0001
      output setup   dec_apr_ready         0.8418    0.8418    0.0000
      output setup   dec_ext_data[0]       4.0098    4.0098    0.0000
      output setup   dec_ext_data[7]       4.0492    4.0491   -0.0001
      output hold    s_axi_arready         1.1975    1.1976    0.0001
      output hold    dec_ext_data[10]      0.7311    0.7312    0.0001
      output hold    dec_ext_data[5]       0.7480    0.7479   -0.0001
      output hold    dec_ext_data[9]       0.6883    0.6882   -0.0001
    func fast: block timing equals sign-off's report within 0.0000 ns at 637 port checks
      arc            port                sign-off     model difference
      input setup    fe_sym_data[13]       3.4169    3.4170    0.0001
      input setup    fe_sym_data[20]       3.7608    3.7607   -0.0001
      input setup    fe_tap_data[26]       3.7164    3.7163   -0.0001
      input setup    s_axi_wdata[22]       7.2719    7.2720    0.0001
      input hold     fe_tap_last           0.1788    0.1789    0.0001
      input hold     dec_apr_data[0]       0.1333    0.1333    0.0000
      input hold     dec_apr_data[4]       0.0992    0.0993    0.0001
      input hold     s_axi_wdata[0]        0.3354    0.3353   -0.0001
      output setup   irq                   7.0064    7.0063   -0.0001
      output setup   s_axi_bvalid          6.3054    6.3053   -0.0001
      output setup   s_axi_rdata[22]       7.1284    7.1285    0.0001
      output setup   s_axi_rdata[5]        7.3584    7.3585    0.0001
      output hold    dec_apr_ready         0.3116    0.3116    0.0000
      output hold    dec_ext_data[0]       0.2602    0.2602    0.0000
      output hold    scan_out[5]           0.4447    0.4448    0.0001
    shift slow: block timing equals sign-off's report within 0.0000 ns at 846 port checks
      arc            port                sign-off     model difference
      input setup    dec_apr_valid        25.2549   25.2550    0.0001
      input setup    test_mode            14.0809   14.0747   -0.0062
      input setup    dec_apr_data[3]      28.6919   28.6918   -0.0001
      input setup    s_axi_awaddr[6]      28.1943   28.1944    0.0001
      input hold     dec_apr_data[0]       0.4611    0.4611    0.0000
      input hold     fe_sym_data[1]        0.8234    0.8233   -0.0001
      input hold     fe_sym_data[20]       0.2941    0.2942    0.0001
      input hold     fe_tap_data[5]        0.6734    0.6735    0.0001
      output setup   dec_apr_ready        25.6038   25.6038    0.0000
      output setup   dec_ext_data[0]      28.7719   28.7719    0.0000
      output setup   dec_ext_data[8]      28.8036   28.8037    0.0001
      output hold    dec_apr_ready         0.9530    0.9530    0.0000
      output hold    dec_ext_data[0]       0.7524    0.7524    0.0000
      output hold    s_axi_rdata[12]       1.1249    1.1248   -0.0001
    shift fast: block timing equals sign-off's report within 0.0000 ns at 844 port checks
      arc            port                sign-off     model difference
      input setup    test_mode            17.6598   17.6590   -0.0008
      input setup    fe_sym_data[13]      28.9789   28.9790    0.0001
      input setup    fe_sym_data[26]      29.0538   29.0539    0.0001
      input setup    fe_tap_data[7]       29.2097   29.2096   -0.0001
      input hold     fe_tap_last           0.1788    0.1789    0.0001
      input hold     dec_apr_data[0]       0.1333    0.1333    0.0000
      input hold     dec_apr_data[4]       0.0992    0.0993    0.0001
      input hold     s_axi_wdata[0]        0.3354    0.3353   -0.0001
      output setup   dec_apr_ready        28.3969   28.3969    0.0000
      output setup   dec_ext_valid        28.4202   28.4203    0.0001
      output setup   s_axi_rdata[11]      29.1366   29.1367    0.0001
      output setup   s_axi_rdata[26]      29.0046   29.0045   -0.0001
      output hold    irq                   0.6134    0.6135    0.0001
      output hold    s_axi_rdata[16]       0.4346    0.4347    0.0001
      output hold    s_axi_rdata[19]       0.5053    0.5052   -0.0001
      output hold    s_axi_rdata[26]       0.5651    0.5650   -0.0001

All differences but one are the 0.1 ps rounding of the two reports.
test_mode in the shift mode is 6.2 ps pessimistic at the slow corner and
0.8 ps at the fast one. The cause was not analysed, since it is within
the 10 ps limit.

The block's own timing agreed with the command's report at every port
path that it lists (635, 637, 846 and 844 of them at func slow, func
fast, shift slow and shift fast), to the 0.1 ps of the report.

3 Where the Derate Goes
=======================

The chip's analysis of the functional slow models shows how OpenSTA
applies the chip's 5% derate to a macro. The lines below are from
report_checks -format full_clock, run in the read-back's chip session of
func slow on the 1.0 layout. At dec_apr_data[0] the setup
arc is the model's own figure, unchanged, while the clock driver's delay
in front of the macro is taken 5% early (0.2493 ns from the driver probe,
0.2368 ns here) because OpenSTA puts it on the port's net::

    0.2368    8.3748 ^ clk (in)
    0.0000    8.3748 ^ u_block/clk (batumira_jd)
   -0.2500    8.1248   clock uncertainty
    0.9501    9.0749   library setup time
              3.8448   slack (MET)

The model's setup table gives -0.95011 ns at the nominal point (clock
slew 0.34956 ns, data slew 0.21326 ns), so the check is not derated. The
clock-to-output arc of s_axi_rdata[0] is 3.23117 ns (rising) in the late
model's table and 3.12430 ns (falling) in the early one at the nominal
point (aclk slew 0.30610 ns, 20 fF), and the chip takes it 1.05 and 0.95
times, as it does the aclk driver (0.2188 ns)::

    0.2297    0.2297 ^ aclk (in)
    3.3927    3.6224 ^ u_block/s_axi_rdata[0] (batumira_jd)     late
    0.2078    0.2078 ^ aclk (in)
    2.9681    3.1759 v u_block/s_axi_rdata[0] (batumira_jd)     early

The checks are therefore written with the block's derates inside them
and the delay arcs without, as the integration notes state (section
6.1). A model written with checks that hold no derate
(``make read-views-derate-broken``) was up to 260.3 ps optimistic at the
slow corner, with 338 of 492 port checks over the 10 ps limit, and the
read-back rejected it.

4 Power
=======

flow/power_model.tcl measured the workload's power of the 1.0 layout at
each corner as the command measures its own at the typical one, and its
typical total equalled the command's within one part in a million
(50.425989 mW against 50.425990 mW). The chip's power analysis of each
functional model, with the clocks at 122.88 and 61.44 MHz, gave the
block's figure, and each model's leakage equalled the block's::

    func   slow  total      40.9491 mW  block    40.9491 mW    0.00%
    func   slow  leakage   0.056631 mW  block   0.056631 mW    0.00%
    func   fast  total      62.5531 mW  block    62.5531 mW    0.00%
    func   fast  leakage   0.025841 mW  block   0.025841 mW    0.00%
    shift  slow  leakage   0.056631 mW  block   0.056631 mW    0.00%
    shift  fast  leakage   0.025841 mW  block   0.025841 mW    0.00%

The figures of the 1.0 layout are below in mW. The 1.1 layout gives
40.959, 50.438 and 62.567 mW in all.

===================  ==========  ==========  ==========  ==========  ===========
Corner               Total       clk         aclk        Leakage     of it SRAM
===================  ==========  ==========  ==========  ==========  ===========
slow_1p08V_125C      40.949      40.010      0.883       0.0566      0.0196
typ_1p20V_25C        50.426      49.311      1.104       0.0114      0.0030
fast_1p32V_m40C      62.553      61.175      1.353       0.0258      0.0070
===================  ==========  ==========  ==========  ==========  ===========

All are estimates, since the activity comes from a simulation without
cell delays and each SRAM view gives one leakage figure for every state.
The slow and fast figures rest on the typical corner's activity.

5 How the Method Was Reached
============================

The limits were met at the third method tried. The first two are kept
here because they show where a model of a block goes wrong.

1. OpenSTA's write_timing_model, as in releases 1.0 and 1.1. It leaves
   the SDC's derates out of every arc (a derate of 2.0 gave the same
   model), so the inputs were up to 0.15 ns optimistic in run 09. The
   derate case of the read-back shows the same fault, up to 260.3 ps at
   the slow corner.
2. A model written by the project from one session a corner, with the
   checks measured under the derates and the delays without them, and
   the tables swept with an ideal ramp at the ports
   (set_input_transition) and set_load on the outputs. On the layout of
   run 10, in a trial whose files were not kept, every port came within
   50 ps, but the inputs stayed 20 to 44 ps optimistic. An ideal ramp at
   the clock port gave the first clock buffer 0.276 ns against the
   0.235 ns that it has behind the driving cell, because the driver
   shapes the slew that reaches the buffer through the port's net. A
   set_load given after the parasitics are read also drops that net's
   parasitics in OpenSTA (the sign-off command's help warns of the same),
   so the load sweep timed the output nets without their wires.
3. The released method. Each point is timed in a session of its own with
   a real driving cell on every input and its load set before the
   parasitics are read, and the table index is the slew that the chip's
   own timer computes for that driver at the pin. The chip's set-up then
   falls on the nominal point, where the model holds the block's figure.
   One fault was found on the way and mended before the release. In the
   shift mode a path from a reset to an output stood for a clock-to-output
   arc, and the early model had no such arc, so the chip took the late
   one for hold and was up to 292 ps pessimistic at s_axi_bvalid. Inputs
   and outputs are now measured with only one side's delays set at a
   time, and the reset's path to the output is an arc of its own.

6 The 1.1 Layout
================

The same generators wrote the views of the 1.1 layout, and the read-back
passed with the same counts by band. The block's own timing agreed with
the command's report of the ECO configuration at 635, 637, 850 and 848
port paths. test_mode in the shift mode was again the largest
difference, 6.2 ps pessimistic at the slow corner and 0.8 ps at the fast
one. The chip's power of the 1.1 models equalled the block's 40.959 mW at
the slow corner and 62.567 mW at the fast one, and the typical figure,
50.438 mW, equalled the command's own for 1.1.

7 The ECO Edit's Error
======================

Run 10 recorded that the first full ECO edit ended with
``invalid command name "t:"``, at line 416 of eco/edit.tcl, after it had
written its database, with the cause not found. eco/edit.tcl has 415
lines and holds no command of that name. The cause is the way OpenROAD
reads a script: ``openroad -exit SCRIPT`` reads the file a little at a
time while it runs, so a script that is changed on disk during the run is
read on from the old position in the new text. The script had been
edited while the trial ran, and the session went on past the old end of
the file into the longer new one, mid-word.

A five-line script, rewritten with a longer comment while it waited,
shows the same thing::

    line 1
    line 3
    line 4
    line 5
    Error: a.tcl, 6 invalid command name "by"

The edit script itself is sound, and no change to it is needed. Every
stage of this run read scripts that stayed unchanged while it ran, since
the run used a clone of its own.

8 Ten Worst Endpoints of Release 1.1
=====================================

The endpoints below are sorted from the command's own report of the ECO
configuration (timing/MODE/CORNER/sta.tsv), with setup at the slow corner
and hold at both. Each line gives the slack in ns, the corner, the
endpoint and the start of its path::

    func setup
       +0.159  slow  g_lane[0].u_lane.square_im[22]_reg/D    g_lane[0].u_lane.corr_im[8]_reg/Q
       +0.170  slow  u_builder.rp_im_sum[18]_reg/D           u_builder.x_re[7]_reg/Q
       +0.202  slow  u_builder.rp_im_sum[19]_reg/D           u_builder.x_re[7]_reg/Q
       +0.208  slow  u_builder.rp_im_carry[19]_reg/D         u_builder.x_re[7]_reg/Q
       +0.272  slow  g_lane[1].u_lane.prod_ri[17]_reg/D      g_lane[1].u_lane.corr_re[2]_reg/Q
       +0.285  slow  g_lane[1].u_lane.prod_ir[17]_reg/D      g_lane[1].u_lane.corr_im[2]_reg/Q
       +0.300  slow  g_lane[1].u_lane.prod_ir[16]_reg/D      g_lane[1].u_lane.corr_im[2]_reg/Q
       +0.342  slow  g_lane[0].u_lane.prod_rr[16]_reg/D      g_lane[0].u_lane.neighbour_re[4]_reg/Q
       +0.354  slow  u_seq.bank_noise[1][2]_reg/D            seq_reset_n_reg/Q
       +0.363  slow  u_builder.rp_im_carry[12]_reg/D         u_builder.x_re[1]_reg/Q
    func hold
       +0.031  fast  u_filter.llr_save_sum[11]_reg/SCD       u_seq.filter_drain[1]_reg/Q
       +0.033  fast  fe_mf_wdata[53]_reg/D                   fe_sym_data[21]
       +0.034  fast  u_filter.llr_save_carry[8]_reg/SCD      g_lane[0].u_lane.nb_self_reg/Q
       +0.034  fast  g_lane[0].u_lane.variance[2]_reg/SCD    g_lane[1].u_lane.prod_ii[17]_reg/Q
       +0.035  fast  u_filter.llr_save_carry[14]_reg/SCD     seq_llr_addr[4]_reg/Q
       +0.035  fast  fe_mf_wdata[49]_reg/D                   fe_sym_data[17]
       +0.038  fast  dec_llr_wdata[23]_reg/D                 dec_apr_data[23]
       +0.038  fast  fe_tap_wdata[47]_reg/D                  fe_tap_data[47]
       +0.039  fast  g_lane[0].u_lane.last_pipe[0]_reg/D     g_lane[0].u_lane.nb_last_reg/Q
       +0.041  fast  g_lane[0].u_lane.variance[5]_reg/SCD    g_lane[1].u_lane.square_im[20]_reg/Q
    shift setup
       +3.514  slow  s_axi_wready                            aresetn
       +4.218  slow  s_axi_awready                           aresetn
       +4.349  slow  s_axi_arready                           aresetn
       +5.208  slow  s_axi_bvalid                            aresetn
       +5.983  slow  s_axi_rvalid                            aresetn
      +11.978  slow  u_regs.w_data[12]_reg/D                 aresetn
      +11.984  slow  u_regs.w_data[15]_reg/D                 aresetn
      +11.985  slow  u_regs.w_data[14]_reg/D                 aresetn
      +12.007  slow  u_regs.w_data[31]_reg/D                 aresetn
      +12.008  slow  u_regs.w_data[13]_reg/D                 aresetn
    shift hold
       +0.031  fast  u_filter.llr_save_sum[11]_reg/SCD       u_seq.filter_drain[1]_reg/Q
       +0.033  fast  fe_mf_wdata[53]_reg/D                   fe_sym_data[21]
       +0.034  fast  u_filter.llr_save_carry[8]_reg/SCD      g_lane[0].u_lane.nb_self_reg/Q
       +0.034  fast  g_lane[0].u_lane.variance[2]_reg/SCD    g_lane[1].u_lane.prod_ii[17]_reg/Q
       +0.034  fast  u_filter.llr_save_carry[14]_reg/SCD     seq_llr_addr[4]_reg/Q
       +0.035  fast  fe_mf_wdata[49]_reg/D                   fe_sym_data[17]
       +0.038  fast  dec_llr_wdata[23]_reg/D                 dec_apr_data[23]
       +0.038  fast  fe_tap_wdata[47]_reg/D                  fe_tap_data[47]
       +0.039  fast  g_lane[0].u_lane.last_pipe[0]_reg/D     g_lane[0].u_lane.nb_last_reg/Q
       +0.041  fast  g_lane[0].u_lane.variance[5]_reg/SCD    g_lane[1].u_lane.square_im[20]_reg/Q

Setup in the functional mode is closest in lane 0's product squares and
the builder's correlation sums. In the shift mode the resets' 20 ns bound
to the AXI4-Lite outputs comes first, and hold is closest at scan inputs
(SCD) and at the front end's input registers, in both modes.

9 Not Checked
=============

- The models were compared with the block at the chip's nominal drivers
  and loads only. Between the characterization points the tables
  interpolate, and a table is the nominal figure plus the change that
  each index makes on its own, which no run compared with the block.
- A path from an input port to an output port (the resets and test_mode
  in the shift mode) is modelled at the nominal point only.
- The cause of the 6.2 ps at test_mode was not analysed.
- The shift models carry no internal power, since no activity of the
  shift mode was simulated.
- The chip's analysis used the same OpenSTA as the block's. No other
  timer read the models.
- ``signoff run --release`` was not run in this run. The layouts are
  those of run 10, where it passed for both.

.. ============================================================================
.. runs.rst    Table of the implementation runs
.. ============================================================================

==================
Batumira-JD Runs
==================

1 Run Table
===========

Each run that decided something is listed below with the last stage that
it reached. Setup figures are at slow_1p08V_125C in mode func, with ideal
clocks before the clock tree and extracted parasitics at sign-off. Hold is
the worst over the slow and fast corners. A dash marks a figure that the stage does not
give. Each run has a record of its own in this folder.

====  ===================  ============  =========  ==========  =========  ========  =====  ============  ======
Run   Source               Stage         WNS (ns)   TNS (ns)    Hold (ns)  Overflow  DRC    Cells         Area
====  ===================  ============  =========  ==========  =========  ========  =====  ============  ======
01    fd1c135, 4 lanes     placement     -5.289     -640.7      --         --        --     49,455        0.665
02    LANES = 2            grid          --         --          --         --        --     --            --
03    87167fc, 2 lanes     placement     -0.272     -0.590      --         --        --     35,280        0.548
03    87167fc, 2 lanes     global route  -2.139     -68.99      --         0         --     35,280        0.548
04    233fd98, 2 lanes     placement     0.000      0.000       --         --        --     36,295        0.564
04    233fd98, 2 lanes     global route  -2.398     -52.60      --         0         --     36,295        0.564
05    233fd98, 2 lanes     clock tree    0.022      0.000       0.031      --        --     --            --
05    233fd98, 2 lanes     sign-off      -0.486     -1.19       -0.019     0         0      38,134        0.616
06    37890e3, frozen      sign-off      -0.797     -10.7       -0.143     0         0      38,565        0.624
07    488186c, frozen      route         -0.862     -10.07      -0.337     0         0      --            --
07    488186c, frozen      eco           -0.080     -0.101      +0.036     --        0      --            --
07    488186c, frozen      sign-off      -0.080     -0.101      -0.126     0         0      38,985        0.633
08    trial, frozen        placement     -0.005     -0.005      --         --        --     --            --
08    trial, frozen        global route  -0.933     -42.90      --         0         --     --            --
08    trial, frozen        eco           +0.099     0.000       +0.010     --        0      --            --
08    trial, frozen        sign-off      +0.099     0.000       +0.010     0         0      38,175        0.622
09    f02327b, frozen      placement     -0.005     -0.005      --         --        --     --            --
09    f02327b, frozen      global route  -0.708     -23.27      -0.036     0         --     --            --
09    f02327b, frozen      eco           +0.159     0.000       +0.032     --        0      --            --
09    f02327b, frozen      sign-off      +0.159     0.000       +0.032     0         0      37,992        0.619
10    eac85e4, 1.0         sign-off      +0.159     0.000       +0.032     0         0      37,990        0.619
10    eac85e4, 1.1 ECO     eco           +0.159     0.000       +0.031     --        0      --            --
10    eac85e4, 1.1 ECO     sign-off      +0.159     0.000       +0.031     0         0      38,026        0.619
11    4b473be, 1.0         sign-off      +0.159     0.000       +0.032     0         0      37,990        0.619
11    4b473be, 1.1 ECO     sign-off      +0.159     0.000       +0.031     0         0      38,026        0.619
12    c8390ea, 4 lanes     placement     -0.001     -0.001      --         --        --     46,897        0.716
12    c8390ea, 4 lanes     global route  -0.973     -55.30      --         0         --     46,897        0.716
13    c8390ea, 4 lanes     clock tree    +0.003     0.000       +0.017     --        --     --            --
13    c8390ea, 4 lanes     eco           +0.219     0.000       +0.028     --        0      --            --
13    8b59104, 4 lanes     sign-off      +0.219     0.000       +0.028     0         0      49,156        0.786
13    c586d05, 4 lanes     sign-off      +0.219     0.000       +0.028     0         0      49,156        0.786
14    8be7fa8, 1.0         sign-off      +0.159     0.000       +0.032     0         0      37,990        0.619
14    8be7fa8, 1.1 ECO     sign-off      +0.159     0.000       +0.031     0         0      38,026        0.619
14    8be7fa8, 4 lanes     sign-off      +0.219     0.000       +0.028     0         0      49,156        0.786
15    trial, 2.1           sign-off      +0.143     0.000       +0.020     0         0      49,317        0.758
16    facf515, 1.0         sign-off      +0.159     0.000       +0.032     0         0      37,990        0.619
16    facf515, 1.1 ECO     sign-off      +0.159     0.000       +0.031     0         0      38,026        0.619
16    facf515, 4 lanes     sign-off      +0.219     0.000       +0.028     0         0      49,156        0.786
16    bedf421, 2.1         clock tree    -0.195     -0.858      +0.024     --        --     --            --
16    bedf421, 2.1         sign-off      -0.072     -0.072      +0.030     0         0      47,253        0.742
17    trial, 2.1           eco           +0.072     0.000       +0.033     --        0      --            --
17    0570c97, 1.0         sign-off      +0.159     0.000       +0.032     0         0      37,990        0.619
17    0570c97, 1.1 ECO     sign-off      +0.159     0.000       +0.031     0         0      38,026        0.619
17    0570c97, 4 lanes     sign-off      +0.219     0.000       +0.028     0         0      49,156        0.786
17    0570c97, 2.1         clock tree    -0.195     -0.858      +0.026     --        --     --            --
17    0570c97, 2.1         eco           +0.072     0.000       +0.034     --        0      --            --
17    0570c97, 2.1         sign-off      +0.072     0.000       +0.034     0         0      47,245        0.741
18    ca301da, 1.0         sign-off      +0.159     0.000       +0.032     0         0      37,990        0.619
18    ca301da, 1.1.3 ECO   eco           +0.159     0.000       +0.032     --        0      --            --
18    ca301da, 1.1.3 ECO   sign-off      +0.159     0.000       +0.032     0         0      38,059        0.620
18    ca301da, 2.0.1       eco           +0.131     0.000       +0.023     --        0      --            --
18    ca301da, 2.0.1       sign-off      +0.131     0.000       +0.023     0         0      49,206        0.789
18    ca301da, 2.1.1       route         -0.453     -4.482      +0.017     --        --     --            --
18    ca301da, 2.1.1       eco           +0.133     0.000       +0.032     --        0      --            --
18    ca301da, 2.1.1       sign-off      +0.133     0.000       +0.032     0         0      47,150        0.740
19    278b368, 1.0         eco           +0.159     0.000       +0.032     --        0      --            --
19    0acaa0c, 1.0.1       sign-off      +0.096     0.000       +0.017     0         0      39,158        0.625
19    0acaa0c, 1.1.4 ECO   sign-off      +0.097     0.000       +0.017     0         0      39,226        0.626
19    0acaa0c, 2.0.2       sign-off      +0.200     0.000       +0.023     0         0      50,339        0.795
19    0acaa0c, 2.1.2       eco           +0.062     0.000       +0.026     --        0      --            --
19    0acaa0c, 2.1.2       sign-off      +0.062     0.000       +0.026     0         0      48,316        0.747
====  ===================  ============  =========  ==========  =========  ========  =====  ============  ======

The route and eco rows of runs 07 to 09 are the eco stage's own
extraction, which follows the sign-off's. The global-route row of run 08
is the groute stage's estimate from the placed database, and that of run
09 the route stage's, after the clock trees. Cells are placed cells with tie cells and
repair buffers, and area is the
standard-cell area in mm\ :sup:`2` (0.665 for run 01 is the scan-replaced
area at the floorplan).

Run 10 rebuilt 1.0 and built release 1.1 on it in one ``make signoff``.
Its 1.1 eco row is the last report of the ECO's repair rounds.

Run 11 repeated run 10 on commit 4b473be with the same figures, and wrote
and read back the views of release 1.1.1 for both layouts.

Runs 12 and 13 are the four-lane derivative batumira_jd4 (release 2.0).
Its placed cells come from the placed database and its sign-off cells from
the final netlist without fill, antenna diodes included. Its second sign-off
row is the clean ``make signoff`` of section 5 of its record, which also
repeated the 1.0 and 1.1 figures of run 11.

Run 14 is the release run of 2.0 and of views revision 1.1.2. A clean
``make signoff RECORD=1`` of commit 8be7fa8 rebuilt all three layouts with
the figures of runs 11 and 13, and the views of each were written and read
back at three driver and load points.

Run 15 measured the power of 2.0 and tried the tree of release 2.1. Its
row is the sign-off run of the first 2.1 layout (SRAM enables only), whose
register comparison failed on the filter's queue names. Run 16 is the
release run of 2.1, which rebuilt 1.0, 1.1 and 2.0 with run 14's figures.
Its 2.1 rows are the layout of commit bedf421, whose eco stage ran again in
the same clone (runs/16_release_2_1.rst). Run 17 set 2.1's insertion in
the eco rounds: its trial row is the eco report of that flow on run 16's
placed database, and its release rows a clean ``make signoff RECORD=1``
of commit 0570c97, which rebuilt 1.0, 1.1 and 2.0 with run 14's figures
and signed off 2.1.

Run 18 mended three faults of event crossing and reset in 1.1, 2.0 and
2.1 (releases 1.1.3, 2.0.1 and 2.1.1). Its rows are a clean ``make
signoff RECORD=1`` of commit ca301da, whose layouts are byte-equal to the
trial that preceded it, and 1.0's figures equal run 14's. The 2.1.1 route
row is the eco stage's first report.

Run 19 put an antenna diode at every SRAM edge (releases 1.0.1, 1.1.4,
2.0.2 and 2.1.2). Its first row is the eco stage of a rebuild of commit
278b368, on whose GDS the strict antenna check failed. The other rows
are a clean ``make signoff RECORD=1`` of commit 0acaa0c, whose layouts
are byte-equal to the trial that preceded it.

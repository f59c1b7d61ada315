.. ==========================================================================
.. correlation.rst    Routed timing of the flow against sign-off on R5
.. ==========================================================================

==========================================
Routed timing of the flow against sign-off
==========================================

1 Comparison
============

Layout R5 of stack_test was timed twice on the same routed wiring. Sign-off
reads it in OpenROAD with its own extraction, one session for each mode and
corner. The flow reads it in the router with the platform's extraction in
the final report, and with the estimate on the global routes in the ECO.
The 130 MHz grade leaves little margin, so the flow must read the worst
paths within 2% of its period before that layout is closed.

====================  ============================================
Quantity              Value
====================  ============================================
Period of the grade   7.692 ns (core clock, 130 MHz)
Bound                 2% of 7.692 ns, 0.154 ns, on every endpoint
Endpoints compared    sign-off's worst 200 of each mode and check
Setup                 slow_1p08V_125C, setup, recovery and output
Hold                  fast_1p32V_m40C, hold, removal and output
Constraints           ``func.sdc`` with ``stack_test.sdc``, and
                      ``shift.sdc``, on both sides
====================  ============================================

R5 itself runs at 8.695 ns. A difference in slack moves little with the
period, so R5's differences are held against the grade's bound.

2 Sessions
==========

``flow/correlate.tcl`` reads a corner's Liberty files, the layout, the
mode's SDC with ``::clock_tree_built`` set and propagated clocks, and
parasitics from a source that ``CORRELATE_PARASITICS`` names. It writes the
slack of every endpoint among its worst 200 and of every endpoint on a
reference list. The SPEF is read before the SDC and again after it, as
sign-off reads it, because the port budgets count from the mean clock
arrival at the registers.

The sign-off side runs in openroad on the DEF that sign-off reads. With
sign-off's SPEF of each corner it gives exactly sign-off's worst slacks,
which ``flow/correlate.py`` checks against ``report.json``.

======  ===========  ============================  ==================
Mode    Check        Sign-off (``report.json``)    ``correlate.tcl``
======  ===========  ============================  ==================
func    setup, slow  1.044969 ns                   1.044969 ns
func    hold, fast   0.057062 ns                   0.057062 ns
shift   setup, slow  2.906234 ns                   2.906234 ns
shift   hold, fast   0.057064 ns                   0.057064 ns
======  ===========  ============================  ==================

The flow's side runs in the router on R5's own database, with both corners
loaded as in the flow. OpenROAD cannot read that database (schema 0.139
against 0.129). The sign-off side runs in openroad because the router's
timer reads sign-off's own SPEF of func at slow 13 ps short of sign-off's
figure, with no endpoint more than 15 ps off.

``flow/correlate.py`` takes sign-off's worst 200 endpoints as the set and
fails on any endpoint beyond the bound, on an endpoint that the flow's list
lacks and on a reference that misses sign-off's figure by more than
0.5 ps. ``make correlate`` runs both sides and the comparison.
``CORRELATE_FLOW`` chooses the flow's parasitics: ``extract`` (the fix),
``final_report`` or ``global_route``.

3 Before
========

The flow's parasitics as the layout steps compute them today give the
differences below. A difference is the flow's slack less sign-off's, so a
positive one is a path that the flow reads faster than sign-off. Max is the
largest difference in size, with its sign.

=============  ======  =====  ====  =================  =================  ======
Parasitics     Mode    Check  Ends  Max, ns (%)        Mean, ns (%)       Beyond
=============  ======  =====  ====  =================  =================  ======
Final report   func    setup  200   +0.553 (+7.19)     +0.006 (+0.08)     4
Final report   func    hold   200   +0.080 (+1.04)     +0.007 (+0.09)     0
Final report   shift   setup  200   +0.378 (+4.91)     +0.215 (+2.79)     158
Final report   shift   hold   200   +0.080 (+1.04)     +0.007 (+0.09)     0
ECO estimate   func    setup  200   +1.222 (+15.89)    -0.023 (-0.30)     7
ECO estimate   func    hold   200   +0.128 (+1.66)     +0.009 (+0.12)     0
ECO estimate   shift   setup  200   +0.925 (+12.03)    +0.056 (+0.73)     126
ECO estimate   shift   hold   200   +0.128 (+1.66)     +0.009 (+0.12)     0
=============  ======  =====  ====  =================  =================  ======

The largest setup difference in both sources is on
``g_log[2].u_log_writer.hold_mask[44]``. Its last two stages are
``sg13g2_inv_1`` cells that drive long wires, and the lines below give them
first on sign-off's parasitics and then on the final report's.

.. code-block:: text

   Fanout      Cap     Slew    Delay     Time   Description
        1    0.177    1.122    1.073    7.132 ^ rebuffer14717/Y (sg13g2_inv_1)
        1    0.215    1.238    1.590    8.721 v rebuffer14718/Y (sg13g2_inv_1)
                      1.245    0.079    8.800 v g_log[2].u_log_writer.hold_mask[44]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                              -0.618   10.082   library setup time
                                        1.282   slack (MET)

        1    0.159    1.002    0.980    6.715 ^ rebuffer14717/Y (sg13g2_inv_1)
        1    0.192    1.093    1.418    8.133 v rebuffer14718/Y (sg13g2_inv_1)
                      1.095    0.041    8.174 v g_log[2].u_log_writer.hold_mask[44]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                              -0.592   10.012   library setup time
                                        1.838   slack (MET)

4 Causes
========

Each cause was measured alone. The flow's SPEF files were changed one
setting at a time and timed in openroad, one corner per session, so that
only the parasitics differ from sign-off's session. The table gives each
step's largest effect on the 200 endpoints, positive where the flow read
more slack before the step.

=====================================  ======  ======  ======  ======
Cause                                  func    func    shift   shift
                                       setup   hold    setup   hold
=====================================  ======  ======  ======  ======
Rules file                             0       0       0       0
Via resistance, 2 against 20 ohm       +0.099  +0.053  +0.062  +0.053
Corner scaling, 1.0 against 1.12/0.88  +0.506  +0.020  +0.332  +0.020
Extractor, router against OpenROAD     -0.024  +0.013  -0.065  +0.013
Derates                                0       0       0       0
Nets annotated                         0       0       0       0
Two corners in one session             0.000   +0.001  0.000   +0.001
Timer, router against OpenROAD         -0.015  -0.001  -0.002  -0.001
=====================================  ======  ======  ======  ======

Rules file
   The platform's ``rcx_patterns.rules`` is a link to
   ``IHP_rcx_patterns.rules``, and both equal the kit's file in
   ``libs.tech/librelane/openrcx`` byte for byte. OpenROAD's extraction
   with the platform's file, ``setRC.tcl`` and the database's cuts writes
   sign-off's nominal SPEF exactly.

Via resistance
   ``setRC.tcl`` sets Via1 to Via4 to 2.0E-3 kohm, TopVia1 to 0.4E-3 and
   TopVia2 to 0.22E-3, a tenth of the values in ``sg13g2_tech.lef`` (20 ohm
   per Via1 to Via4 cut, 4.0 for TopVia1 and 2.2 for TopVia2), which
   sign-off sets before it extracts. The router keeps
   ``set_layer_rc`` values in the database, and R5's database holds 2.0 ohm
   per Via1 cut. Its extraction takes vias from there, and its nets carried
   0.338 of sign-off's total resistance. With the kit's cuts they carry
   0.997 of it. Layer resistance is not a cause, because both extractions
   take wire resistance from the rules and ``set_layer_rc -layer`` reaches
   only the estimates.

Corner scaling
   The rules are nominal. Sign-off extracts once and writes each corner's
   copy with ``*C_UNIT 1.12 PF`` at slow and ``0.88 PF`` at fast, and its
   report notes "max and min RC are its capacitance times 1.12 and 0.88"
   (wire capacitance 714.4 pF at slow, 637.8 pF typical, 561.3 pF at fast).
   The final report writes one nominal file and reads it for both corners.
   Scaling sign-off's own nominal file back gives the same effect, +0.506
   and +0.332 ns on setup.

Extractor
   With the same rules, cuts and scaling the router's extraction holds
   0.5% more capacitance in all and 4.5% more on the median net, which
   leaves short nets a little slower. Its effect stays within 0.065 ns.

Derates, nets, sessions and timer
   Both sides read ``set_timing_derate -early 0.95 -late 1.05`` from
   ``interfaces.sdc``, and the platform has no derate file. The flow's SPEF
   holds 31,233 nets and sign-off's 31,207. The 26 others are input ports
   that drive nothing (``s_axi_wdata[31:12]``, ``s_axi_awaddr[1:0]``,
   ``s_axi_araddr[1:0]``, ``s_axi_wstrb[3:2]``), and every loaded net is
   annotated on both sides. R5 has no generated clock, so loading both
   corners in one session changed no endpoint by more than 1 ps, in
   openroad and in the router alike.

The table below follows five endpoints through the same steps, with slack
in ns.

===================================  ========  ======  ======  ======  ========  ======
Endpoint, check                      Sign-off  Final   Kit     Scaled  OpenROAD  ECO
                                               report  cuts    (fix)   nominal   est.
===================================  ========  ======  ======  ======  ========  ======
``capture_data[0]`` bank 0, setup    1.045     1.075   1.070   1.052   1.063     1.162
``hold_mask[44]`` log 2, setup       1.282     1.838   1.803   1.297   1.787     2.503
``scan_out[1]``, output setup        1.169     1.391   1.293   1.159   1.301     0.967
``axi_word[38]``, shift setup        3.549     3.927   3.889   3.564   3.875     3.807
``request_data[13]`` bank 5, hold    0.103     0.182   0.134   0.115   0.122     0.189
===================================  ========  ======  ======  ======  ========  ======

On the two nets that set the ``hold_mask[44]`` path the final report reads
156.6 and 189.1 fF with 398 ohm each, against sign-off's 174.5 and 212.2 fF
with 652 and 654 ohm. The estimate on the global routes reads 89.1 and
144.5 fF. The global route kept most of the first net on Metal5, where the
detailed route laid 396 of its 842 um on Metal3, and the platform's layer
values lie below the extracted capacitance. No scaling of the estimate
repairs that, so a net is timed by extraction once it is routed.

5 Fix
=====

``flow/extract.tcl`` extracts the routed layout as sign-off does, in
openroad or in the router. It does nothing unless ``FLOW_EXTRACTION`` is
``signoff``, so R5 and release 1.1 build exactly as before.

#. Reads the kit's ``IHP_rcx_patterns.rules`` from ``$PDK_ROOT``.
#. Sets the kit's cut resistances for the extraction and puts the
   database's own back after it, so that the estimates and any database
   written later are unchanged.
#. Extracts once, writes the nominal SPEF, and writes a copy for each
   corner of ``EXTRACT_CORNERS`` or ``CORNERS`` with its capacitance unit
   times 1.12 (slow), 1.0 (typ) or 0.88 (fast).
#. Reads each copy for its own corner, or the one copy in a one-corner
   session, and reports the worst slack of each corner once constraints are
   loaded.

The files go to ``EXTRACT_DIR``, else ``RESULTS_DIR``, as
``stack_test_extracted.CORNER.spef``. In openroad the slow copy equals
sign-off's slow SPEF apart from its date line.

6 After
=======

``make correlate`` gave the figures below, with ``flow/extract.tcl`` in the
router and both corners loaded.

======  =======  ====  =================  =================  ======
Mode    Check    Ends  Max, ns (%)        Mean, ns (%)       Beyond
======  =======  ====  =================  =================  ======
func    setup    200   -0.024 (-0.31)     -0.004 (-0.05)     0
func    hold     200   +0.013 (+0.17)     +0.001 (+0.01)     0
shift   setup    200   -0.066 (-0.85)     -0.017 (-0.22)     0
shift   hold     200   +0.013 (+0.17)     +0.001 (+0.01)     0
======  =======  ====  =================  =================  ======

The same script in openroad leaves no difference at all. ``make
correlate-case`` runs the comparison on R5's lists kept in
``tests/cases/correlation``, and must fail the final report's lists with
the findings in ``expected.txt`` and pass the fixed ones.

7 Layout R6
===========

The same comparison was run on R6, the 130 MHz layout, with its own
sign-off run and the grade's constraints (``STACK_TEST_CORE_PERIOD=7.692
make correlate CORRELATE_LAYOUT=build/stack_test_130/final/stack_test
CORRELATE_SIGNOFF=build/signoff/stack_test_130``). The flow's side is the
extraction that R6's final report also runs.

======  =======  ====  =================  =================  ======  ========  ========
Mode    Check    Ends  Max, ns (%)        Mean, ns (%)       Beyond  Sign-off  Flow
======  =======  ====  =================  =================  ======  ========  ========
func    setup    200   +0.010 (+0.13)     +0.002 (+0.03)     0       +0.328    +0.325
func    hold     200   +0.016 (+0.21)     +0.001 (+0.01)     0       +0.037    +0.053
shift   setup    200   -0.066 (-0.85)     -0.030 (-0.39)     0       +0.549    +0.515
shift   hold     200   +0.016 (+0.21)     +0.001 (+0.01)     0       +0.037    +0.053
======  =======  ====  =================  =================  ======  ========  ========

The last two columns are the worst slack of each side. The flow's worst
endpoint need not be sign-off's, which is why the worst hold differs by
more than any one endpoint.

8 Not compared
==============

The typical corner, setup at fast and hold at slow were not compared. The
flow's own SDC, written after the tree with its own reference pins, the
0.15 ns of extra hold uncertainty on SRAM and port registers and
``scan_en`` left free, differs from the mode SDCs by design and was not
compared. Both sides read the SDC of the mode. The ECO's estimate between
its edits and its detailed route has no extraction to take its place,
and it can read a long net 1.2 ns fast. Release 1.1's layout was not
correlated. Slew, capacitance and crosstalk were not compared, and both
sides time every coupling as a grounded capacitance.

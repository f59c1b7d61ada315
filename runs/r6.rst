.. ==========================================================================
.. r6.rst    Layout R6, the 130 MHz grade of release 1.1
.. ==========================================================================

===========================================
Release 1.2: layout R6 at 130 MHz
===========================================

1 Grade
=======

Release 1.2 is release 1.1's function laid out again with the core clock
at 7.692 ns (130 MHz) and the AXI clock at 15.384 ns, in R5's outline and
pins. The flow, the constraints and the sign-off checks are those of R5.
The grade's settings are variables (``flow/grade_130.mk``,
``STACK_TEST_CORE_PERIOD``), the sources are ``rtl/`` and ``tb/`` with
release 1.1's patches and ``grade/reset_bypass.patch``, and the layout is
built in ``build/stack_test_130``. The plan is section 11 of the design
specification, and its review section 5 of the design review.

2 Budget and correlation
========================

Before any R6 run, R5's signed-off layout was timed again at the grade's
period on sign-off's extraction (``flow/budget.tcl``). Only the bank SRAM
read (+0.042 ns) and the core registers (+0.279 ns) lost most of their
margin. The table is in the design specification, section 11.2.

The flow's routed timing was then compared with sign-off's on R5
(*Routed timing of the flow against sign-off*). The platform's extraction
read the worst setup paths up to 0.553 ns faster than sign-off, chiefly
because sign-off scales capacitance by 1.12 at slow and because the
platform gives vias a tenth of the kit's resistance. ``flow/extract.tcl``
extracts as sign-off does and reads within 0.066 ns. R6's final report
uses it.

3 Runs
======

Each run was judged by sign-off's timing checks alone (``--only timing``,
three minutes), and the last by the full sign-off. The table gives the
worst setup at slow and hold at fast in ``func``, and what changed before
each run. R6-3 and R6 ended global routing with no overflow (final
congestion report 0 on every layer, the tightest gcell at 106% and 107% of
what detailed routing can fill). R6-1 and R6-2 were not checked for it.

.. list-table:: Runs of R6
   :header-rows: 1
   :widths: 8 36 10 10 36

   * - Run
     - Change
     - Setup (ns)
     - Hold (ns)
     - Worst path and what followed
   * - R6-1
     - R5's flow at the grade's period, nothing else
     - +0.005
     - +0.078
     - ``bist_control.read_request[1]`` to engine 3's ``count[2]``, across
       the hub. The SRAM read kept +0.203 ns.
   * - R6-2
     - SRAM clock offset (first script)
     - -0.329
     - +0.068
     - the same path in a new placement, with two hold cells (0.92 ns)
       on it and an ``o21ai_1`` driving 0.115 pF at a 1.7 ns edge. The
       flow's final report read +0.13 ns. Hold cells go on where the
       flow's estimate sees setup margin that the routed net lacks.
   * - R6-3
     - transitions held to 1.0 ns, setup repaired with 0.2 ns in hand
     - +0.349
     - +0.086
     - bank 3's SRAM read. The full sign-off then failed ``crossings``:
       the raw ``s_axi_aresetn`` reached 82 registers through the
       consensus term of the reset bypass, and the review found 0.533 ns
       of skew over registers and SRAM pins.
   * - R6
     - ``grade/reset_bypass.patch``, SRAM clock script keeping the
       ancestor closest to its target under a 0.45 ns floor
     - +0.328
     - +0.037
     - bank 2's SRAM read (``A_DOUT[2]`` to ``capture_data[2]``). Skew
       0.453 ns, crossing check clean.

The three changes that closed the grade were the transition limit and
setup margin (R6-3, from R6-2's path), the single-cell reset bypass (R6,
from R6-3's crossing failure) and the offset script's selection (R6, from
the review). No violation was left after detailed routing, so R6 is the
routed layout as it stands. The scripted timing ECO (``make eco`` in the
grade's folder, hold margin 0) was run on it once, to try its new
extraction path: ``flow/extract.tcl`` read the worst setup at +0.12 ns and
hold at 0.00 ns under the flow's own constraints, whose SRAM and port
registers carry 0.15 ns of hold uncertainty, found no violation, and the
router then padded 66 narrowly met endpoints with 74 hold buffers and 7
resized cells (81 cells, 14 nets routed again). Sign-off passes R6 without
them, so that trial layout was not taken.

4 R6's worst paths
==================

Sign-off's worst paths on R6 in each mode are given below.

=====  =====  ======  ========  ==========================================
Mode   Check  Corner  Slack     Path
=====  =====  ======  ========  ==========================================
func   setup  slow    +0.328    ``g_bank[2]`` SRAM ``A_DOUT[2]`` to
                                ``capture_data[2]``
func   hold   fast    +0.037    ``u_request_port.response_data[55]`` to
                                ``g_bank[6]`` ``request_data[26]``
                                (scan input)
shift  setup  slow    +0.549    ``rst_n`` to ``g_log[1]``
                                ``drop_increment[0]``, one core period
                                bound
shift  hold   fast    +0.037    as in ``func``
=====  =====  ======  ========  ==========================================

Hold includes the 0.05 ns hold uncertainty of the specification. Setup at
typical is +2.105 ns and at fast +2.843 ns, hold at slow +0.281 ns and at
typical +0.146 ns.

5 Clock tree and hold cells
===========================

The project's clock check on R6 at slow, on sign-off's extraction without
derates, gives an insertion delay of 2.330 ns and a skew of 0.453 ns over
7,288 registers and 24 SRAM clock pins (R5: 2.406 and 0.323 ns). The SRAM
pins lead the register mean by 0.21 to 0.35 ns at slow and 0.07 to 0.15 ns
at fast (``make offsets``).

``make hold-cells`` counts the hold cells of each layout by the pins they
delay.

=================================  ======  ======
Pins                               R5      R6
=================================  ======  ======
Bank SRAM data (both ports)        2,114   2,397
Bank SRAM address and control      364     307
Log SRAM inputs                    538     527
Registers and gates                280     573
All hold cells                     3,353   3,850
Area of hold cells                 0.051   0.054
                                   mm2     mm2
=================================  ======  ======

The offset's lead at fast, where hold is judged, is smaller than the
macro's hold time, so each SRAM input keeps its delay cells, and the
sharper data edges of the 1.0 ns transition limit raise the macro's hold
time on the data pins.

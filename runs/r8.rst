.. ==========================================================================
.. r8.rst    Layout R8, release 1.5
.. ==========================================================================

=============================================
Release 1.5: layout R8
=============================================

1 Release
=========

Release 1.5 is the four-engine derivative ``stack_test_e4``: release 1.4's
function with ``ENGINES`` = 4 under its own name, laid out anew as R8 in
its own outline at 115 MHz. The sources are release 1.4's patched sources
with ``e4/derivative.patch`` after them, and the bench is the locked bench
with release 1.1's and release 1.4's bench patches and ``e4/bench.patch``.
The layout is built by the same scripts in ``build/stack_test_e4`` with the
derivative's settings (``flow/e4_115.mk``) and its macro placement
(``flow/e4_macros.tcl``). The plan is section 14 of the design
specification, the interface changes section 7 of the interface
specification, and their review section 8 of the design review.

2 Runs
======

Every run was judged at global routing, with the congestion report read by
region and the worst paths read, and routed only once the floorplan's
causes of overflow were dealt with. All runs use the first synthesis of
the derivative (12,520 cells), which the RTL review left unchanged.

.. list-table:: R8 runs
   :header-rows: 1
   :widths: 8 34 30 28

   * - Run
     - Change
     - Global route
     - Outcome
   * - 1
     - provisional outline (5048 sites by 427 rows), gap 80 um, log
       channel 150 um
     - not run
     - placed cells 0.476 mm2, which set the outline (plan section 14.5)
   * - 2
     - outline 5034 by 426 rows
     - 5,023 tracks over on 2,832 edges, 3.4% of the die above 100%;
       upright (Metal2, Metal4) in the gap and along the east edge,
       across the log channel's mouth in the hub
     - the engines' records, log read data and clock branches between an
       engine's channel and its log channel have only the 80 um gap
   * - 3
     - gap 160 um, east corridor 40 um, log channel 170 um
     - 2 tracks over
     - the gap and corridor carry the upright wires
   * - 4
     - soft blockages over the corridor and between back-to-back macros
     - 39 tracks over, all at the west column's log channel mouth
     - routed: 0 violations; sign-off (all but the bench's checks): PASS,
       setup +0.023 ns at slow, hold +0.056 ns at fast; clock tree skew
       0.628 ns (MISS) and the trunk off its rule at the clock pin (MISS)
   * - 5
     - log channel 186 um; 200 um
     - 1; 4 tracks over
     - the spot stays at the hub end of the log channel
   * - 6
     - hub slot of 40 um; 80 um (log channel 186 um)
     - 1; 9 tracks over
     - the last track over lies under a TopMetal1 pair in the slot
   * - 7
     - TopMetal1 pairs over the columns' west edges
     - 41 and 144 tracks over (log channel 186 and 170 um)
     - worse, dropped
   * - 8
     - hub clock branch fed after the trunk's second or third repeater,
       setup repaired with 0.2 ns in hand (slot 40 um, log channel 186 um)
     - 0 tracks over (third repeater); 2 (second)
     - routed (third): skew 0.468 ns; the clock pin on a row boundary, so
       the trunk reached it with 2.1 um off its rule
   * - 9 (R8)
     - 427 rows, so mid-height lies in a row's middle
     - 2 tracks over on 2 edges at the log channel's mouth, 0.4% of the
       die above 100% by the router's estimate
     - routed with 0 violations; trunk on its rule from the pin
   * - 10
     - soft blockages over the west column's channel mouths
     - 5 tracks over, the spot 40 um further east
     - dropped

Run 9 was routed although global routing ended two tracks over on two
edges: each try to clear them (runs 5 to 7 and 10) only moved the spot
along the log channel, and detailed routing of runs 4 and 9 ended with no
violation.

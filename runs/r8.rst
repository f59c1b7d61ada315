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
violation. The router's log of R8's global route (as rebuilt by the
release run of *Sign-off of stack_test* section 13) shows where the two
tracks stand: one edge on Metal3 and one on Metal5, both horizontal, in
the gcell at (691.2, 748.8) to (720.0, 777.6) um, each over the capacity
that the layer adjustment of 0.3 leaves, with free tracks on both by the
router's count; its extra passes stopped at the tenth of 30 with the two
left.

3 Sources and bench
===================

A review of every ``ENGINES``-dependent construct, with a simulation of the
RTL at four engines, found no fault that needs an RTL change, so the
derivative's sources are release 1.4's with ``e4/derivative.patch`` alone,
and R8 uses the first synthesis. The bench, its new tests and each test's
failure on a broken RTL are recorded in *Release 1.5: bench of the
four-engine derivative*. In sign-off all twelve runs pass on the RTL and
all 24 gate-level runs on the synthesized and final netlists; coverage is
98.6% of lines and 97.2% of branches, mutants 30 of 30 and 19 of 20. The
one survivor, engine 2's ``start_accept`` stuck at 1 in ``selected``, is
proved equivalent from reset in *Proof of the start_accept mutant*.

4 Sign-off
==========

``make e4-signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS for
``signoff/stack_test_e4.toml`` with 29 checks, among them the goals
(``bench_march_cycles`` 10,260 of 10,400, ``bench_abort_ready_cycles`` 11
of 32, ``die_area_um2`` 3,987,884 of 3,990,000), ``equiv``, ``gatesim``,
``drc`` (862 rules, 0 markers) and ``lvs``, and every own check passed. The
functional-power configuration ``signoff/stack_test_e4_func.toml`` gave
12.29 mW at typical on the streaming workload against the goal of 13.4 mW.
The excerpts are in ``runs/signoff/stack_test_e4.txt`` and
``stack_test_e4_func.txt``.

=====================================  ==============================
Figure                                 R8
=====================================  ==============================
Setup, ``func``, slow                  +0.099 ns
Setup, ``shift``, slow                 +2.568 ns
Hold, both modes, fast                 +0.075 ns
Insertion / skew, slow                 2.488 / 0.556 ns
Trunk on its rule                      5 of 5
Static drop at the March window        0.169% VDD, 0.179% VSS
Current density, 1.25 times            25% (Metal1)
March window power, fast               47.44 mW
Streaming power, typical               12.29 mW
Utilization, outline                   54.4%, 1.49 to 1
Hold cells                             3,720
Floorplan check                        16 of 16
Scan shift, four-state                 8 chains, 14 of 14
=====================================  ==============================

5 Worst paths
=============

The worst path of each mode and check is listed below, from the sign-off's
slack check.

==============  =======  =========  ====================================================
Check           Mode     Slack      Path
==============  =======  =========  ====================================================
setup, slow     func     +0.099 ns  ``g_log[1].u_log_writer.hold_valid`` to
                                    ``g_engine[1]...count[1]``
hold, fast      func     +0.075 ns  ``g_bank[3].u_bank_port.request_write`` to bank 3's
                                    ``A_WEN``
setup, slow     shift    +2.568 ns  ``rst_n`` to ``u_bist_control.axi_word[41]``
hold, fast      shift    +0.075 ns  as in ``func``
==============  =======  =========  ====================================================

The setup path is the log writer's combinational ready to its engine,
which runs upright from the log channel past bank 1 into engine 1's
channel (design review E4-10). The bank mux keeps at least +1.020 ns and
the SRAM reads +1.410 ns (``runs/r8/read_path.txt``).

6 What failed on the way
========================

- Run 2's floorplan: an 80 um gap and no corridors left the upright wires
  between an engine's channel and its log channel no room (5,023 tracks
  over).
- Run 4's clock tree: fed after the trunk's first repeater, the hub's
  registers came 0.4 ns early and the skew was 0.628 ns; its trunk left
  the clock pin with 2.1 um off its rule, since with an even row count
  the pin sat on a row boundary, half a row from the repeater's input.
- TopMetal1 pairs over the columns' west edges (run 7) and soft blockages
  over the channel mouths (run 10) made global routing worse.
- A query script for the read path crashed the timer: a second path search
  frees the path ends of the first, so each search's slack is now read at
  once (``flow/read_path.tcl``).
- Not checked: the global route of R8 ends two tracks over, and its
  detailed route is what shows that the layout routes (no violation).

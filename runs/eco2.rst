.. ==========================================================================
.. eco2.rst    Metal-only ECO on R7, release 1.4
.. ==========================================================================

=============================================
Release 1.4: metal-only ECO on R7
=============================================

1 Release
=========

Release 1.4 is release 1.3 with two changes made in metal on R7's routed
database: a ``CONTROL`` start written with byte lane 1 low runs the stored
background field, and ``ID`` and IDCODE read the new revision (interface
specification sections 4.2 and 5.1). The sources are release 1.3's with
``eco2/rtl.patch`` and ``eco2/bench.patch`` applied after its patches, in
``build/stack_test_eco2/src``. The layout change is ``flow/eco_metal.tcl``
with the edits of ``eco2/metal_edits.tcl``, run by ``make eco2`` as a
variant of R7's own flow in R7's folder, and written to
``build/stack_test_eco2/final``. The plan is section 13 of the design
specification, and its review section 7 of the design review.

2 Runs
======

Each run started from R7's final database (``build/stack_test_r7/final``,
the layout signed off for release 1.3) with the same edits: 42 pins moved,
five spare cells used, no cell added, moved or resized.

.. list-table:: Metal ECO runs
   :header-rows: 1
   :widths: 10 30 30 30

   * - Run
     - Routing
     - Result
     - Decision
   * - M1
     - Wires of the changed nets destroyed; a global layer range of Metal2
       to Metal3 (``set_routing_layers`` and ``-top_routing_layer``)
     - The router took the range as a rule for every net and routed all
       32,827 nets anew on Metal2 and Metal3: 65,704 violations left, 154
       nets over the antenna rule
     - stopped; a layer range must not be global
   * - M2
     - Wires of the 25 changed nets destroyed, every other net
       ``dont_touch``, the changed and new nets held to Metal2 and Metal3
       by the router's per-net rule
     - 29 nets routed, 0 violations, 0 antenna nets; new wire on Metal2
       and Metal3 only, and the Metal4 and Metal5 pieces of the changed
       nets removed
     - not taken: each changed net was routed anew from nothing
   * - M3
     - Wires of the changed nets kept, every other net ``dont_touch``, no
       layer rule
     - 0 violations; the router mended the kept wires and added Metal4
       pieces (``write_strobe[1]`` from 1 to 13, a tie net 7)
     - not taken: new shapes on the upper layers
   * - M4
     - As M5 below, with a global ``set_routing_layers`` of Metal2 to
       Metal3 besides the per-net rule
     - The global range again sent every net with wire above Metal3 to be
       routed anew: 65,277 violations, 157 antenna nets
     - stopped
   * - M5
     - Wires of the changed nets kept, every other net ``dont_touch``, the
       changed and new nets held to Metal2 and Metal3 by the per-net rule
       (``tools/eco_route.tcl``)
     - 29 nets routed, 0 violations, 0 antenna nets, 0 wiring faults; 31
       nets differ from R7, all of them the ECO's; new wire on Metal2 and
       Metal3, and twelve nets lose their Metal4 pieces (nine their Metal5
       pieces). The same DEF came out at 8 and at 4 threads.
     - taken

After run M5 the flow's own extraction and constraints, which sign-off
does not use, read a worst setup slack of -0.09 ns and hold of +0.01 ns
over the whole block; R7's database was not read that way before the
edits, so the figure has no baseline here. Sign-off reads +0.199 and
+0.083 ns, R7's figures (section 4).

3 Bench
=======

Release 1.4's bench is the locked bench with release 1.1's patch and
``eco2/bench.patch``. It adds four tests to existing runs, since the bench
holds twelve runs at most: ``strobes`` (run ``bist_axi``), every pairing
of ``s_axi_wstrb[1:0]`` with and without lanes 2 and 3, replicated byte
stores, fields stored by abort writes, a zero field and bit 12 outside
lane 1, with each engine's backgrounds read from its status, record count
and log records; ``control_reset`` (run ``reset_axi``), the first
``CONTROL`` access after each reset alone, writes cut by a core reset and
the AXI reset with ``test_mode`` high; ``abort_ignored`` (run
``bist_tap``), TAP starts of running or stopping engines around an abort
and byte stores that the abort left with no field; ``abort_window`` (run
``dau``), TAP starts with another engine holding the banks and Update-DR
edges on a core edge or 1 ps ahead of it. The model keeps the stored
field, and every ``CONTROL`` write of every test is held to it. The
patch's header names each changed expectation of the released bench.

Each new check was seen to fail on release 1.3's RTL or on a one-line
broken copy of the patched RTL before it passed.

==========================================  ==================================
Broken RTL                                  Caught by
==========================================  ==================================
release 1.3's RTL                           ``ID``/IDCODE in six runs,
                                            ``strobes``, ``control_reset``,
                                            ``abort_ignored``
AXI reset bypass input stuck at 1           ``control_reset`` only
AXI reset keeps the stored field            ``strobes``, ``control_reset``
SLVERR write stores its field               ``control_reset`` only
abort write stores nothing                  ``strobes``, ``abort_ignored``,
                                            ``abort``
core reset clears the stored field          ``control_reset`` only
start always runs the stored field          11 of 12 runs
TAP synchronizer two cycles late            ``abort_window``, ``abort_meet``
TAP start of a busy engine taken            ``abort_ignored`` only
==========================================  ==================================

On the patched RTL the twelve runs pass in sign-off's bench, and all 24
gate-level runs on the synthesized and the ECO's final netlists pass.
Coverage is 98.6% of lines and 97.1% of branches, and mutants 30 of 30
and 19 of 20. The survivor is engine 2's ``start_accept`` stuck at 1 in
``selected``, taken to be equivalent by reasoning (README open items).

4 Sign-off
==========

``make eco2-signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS for
``signoff/stack_test_eco2.toml`` with 30 checks, among them ``frozen``
(ports, pins, pin order, outline, base layers, clock tree and the four
TopMetal layers, 0 changes), ``equiv`` against a fresh synthesis of the
patched RTL, ``rtl``, ``drc`` (862 rules, 0 markers) and ``lvs``, and
every own check passed: insertion and skew 2.466 and 0.525 ns, trunk 5 of
5, current density 40% (Metal5), four-state 14 of 14, scan shift of all
eight chains with R7's chain file, floorplan 16 of 16, and the layer
check. ``signoff/stack_test_eco2_func.toml`` gave 15.19 mW at typical on
the streaming workload against the goal of 17.80 mW. The excerpts are in
``runs/signoff/stack_test_eco2.txt`` and ``stack_test_eco2_func.txt``.

The worst paths through the changes, from ``make eco2-paths`` on the
sign-off run's extraction (``runs/eco2/paths.txt``), are below, with the
block's worst paths, which are R7's.

=====================================  ========  =======================================
Path                                   Slack     From, to
=====================================  ========  =======================================
Start backgrounds, setup, slow         +1.211    ``backgrounds[3]``, ``start_backgrounds[17]``
Start backgrounds, hold, fast          +0.398    ``write_data[10]``, ``start_backgrounds[30]``
``ID`` bit 6, setup, slow              +2.346    engine 6 ``busy_state``, ``read_data[6]``
``ID`` bit 4, setup, slow              +2.427    log 3 ``written_count[4]``, ``read_data[4]``
IDCODE bits 28 and 29, hold, fast      +0.249    ``idcode_shift[29]``, ``idcode_shift[28]``
Block, setup, slow, ``func``           +0.199    bank 7 ``capture_valid``, ``response_data[58]``
Block, hold, fast                      +0.083    log 3 ``hold_word[11]``, log macro ``A_DIN[11]``
Shift mode, through the changes        +3.130    ``s_axi_aresetn``, ``read_data[4]``
=====================================  ========  =======================================

5 Masks and spare cells
=======================

``make eco2-layers`` compares R7's GDS with the ECO's
(``runs/eco2/layers.txt``): 8 of 34 layers change, Via1, Metal2, Via2
and Metal3 by added and removed shapes and Via3, Metal4, Via4 and Metal5
by removed shapes alone, and no placement of the top cell differs. Five
spare cells are used and 327 left (plan section 13.2).

6 Failed on the way
===================

- Runs M1 and M4: a global layer range reroutes every net above it.
- Run M3: kept wires without a layer rule gain upper-layer pieces.
- The first sign-off of the functional-power configuration failed its
  ``record`` check alone, since ``runs/signoff.csv`` had no row for it;
  it was run again with ``--record``.
- A ``make`` target outside R7's context rebuilt the ECO layout with R5's
  flow folder; the DEF came out the same, and the rule now hands over to
  R7's context.

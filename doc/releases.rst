.. ==========================================================================
.. releases.rst    Releases of stack_test and their sign-off figures
.. ==========================================================================

================================
Stack test controller: releases
================================

``stack_test`` is released by commit. Release 1.0 is the block as specified,
and every later release keeps its ports and behavior and adds what its own
section gives. Each section names the plan, review and run records of its
release, the clean-clone run that signed it off, and the runs that made its
figures and pictures. What is visible at the pins is given in *Stack test
controller: external interface*, called the interface specification below,
and the design in *Stack test controller: design specification*.

1 Release 1.0
=============

Release 1.0 is commit ``cc781c3``, layout R5, built from ``rtl/`` and the
locked bench. Its sign-off figures stand beside release 1.1's in section 2.

.. image:: figures/routed.png
   :alt: Routed layout R5
   :width: 480px

The picture is layout R5 of release 1.0 (*Runs of stack_test*, ``make
routed-picture``): the hub with the four logs on the west, two bank columns
with channels A and B, signal wiring on Metal1 to Metal5. Release 1.1 is a
functional ECO on it and looks the same at this scale.

2 Release 1.1
=============

Release 1.1 adds ``CONTROL`` bit 12 (abort), ``STATUS`` bit 25 and
``ENGINE_STATUS_k`` bit 19 (aborted), ``ID`` 0x5354_0118 and a bound on
every AXI write response. ``rtl/`` and ``tb/`` stay at release 1.0, so that
``make`` still rebuilds R5; the change is the patches in ``eco/``, which
``make`` applies to a copy, and the layout change is the ECO script
(``flow/eco_functional.tcl`` and ``flow/eco_closure.tcl``, *Release 1.1: the
abort as an ECO*). Pins, supply taps, clock entry and outline are those of
release 1.0, and sign-off's frozen check holds the ECO layout's ports, pins,
pin order, outline, placement and clock tree to R5's. Since release 1.0 the
sign-off judges power, drop and current density at the fast corner, which
draws most, and the trunk check measures the trunk's wiring off its routing
rule.

``make signoff`` on a clean clone of ``48dbfc4`` rebuilt R5 and then the ECO
from committed files in 84 minutes, and gave SIGNOFF PASS for both
releases' sign-off configurations (30 checks on R5, 31 on the ECO layout,
the record in both) with every own check passing on both layouts
(*Sign-off of stack_test* section 9). The figures below are those of the ECO
layout from that run, with R5's beside them. The commits after ``48dbfc4``
change only run records and documents.

.. list-table:: Release 1.1 and release 1.0
   :header-rows: 1

   * - Target
     - Limit
     - 1.1 (ECO layout)
     - 1.0 (R5)
     - Source
   * - Core clock, setup at slow, ``func``
     - 8.695 ns
     - +1.026 ns
     - +1.045 ns
     - sign-off slack
   * - Setup at slow, ``shift``
     - 40 ns
     - +2.329 ns
     - +2.906 ns
     - sign-off slack
   * - Hold at fast, both modes
     - 0.05 ns uncertainty
     - +0.090 ns
     - +0.057 ns
     - sign-off slack
   * - Insertion delay / skew, core, slow
     - 3.0 ns / 0.6 ns
     - 2.406 ns / 0.323 ns
     - 2.406 ns / 0.323 ns
     - clock-tree check
   * - Trunk on its rule, off-rule wiring only as pin tapers
     - every trunk net
     - 5 of 5, longest taper 0.84 um
     - 5 of 5, longest taper 0.84 um
     - clock-tree check
   * - Static IR drop at 1.25 times the all-bank BIST power, at fast
     - 2% per rail (1.6% at 1.0 times)
     - 0.36% VDD, 0.36% VSS (0.29%, 0.29% at 1.0 times)
     - 0.35% VDD, 0.36% VSS
     - sign-off ir over the March window, scaled by 1.25
   * - Current density at 1.25 times the BIST power
     - 60% of the LEF's DC limits
     - 36% (Metal5)
     - 35% (Metal5)
     - current-density check on the March-window currents at fast
   * - One March C- pass, all banks, one background
     - 5,200 cycles
     - 5,140
     - 5,140
     - bench ``workload``
   * - Banks back after an abort (release 1.1)
     - 32 cycles after the response
     - 20
     - --
     - bench ``abort``
   * - Die area (goal)
     - at most 4,400,000 um2
     - 4,392,575 um2
     - 4,392,575 um2
     - sign-off goals
   * - Outline and utilization
     - about 3:2, about 54%
     - 1.54 to 1, 54.0%
     - 1.54 to 1, 53.7%
     - floorplan check on the final DEF
   * - Size
     - about 30,000 instances
     - 31,407 placed instances, 12 SRAMs among them
     - 30,352
     - final DEF, fill and decap cells aside
   * - Bench, coverage, mutants
     - all runs, 90%, 85% and 70%
     - 12 runs, 98.3% lines and 96.6% branches, 30/30 and 19/20
     - 11 runs, 98.3/96.5%, 29/30 and 19/20
     - sign-off
   * - DRC, LVS
     - no marker
     - 0 markers of 862 rules, LVS clean
     - 0 markers, LVS clean
     - sign-off decks

The block is one flat level, so sign-off's timing is already flat timing
of the whole block. Over the March window the ECO layout draws 89.4 mW at
fast (R5: 89.1 mW; 58.2 mW at slow and 71.8 mW at typical).

The ECO added 1,483 cells (588 gates of the new logic, 535 isolation
buffers for the R5 nets that it reads, 17 registers, 191 hold buffers and
152 others) and removed 428 that drove nothing any more. No R5 cell was
resized or moved, and sign-off's frozen check counts 3,332 nets routed
again (*Release 1.1: the abort as an ECO*).

.. image:: figures/eco1_cells.png
   :alt: New cells of the ECO
   :width: 480px

The picture above marks the ECO's new cells in red over R5's
(``make eco1-picture``).

3 Release 1.2
=============

Release 1.2 runs the core clock at 7.692 ns (130 MHz) and the AXI clock at
15.384 ns for the sensor's high-frame-rate variant, and drops into R5's
slot: outline, pins, pin order, supply taps and clock entry are R5's.
Sign-off's frozen check holds R6's ports, pins, pin order and outline to
R5's DEF, and the hand-off check compares R6's pins and taps with R5's
views. R6 is built by the same flow as R5, in ``build/stack_test_130``, with
the grade's settings as variables (``flow/grade_130.mk``): the period, a
designed lead of the SRAM clock pins over the register tree
(``flow/sram_clock.tcl``), transitions held to 1.0 ns and setup repaired with
0.2 ns in hand. ``rtl/``, ``tb/`` and ``eco/`` stay as released. The sources of
the grade are release 1.1's with ``grade/reset_bypass.patch``, which keeps
each reset bypass one multiplexer cell: at 7.692 ns synthesis built it
with a consensus term that passed the raw AXI reset to 82 registers, and
sign-off's crossing check failed. The locked bench of release 1.1 runs
unchanged at the grade's period and passes every run.

Before R6, the flow's routed timing was compared with sign-off's on R5
(*Routed timing of the flow against sign-off*). The platform's extraction
read worst paths up to 0.553 ns fast, mostly because sign-off scales
capacitance by 1.12 at slow and the platform gives vias a tenth of the kit's
resistance. ``flow/extract.tcl`` extracts as sign-off does, and reads R5's
and R6's worst 200 paths of each mode and check within 0.066 ns (2% of the
period is 0.154 ns). The budget by path class, the SRAM clock offset and the
draw at 130 MHz are planned in section 11 of the design specification,
reviewed in section 5 of *Stack test controller: review* (GR-1 to GR-12),
and R6's runs are in *Release 1.2: layout R6 at 130 MHz*.

``make signoff`` on a clean clone of ``3ba95fb`` rebuilt R5, the ECO and R6
from committed files in 44 minutes, the three sign-offs side by side, and
gave SIGNOFF PASS for all three configurations with their records (30
checks on R5, 31 on the ECO layout and 31 on R6), with every own check
passing on each layout; ``make handoff`` then built and checked the three
view sets (*Sign-off of stack_test* section 10). R6's DEF there is byte for byte
the one that the recorded run signed off. The figures below are R6's from
that run, and the commits after ``3ba95fb`` change only run records and
documents.

.. list-table:: Release 1.2
   :header-rows: 1

   * - Target
     - Limit
     - 1.2 (R6)
     - Source
   * - Core clock, setup at slow, ``func``
     - 7.692 ns
     - +0.328 ns (bank 2 SRAM read)
     - sign-off slack
   * - Setup at slow, ``shift``
     - 40 ns, resets bounded by 7.692 ns
     - +0.549 ns
     - sign-off slack
   * - Hold at fast, both modes
     - 0.05 ns uncertainty
     - +0.037 ns
     - sign-off slack
   * - Period goal
     - at most 7.692 ns
     - 7.692 ns
     - sign-off goals
   * - Insertion delay / skew, core and SRAM pins, slow
     - 3.0 ns / 0.6 ns
     - 2.330 ns / 0.453 ns
     - clock-tree check
   * - Trunk on its rule
     - every trunk net
     - 5 of 5
     - clock-tree check
   * - Static IR drop at 1.25 times the all-bank BIST power, at fast
     - 2% per rail
     - 0.40% VDD, 0.41% VSS (0.32%, 0.33% at 1.0 times)
     - sign-off ir, scaled by 1.25
   * - Current density at 1.25 times the BIST power
     - 60% of the LEF's DC limits
     - 40% (Metal5)
     - current-density check
   * - Power over the March window
     -
     - 65.3 / 80.5 / 100.0 mW at slow / typ / fast
     - sign-off power at each corner
   * - Footprint
     - R5's
     - frozen ports, pins, pin order, outline: 0 changes; 297 pins and taps as R5's
     - sign-off frozen, hand-off check
   * - Global routing overflow
     - none
     - 0 on every layer
     - final congestion report
   * - Bench at 7.692 ns
     - every run of 1.1's list
     - 12 runs pass, 5,140 March cycles, abort 20 cycles
     - sign-off bench
   * - Coverage, mutants
     - 90%, 85% and 70%
     - 98.3% lines, 96.8% branches, 29/30 and 19/20
     - sign-off
   * - Size, utilization
     - about 30,000 instances, 54%
     - 31,693 placed instances, 54.0%
     - sign-off placement
   * - DRC, LVS
     - no marker
     - 0 markers, LVS clean
     - sign-off decks
   * - Hold cells
     -
     - 3,850 (R5: 3,353)
     - ``make hold-cells``

.. image:: figures/r6_routed.png
   :alt: Routed layout R6
   :width: 480px

The picture above is R6 (``make grade-picture``).

4 Release 1.3
=============

Release 1.3 is release 1.2 at 130 MHz laid out again as layout R7, in R5's
footprint, with the same function, less power in functional mode and 332
spare cells. In the sensor the block spends its life streaming the image
pipeline's line-buffer traffic through the request port while the engines,
logs, TAP and AXI slave are idle. Sign-off's power check on R6 with the
locked bench's ``request`` run as that workload put 31% of R6's 22.25 mW
(typical) into the eight idle engines and their clock tree, and about
1 mW into write data that reads carried along the issue bus
(``runs/power/``, ``flow/power_table.py``). Two patches in ``power/``, applied
after release 1.1's and the grade's, answer those lines: a clock gate for
each engine's free-running registers, beside the engine's own gates, and a
gate that loads the write-data registers only with a write. ``rtl/``, ``tb/``,
``eco/`` and ``grade/`` stay as released, and the locked bench passes
unchanged on the patched copy. Spare cells go in after global placement in
32 groups beside every unit (``flow/spares.tcl``), more at the control units.
The plan is section 12 of the design specification, its review section 6
of *Stack test controller: review* (PR-1 to PR-5), the runs *Release 1.3:
layout R7*, and the chip's notes section 16 of the integration notes.

``make signoff`` on a clean clone of ``84a4e05``, with an empty ``HOME``,
rebuilt R5, the ECO, R6 and R7 from committed files in 101 minutes and gave
SIGNOFF PASS for all five configurations with their records (30 checks on
R5, 31 on the ECO layout, 31 on R6, 31 on R7 and 30 on R7's
functional-power configuration), with every own check passing on each
layout; the final DEFs are byte for byte those that the recorded runs
signed off (*Sign-off of stack_test* section 11). The commits after ``84a4e05``
change only run records and documents.

R7 is built by the same flow in ``build/stack_test_r7``, with the grade's
settings (``flow/grade_130.mk``) and its own (``flow/r7_130.mk``): spare
cells, a hold margin at the SRAM inputs taken from R6's sign-off, and the
SRAM clock pins at most 0.40 ns ahead of the latest register. Global routing
ends with no overflow and routing with no violation, and no violation was
left for the timing ECO. Its two sign-off configurations both pass:
``signoff/stack_test_r7.toml`` judges the March window at fast, as every
release does, and ``signoff/stack_test_r7_func.toml`` the streaming workload
at typical with a goal on ``power_mw``. The figures below are R7's from
those runs (*Release 1.3: layout R7* section 5) and R6's beside them.

.. list-table:: Release 1.3 and R6
   :header-rows: 1

   * - Target
     - Limit
     - 1.3 (R7)
     - 1.2 (R6)
     - Source
   * - Functional-mode power, streaming, typical
     - at most 17.80 mW, 20% below R6
     - 15.19 mW (-31.7%)
     - 22.25 mW
     - sign-off power, goal
   * - Same at slow / fast
     -
     - 12.74 / 18.68 mW
     - 18.56 / 27.33 mW
     - sign-off power at each corner
   * - March window at fast
     - at most R6's 100.0 mW
     - 99.67 mW
     - 99.98 mW
     - sign-off power
   * - Core clock, setup at slow, ``func``
     - 7.692 ns
     - +0.199 ns (bank mux)
     - +0.328 ns
     - sign-off slack
   * - Setup at slow, ``shift``
     - 40 ns, resets bounded by 7.692 ns
     - +1.471 ns
     - +0.549 ns
     - sign-off slack
   * - Hold at fast, both modes
     - 0.05 ns uncertainty
     - +0.083 ns
     - +0.037 ns
     - sign-off slack
   * - Insertion delay / skew, core and SRAM pins, slow
     - 3.0 ns / 0.6 ns
     - 2.466 / 0.525 ns
     - 2.330 / 0.453 ns
     - clock-tree check
   * - Trunk on its rule
     - every trunk net
     - 5 of 5
     - 5 of 5
     - clock-tree check
   * - Static IR drop at 1.25 times the BIST power, fast
     - 2% per rail
     - 0.38% VDD, 0.43% VSS
     - 0.40%, 0.41%
     - sign-off ir, scaled by 1.25
   * - Current density at 1.25 times the BIST power
     - 60% of the LEF's DC limits
     - 40% (Metal5)
     - 40%
     - current-density check
   * - Footprint
     - R5's
     - 0 changes; 297 pins and taps as R5's
     - the same
     - sign-off frozen, hand-off check
   * - Global routing overflow
     - none
     - 0
     - 0
     - final congestion report
   * - March pass, abort
     - 5,200 and 32 cycles
     - 5,140 and 20
     - 5,140 and 20
     - sign-off bench, goals
   * - Coverage, mutants
     - 90%, 85% and 70%
     - 98.3% lines, 96.8% branches, 29/30 and 19/20
     - the same
     - sign-off
   * - Utilization
     - 54%
     - 54.1%
     - 54.0%
     - sign-off placement
   * - DRC, LVS
     - no marker
     - 0 markers, LVS clean
     - the same
     - sign-off decks
   * - Hold cells
     - at most R6's 3,850
     - 3,897, a miss
     - 3,850
     - ``make hold-cells``
   * - Spare cells
     - about 1%
     - 332 in 32 groups (1.0%)
     - none
     - ``flow/spare_list.py``

.. image:: figures/r7_routed.png
   :alt: Routed layout R7
   :width: 480px

The picture above is R7 (``make r7-picture``).

5 Release 1.4
=============

Release 1.4 changes R7 of release 1.3 in metal alone. In releases 1.0 to 1.3
a ``CONTROL`` start takes its backgrounds from write data bits 11:8 whether
or not byte lane 1 is written, so firmware that starts engines with a byte
store runs whatever the master drives there. From release 1.4 a start whose
write leaves lane 1 unwritten runs the stored background field, and one with
lane 1 written runs and stores the write's field, as before (interface
specification section 4.2, with the erratum for releases 1.0 to 1.3). ``ID``
reads 0x5354_0148 and the IDCODE 0x2000_1001, so that the test program and
software can tell the new dies apart. The RTL change is ``eco2/rtl.patch``,
applied after release 1.3's patches, and the bench is the locked bench with
release 1.1's bench patch and ``eco2/bench.patch``; ``rtl/``, ``tb/``,
``eco/``, ``grade/`` and ``power/`` stay as released. The plan is section 13
of the design specification, its review section 7 of *Stack test controller:
review* (ME-1 to ME-14), the runs *Release 1.4: metal-only ECO on R7*, and
the chip's notes section 17 of the integration notes.

The change is a scripted stage on R7's routed database (``make eco2``,
``flow/eco_metal.tcl`` with the edits of ``eco2/metal_edits.tcl``). It finds
the spare cells by name, connects four spare multiplexers (one from each of
groups ``bist_control_1``, ``axi_slave_0``, ``axi_slave_1`` and ``tap_0``)
and one spare AOI21 (``axi_slave_1``), ties one gate input to group
``request_port_2``'s tie-low net, and rewires the IDCODE's existing
next-state gates, which needs no spare. No cell is added, removed, moved or
resized; fill, ties and the clock tree are R7's, and 327 spare cells are
left in all 32 groups. Only the 29 changed nets are routed, held to Metal2
and Metal3, with every other net held. Eight masks change: Via1 to Via4 and
Metal2 to Metal5, the upper four only by removing the Metal4 and Metal5
pieces of twelve rerouted nets; Metal1, the TopMetal layers and every base
layer are R7's (``runs/eco2/layers.txt``). Keeping the upper masks too would
need spare cells nearer the AXI slave's registers, whose nets R7 routes on
Metal4 and Metal5; that feeds the next spare plan.

``make signoff`` on a clean clone of ``70898ba``, with an empty ``HOME``,
rebuilt R5, the ECO of release 1.1, R6, R7 and the metal ECO from committed
files in 89 minutes, and gave SIGNOFF PASS for all seven
configurations with their records, with every own check passing on each
layout; the final DEFs are byte for byte those that the recorded runs
signed off (*Sign-off of stack_test* section 12). ``make handoff`` on the same
clone then built the five view sets in 53 seconds, every check passing. A
clean-clone CI run (``bash .ci/run``, empty ``HOME``) of ``1a3a470``, which
holds the same sources, flow and bench, passed in about 6 minutes. The
figures below come from
the recorded sign-off runs of that commit's layouts, and the commits after
``70898ba`` change only run records and documents.

Both sign-off configurations pass: ``signoff/stack_test_eco2.toml``, whose
``[frozen]`` starts at R7's final DEF and keeps ports, pins, pin order,
outline, base layers, clock tree and the TopMetal layers, and
``signoff/stack_test_eco2_func.toml``, the streaming workload at typical with
release 1.3's goal on ``power_mw``. Sign-off's equivalence check proves the
ECO's netlist against a fresh synthesis of the patched RTL. The figures
below are release 1.4's from those runs and R7's beside them.

.. list-table:: Release 1.4 and R7
   :header-rows: 1

   * - Target
     - Limit
     - 1.4 (metal ECO)
     - 1.3 (R7)
     - Source
   * - Functional-mode power, streaming, typical
     - at most 17.80 mW
     - 15.19 mW
     - 15.19 mW
     - sign-off power, goal
   * - March window at fast
     - at most R6's 100.0 mW
     - 99.67 mW
     - 99.67 mW
     - sign-off power
   * - Core clock, setup at slow, ``func``
     - 7.692 ns
     - +0.199 ns (bank mux)
     - +0.199 ns
     - sign-off slack
   * - Through the changes, setup at slow / hold at fast
     -
     - +1.211 / +0.249 ns
     -
     - ``make eco2-paths``
   * - Hold at fast, both modes
     - 0.05 ns uncertainty
     - +0.083 ns
     - +0.083 ns
     - sign-off slack
   * - Insertion delay / skew, core and SRAM pins, slow
     - 3.0 ns / 0.6 ns
     - 2.466 / 0.525 ns
     - 2.466 / 0.525 ns
     - clock-tree check
   * - Static IR drop, current density at 1.25 times
     - 2% per rail, 60%
     - 0.38% VDD, 0.43% VSS; 40% (Metal5)
     - the same
     - sign-off ir, current-density check
   * - Footprint, metal only
     - R5's footprint, R7's cells
     - 0 changes in ports, pins, pin order, outline, base layers, clock tree; 297 pins and taps as R5's
     -
     - sign-off frozen, hand-off check
   * - Clock-to-output, slow / typical / fast
     -
     - 3.980 / 2.420 / 1.560 ns
     - the same
     - hand-off check
   * - Routing, DRC, LVS
     - no violation, no marker
     - 0, 0, clean
     - the same
     - ECO route, sign-off decks
   * - March pass, abort
     - 5,200 and 32 cycles
     - 5,140 and 20
     - 5,140 and 20
     - sign-off bench, goals
   * - Coverage, mutants
     - 90%, 85% and 70%
     - 98.6% lines, 97.1% branches, 30/30 and 19/20
     - 98.3%, 96.8%, 29/30 and 19/20
     - sign-off
   * - Equivalence with the patched RTL
     - proved
     - proved
     -
     - sign-off equiv
   * - Hold cells
     - at most R6's 3,850
     - 3,897, R7's, a miss
     - 3,897
     - ``make hold-cells``
   * - Spare cells left
     -
     - 327 of 332, in 32 groups
     - 332
     - design specification section 13.2

.. image:: figures/eco2_region.png
   :alt: Region of the metal ECO over R7
   :width: 480px

The picture is the ECO's region over R7 (``make eco2-picture``): R7's cells
in grey, macros in blue, the five spare cells used in red, the new wires
on Metal2 (blue) and Metal3 (purple), and the Metal4 and Metal5 pieces
that the rerouted nets lost in orange.

6 Release 1.5
=============

Release 1.5 adds the derivative ``stack_test_e4``, release 1.4's function
with four engines under its own name (top module, LEF macro and GDS cell),
for a base die with less room. Engine k tests banks 2k and 2k+1 in turn and
writes log k alone. The block is laid out anew as R8 in its own outline at
115 MHz and handed off beside release 1.4, which stays as released. Its
sources are release 1.4's patched sources with ``e4/derivative.patch``
after them (``make e4-src``), and ``rtl/``, ``tb/`` and the patches of
releases 1.1 to 1.4 stay unchanged. What a user sees differently, ``ID``
0x5354_0154 and IDCODE 0x1000_2001 among it, is given in section 7 of the
interface specification, its plan in section 14 of the design
specification and its review in section 8 of the design review.

The RTL needed no change beyond the derivative's patch. The bench is the
locked bench with release 1.1's and release 1.4's bench patches and
``e4/bench.patch``, which runs the model and every run at four engines and
adds tests of the bank field, a log filled by one engine, starts of
engines 4 to 7, aborts at the change of bank and near the end, a core reset
on the second bank and design review ME-4. R8 stands in its own outline of
2436.48 x 1636.74 um with two bank columns east of the hub, each engine
between its two banks and each column's logs at mid-height.

.. image:: figures/r8_routed.png
   :width: 360

Release 1.5 is commit ``34275c9``. ``make signoff`` on a clean clone of it
gave SIGNOFF PASS for all nine configurations in 182 minutes, every own
check passing, and ``make handoff`` passed (*Sign-off of stack_test*
section 13). The picture is R8 (``make e4-picture``). Its sign-off runs are
``stack_test_e4`` (March window at fast) and ``stack_test_e4_func``
(streaming workload at typical), and the figures below come from them and
from the own checks of ``make e4-signoff``.

================================  =======================================
Figure                            Release 1.5 (R8)
================================  =======================================
Setup, slow, func / shift         +0.099 / +2.568 ns
Hold, fast                        +0.075 ns
Insertion / skew                  2.488 / 0.556 ns
March cycles, abort cycles        10,260 of 10,400, 11 of 32
Die area, utilization             3,987,884 um2, 54.4% at 1.49 to 1
Static drop, current density      0.18%, 25% at 1.25 times
March window power, fast          47.44 mW
Streaming power, typical          12.29 mW (goal 13.4 mW)
Coverage, mutants                 98.6% and 97.2%, 30/30 and 19/20
Hold cells                        3,720
================================  =======================================

7 Release 1.6
=============

Release 1.6 adds the derivative ``stack_test_1k``, release 1.4's function
with each of the eight line-buffer banks a 1,024x64 SRAM in place of the
512x64, under its own name (top module, LEF macro and GDS cell), for a
sensor with lines twice as long. The block is laid out anew as R9 in its
own outline at 115 MHz and handed off beside releases 1.4 and 1.5, which
stay as released. Its sources are release 1.4's patched sources with
``1k/derivative.patch`` after them (``make 1k-src``), in which the bank
depth is the parameter ``WORDS`` of the sources, and ``rtl/``, ``tb/`` and
the patches of releases 1.1 to 1.5 stay unchanged. What a user sees
differently (``req_addr[9:0]``, the record's address field in bits 12:3,
``ID`` 0x5354_1168 with the bank depth code in bits 15:12, and IDCODE
0x1000_3001) is given in section 8 of the interface specification, its
plan in section 15 of the design specification and its review in section
9 of the design review.

The bench is the locked bench with release 1.1's and release 1.4's bench
patches and ``1k/bench.patch``, which runs the model and every run at
1,024 words and adds tests of both halves of each bank, records above
address 511, aborts near the end of a 1,024-word pass and the first access
after each reset alone. R9 stands in its own outline of 3020.64 x 2022.30
um with the logs west of the hub's slot and two bank columns, each bank
pair facing its engines' channel.

.. image:: figures/r9_routed.png
   :width: 360

Release 1.6 is commit ``9ac3a42``. On a clean clone, ``stack_test_1k``
gave SIGNOFF PASS with ``--record``, every own check passed on R9, the
earlier layouts were rebuilt to their released DEFs, and ``make
1k-handoff`` passed. ``stack_test_1k_func`` misses its goal on
functional-mode power by 0.4%, a miss listed in ``signoff/pending``
(*Sign-off of stack_test* section 14). The picture is
R9 (``make 1k-picture``). Its sign-off runs are ``stack_test_1k`` (March
window at fast) and ``stack_test_1k_func`` (streaming workload at
typical), and the figures below come from them and from the own checks of
``make 1k-signoff``.

================================  =======================================
Figure                            Release 1.6 (R9)
================================  =======================================
Setup, slow, func / shift         +0.361 / +1.406 ns
Hold, fast                        +0.029 ns
Read path, bank 0 to 7, slow      +0.361 to +0.677 ns; bank mux +1.484 ns
Insertion / skew                  2.592 / 0.513 ns
March cycles, abort cycles        10,260 of 10,400, 20 of 32
Die area, utilization             6,108,640 um2, 54.0% at 1.49 to 1
Static drop, current density      0.41%, 46% at 1.25 times
March window power, fast          114.07 mW (70.47 slow, 89.57 typical)
Streaming power, typical          14.935 mW (goal 14.88 mW, a miss)
Coverage, mutants                 98.6% and 97.1%, 30/30 and 19/20
Hold cells                        3,923
================================  =======================================

8 Release 1.7
=============

Release 1.7 repairs the three parts of releases 1.4, 1.5 and 1.6 at the
reset and crossing boundaries of the TAP and AXI handshakes, and lays each
out again with its earlier layout's settings: ``stack_test`` as R10 in R5's
footprint at 130 MHz, ``stack_test_e4`` as R11 and ``stack_test_1k`` as R12
in their own outlines at 115 MHz. A TAP command whose Update-DR ends at the
first or second TCK edge after ``rst_n`` rises is now executed, an AXI
transfer that needs the core answers SLVERR when the core entered reset
just before the slave loaded it, and a TAP reset keeps the held command
fields that the core may still read (interface sections 2.2 and 4.1). The
sources are each part's patched sources with ``repair/rtl.patch`` and
``repair/bench.patch`` after them, and ``rtl/``, ``tb/`` and the patches of
releases 1.1 to 1.6 stay unchanged. ``ID`` and IDCODE are those of the
part's earlier release. The plan is section 16 of the design
specification, the review section 10 of the design review and the run
record ``runs/r10.rst``.

R10 aims its clock tree's leaves at 150 ps at the register clock pins, and
R12 holds its trunk repeaters and branch buffers on the rows of the trunk's
centre line; each is closed by a timing ECO on its routed database, R10's
resizing 4 cells and taking out 829 hold cells before the macros' inputs
that its routed layout does not need, and R12's adding 30 hold cells. R11
closes without one. These layouts of R10 and R12 are those of commit
``3ab0759``, which replace the first ones of ``aa2a482``, with R10's ECO
of ``579cf5e`` (``runs/r10.rst`` sections 7 and 8). The
pictures are R11 (``make e4-picture``) and R12 (``make 1k-picture``); R10's
is the README's.

.. image:: figures/r11_routed.png
   :width: 300

.. image:: figures/r12_routed.png
   :width: 360

Release 1.7 is commit ``aa2a482``, with R10 and R12 laid out again at
``3ab0759`` and R10's ECO at ``579cf5e``. A clean clone of ``579cf5e``
gave SIGNOFF PASS for ``stack_test_r10`` (30 checks) and
``stack_test_r10_func`` (29), one of ``3ab0759`` for
``stack_test_1k`` and ``stack_test_1k_func`` (29 each), and one of
``aa2a482`` for ``stack_test_e4`` and ``stack_test_e4_func`` (29 each)
(*Sign-off of stack_test* sections 15 to 17). The figures below come from
those runs and the own checks on them.

================================  ==============  ==============  ==============
Figure                            R10             R11             R12
================================  ==============  ==============  ==============
Setup, slow, func / shift         +0.214 /        +0.576 /        +0.183 /
                                  +1.362 ns       +1.323 ns       +1.881 ns
Hold, fast                        +0.072 ns       +0.064 ns       +0.069 ns
Reads, bank mux, slow             +0.342 ns,      +1.322 ns,      +0.410 ns,
                                  +0.794 ns       +0.730 ns       +0.938 ns
Insertion / skew                  2.518 /         2.358 /         2.525 /
                                  0.427 ns        0.360 ns        0.442 ns
Trunk on its rule                 5 of 5          5 of 5          5 of 5
March cycles, abort cycles        5,140, 20       10,260, 11      10,260, 20
Die area                          4,392,575 um2   3,987,884 um2   6,108,640 um2
Utilization                       53.8%           54.5%           54.0%
Static drop, current density      0.39%, 40%      0.22%, 27%      0.51%, 46%
March window power, fast          98.91 mW        47.70 mW        113.81 mW
Streaming power, typical          14.86 mW        12.59 mW        14.04 mW
Coverage, mutants                 98.6%, 97.1%;   98.6%, 97.1%;   98.6%, 97.1%;
                                  30/30, 18/20    30/30, 18/20    30/30, 18/20
Hold cells                        3,078           3,785           3,552
Clock to output, slow             3.960 ns        3.940 ns        4.630 ns
AXI clock lead / lag              0.257 /         0.114 /         0.259 /
                                  0.214 ns        0.326 ns        0.449 ns
================================  ==============  ==============  ==============

The drop and density are at 1.25 times the March window. Release 1.5's R8
and release 1.6's R9 gave setup +0.099 and +0.361 ns, hold +0.075 and
+0.029 ns, 3,720 and 3,923 hold cells and clock-to-output at slow of 3.700
and 5.640 ns. R10 has R7's outline and pins, and R7 gave setup +0.199 ns,
hold +0.083 ns and 99.67 mW over the March window.

9 Open items of releases 1.0 to 1.4
===================================

``signoff/pending`` lists one target that the project's own measurement
finds missed, release 1.3's hold-cell count, on R7 (``hold-cells-r7``) and
on release 1.4's layout, which carries R7's cells (``hold-cells-eco2``).
The following are written down as open or weak.

- R7 carries 3,897 hold cells against the target of R6's 3,850. Most sit
  before the macros' data inputs (2,973, R6: 2,873), whose hold time at
  fast (0.33 ns) the release does not change; four routed layouts carried
  3,897 to 3,941, and a smaller hold margin at the SRAM inputs cut their
  area by 8% but not their count (``runs/r7.rst`` section 4).
- R7's bank mux path (E3 to E4) keeps +0.199 ns at slow, against R6's
  +0.838 ns, on the long read-valid wires from the east column to the
  request port; it is R7's worst path.
- BIST control, 1.8 mW of the streaming power with its tree, is not gated
  (plan section 12.3), and the log writers, AXI slave and TAP network keep
  their clocks. The bench keeps TCK running; stopping it in operation is
  the chip's choice.
- In R7's trials global routing needed the router's last resort (upper
  layers off their tracks) in the west corridor beside logs 1 and 3, and
  one trial ended one track over; the layout taken ends with none, and
  needs no last resort, but the corridor is the block's tightest passage.
- The engines' copies of their last address keep their old values after a
  one-cycle core reset, so the macros' BIST address and data pins are
  undefined while an engine is idle (design review PR-3); they are not used
  then.
- One mutant survives in every release: ``start_accept`` stuck at 1 for
  engine 2's ``selected`` register changes an unread register while the
  engine is idle (``runs/signoff.rst`` section 7). Release 1.4's bench was
  written to kill it and does not: ``selected`` is read only while the
  engine runs, the engine's clock ticks only in reset, in a start cycle or
  while busy, and its backgrounds input changes only when the engine is
  taken, so the mutant loads the value that the real start loads at every
  edge that it sees. The mutant is taken to be equivalent, by that
  reasoning, not by proof. The release 1.0 survivor in the CONTROL start
  test is caught by release 1.1's response-edge check, but release 1.0's
  own bench still lets it through.
- Releases 1.2 and 1.3 have a second survivor: the AXI reset bypass cell's
  test-mode input (``reset_n_in`` at pin A1 of ``u_axi_reset_sync.u_bypass``)
  stuck at 1. The locked bench never raises ``test_mode`` while the AXI
  reset is asserted, and the bench may not change for the grade. Release
  1.4's test ``control_reset`` raises it and kills the mutant.
- Release 1.4's metal change renews eight masks, not only Metal1 to
  Metal3: twelve rerouted nets lose their Metal4 and Metal5 pieces (plan
  section 13.3). Only removals happen there, which the layer check
  enforces.
- An AXI start with no background against a TAP start of the same engine
  in the same core cycle is specified (interface sections 6.1 and 6.4) and
  placed by the derivative's bench (test ``start_meet``, design review
  E4-8), but by no bench of the eight-engine releases (design review ME-4).
- Bit 6's old NAND2 in the ID read logic is left in place in release 1.4,
  driving nothing (design review ME-14).
- The bench times a TAP edge that falls exactly on a core edge one cycle
  late, and the abort table's bounds at exactly 50 ns are allowed one core
  cycle either way. Interface section 2 still counts some times at the
  115 MHz period, and the test-mode reset timing stands only in the
  integration notes.
- The simulator lost a loop's running minimum and maximum when a task was
  called in the ``abort_meet`` sweep of release 1.4's bench; the bench tests
  the table in line instead, and a comment there says why. The same fault
  could empty other checks unnoticed.
- The kit gives no cycle time for the SRAM macros, only a 0.4 ns pulse
  width, so only the clock-to-output against the period shows that they
  run at 130 MHz (design review GR-12).
- R6's skew over registers and SRAM pins is 0.453 ns of the 0.6 ns limit,
  by design of the SRAM clock lead, and R6 carries 3,850 hold cells against
  R5's 3,353 (design specification section 11.3).
- No violation was left after routing R6, so no ECO closes it. The
  scripted timing ECO, which now extracts with ``flow/extract.tcl`` where a
  layout sets ``FLOW_EXTRACTION``, was tried once on R6 and added 74 hold
  buffers on narrowly met endpoints of the flow's own constraints; that
  layout was not taken (``runs/r6.rst`` section 3).
- The log-read timing of section 6.5 of the interface specification was
  measured on the RTL, not derived independently.
- Global routing of R5 left 2 edges over by one track, in the slot beside
  log 2; detailed routing finished with no violation. R6's global routing
  ends with none.
- The TCK chain shifts 539 cycles when the tester drives ``scan_in`` after
  the falling edge of TCK, as the shift check does, and 538 when it drives
  it before.
- If the ECO ever has to route a trunk net again, the router can stack two
  vias on it with a default-width Metal4 patch between them, which the
  trunk check fails (``runs/eco1.rst`` section 6). R5, the ECO layout and R6
  have no such piece.
- The locked bench of releases 1.1 to 1.3 leaves parts of the abort timing
  unchecked: a TAP start of a busy or stopping engine near an abort, an
  ignored AXI start after an abort (measured, not judged), the response
  edge inside the 50 ns window, and a late synchronizer (interface section
  6.6). Release 1.4's bench checks each of them.
- Not checked: the kit's density rules (the block has no fill, which is
  left to the chip), the inside of the SRAM macros (the kit's black boxes),
  glitch power, and the ``trst_n`` crossing, which sign-off lists with its
  reason but does not verify.

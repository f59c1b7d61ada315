.. ==========================================================================
.. placement.rst    Floorplan and placement runs of stack_test
.. ==========================================================================

==========================
Placement of stack_test
==========================

1 Gaps between the columns
==========================

The first floorplan kept the plan's 40 um between the hub and the west
bank column (the hub slot) and between the two columns. Trial global
routing on the placed design overflowed by 9,292, with the worst gcells
at 267% in both gaps. Every wire between channels A and B, and the logs'
read data, must pass through those two slots, because Metal1 to Metal4 are
blocked over the macros and Metal5 carries the horizontal straps.

The slot was widened to 100 um and the column gap to 120 um, and the
overflow fell to 1,411. Moving 20 um from the west corridor into the slot
(slot 120 um, corridor 60 um) cleared the remaining hot spots. The table
below gives the three runs.

=====================  ======  ==========  ========  ============
Run                    Slot    Column gap  Corridor  GR overflow
=====================  ======  ==========  ========  ============
plan                   40 um   40 um       100 um    9,292
wider gaps             100 um  120 um      80 um     1,411
slot from corridor     120 um  120 um      60 um     11
=====================  ======  ==========  ========  ============

The trial routes used a layer adjustment of 0.3 on every layer. With the
heavier adjustments for large blocks (0.65, 0.5, 0.15, 0.15 on Metal2 to
Metal5) the last floorplan overflows by 690, 607 of it on Metal2, with no
gcell over 100%. That is for the routing stage to settle.

2 Placed result
===============

The placed design of the last floorplan has the figures below, at the slow
corner in ``func`` with ideal clocks, 5% derates and the specification's
uncertainty.

==========================  ==================================
Figure                      Value
==========================  ==================================
Die                         2673.60 x 1685.88 um (1.59:1)
Core                        2653.44 x 1663.20 um (4.413 mm2)
Standard-cell area          0.652 mm2 (0.477 in the netlist)
Utilization                 50.4% (cells and macros over core)
Setup WNS / TNS             0.00 / 0.00 ns
Worst core path             +0.77 ns, SRAM ``A_DOUT`` to E3
Worst AXI / TCK path        +3.64 / +1.82 ns
Hold                        1,280 SRAM inputs and the ``up_*``
                            outputs, left for repair after the
                            tree
==========================  ==================================

The placed density is 43% in the west column's channels, 16 to 18% in the
east column's, 30% in the log channels and 36% in the middle band. The
east halves of the east channels are nearly empty, because the engines
gather toward their logs in the hub.

The flow's own report, with ``scan_en`` and ``test_mode`` free, shows
-1.73 ns on paths from ``test_mode`` to recovery checks of the TCK
registers. Neither sign-off mode has these paths, since each holds
``test_mode`` constant.

3 Outline at the goal
=====================

The specification bounds the die at 4.40 mm2, and R4's die (2673.60 x
1685.88 um, 4.507 mm2, 1.59 to 1) exceeds it. The core had to lose about
90 um of width, taken from the hub slot, the column gap and the west
corridor, which R4 needed at 120, 120 and 60 um. The floorplan check was
narrowed to the goal first (die at most 4.40 mm2, aspect 1.45 to 1.55,
utilization 51 to 57%) and fails on R4's final DEF:

.. code-block:: text

   FAIL outline: 2673.6 x 1685.9 um, 4.507 mm2, 1.586 to 1 (at most 4.40 mm2, 1.45 to 1.55)

3.1 Demand through the slots
----------------------------

``flow/demand.tcl`` counts the signal nets whose global routing guides
pass through the hub slot, the column gap and the trunk channel (and, since
R5, the west corridor). It reads the globally routed database of the
placed design, because the guides show the passage each net takes, where
the placed database alone gives only its ends. Each net is traced
through repeaters to the unit that drives it and the units it reaches.
Registers keep their unit in their name, and gates take the unit of most of
their neighbours. It also gives the largest number of nets with vertical
guides in one 50 um band of the slot and the gap, against the Metal2 and
Metal4 tracks there after the routing adjustments (0.2 and 0.15). The table
compares R4 with the closed floorplan (R5).

.. list-table:: Signal nets through the slots
   :header-rows: 1

   * - Kind
     - Slot, R4
     - Slot, R5
     - Gap, R4
     - Gap, R5
   * - inside one engine
     - 402
     - 106
     - 126
     - 95
   * - log writer and its log
     - 215
     - 135
     - 15
     - 3
   * - engine to its bank's BIST port
     - 27
     - 7
     - 26
     - 13
   * - bank read data to its engine
     - 6
     - 5
     - 165
     - 5
   * - bank read data to the bank mux (E3 to E4)
     - 37
     - 22
     - 141
     - 62
   * - request write data, address and control
     - 41
     - 83
     - 80
     - 77
   * - fail records, engine to log writer
     - 106
     - 392
     - 26
     - 197
   * - control and status
     - 123
     - 449
     - 22
     - 125
   * - block ports, bank ports and other
     - 272
     - 195
     - 141
     - 224
   * - all
     - 1,229
     - 1,394
     - 742
     - 801
   * - most vertical nets in a 50 um band
     - 193 of 410 tracks (120 um)
     - 188 of 363 (106 um)
     - 179 of 410 (120 um)
     - 132 of 273 (80 um)

In R4 the engines were spread over the slot: 477 to 713 of each west
engine's cells stood in the hub and the rest in the west column, and the
east engines sat mostly in the west column, west of the gap, about 0.6 mm
from their banks. Their own nets, their banks' read buses and the log writers
split from their logs made up most of the demand. With every engine beside
its bank, the records and the control and status buses still cross the
slot, but straight across in the heights of channels A and B. The vertical
demand, which is what the slot's width must carry, fell.

The 8 x 64 read-data bus into the bank mux is not the demand (22 and 62
nets), so the bank mux stays as it is in the RTL. The trunk channel carries
324 nets in R5 (254 in R4), 199 of them outside the listed kinds.

3.2 Floorplans
--------------

Every run below was judged at global routing (overflow, after the flow's
repair) and, where it came near zero, at sign-off's timing on the routed
layout. Runs F1 to F6 keep R4's die height and a 2573.76 um width, runs G1
to G7 the final die of 2599.68 x 1689.66 um.

.. list-table:: Floorplan runs
   :header-rows: 1

   * - Run
     - Corridor, slot, gap (um)
     - Change
     - GR overflow
   * - F1
     - 40, 80, 80
     - engine and bank-port registers fenced in their half channel
     - 147,970
   * - F2
     - 40, 80, 80
     - the gates join their registers' regions, released after global
       placement
     - 1,113
   * - F3
     - 20, 100, 80
     - slot from corridor
     - 868
   * - F4
     - 0, 120, 80
     - no corridor
     - 958
   * - F5
     - 20, 100, 80
     - log pairs toward the north and south edges, log channel 100 um
     - 61
   * - F6
     - 20, 120, 60
     - log writers in regions, the macro placer's channel blockages
       removed, log channel 140 um
     - 1,086
   * - G1
     - 20, 126, 80
     - F5 in the final die
     - 239
   * - G2
     - 20, 126, 80
     - G1 with F6's log writer regions
     - 10
   * - G3
     - 40, 106, 80
     - G1 with a 40 um corridor
     - 3
   * - G4
     - 40, 106, 80
     - G3 with the log writer regions
     - 2
   * - G5
     - 40, 116, 70
     - narrower gap
     - 1
   * - G6
     - 40, 106, 80
     - G4, hold margin 0.15 ns at SRAM inputs only (section 3.3)
     - 0
   * - R5 (G7)
     - 40, 106, 80
     - G6, and the wider margin at registers fed from ports
     - 2

F1 placed only the registers in the regions, since gates carry no unit in
their names, and the global placer kept every other cell out of the
regions, so the engines' logic landed in the hub (1,372% in one gcell).
From F2 on, a gate joins the unit of most of its neighbours. F2 to F4
overflowed in the slot and the corridor beside logs 1 and 2, where the
middle band's control, request and reset wires turned down into channels A
and B past the logs. F5 moved the log pairs toward the edges, so the middle
band reaches into the heights of channels A and B and those wires run
straight east. The macro placer had soft-blocked the narrow channels between
macros, the 100 um log channels and the south band included, so in F5 the
log writers stood in the slot. F6 removed those blockages and gave each
writer a region beside its log, but the 20 um corridor and the 60 um gap
were too narrow. With the final die and a 40 um corridor, G3 to G7 came to
0 to 3 overflowing edges, within one track on each.

R5 is G7, rebuilt from the committed scripts (the same DEF, byte for byte).
Its global routing leaves 2 edges over by one track each, in the slot
beside log 2 (104% at the worst gcell), and detailed routing finished with
no violation.
At sign-off's extraction G4 met setup by 0.992 ns and hold by 0.066 ns, G6
by 1.004 and 0.011 ns (a scan input), and R5 by 1.045 and 0.057 ns.

3.3 Cell area and hold buffers
------------------------------

From the netlist's 0.477 mm2, placement brings the scan flops and the
buffers of design repair (0.652 mm2), and the tree, timing repair and hold
buffers the rest. In R4 the hold buffers took 0.067 mm2 (5,585 cells),
the tree 0.035 mm2 (2,209 buffers). Traced to the pins they pad, in the
trial G4 layout:

.. list-table:: Hold buffers by the pin they pad
   :header-rows: 1

   * - Pin
     - G4 cells
     - G4 area (um2)
     - R5 cells
     - R5 area (um2)
   * - SRAM data, mask and address inputs
     - 2,937
     - 43,395
     - 3,014
     - 46,409
   * - scan data (``SCD``) of the next flop in a chain
     - 1,865
     - 13,882
     - 78
     - 851
   * - other flop and gate inputs
     - 508
     - 3,877
     - 261
     - 3,761

The SRAM inputs need 0.85 to 0.96 ns of hold at slow, which no placement
removes. The tree already clocks the SRAMs ahead of the registers (the
earliest sink in R5 is an SRAM clock pin at 2.083 ns, the latest register
at 2.406 ns), which lowers that need; a larger lead would break the 0.6 ns
skew limit, which counts the SRAM clock pins. The scan shift paths are short, and the
flow padded them only because the 0.15 ns margin that the SRAM inputs need
applied everywhere. The margin is now 0.15 ns at SRAM inputs and at
registers fed from input ports, where sign-off's extraction read worse
than the flow, and 0.05 ns elsewhere. The cell area fell from 0.750 to
0.737 mm2, with 3,353 hold buffers in place of 5,310.

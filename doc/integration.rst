.. ==========================================================================
.. integration.rst    Integration notes of the stack_test block
.. ==========================================================================

===========================================
Stack test controller: integration notes
===========================================

1 Block
=======

``stack_test`` is one flat hardened block of the base die, in IHP SG13G2.
The chip places it as delivered, with its pins, supply taps and clock entry
where they are, in orientation R0 only. A mirror moves pins to other edges,
and a rotation also turns the SRAMs' upright supply stripes, so neither is
allowed. Signals inside route on Metal1 to Metal5, TopMetal1 carries the
block's own grid, and TopMetal2 over the block is left to the chip. The
ports and their behavior are given in *Stack test controller: external
interface*.

2 Deliverables
==============

``make handoff`` builds every view of release 1.0 from layout R5 into
``build/stack_test/handoff/``, every view of release 1.1 from the ECO
layout into ``build/stack_test_eco1/handoff/`` and every view of release
1.2 from layout R6 into ``build/stack_test_130/handoff/``, and checks each
set. It needs the three final layouts and the parasitics that each
sign-off run extracted from its layout, which must be newer than the
layout (``make signoff`` first). The files of each set are listed below.

=====================================  =========================================
File                                   Content
=====================================  =========================================
``stack_test.gds``                     layout, top cell ``stack_test``
``stack_test.v``                       final netlist
``stack_test.lef``                     abstract with outline, pins, supply taps
                                       and obstructions
``stack_test_slow_1p08V_125C.lib``     timing view at slow
``stack_test_typ_1p20V_25C.lib``       timing view at typical
``stack_test_fast_1p32V_m40C.lib``     timing view at fast
``stack_test_CORNER.spef``             parasitics of each of the three corners
``stack_test_func.sdc``                constraints of the functional mode
``stack_test_shift.sdc``               constraints of the scan shift mode
``stack_test.pins``                    every pin with its edge, layer,
                                       position and interface group
=====================================  =========================================

Each timing view is written in a session of its own, with only its corner's
libraries and parasitics loaded, from a copy of the layout's SDC without
driving cells and with the specification's hold uncertainty. Each SDC is
written in a session of its own from the constraints that sign-off reads
for its mode, and its first line names the mode. The parasitics are the
sign-off extraction, with maximum RC at slow, nominal RC at typical and
minimum RC at fast. The flow's own extraction is nominal and is not handed
over, because it reads the slow clock-to-output 0.4 ns short.

The check (``make handoff-check``) opens the abstract with the technology
LEF and reads each view in the timer. It fails on a missing view or pin, on
a port whose direction differs from the netlist, on supply pins other than
six TopMetal1 taps each, on an SDC whose first line does not name its
mode, and when a faster corner's clock-to-output is not below a slower
one's. ``make handoff-check-case`` runs it on a bad case,
which it must fail. The views give the figures below, with an ideal edge at
``clk`` and 10 fF on each output.

=========  ==========================
Corner     Latest clock-to-output
=========  ==========================
slow       4.150 ns (``rsp_rdata[51]``)
typical    2.520 ns
fast       1.610 ns
=========  ==========================

The views were built from layout R5 and the parasitics of its full
sign-off run. The abstract holds 285 of 285 signal pins, six TopMetal1
taps for each rail and obstructions on Metal1 to TopMetal1. Section 14
gives the views of release 1.1, and section 15 those of release 1.2, whose
check also compares its outline, pins and taps with R5's views.

3 Outline
=========

The outline is a rectangle with its origin at the lower left corner, 4.393
mm2 at 1.54 to 1. Its dimensions, from the final DEF of layout R5, are
given below.

=========  ====================================  ======================
Area       Corners (um)                          Size (um)
=========  ====================================  ======================
die        (0, 0) to (2599.68, 1689.66)          2599.68 x 1689.66
core       (10.08, 11.34) to (2589.60, 1678.32)  2579.52 x 1666.98
=========  ====================================  ======================

4 Pins
======

The 285 signal pins stand on three edges, and the east edge has none. Each
is a 0.2 um by 1 um shape at the die edge. ``stack_test.pins`` lists them
in order along each edge, and the sides are summarized below.

=====  =======  ===================  =======  =================================
Edge   Layer    Span (um)            Pitch    Groups
=====  =======  ===================  =======  =================================
west   Metal3   y 668.64 to 1049.16  2.52     request port, ``clk``, ``rst_n``
south  Metal2   x 39.84 to 857.28    6.24     scan and ``test_mode``, TAP with
                                              ``tck`` and ``trst_n``, AXI with
                                              ``s_axi_aclk`` and
                                              ``s_axi_aresetn``
north  Metal2   x 441.60 to 499.20   9.60     die above (``up_*``)
=====  =======  ===================  =======  =================================

Spans are between pin centres. On the west edge ``rsp_rdata``,
``rsp_valid``, ``req_ready`` and ``rst_n`` stand below ``clk`` and the
request inputs above it. On the south edge the order is ``scan_en``,
``test_mode``, ``scan_in``, ``scan_out``, the TAP and the AXI ports.

5 Supply taps
=============

The block's only supply pins are six taps for each rail, on TopMetal1 at
the west end, the middle and the east end of the north and south edges.
Each tap is 30 um wide and 1.64 um deep, at y 0 to 1.64 on the south edge
and y 1688.02 to 1689.66 on the north edge. Their x spans are the same on
both edges and are given below.

=====  ===================  ===================  ===================
Rail   West end (um)        Middle (um)          East end (um)
=====  ===================  ===================  ===================
VDD    16.08 to 46.08       1267.84 to 1297.84   2489.60 to 2519.60
VSS    50.08 to 80.08       1301.84 to 1331.84   2523.60 to 2553.60
=====  ===================  ===================  ===================

The chip's TopMetal2 straps must run over the taps, one for each tap
column and rail, and join them through TopVia2. The block's TopMetal1
straps (30 um at each tap column) run upright between the north and south
taps and carry the block's current to both edges, so each tap takes about
half of its column's current.

6 Clock entry
=============

``clk`` enters on the west edge at mid-height (y 845.04) on Metal3, with
10.08 um to the next pin on each side. The project's clock check on the
final layout gives an insertion delay of 2.406 ns to the latest core sink
and 2.083 ns to the earliest (an SRAM clock pin) at slow, on the sign-off
parasitics with derates off, a skew of 0.323 ns. The chip balances its
tree against these figures. The timing views carry this tree as the clock
tree path of ``clk`` (section 2), so a chip tree balanced to the views
clocks the neighbor level with the block's registers.

``s_axi_aclk`` must be divided from the core clock outside the block, with
its rising edges aligned to every other rising edge of ``clk`` at the
pins. Inside, the AXI tree reaches the crossing registers 0.30 ns before
the core tree. ``tck`` is asynchronous to both and needs no alignment.

7 Boundary assumptions
======================

The block was closed against the port budgets of the specification. Each
budget is the time taken outside the block, counted from the clock edge
named. The request and AXI budgets count from the mean arrival of the
clock at the block's registers, and the others from the clock pin.

======================  ===========  ===================  ===================
Ports                   Clock        Input                Output
======================  ===========  ===================  ===================
``req_*``, ``rsp_*``    core_clk     3.5 ns               3.5 ns
``s_axi_*``             axi_clk      8.7 ns               8.7 ns
``tap_tms``,            tck          16 ns before the
``tap_tdi``                          rising edge
``tap_tdo``,            tck                               8 ns, launched on
``tap_tdo_en``                                            the falling edge
``up_*`` outputs        tck                               18 ns, held 2.5 ns
                                                          after the rising
                                                          edge
``up_tdo``              tck          9 ns after the
                                     falling edge
``scan_*``,             chain's      40% of the period    40% of the period
``test_mode``           clock
======================  ===========  ===================  ===================

The hold of the ``up_*`` outputs serves a die above whose TCK arrives up to
2 ns after this block's TCK pin: the outputs carry a minimum output delay
of -2.5 ns, which hold repair meets at the fast corner. ``tap_tdo`` and
``tap_tdo_en`` are launched on the falling edge of TCK. ``rst_n``, ``s_axi_aresetn`` and
``trst_n`` are asynchronous and are bounded inside the block to one core
period. The drivers and loads assumed at the pins are given below.

======================================  ================  ========
Ports                                   Driver            Load
======================================  ================  ========
``clk``, ``s_axi_aclk``, ``tck``,       ``sg13g2_buf_8``
``rst_n``, ``trst_n``
other inputs                            ``sg13g2_buf_4``
request outputs                                           10 fF
AXI outputs                                               20 fF
``tap_tdo``, ``tap_tdo_en``,                              30 fF
``scan_out``
``up_*`` outputs                                          50 fF
======================================  ================  ========

``stack_test_func.sdc`` holds these constraints for the functional mode,
with ``scan_en`` and ``test_mode`` at 0, and ``stack_test_shift.sdc`` for
scan shift, with every clock at 40 ns and ``scan_en`` and ``test_mode`` at
1. There the request and AXI budgets stand against the clocks themselves,
since the registers they were closed against lie inside the block.

8 Supply budget
===============

The block's static drop is limited to 2% of the supply at 1.25 times its
heaviest draw, the all-bank BIST pass, counted from its own taps. Sign-off
measures it over the March pass of the workload run at the fast corner,
which draws most (58.2 mW at slow, 71.8 mW at typical, 89.1 mW at fast on
R5), and scales by 1.25 for the figure below. The figures are R5's.

======  ======================  ======================  ==================
Rail    Drop at 89.1 mW         Drop at 111.4 mW        Left of the 2%
======  ======================  ======================  ==================
VDD     0.28% (3.66 mV)         0.35% (4.6 mV)          1.65% (21.8 mV)
VSS     0.28% (3.76 mV)         0.36% (4.7 mV)          1.64% (21.7 mV)
======  ======================  ======================  ==================

The chip's grid down to the taps, the TopMetal2 straps over the block
included, may take what is left. At 1.25 times power each rail carries
about 84 mA. Scaled from the split measured at typical, about 11 mA enter
at the west taps, 31 mA at the middle taps and 35 mA at the east taps,
each shared between the north and south tap.

9 Resets
========

The three resets are asynchronous and active low, and may come in any
order. ``rst_n`` and ``s_axi_aresetn`` are synchronized inside the block in
assertion and release, so their domains enter and leave reset at the
second clock edge after the pin changes. ``trst_n`` clears the TAP directly
and the TCK-side registers at once, but for the fields of the last TAP
command, which the core may still read. At power-up the chip holds all three low
until the clocks run, releases ``rst_n`` and ``s_axi_aresetn`` with the
clocks running, and releases ``trst_n`` with TMS high. Each reset may also
be asserted alone at any time: a core reset stops BIST and returns the
banks to the request port, an AXI reset clears only the slave, and a TAP
reset clears only the test access side, as the external interface
specification gives (section 2.2).

10 Scan
=======

The block is full scan with eight chains, stitched after placement. The
chains and their lengths on the final netlist are given below.

=======  ===============  =============  ===================================
Chain    Clock            Flops, 1.0     Flops, 1.1
=======  ===============  =============  ===================================
0 to 3   ``clk``          1212 each      1215 each
4, 5     ``clk``          1212 each      1214 each
6        ``s_axi_aclk``   84             85
7        ``tck``          539            539, falling-edge TDO flops first
=======  ===============  =============  ===================================

``scan_en`` high selects the chains and opens every clock gate.
``test_mode`` high bypasses the reset synchronizers, so the tester drives
the resets directly. Both are low in functional use. Shift runs at 25 MHz
on all three clocks (``stack_test_shift.sdc``), with ``scan_in`` and
``scan_out`` budgets of 40% of the period. The chain order is written by
the flow to ``build/stack_test/scan/stack_test.chains``, and for release
1.1 by the ECO to ``build/stack_test_eco1/scan/stack_test.chains``.

11 Layers over the block
========================

The abstract blocks Metal1 to TopMetal1 over the whole outline, so the chip
may route over the block on TopMetal2 only. The block's signal pins are
reached at the edge on Metal2 and Metal3.

12 Left to the chip
===================

The block has no metal fill and no density fill, so the chip's fill step
fills it with the rest of the die and checks density over it. TopMetal2
over the block belongs to the chip, which must run the supply straps over
the taps (section 5). The seal ring, pads, antenna checks of nets that
cross the block's edge, and the chip's own tree to the ``clk``,
``s_axi_aclk`` and ``tck`` pins are the chip's.

13 Not modelled
===============

The abstract of release 1.0 gives antenna areas for 259 of the 285 signal
pins. The other 26 are AXI inputs that the block ignores
(``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``, ``s_axi_wdata[31:12]``,
``s_axi_wstrb[3:2]``), which connect to nothing inside and carry none.
Release 1.1 reads ``s_axi_wdata[12]``, so its abstract gives 260.

The timing views carry no derates, so the chip's own derates apply to
their arcs. They leave out the block's clock-to-clock exceptions, which act
only on paths inside the block. They hold no power, for which the figure of
section 8 stands.

14 Release 1.1
==============

Release 1.1 adds the BIST abort (interface section 6.6) as a functional
ECO on layout R5. For the chip, the changes are these:

- Registers. ``CONTROL`` bit 12 aborts BIST, ``STATUS`` bit 25 and
  ``ENGINE_STATUS_k`` bit 19 show aborted engines, and ``ID`` reads
  0x5354_0118. Every write response now has the bound of interface section
  4.2.
- ``s_axi_wdata[12]`` is read, through a new input buffer beside its pin.
- Scan. 17 new registers join the chains, whose lengths section 10 gives.
  The chain order of release 1.1 is its own listing.
- Timing views. The views are built anew from the ECO layout and its own
  sign-off extraction. The latest clock-to-output is 4.210, 2.560 and
  1.630 ns at slow, typical and fast (``rsp_rdata[51]``), 20 to 60 ps
  later than release 1.0's. The abstract gives antenna areas for 260 pins.
- Power. Over the March window the ECO layout draws 89.4 mW at fast, with
  a drop of 0.29% on each rail (0.36% at 1.25 times) and a worst current
  density of 36% of the limit (Metal5).

Pins (names, edges, layers, positions), supply taps, clock entry, outline,
orientation, macro placement and the blockage of Metal1 to TopMetal1 are
those of release 1.0. Sign-off's frozen check holds the ECO layout's
ports, pin shapes, pin order, outline, placement and clock tree to R5's,
with only the 17 new clock sinks and the 428 cells that the ECO removed
excepted.

15 Release 1.2, the 130 MHz grade
=================================

Release 1.2 is release 1.1's function as a faster speed grade, layout R6,
for the high-frame-rate variant of the sensor. The chip places it in the
same slot as R5, and gets the following with it.

- Footprint. Outline, pins (names, edges, layers, positions), pin order,
  supply taps and clock entry are R5's, so sections 3 to 6 hold as
  written. Sign-off's frozen check holds R6's ports, pins, pin order and
  outline to R5's, and the hand-off check compares R6's abstract and pin
  list, taps included, with R5's views.
- Clocks. ``clk`` runs at 7.692 ns (130 MHz) and ``s_axi_aclk`` at
  15.384 ns, divided by two from it with rising edges aligned. TCK and
  scan shift stay at 25 MHz. The port budgets of section 7 stand in ns,
  and the scan ports' 40% of the period follows the clock. The asynchronous
  resets are bounded inside the block to one core period, 7.692 ns.
- Phase of the two clocks. R6's crossing registers allow ``s_axi_aclk`` at
  the pins at most 0.09 ns ahead of ``clk`` and at most 0.22 ns behind it,
  bounded by hold at fast (AXI to core +0.099 ns, core to AXI +0.230 ns),
  and 1.3 ns either way for setup at slow. Inside, the AXI tree reaches its
  registers 0.15 ns before the core tree, on average, at slow.
- Clock tree. The core tree's latest sink is reached at 2.330 ns and the
  earliest, an SRAM clock pin, at 1.877 ns at slow, on the sign-off
  parasitics with derates off: a skew of 0.453 ns. The SRAM clock pins lead
  the registers on purpose (design specification, section 11.3).
- Timing views. ``make handoff`` builds R6's views into
  ``build/stack_test_130/handoff/``, with the SDC of both modes at the
  grade's clocks. The latest clock-to-output is 4.040, 2.460 and
  1.590 ns at slow, typical and fast (``rsp_rdata[46]``, 0.11 ns earlier than release 1.0 at slow).
- Scan. The chains of R6 hold 1214, 1215, 1215, 1214, 1215 and 1215 core
  flops, 85 AXI flops and 539 TCK flops, in the order that the flow writes
  to ``build/stack_test_130/scan/stack_test.chains``.
- Power and supply. Over the March window R6 draws 65.3 mW at slow,
  80.5 mW at typical and 100.0 mW at fast, against R5's 58.2, 71.8
  and 89.1 mW. Judged at fast, the drop is 0.32% on VDD and 0.33% on
  VSS, 0.40% and 0.41% at 1.25 times, which leaves the chip's
  grid 1.59% of the 2%. Each rail carries about 95 mA at 1.25 times
  power, and the worst current density is 40% of the limit (Metal5).
  Scaled from R5's split, about 12 mA enter at the west taps, 35 mA at the
  middle taps and 39 mA at the east taps.

16 Release 1.3, functional-mode power cut
=========================================

Release 1.3 is release 1.2's function at 130 MHz laid out again as layout
R7, with less power in functional mode and spare cells for metal-only
fixes. The chip places it in the same slot as R5 and R6, and what section
15 says of the footprint, clocks and scan holds for it. The phase of the
two clocks that section 15 gives was measured on R6 alone. R7 has its own
tree, clock gates and AXI delay cells, and its crossing slack was not
measured, so R7 and release 1.4 have no figure of their own. Release 1.7's
R10, which replaces them in the slot, has one (section 20). It gets the
following besides.

- Footprint. Sign-off's frozen check holds R7's ports, pins, pin order and
  outline to R5's DEF, and the hand-off check finds its 297 pins and taps
  where R5's views have them. ``make handoff`` builds R7's views into
  ``build/stack_test_r7/handoff/``. The latest clock-to-output is 3.980,
  2.420 and 1.560 ns at slow, typical and fast (``rsp_rdata[55]``).
- Clock tree. The core tree's latest sink is reached at 2.466 ns and the
  earliest, an SRAM clock pin, at 1.941 ns at slow, on the sign-off
  parasitics with derates off: a skew of 0.525 ns (0.276 ns at typical,
  0.192 ns at fast).
- Clock gates. 152 gates stand in the core and AXI trees, 17 more than in
  R6, all inside the block: one ahead of each engine's free-running
  registers, enabled in reset, in the cycle of a start and while the
  engine is busy, and one ahead of the write-data registers of the request
  port and of each bank port, enabled by an accepted write and a write hit.
  Their enables come from the block's own registers, and ``scan_en`` opens
  every gate in shift mode. The gated branches are balanced with the rest
  of the tree: at slow the engines' gated registers are reached at 2.199 to
  2.341 ns and the bank ports' write-data registers at 2.216 to 2.348 ns,
  inside the 2.133 to 2.466 ns of all registers, so the chip's clock plan
  sees the block's clock pin as in R6.
- Scan. The chains hold 1214, 1215, 1215, 1214, 1215 and 1215 core flops,
  85 AXI flops and 539 TCK flops, as in R6
  (``build/stack_test_r7/scan/stack_test.chains``). The spare flip-flops
  are in no chain.

The power that the chip pays in operation is given below: sign-off's power
check on R7's and R6's final netlists and extraction, with the image
pipeline's traffic of the locked bench's ``request`` run at 7.692 ns
(random requests to all eight banks on about 62% of the cycles, counted
from 2,000 to 82,000 ns). Supply current is the power over the corner's
supply voltage.

===========  =========  =========  =========  =========
Corner       R6, mW     R7, mW     R6, mA     R7, mA
===========  =========  =========  =========  =========
slow         18.56      12.74      17.2       11.8
typical      22.25      15.19      18.5       12.7
fast         27.33      18.68      20.7       14.1
===========  =========  =========  =========  =========

In this traffic the eight bank macros draw 5.6 mW at typical, 37% of R7's
power, in access energy. The bench keeps TCK and the AXI clock running; a
chip that stops TCK in operation saves a further 0.3 mW or so of the TAP
network and its tree (``runs/power/r7_typ_1p20V_25C.txt``).

The March window, which sizes the grid, draws 65.1 mW at slow, 80.3 mW at
typical and 99.7 mW at fast (R6: 65.3, 80.5 and 100.0 mW). Judged at fast,
the drop is 0.30% on VDD and 0.34% on VSS, 0.38% and 0.43% at 1.25 times,
and the worst current density 40% of the limit (Metal5). Each rail carries
about 94 mA at 1.25 times power.

Spare cells. R7 carries 332 spare cells, 1.0% of its 32,254 placed cells,
in 32 groups, each with its own tie cells (64 more). Every input is tied low
and the flip-flop's reset high; every output is open, and the tie nets are
``dont_touch``. A group holds two ``sg13g2_nand2_1``, two
``sg13g2_nor2_1``, one each of ``sg13g2_a21oi_1``, ``sg13g2_inv_1``,
``sg13g2_inv_4``, ``sg13g2_mux2_1``, ``sg13g2_buf_4`` and
``sg13g2_sdfrbpq_1``, and the twelve groups at the control units add an
``sg13g2_slgcp_1`` clock gate. Cells are named
``spare_<group>_<cell>_<number>`` (``spare_tap_1_nand2_1_0``). The groups
stand at the following places (centre of the group, from
``flow/spare_list.py`` on the final DEF).

================  ========  ========  ==================================
Group             x, um     y, um     Beside
================  ========  ========  ==================================
engine0_0         1335.0    1369.3    engine 0
engine1_0         1339.4    1192.9    engine 1
engine2_0         1326.3    493.0     engine 2
engine3_0         1338.2    327.9     engine 3
engine4_0         2218.2    1361.7    engine 4
engine5_0         2210.9    1186.6    engine 5
engine6_0         2208.5    493.9     engine 6
engine7_0         2212.3    330.4     engine 7
bank_port0_0      1382.8    1441.8    bank port 0
bank_port1_0      1380.0    1095.6    bank port 1
bank_port2_0      1377.7    589.7     bank port 2
bank_port3_0      1386.8    242.5     bank port 3
bank_port4_0      2220.9    1457.2    bank port 4
bank_port5_0      2215.7    1091.5    bank port 5
bank_port6_0      2219.8    595.0     bank port 6
bank_port7_0      2198.8    240.0     bank port 7
log_writer0_0     502.3     1484.0    log writer 0
log_writer1_0     475.1     317.8     log writer 1
log_writer2_0     465.7     1409.3    log writer 2
log_writer3_0     484.1     246.0     log writer 3
bist_control_0    408.4     533.9     BIST control, with a clock gate
bist_control_1    622.7     719.7     BIST control, with a clock gate
bist_control_2    750.9     881.9     BIST control, with a clock gate
bist_control_3    816.6     862.1     BIST control, with a clock gate
request_port_0    391.2     927.0     request port, with a clock gate
request_port_1    582.8     939.2     request port, with a clock gate
request_port_2    831.5     913.6     request port, with a clock gate
axi_slave_0       578.3     490.5     AXI slave, with a clock gate
axi_slave_1       732.7     497.5     AXI slave, with a clock gate
tap_0             478.3     654.8     TAP and SIB network, with a gate
tap_1             664.5     825.2     TAP and SIB network, with a gate
tap_2             706.6     907.2     TAP and SIB network, with a gate
================  ========  ========  ==================================

The map below marks each group's square of 100 um, north up, with the
macros' lower-left corners as ``M``.

::

    ..........................
    M.........................
    ....11...M...1....M...1...
    .............1........1...
    M.........................
    .............1........1...
    .............1........1...
    ...1.1.11.................
    ......111M........M.......
    ......1...................
    ....1....M........M.......
    ....1........1........1...
    .....1.1.....1........1...
    M...1........1........1...
    ....1........1.......1....
    ..........................
    M........M........M.......

17 Release 1.4, metal ECO on R7
===============================

Release 1.4 is R7 of release 1.3 with a change made in metal alone: the
same cells in the same places, the same fill, ties, clock tree and scan
chains, and the same footprint, which is R5's. What section 16 says of
R7 holds for it, except for the following.

- Function. A ``CONTROL`` start written with byte lane 1 low runs the
  stored background field, and one with lane 1 written runs and stores the
  write's field (interface section 4.2). The abort and TAP starts are as
  before.
- Revision. ``ID`` reads 0x5354_0148 (release 1.4 in bits 11:4) and the
  IDCODE 0x2000_1001 (version 2). Releases 1.1 to 1.3 read 0x5354_0118
  and 0x1000_1001, release 1.0 0x5354_0108 and 0x1000_1001. A test
  program or BSDL file that compares the whole IDCODE lists both codes or
  masks bits 31:28.
- Erratum for releases 1.0 to 1.3. Those dies run the write's bits 11:8
  on every start, whether or not lane 1 is written. Chip firmware on them
  writes ``CONTROL`` with a 16-bit or 32-bit store that holds the wanted
  backgrounds in bits 11:8 and bit 12 clear, and reads ``busy`` in
  ``STATUS`` to confirm the start (interface section 4.2).
- Masks. Eight masks change: Metal2, Metal3, Via1 and Via2 gain and lose
  shapes, and Metal4, Via3, Metal5 and Via4 only lose pieces of the twelve
  nets that were rerouted lower. Metal1, the TopMetal layers, their vias
  and every base layer are R7's (``runs/eco2/layers.txt``).
- Spare cells. Five are used: ``spare_bist_control_1_mux2_1_0``,
  ``spare_axi_slave_0_mux2_1_0``, ``spare_axi_slave_1_mux2_1_0`` and
  ``spare_tap_0_mux2_1_0`` for the four background bits, and
  ``spare_axi_slave_1_a21oi_1_0`` for ``ID`` bit 6; ``ID`` bit 4 uses the
  tie-low net of group ``request_port_2``. The other 327 are left, in all
  32 groups: 28 multiplexers, 31 AOI21, 64 NAND2, 64 NOR2, 64 inverters,
  32 buffers, 32 scan flip-flops and 12 clock gates. The AXI slave's two
  groups keep no multiplexer and one AOI21.
- Views. ``make handoff`` builds release 1.4's views into
  ``build/stack_test_eco2/handoff/`` from its own sign-off's extraction.
  The hand-off check finds 297 pins and taps where R5's views have them,
  and the latest clock-to-output is 3.980, 2.420 and 1.560 ns at slow,
  typical and fast (``rsp_rdata[55]``), as R7's. The extraction differs
  from R7's only around the changed nets.
- Timing and power. The block's worst paths are R7's (setup +0.199 ns at
  slow, hold +0.083 ns at fast), and the paths through the change keep at
  least +1.211 ns of setup at slow and +0.249 ns of hold at fast. The
  streaming workload draws 15.19 mW at typical and the March window
  99.67 mW at fast, as R7.
- Scan. The chains are R7's, cell for cell
  (``build/stack_test_r7/scan/stack_test.chains``); no spare flip-flop is
  used.

18 Release 1.5, the four-engine derivative
==========================================

``stack_test_e4`` is a block of its own for a base die with less room:
release 1.4's function with four engines, each testing two banks, laid out
anew as R8 in its own outline at 115 MHz (interface section 7). It has the
same ports, port groups, edges, layers, clocks, resets, constraints and
boundary budgets as ``stack_test``, and sections 1 and 7 to 13 hold for it.
What differs is listed below.

- Name. The module, the LEF macro, the GDS top cell and the Liberty cell
  are ``stack_test_e4``. ``make handoff`` builds its views into
  ``build/stack_test_e4/handoff/`` as ``stack_test_e4.*``, from its own
  sign-off's extraction, and checks them against its own final DEF (design
  name, die, pin count, pin list against the abstract and the netlist, and
  each Liberty view's cell and corner).
- Outline. The die is 2436.48 x 1636.74 um (3.988 mm2, 1.49 to 1), the
  core (10.08, 11.34) to (2426.40, 1625.40), with R5's margins. It is
  163.2 um narrower and 52.92 um lower than ``stack_test``, so it does not
  drop into that block's slot.
- Pins. Every pin keeps its edge, layer, shape and order along its edge,
  but not its position, as listed below from ``stack_test_e4.pins``.

  ======  =======  ====================================  ===================
  Edge    Layer    R8 (um)                               R5 (um)
  ======  =======  ====================================  ===================
  west    Metal3   y 642.18 to 1022.70, ``clk`` 818.58   y 668.64 to 1049.16
  south   Metal2   x 39.84 to 605.76                     x 39.84 to 857.28
  north   Metal2   x 300.00 to 357.60                    x 441.60 to 499.20
  ======  =======  ====================================  ===================

- Supply taps and clock entry. Six TopMetal1 taps a rail, at the west end,
  middle and east end of the north and south edges: VDD at x 31.08,
  1201.24 and 2341.40 um and VSS at 65.08, 1235.24 and 2375.40 um. ``clk``
  enters at y 818.58 um, in the middle of a row at mid-height, with 10 um
  clear on each side as before. The hub's clock branch takes its clock
  after the trunk's third repeater (design specification section 14.7).
- Identity. ``ID`` reads 0x5354_0154 (release 1.5, four engines in bits
  3:0) and the IDCODE 0x1000_2001 (part number 0x0002, version 1). A test
  program reads the IDCODE's part number before it chooses the engine
  count, and firmware masks its ``CONTROL`` start field with ``ID`` bits
  3:0 (interface sections 7.1 and 7.3).
- BIST time. One March C- pass of n backgrounds takes at most
  10,240 n + 160 core cycles, 90.4 us for one background and 357.5 us for
  four at 8.695 ns, twice ``stack_test``'s (interface section 7.5).
- Scan. Eight chains as in section 10, rebalanced for the derivative's
  5,508 flops: chains 0 to 5 (``clk``) 817 or 818 flops, chain 6
  (``s_axi_aclk``) 85 and chain 7 (``tck``) 519, falling-edge TDO flops
  first (``build/stack_test_e4/scan/stack_test.chains``). The longest chain
  sets one load at 818 shift cycles, 32.7 us at 25 MHz, against 1,215 and
  48.6 us for ``stack_test``. The STACK register keeps ``stack_test``'s
  lengths (interface section 7.4).
- Views. The latest clock-to-output is 3.700, 2.330 and 1.590 ns at slow,
  typical and fast, with an ideal edge at ``clk`` and 10 fF on each output.
- Power. Over the March window, with four banks at once, the block draws
  47.44 mW at fast (R5: 89.1 mW), 36 mA a rail, with a static drop of
  0.18% and current density within 25% of the LEF's limits at 1.25 times.
  On the streaming workload at typical it draws 12.29 mW, against 15.19 mW
  for release 1.4 at 130 MHz.

19 Release 1.6, the 1,024-word derivative
=========================================

``stack_test_1k`` is a block of its own for a sensor with lines twice as
long: release 1.4's function with eight engines and each line-buffer bank
a 1,024x64 SRAM, laid out anew as R9 in its own outline at 115 MHz
(interface section 8). It has the same port groups, edges, layers, clocks,
resets, constraints and boundary budgets as ``stack_test``, with one more
request-port pin, and sections 1 and 7 to 13 hold for it. What differs is
listed below.

- Name. The module, the LEF macro, the GDS top cell and the Liberty cell
  are ``stack_test_1k``. ``make handoff`` builds its views into
  ``build/stack_test_1k/handoff/`` as ``stack_test_1k.*``, from its own
  sign-off's extraction, and checks them against its own final DEF.
- Outline. The die is 3020.64 x 2022.30 um (6.109 mm2, 1.49 to 1), the
  core (10.08, 11.34) to (3010.56, 2010.96), with R5's margins. It is
  421 um wider and 333 um higher than ``stack_test``, so it does not drop
  into that block's slot.
- Pins. ``req_addr[9]`` is new, after ``req_addr[8]`` in the request
  port's order on the west edge. Every pin keeps its edge, layer, shape and
  order along its edge, but not its position, as listed below from
  ``stack_test_1k.pins``.

  ======  =======  ====================================  ===================
  Edge    Layer    R9 (um)                               R5 (um)
  ======  =======  ====================================  ===================
  west    Metal3   y 834.96 to 1218.00, ``clk`` 1011.36  y 668.64 to 1049.16
  south   Metal2   x 39.84 to 1171.68                    x 39.84 to 857.28
  north   Metal2   x 612.00 to 669.60                    x 441.60 to 499.20
  ======  =======  ====================================  ===================

- Supply taps and clock entry. Six TopMetal1 taps a rail, at the west end,
  middle and east end of the north and south edges, in three strap pairs
  centred at x 48.1, 1510.3 and 2942.6 um, VDD west of VSS in each pair.
  ``clk`` enters at y 1011.36 um, at mid-height, and the trunk runs east
  through four repeaters to the branch buffers in the column gap (design
  specification section 15.9).
- Identity. ``ID`` reads 0x5354_1168 (release 1.6, bank depth code 1 in
  bits 15:12, eight engines) and the IDCODE 0x1000_3001 (part number
  0x0003, version 1). Software takes the words per bank as 512 shifted
  left by ``ID`` bits 15:12, and a test program reads the IDCODE's part
  number before it chooses the bank depth and the engine count (interface
  section 8.1).
- Request port and records. ``req_addr`` is 10 bits. Word 0 of a fail
  record holds the address in bits 12:3, the element in 15:13 and the
  background in 17:16, so log readers written for the 512-word parts must
  take the field positions from the part (interface section 8.4).
- BIST time. One March C- pass of n backgrounds takes at most
  10,240 n + 160 core cycles, 90.4 us for one background and 357.5 us for
  four at 8.695 ns, twice ``stack_test``'s (interface section 8.6).
- Scan. Eight chains as in section 10, rebalanced for the derivative's
  7,993 flops: chains 0 to 5 (``clk``) 1,228 or 1,229 flops, chain 6
  (``s_axi_aclk``) 85 and chain 7 (``tck``) 539, falling-edge TDO flops
  first (``build/stack_test_1k/scan/stack_test.chains``). The longest chain
  sets one load at 1,229 shift cycles, 49.2 us at 25 MHz. The STACK
  register keeps ``stack_test``'s lengths (interface section 8.5).
- Views. The latest clock-to-output is 5.640, 3.440 and 2.200 ns at slow,
  typical and fast (``rsp_rdata[63]``), with an ideal edge at ``clk`` and
  10 fF on each output, each corner written in a session of its own,
  against R5's 3.980 ns at slow. Sign-off times the 3.5 ns port budget
  from the clock at the registers and keeps +1.55 ns on ``rsp_rdata[63]``
  at slow.
- Power. Over the March window, with eight 1,024-word banks at once, the
  block draws 114.07 mW at fast (R5: 89.1 mW), about 86 mA a rail, with a
  static drop of 0.41% and current density within 46% of the LEF's limits
  at 1.25 times. On the streaming workload at typical it draws 14.935 mW,
  against 15.19 mW for release 1.4 at 130 MHz.

20 Release 1.7, repairs of the three parts
==========================================

Release 1.7 repairs ``stack_test``, ``stack_test_e4`` and
``stack_test_1k`` at the reset boundaries of the TAP and AXI handshakes
(interface sections 2.2 and 4.1) and lays each out again: ``stack_test``
as R10, which replaces release 1.4's layout in R5's slot, ``stack_test_e4``
as R11 and ``stack_test_1k`` as R12, each in the outline, pins, supply taps
and clock entry of its earlier layout. What sections 1 to 19 say of each
part holds, except for the following.

- Reset behaviour. A TAP command whose Update-DR ends at any TCK edge after
  ``rst_n`` rises is executed, the first edge included, so a test program
  may scan at once after a core reset. An AXI transfer that needs the core
  answers SLVERR with zero data when the core enters reset before the slave
  loads its response. A TAP reset keeps the fields of the last TAP command.
- Identity. ``ID`` and IDCODE are those of releases 1.4, 1.5 and 1.6, so
  neither tells a repaired die from an earlier one.
- Views. ``make handoff`` builds the three parts' views into
  ``build/stack_test_r10/handoff/`` (``stack_test.*``),
  ``build/stack_test_e4/handoff/`` and ``build/stack_test_1k/handoff/``,
  from each part's own sign-off extraction, and checks R10's abstract and
  pin list, taps included, against R5's. The scan chains are those of the
  new layouts, in each build folder's ``scan/stack_test.chains``.
- Phase of the two clocks. The crossing registers of each layout allow
  ``s_axi_aclk`` at the pins ahead of or behind ``clk`` by the amounts
  below, on each layout's sign-off extraction (``make r10-clock-phase``,
  ``e4-clock-phase``, ``1k-clock-phase``): each is the least of hold at
  fast and setup at slow in that direction, hold at fast but for R10's lag,
  which setup at slow from the AXI slave to BIST control bounds. The chip's
  clock divider and tree must hold the phase within these.

  ======  ================  ================  ============================
  Layout  Ahead at most     Behind at most    Setup at slow, each way
  ======  ================  ================  ============================
  R10     0.257 ns          0.214 ns          +0.214 / +1.043 ns
  R11     0.114 ns          0.326 ns          +1.336 / +1.378 ns
  R12     0.259 ns          0.449 ns          +1.489 / +1.454 ns
  ======  ================  ================  ============================

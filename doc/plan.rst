.. ==========================================================================
.. plan.rst    Specification, floorplan and clocking of stack_test
.. ==========================================================================

=============================================
Stack test controller: design specification
=============================================

1 Design
========

``stack_test`` is the test controller of the base die of a three-die TSV
stack, built in IHP SG13G2 and signed off at slow (1.08 V, 125 C) with hold
also at fast. It holds the die's 1149.1 TAP, a two-bit die access unit (DAU)
that opens the scan path to the die above, an IEEE 1687 network of segment
insertion bits (SIBs), eight March C- BIST engines for the eight 512x64
line-buffer banks, four shared 256x64 fail logs, an AXI4-Lite slave for
in-system BIST, and the request port through which the neighboring image
pipeline uses the banks. Only the base die has pins, and the block serves
15 years at up to 125 C junction.

The block is one flat level. What is visible at its pins is specified in
*Stack test controller: external interface*, which this document calls the
interface specification.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has three clocks, each on its own pin. The names below are the
SDC clock names.

==============  ============  ===========  ===========  ================================
Pin             SDC clock     ``func``     ``shift``    Relation
==============  ============  ===========  ===========  ================================
``clk``         core_clk      8.695 ns     40 ns        reference
``s_axi_aclk``  axi_clk       17.39 ns     40 ns        divided from core, synchronous
``tck``         tck           40 ns        40 ns        asynchronous
==============  ============  ===========  ===========  ================================

Setup uncertainty is 3% of each period (0.261, 0.522 and 1.2 ns, and
1.2 ns for every clock in ``shift``). Hold uncertainty is 0.05 ns. Cell and
net delays carry 5% early and late derates.

2.2 Resets
----------

Each domain has its own active-low reset. The core and AXI resets are
synchronized in assertion and release, so every core and AXI register is
cleared on a clock edge, and the synchronous crossing between the two
domains stays timed while either is reset. ``trst_n`` resets the TAP state
machine and instruction register directly, because a release synchronizer
would make the TAP miss the first two TMS values after reset. Every other
TCK register also takes ``trst_n`` directly, but the held fields of the
last TAP command. Test-Logic-Reset holds them in their reset state while
``trst_n`` rises, so the release cannot meet a changing input. The held
fields have no reset, because the core still reads them for two core
cycles after ``trst_n`` falls. They load only when a command is accepted.

The core reset also reaches the TCK ends of the TAP handshakes, so that it
clears them even when TCK is stopped. The request flops and valid bits take
``rst_n`` directly and are released with it, so that an Update-DR that ends
at the first TCK edge after the release sends its command. Only that
Update-DR loads a one at the release. The acknowledge synchronizers and the
held answers keep a synchronizer with asynchronous assertion and
synchronized release, so that no acknowledge from before the reset reaches
the TAP. The core end keeps a TAP request armed through its own reset once
it has seen the request low, and executes a request that rose before it
left reset in its first cycle out of it. The TAP reset reaches the core
ends through an ordinary synchronizer.

What a reset of each domain alone does, and what an access in the first
cycle after it sees, is specified in section 2.2 of the interface
specification.

2.3 Modes
---------

Timing is signed off in two modes. ``func`` covers mission operation, BIST
and the TAP, and scan capture. ``shift`` is scan shift with all three clocks
at 25 MHz, ``scan_en`` = 1 and ``test_mode`` = 1. In ``test_mode`` the reset
synchronizers pass their reset pins straight through.

3 Units
=======

Each unit is one module in its own file. SRAMs, clock gates and
synchronizers are used only through the wrappers listed last.

=====================  ======  ===============================================
Module                 Copies  Function
=====================  ======  ===============================================
``tap_controller``     1       1149.1 state machine, IR, IDCODE, BYPASS,
                               falling-edge TDO
``die_access_unit``    1       SIBa and SIBb, die-above outputs
``sib``                11      segment insertion bit, multiplexer ahead of
                               the shift cell
``engine_register``    8       TCK side of one engine's command and status
``log_read_register``  1       TCK side of log reads
``march_engine``       8       March C- sequencer, compare, fail FIFO
``log_writer``         4       writes records of an engine pair, serves log
                               reads
``bank_port``          8       request register, read capture register, BIST
                               select
``request_port``       1       input register, ready, bank mux, output
                               register
``bist_control``       1       core ends of every handshake, start
                               arbitration, bank ownership, and from
                               release 1.1 the abort
``axi_slave``          1       AXI4-Lite register map and log window
``bank_ram``           8       512x64 SRAM wrapper
``log_ram``            4       256x64 SRAM wrapper
``clock_gate``         --      ``sg13g2_slgcp_1`` wrapper
``sync_bit``           --      two-stage synchronizer
``reset_sync``         --      reset synchronizer with test bypass
=====================  ======  ===============================================

The parameter ``ENGINES`` takes 8 or 4. The build uses 8, one engine per
bank, and engines 2k and 2k+1 share log k. At 4, engine k tests banks 2k
and 2k+1 in turn and writes log k alone.

Release 1.1 adds the abort of interface section 6.6 as a functional ECO on
layout R5. The AXI slave stores ``s_axi_wdata[12]`` and sends an abort
with the command handshake. ``bist_control`` keeps one abort flag for each
engine that is running or starting, and hands it to the engine once its
``busy`` is up. Each ``march_engine`` that is still issuing operations
stops, keeps draining its compare pipeline and FIFO, and holds an
``aborted`` flag until it starts again. The RTL of release 1.0 stays in
``rtl/``, and the change is the patch ``eco/rtl.patch``.

4 Pipelines and timing budgets
==============================

4.1 Request port
----------------

The request port is a fixed-latency pipeline. A request accepted at core
edge E0 returns read data that the neighbor samples at E5.

======  ==================================  =================================
Edge    Register                            Place
======  ==================================  =================================
E0      request port input register         hub, at the west pins
E1      bank port request register          at the bank's pin edge
E2      SRAM samples the address            macro
E3      read capture register               within about 100 um of ``A_DOUT``
E4      bank mux output register            hub, at the west pins
======  ==================================  =================================

The budget of each stage at slow is worked out below, with 0.261 ns of
uncertainty and 5% derates.

.. list-table:: Request path budgets (slow corner)
   :header-rows: 1
   :widths: 22 48 30

   * - Stage
     - Delays
     - Margin
   * - pin to E0
     - 3.5 ns outside, buffer and wire
     - about 4.8 ns
   * - E0 to E1
     - decode and broadcast across up to 2.5 mm
     - about 4 ns
   * - E1 to E2
     - SRAM setup is negative, hold about 0.85 ns
     - setup ample, hold needs delay
   * - E2 to E3
     - SRAM clock to output 6.42 to 6.73 ns, times 1.05
     - about 1.5 ns for wire and skew
   * - E3 to E4
     - one AND-OR level over 8 banks and up to 3.6 mm
     - about 4 ns
   * - E4 to pin
     - 3.5 ns outside
     - about 4.8 ns

The SRAM's address hold time at its pins is positive and large, so the E1
registers reach the macro through delay cells that hold repair inserts.
The E3 registers stand next to ``A_DOUT`` and take no logic in front, since
the SRAM's clock-to-output leaves only the wire.

4.2 BIST pass
-------------

Each engine issues one SRAM operation per core cycle through the macro's
BIST port. March C- applies ten operations to each of 512 addresses, so one
background takes 5,120 cycles. The engine compares on the registered read
data, and its expected data comes from the pipelined element, operation and
background. The bank switch, its guard cycles and the compare tail add
about 30 cycles, so one pass over all banks with one background takes
about 5,150 cycles against a limit of 5,200.

4.3 TAP and die above
---------------------

The TAP budgets count from the TCK pin. The table below gives the time left
inside the block for each.

=============================  ====================================  ========
Path                           Budget                                Left
=============================  ====================================  ========
``tap_tms``, ``tap_tdi`` in    16 ns before the rising edge          22.8 ns
``tap_tdo``, ``tap_tdo_en``    falling-edge launch, 8 ns outside     10.8 ns
``up_*`` outputs               rising-edge launch, 18 ns outside     20.8 ns
``up_tdo`` in                  arrives 9 ns after TCK falls          9.8 ns
=============================  ====================================  ========

Every ``up_*`` output is a rising-edge register output, because a
falling-edge launch would leave 2 ns of the 18 ns. The die above takes TCK
from its own TSV and tree, which is taken to arrive up to 2 ns after this
block's TCK pin. The ``up_*`` outputs therefore hold for 2.5 ns after the
rising edge at the pins, set as a minimum output delay of -2.5 ns and met
by hold repair at the fast corner.

4.4 Clock-domain crossings
--------------------------

TCK and core cross only through named synchronizers and four-phase
handshakes. A request and its held data stay stable until the acknowledge
returns, and the response is held stable while the acknowledge is high. An
end executes a request only on a rising request seen after it has seen the
request low, during or after its last reset, so a request left high across
a reset of the other end is never executed twice. Either domain's reset
clears both ends.

The AXI and core clocks are timed together, with a full core period on
every path between them. Every AXI port starts or ends at an AXI register,
and core state reaches the AXI registers register to register, because a
core register that drove an AXI output would have 8.695 ns against the
8.7 ns port budget. The AXI handshakes use the same four-phase rule without
synchronizers, and log reads carry a tag.

5 Memories
==========

The block holds twelve single-port SRAMs of the kit.

===========  ===================================  ==================  =====
Group        Macro                                Size (um)           Count
===========  ===================================  ==================  =====
banks 0-7    ``RM_IHPSG13_1P_512x64_c2_bm_bist``  784.48 x 191.34     8
logs 0-3     ``RM_IHPSG13_1P_256x64_c2_bm_bist``  784.48 x 118.78     4
===========  ===================================  ==================  =====

All signal pins are on the bottom edge on Metal2, and the supply pins are
upright Metal4 stripes (``VDD!``, ``VDDARRAY!``, ``VSS!``). Macros are
placed R0 or MX, never rotated, so the Metal5 straps cross their stripes.
``A_DLY`` is tied high and the write masks are all ones. The banks' BIST
ports serve the engines, and the logs' BIST ports are tied off.
``A_BIST_EN`` has no timing arc, so it changes only after both ports have
been idle for a cycle, and they stay idle for one more.

6 Floorplan
===========

6.1 Outline
-----------

The macros take 1.574 mm2. The outline is set from the routed standard-cell
area at the RTL freeze (0.748 mm2) at 54% utilization, counting standard
cells and macros over the core, in a rectangle of about 3:2, and the die may
take at most 4.40 mm2. The table below gives that outline and the one as
built, whose utilization counts its own routed cells (0.736 mm2).

================  ========================  ===========================  ===========
Outline           Core (um)                 Die (um)                     Utilization
================  ========================  ===========================  ===========
54% at 3:2        2540 x 1693               2560 x 1716                  54.0%
as built          2579.52 x 1666.98         2599.68 x 1689.66 (1.54:1)   53.7%
================  ========================  ===========================  ===========

The built die takes 4.393 mm2. It is 40 um wider and 26 um lower than the
3:2 outline, because the hub, the slot and the two columns need 2579.44 um
of width (section 6.2). The die edge stands 10.08 um outside the core on
the west and east and 11.34 um on the south and north.

6.2 Arrangement
---------------

Two bank columns, each one macro (784.48 um) wide, stand east of a hub. In
each column a bank pair faces channel A in the north half and another faces
channel B in the south half. The banks of a pair stand pins down (R0) above
the channel and pins up (MX) below it. Between the pairs, where the banks
stand back to back, a trunk channel of 54 um carries the core clock trunk.
Each log serves one engine pair: log 0 engines 0 and 1, log 1 engines 2
and 3, log 2 engines 4 and 5 and log 3 engines 6 and 7.

==========  ================  =============================================
Column      North pair (A)    South pair (B)
==========  ================  =============================================
west        banks 0, 1        banks 2, 3
east        banks 4, 5        banks 6, 7
==========  ================  =============================================

Widths are measured between macro edges, and each macro keeps a 10 um
halo inside them, so the placeable widths are 20 um less. From the west
core edge they are the corridor (40 um), the logs (784.48 um), the slot
(106 um), the west column, the gap (80 um) and the east column, which
stands at the east core edge. The heights of the rows and bands, from the
final layout, are given below (y in um from the die's lower edge).

==========================  =====================  ===========================
Hub                         Columns                y
==========================  =====================  ===========================
north band (DAU)                                   1634.6 to 1678.3
log 0 (R0)                  banks 0 and 4 (R0)     1515.8 to 1634.6 (banks
                                                   from 1485.5)
log channel A                                      1373.7 to 1515.8
log 2 (MX)                  channel A              1255.0 to 1373.7 (channel
                                                   1064.5 to 1485.5)
middle band                 banks 1 and 5 (MX),    474.1 to 1255.0 (trunk
                            trunk channel,         channel 818.8 to 873.2)
                            banks 2 and 6 (R0)
log 1 (R0)                  channel B              355.3 to 474.1 (channel
                                                   202.7 to 627.5)
log channel B                                      213.3 to 355.3
log 3 (MX)                  banks 3 and 7 (MX)     94.5 to 213.3 (banks from
                                                   11.3)
south band (TAP, AXI)                              11.3 to 94.5
==========================  =====================  ===========================

Each engine and its bank port are placed in the half of the channel that
faces their bank's pins (784 x 200 um, 38% filled by them), so the bank's
BIST and read buses stay inside the channel. Each log writer is placed in
the half of its log channel that faces its log. The hub's middle band
holds the request port registers and bank mux next to the west pins with
the clock entry, and the control logic. It overlaps channel A by 191 um
and channel B by 153 um, so the wires of engines 1, 2, 5 and 6 run
straight east from it, and those of engines 0, 3, 4 and 7 turn up or down
in the slot within their channel's height. The log channels overlap
channel A by 112 um and channel B by 142 um, so the fail records of
engines 0, 3, 4 and 7 run straight west, and those of engines 1, 2, 5 and 6
turn in the slot. The south band holds the TAP, AXI
slave and scan pins, and the north band the DAU under the die-above pins.

The logs span the hub, so every wire that passes a log in the hub runs
through the corridor or the slot, and every wire that passes a bank pair
in the columns through the gap, which also holds the clock branch buffers
(section 7). The table gives the largest number of nets with upright
routes in one 50 um band of each, counted on the routed layout by
``flow/demand.tcl``, against the Metal2 and Metal4 tracks there after the
routing adjustments (0.2 and 0.15). A net that only crosses a band with a
short upright piece counts too, so the counts are upper bounds.

==========  =======  ==========================  ==============  ==============
Passage     Width    Main traffic                Most nets in    Tracks (after
                                                 a band          adjustment)
==========  =======  ==========================  ==============  ==============
corridor    40 um    south pins to the middle    148 (y 450 to   166 (136)
                     band, log read data         500)
slot        106 um   control and status, fail    188 (y 1350 to  440 (363)
                     records, log read data      1400)
gap         80 um    records, control, request   132 (y 800 to   332 (273)
                     and read buses of the east  850)
                     column
==========  =======  ==========================  ==============  ==============

The placement regions guide global placement only. Soft blockages keep
global placement out of the slot, the gap and the trunk channel, and
buffers from repair and the clock tree may stand anywhere. The read path
from the farthest bank port (bank 7) to the bank mux in the middle band
has one core cycle between the E3 and E4 registers, and met setup at slow
with more than the worst path's 1.0 ns.

6.3 Pins
--------

Pins are placed by script from the interface groups, each a 0.2 by 1 um
shape at the die edge. The six supply taps per rail are in section 8.2.

=========  =======  ========================  =======  ===============================
Side       Layer    Centres (um)              Pitch    Pins, in order
=========  =======  ========================  =======  ===============================
west       Metal3   y 668.64 to 1049.16       2.52     ``rsp_rdata``, ``rsp_valid``,
                                                       ``req_ready``, ``rst_n`` below
                                                       ``clk`` (y 845.04), the request
                                                       inputs above
south      Metal2   x 39.84 to 857.28         6.24     scan, TAP, AXI
north      Metal2   x 441.60 to 499.20        9.60     ``up_*``
=========  =======  ========================  =======  ===============================

Signals route on Metal1 to Metal5. TopMetal1 carries only the grid, and
TopMetal2 belongs to the chip.

7 Clock structure
=================

``clk`` enters at mid-height on the west edge. A trunk runs east through
the hub's middle band and the west column's trunk channel, through four
repeaters, to the north and south branch buffers in the gap between the
columns at mid-height. The hub's branch buffer takes its clock after the
first repeater and feeds every sink west of the bank columns. The trunk,
from the pin to the three branch buffers, is routed at double width and
double spacing, because it carries the block's largest AC current. Below
the branch points the flow builds the tree with a fanout of 8 at most, the
kit's limit.

Insertion delay is at most 3.0 ns and skew at most 0.6 ns at slow, counted
over every register and every macro clock pin (``A_CLK`` and
``A_BIST_CLK`` share the leaf net). On layout R5, at slow with sign-off's
parasitics and no derates, the latest sink is reached at 2.406 ns and the
earliest, an SRAM clock pin, at 2.083 ns, a skew of 0.323 ns. ``axi_clk``
and ``tck`` get trees of their own. The AXI tree is balanced to the core
tree at the crossing registers by delay cells at its root, and in R5 it
reaches them 0.30 ns before the core tree.

8 Power grid
============

8.1 Supply and budget
---------------------

All-bank BIST is the heaviest draw. At typical the macros take about 69 pJ
a read and 80 pJ a write, so eight banks take about 69 mW at 115 MHz, and
with logic the block was estimated at about 95 mW. At 1.25 times that each
rail would carry about 99 mA, and 2% of 1.2 V is 24 mV. Static drop is
linear in current, so the limit is 1.6% at the BIST power itself. The drop
is shared as 0.6% in TopMetal1, 0.6% in Metal5 and 0.4% in vias and rails.

Sign-off judges power, drop and current density over the March pass of the
workload run (``march_start_ns`` to ``march_end_ns``, 5313 to 50041 ns),
where all eight engines run. The window is the same on the RTL and on the
final netlist's activity run. The window's power on layout R5 at each
corner is given below, from sign-off's power and drop checks run at that
corner alone.

=========  ===========  =================  ==========  ===========
Corner     Power        SRAMs              VDD drop    VSS drop
=========  ===========  =================  ==========  ===========
slow       58.2 mW      44.8 mW            0.27%       0.28%
typical    71.8 mW      55.3 mW            0.27%       0.28%
fast       89.1 mW      69.0 mW            0.28%       0.28%
=========  ===========  =================  ==========  ===========

The fast corner draws most, since the SRAMs' read and write energy grows
with the supply, so power, drop and current density are judged at fast.
The table below gives R5's figures there. The drop at 1.25 times power is
the measured drop scaled by 1.25, since the grid is linear.

=================================  ===================  =====================
Figure                             1.0 times            1.25 times
=================================  ===================  =====================
Power (SRAMs)                      89.1 mW (69.0 mW)    111.4 mW
Current per rail                   68 mA                84 mA
Static drop, VDD                   0.28% (3.66 mV)      0.35%, limit 2%
Static drop, VSS                   0.28% (3.76 mV)      0.36%, limit 2%
Worst current density                                   35% of the limit
                                                        (Metal5)
=================================  ===================  =====================

The limits are 1.6% at 1.0 times and 60% of the technology LEF's DC limits
at 1.25 times. The measured power at fast is within the estimate, and the
drop under a quarter of its budget.

8.2 Structure
-------------

Supply enters at six taps per rail, TopMetal1 pin shapes at the west end,
middle and east end of the north and south edges, under the chip's
TopMetal2 straps. These are the block's only supply pins. Metal1 rails feed
the rows, Metal5 carries horizontal straps that cross the macros' Metal4
stripes, and TopMetal1 carries upright straps from the north taps to the
south taps, widest at the three tap columns.

The middle tap column was sized for about 44 mA a rail at 1.25 times power
over the full height, fed from both ends. In R5 it carries 28 mA at 1.25
times the window's power, the east column 31 mA and the west one about 10 mA,
from sign-off's drop analysis. With TopMetal1 at 0.021 ohm a square and
the load spread along a strap of length L fed at both ends, the worst drop
is I x R / 8. For 0.6% (7.2 mV) over 1.67 mm a strap needs at least
27 um. The middle straps are 30 um wide, the widest TopMetal1 that the kit
allows without slits (rule Slt.c.TM1), and the end columns are 30 um as
well. Current density stays within 60% of the technology LEF's DC limits
at 1.25 times power: TopMetal1 9 mA/um, Metal5 1.2 mA/um, TopVia1 0.84 mA a
cut, Via1 to Via4 0.24 mA a cut.

9 Test
======

The design is full scan with eight chains. None mixes clocks or ends on a
synchronizer's first stage.

========  ==========  ====================  ================================
Chains    Domain      Length, 1.0 and 1.1   Note
========  ==========  ====================  ================================
0 to 5    core        1212; 1214 or 1215    lengths balanced within the
                                            group
6         AXI         84; 85
7         TCK         539; 539              the falling-edge TDO and
                                            TDO-enable flops first
========  ==========  ====================  ================================

The ECO of release 1.1 puts each of its 17 new registers into one of the
shortest chains of its clock, ahead of the nearest chained register.

The falling-edge flops head the TCK chain, so every flop keeps its own
shift cycle. Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate``
wrapper, with the test enable on ``scan_en``. Flops are swapped for scan
flops after the floorplan and stitched by location after global placement.

10 Verification and sign-off
============================

The testbench ``stack_test_tb`` is self-checking and is written from the
interface specification, with a reference model as its scoreboard. Its
runs are listed in the design review table, beside the finding that each
covers. The workload run is an all-bank BIST pass started through AXI,
gives the activity for power and IR drop, and prints the pass length as
``FIGURE march_cycles``. SRAM faults are injected through the bench's own
models of the two macros.

The installed ``signoff`` command checks the bench on RTL and netlists,
coverage, mutants, equivalence, crossings, timing in both modes at slow and
fast, the layout, the grid, IR drop, DRC and LVS. The project's own scripts
measure what it does not: insertion delay and skew over all sinks,
utilization, current density at 1.25 times power, the trunk's routing rule,
the floorplan and scan targets on the placed design, a shift simulation
through every chain, and a four-state simulation in which no control output
is unknown after reset. The block is one flat level, so sign-off's timing
is already flat.

11 The 130 MHz grade
====================

11.1 Clocks and targets
-----------------------

Release 1.2 is release 1.1's function laid out again as a faster speed
grade (layout R6) that the chip places in R5's slot. The outline, pins, pin
order, supply taps and clock entry are R5's. Placement and the clock tree
are new. The clocks of the grade are given below.

==============  ==============  ===========  ===============================
Clock           Port            Period       Relation
==============  ==============  ===========  ===============================
``core_clk``    ``clk``         7.692 ns     130 MHz
``axi_clk``     ``s_axi_aclk``  15.384 ns    divided by two from the core
                                             clock, rising edges aligned
``tck``         ``tck``         40 ns        asynchronous
scan shift      all three       40 ns        25 MHz in ``shift``
==============  ==============  ===========  ===============================

The period is a variable of the constraints (``STACK_TEST_CORE_PERIOD``),
set by the flow for the grade and by the sign-off modes of its
configuration. The AXI period follows at twice the core period, and the
bound on crossings and asynchronous inputs is one core period, 7.692 ns.
Setup uncertainty stays at 0.261 ns on ``core_clk`` and 0.522 ns on
``axi_clk``, 3.4% of the new periods. Every other target of sections 2 to
10 stands: the port budgets in ns, insertion delay at most 3.0 ns and skew
at most 0.6 ns over registers and SRAM clock pins, hold with 0.05 ns at
fast, the grid limits at 1.25 times the all-bank BIST draw, the trunk rule,
the read latency, 5,200 cycles for a March pass and 54% utilization.

11.2 Budget by path class
-------------------------

The budget comes from R5 as signed off. R5's routed database, with
sign-off's extraction of each corner, was timed again with the grade's
constraints (``flow/budget.tcl``, classes by ``flow/budget.py``). The
table below gives the worst slack of each class at 8.695 ns and at
7.692 ns, setup at slow and hold at fast in ``func``. Shift mode keeps its
40 ns clocks, and its hold is that of ``func``.

==========================  =========  ========  ========  ========
Path class                  Endpoints  Setup at  Setup at  Hold
                                       8.695 ns  7.692 ns  (fast)
==========================  =========  ========  ========  ========
Bank SRAM read (E3)         512        +1.045    +0.042    +2.136
Log SRAM read               256        +2.264    +1.260    +1.727
Bank SRAM inputs (E2)       1216       +6.191    +5.188    +0.128
Log SRAM inputs             300        +4.806    +3.803    +0.086
Bank mux to response (E4)   64         +1.575    +0.572    +0.470
Request port inputs         79         +2.563    +1.560    +0.141
Response outputs            66         +2.942    +1.939    +0.199
AXI inputs                  29         +5.762    +3.756    +0.086
AXI outputs                 39         +6.927    +4.921    +0.155
Core and AXI registers      49         +1.613    +0.610    +0.118
Core registers              13703      +1.282    +0.279    +0.057
AXI registers               100        +12.126   +10.120   +0.140
TCK registers               1102       +16.065   +16.065   +0.125
TAP and die-above ports     28         +7.423    +7.423    +0.253
Scan ports in ``func``      16         +1.107    +0.505    +0.143
Reset inputs (bound)        544        +5.594    +4.591
TCK and core (bound)        440        +5.374    +4.371
==========================  =========  ========  ========  ========

Only two classes lose most of their margin. The bank SRAM read keeps
0.04 ns, and the core registers 0.28 ns on the log writers' wide select
paths, which the flow had no reason to repair at 8.695 ns. Every other
class keeps at least 0.5 ns. Hold does not depend on the period, and the
scan ports' budgets in ``func`` shrink with it, since they are 40% of the
core period.

The SRAM read on R5's worst bank adds up as follows at slow, with 5%
derates. The macro's clock-to-output (6.46 ns in the library, 6.78 ns
derated at its load) is the floor, and only the wire, the capture
register's setup and the clock offset are the layout's.

=================================  ==========
Part                               ns
=================================  ==========
Period less setup uncertainty      +7.431
SRAM clock to ``A_DOUT``           -6.780
Buffer and wire to the capture     -0.332
Capture setup (slew 0.29 ns)       -0.404
Reconvergence credit               +0.134
Capture clock less SRAM clock      -0.007
Slack                              +0.042
=================================  ==========

Two changes give the margin. Repair at the grade's period, with
transitions held to 1.0 ns, puts a strong driver on each ``A_DOUT`` net next
to the macro, so that the capture register sees a sharp edge and its setup
falls. The SRAM clock pins also lead the registers by a designed offset
(11.3). The budget holds for an SRAM clock slew of at most 0.15 ns at slow
and read data buffered next to the macro, since the macro's clock-to-output
grows with both. On layout R6 the worst read, on bank 2, adds up as follows.

=================================  ==========  ==========
Part                               R5, ns      R6, ns
=================================  ==========  ==========
Period less setup uncertainty      +7.431      +7.431
SRAM clock to ``A_DOUT``           -6.780      -6.816
Buffer and wire to the capture     -0.332      -0.140
Capture setup                      -0.404      -0.319
Reconvergence credit               +0.134      +0.153
Capture clock less SRAM clock      -0.007      +0.021
Slack                              +0.042      +0.328
=================================  ==========  ==========

Most of R6's margin comes from the read driver and the capture setup. The
offset's share on this bank is small, because its leaf found no ancestor
above the skew floor (11.3).

11.3 SRAM clock offset
----------------------

The clock tree is built as for R5. After it, ``flow/sram_clock.tcl`` moves
each SRAM leaf buffer up its own branch onto the ancestor net of the same
polarity that brings the macro's clock pins closest to 0.35 ns before the
mean register arrival, but never more than 0.45 ns before the latest
register. The pins stay on the tree's own cells, so the offset follows the
corners. The skew over registers and SRAM pins then stays under the 0.6 ns
limit, with 0.1 ns left for the difference between the flow's estimate and
sign-off's extraction (0.04 ns on the first R6 layout).

The tree already leads the SRAM pins by about 0.2 ns at slow without the
script, because the capture registers sit behind a clock gate. The lead
measured on R6 without derates is given below (``make offsets``).

=========  =====================  =====================  ==========  ==========
Corner     Lead on the register   Lead on the capture    SRAM clock  Skew, all
           mean, ns               registers, ns          slew, ns    sinks, ns
=========  =====================  =====================  ==========  ==========
slow       0.21 to 0.35           0.20 to 0.36           0.05-0.11   0.453
typical    0.12 to 0.21           0.13 to 0.22           0.03-0.07   0.272
fast       0.07 to 0.15           0.08 to 0.14           0.02-0.04   0.199
=========  =====================  =====================  ==========  ==========

The offset acts on four path classes.

==========================  ==================================================
Path class                  Effect of the lead
==========================  ==================================================
SRAM read (E3)              gains the lead on its capture registers
SRAM inputs, setup (E2)     lose it from about 5 ns of slack
SRAM inputs, hold (E2)      gain it, but hold is judged at fast, where the
                            lead is only 0.07 to 0.15 ns, against the macro's
                            hold time of 0.33 ns at fast and 0.81 ns at slow
Bank mux (E4), ports        unchanged, since neither capture nor response
                            registers move
==========================  ==================================================

The count of hold cells therefore does not fall. The macro's hold time also
grows as the data edge sharpens, and the 1.0 ns transition limit sharpens
it. R6 carries 3,850 hold cells, 3,231 of them before SRAM input pins,
against R5's 3,353 and 3,016 (``make hold-cells``).

The port budgets count from the mean arrival at the registers, which the
offset does not change, since the macros are left out of the mean.

11.4 Power, drop and current density
------------------------------------

The BIST draw grows with the clock. Scaled by 130/115 from R5's figures at
fast, the grade draws about 101 mW over the March window, 77 mA a rail, and
126 mW, 95 mA a rail, at 1.25 times. The drop then scales to about 0.32%
and 0.40% (limits 1.6% and 2%), and the worst current density to about 40%
of the LEF's limit in Metal5 (limit 60%). R6's power was measured at all
three corners, 65.3, 80.5 and 100.0 mW at slow, typical and fast, and
sign-off judges it at fast, which draws most. There the drop is 0.32% on
VDD and 0.33% on VSS (0.40% and 0.41% at 1.25 times), and the worst
current density 40% of the limit (Metal5).

11.5 Flow and correlation
-------------------------

R6 is built by the same scripts as R5 in its own folder, with the grade's
settings in ``flow/grade_130.mk``: the period, the SRAM clock offset,
transitions held to 1.0 ns so that long nets get buffers before routing,
and setup repaired with 0.2 ns in hand. The flow's routed timing is
compared with sign-off's on R5 and R6 (*Routed timing of the flow against
sign-off*), since the ECO of release 1.1 found the flow's extraction
reading some paths 0.46 ns faster than sign-off, which at 7.692 ns is the
whole margin of the SRAM read. With ``flow/extract.tcl`` the flow reads
both layouts' worst paths within 0.066 ns of sign-off. Global routing must end with no overflow, detailed routing starts
only with timing nearly met, and the last violations are closed by the
scripted ECO on the routed database.

11.6 Figures that move with the period
--------------------------------------

The figures of sections 2 to 8 that depend on the core period take the
values below in each grade. The margins are sign-off's worst slack of
R5 and of R6, at slow in ``func``.

========================================  ==============  ===============
Figure                                    115 MHz (R5)    130 MHz (R6)
========================================  ==============  ===============
Core and AXI periods                      8.695, 17.39    7.692, 15.384
Bound on crossings and reset inputs       8.695 ns        7.692 ns
Scan port budgets in ``func`` (40%)       3.478 ns        3.077 ns
Pin to E0 margin                          +2.563 ns       +1.276 ns
E2 to E3 (SRAM read)                      +1.045 ns       +0.328 ns
E3 to E4 (bank mux)                       +1.575 ns       +0.838 ns
E4 to pin margin                          +2.942 ns       +1.996 ns
AXI and core, one core period             8.695 ns,       7.692 ns,
                                          +1.613 ns       +1.323 ns
BIST draw at fast, March window           89.1 mW (R5)    100.0 mW
========================================  ==============  ===============

Cycle counts (five-cycle read latency, 5,140 cycles for a March pass, the
abort bound of 32 cycles) do not change with the period.

12 Functional-mode power (release 1.3)
======================================

12.1 Workload and figures of R6
-------------------------------

In the sensor the block spends its life in functional mode: the image
pipeline streams line-buffer traffic through the request port at 130 MHz,
while the engines, logs, TAP and AXI slave are idle. The March window, the
heaviest draw, sizes the grid; the power that the chip pays in operation is
measured on the locked bench's ``request`` run at 7.692 ns, as sign-off runs
it on the final netlist. After reset and a fill of 16 addresses in every
bank (to about 1,400 ns), the run sends 6,000 random requests with their
read-backs to all eight banks, on about 62% of the cycles, until
82,612 ns, and then reads the hot addresses back. The window counts 2,000
to 82,000 ns, 10,400 core cycles inside the random traffic. The bench keeps
TCK and the AXI clock running, so their trees and registers count, although
the chip may stop TCK in operation.

Sign-off's power check on R6's final netlist and extraction gives the
figures below (configuration ``signoff/stack_test_130_func.toml``, one run
a corner, ``make power-table``); the tables by unit are kept in
``runs/power``.

=========================  ========  ========  ========
R6, streaming, mW          slow      typical   fast
=========================  ========  ========  ========
Total                      18.56     22.25     27.33
Clock network              5.03      6.24      7.64
Sequential                 5.89      7.01      8.52
Combinational              2.80      3.16      3.52
Macros                     4.84      5.84      7.65
Leakage                    0.070     0.014     0.031
=========================  ========  ========  ========

12.2 Where streaming's power goes
---------------------------------

``flow/power_table.py`` gives each instance of ``power/instances.tsv`` to
a unit: by the name that synthesis kept, and for unnamed logic, clock
buffers, hold cells and repair buffers by the registers, macros or ports
that their outputs reach. A clock buffer that feeds several units goes to
the one it feeds most, so the tree's split between units is approximate.
At typical, R6 spends its 22.25 mW as follows.

==================================  =======  ======  ==========================
Unit                                mW       Share   Needed for streaming
==================================  =======  ======  ==========================
Bank macros (eight, accessed)       5.83     26.2%   yes, 69 to 91 pJ an access
Log macros (four, idle)             0.001    0.0%    no, and already nil
Clock tree to the engines           3.45     15.5%   no
Engine registers, idle              3.41     15.3%   no
Engine clock gates (64)             0.13     0.6%    no
Repair buffers                      2.76     12.4%   partly: most sit on the
                                                     issue bus and the read
                                                     return
Bank ports                          1.70     7.6%    partly: data registers
                                                     load on read hits
Clock tree to BIST control (hub)    1.00     4.5%    no
BIST control (hub) registers        0.81     3.6%    no
Request port                        0.93     4.2%    partly, as the bank ports
Clock tree to the request port      0.36     1.6%    yes
Log writers and their tree          0.58     2.6%    no
AXI slave and its tree              0.28     1.2%    no (idle slave)
TAP, registers and their tree       0.31     1.4%    no (TCK runs in the bench)
Hold cells (3,850)                  0.23     1.0%    partly: data toggling
                                                     through them before the
                                                     macro inputs on reads
==================================  =======  ======  ==========================

Power that streaming does not need:

* The eight idle engines, 6.99 mW (31.4%): about 75 registers per engine
  stay clocked between runs (sequencer, port and read-pipeline copies, FIFO
  pointers), and the tree keeps clocking the engines' eight gates each.
  Their other 520 registers already sit behind gates that are closed.
* BIST control, 1.81 mW (8.1%) with its tree: its core-clock registers stay
  clocked, among them the TAP request synchronizers and the AXI command
  path, which must sample while idle.
* Write data on reads, about 1 mW: the request port takes ``req_wdata``
  with every accepted request, and each bank port takes the issue bus's
  data with every hit. Reads are 58% of the requests, so the 64-bit issue
  bus, its repair buffers, the bank ports' data registers, the hold cells
  before ``A_DIN`` and the macros' data pins toggle with data that nothing
  uses.
* The log writers (0.58 mW), the AXI slave (0.28 mW) and the TAP network
  (0.31 mW), each under 3%.
* SRAM clock pins of idle macros: the kit's Liberty gives 0.35 to 0.55 pJ
  for a rising ``A_CLK`` with ``A_MEN`` low (0 with write and read enables
  also low, as on the log macros), against 69 to 91 pJ for an access. The
  idle banks' clock pins cost about 0.4 mW (2%) at 130 MHz.
* Scan multiplexers sit inside the scan flip-flops and toggle only with
  their data, so they are counted with the registers above.

12.3 Measures
-------------

Two RTL changes are made, each a patch in ``power/`` applied after release
1.1's and the grade's, behind the ``clock_gate`` wrapper with ``scan_en``
as its test enable.

============================================  ====================  =========
Measure                                       Table line answered   Expected
                                                                    saving
============================================  ====================  =========
A gate for each March engine's free-running   idle engines and      5.8 to
registers (``power/engine_clock.patch``),     their tree            6.8 mW
enabled in reset, in the cycle of a start
and while busy
Write data taken only with a write            repair buffers, bank  0.8 to
(``power/write_data.patch``): a gate of its   ports, request port,  1.2 mW
own on the write-data registers of the        hold cells
request port and of each bank port
============================================  ====================  =========

About 75 registers of each engine (sequencer, port and read-pipeline
copies, FIFO pointers, status) run on the free clock between runs. Its
other 520 registers already sit behind the engine's eight gates, which are
closed between runs, so the new gate stands beside those gates and not
ahead of them, and no register is more than one gate deep, as on R6. The
engine saving counts the idle registers (3.41 mW) and the engines' own
leaf trees. The table books a branch buffer that also feeds bank ports
and SRAM pins to the engine that it feeds most, and the engines' trees
range from 0.30 to 0.64 mW for identical engines, so only 8 x 0.30 mW is
counted as sure, and the rest (1.0 mW) as possible. The two measures are
expected to take R6's 22.25 mW at typical to 14.2 to 15.6 mW, 30 to 36%
below R6, against the target of at least 20%.

Not taken:

* BIST control (1.8 mW): a gate would need an enable from the TAP request
  synchronizers and the AXI command path, whose first stages must keep
  sampling. It is left for a later release.
* SRAM clock gating (about 0.4 mW): a gate ahead of a macro clock pin moves
  the designed lead of section 11.3, on which the read's +0.328 ns stands.
* Log writers, AXI slave and TAP network: under 3% each. Stopping TCK in
  operation is the chip's choice (integration notes).

12.4 Effects of the measures
----------------------------

* Timing at 7.692 ns. The SRAM read (E3, +0.328 ns on R6) runs from the
  macro to the bank port's capture register, and neither moves to a new
  gate level. The engine gate's enable comes from reset, the start
  register of BIST control and the engine's own ``busy_state``, which is
  behind the gate itself and holds it open until the engine's last record
  has left. The new write-data enables add one AND to the request port's
  existing enable from ``req_valid`` (pin to E0, +1.276 ns on R6) and to
  the bank ports' hit.
* Insertion and skew with the SRAM pins. The tree builder balances gated
  branches with the rest from the root, as for the 135 gates of R6, and no
  register moves deeper than one gate, so the SRAM clock script keeps its
  lead over the register mean. Insertion must stay at most 3.0 ns and skew
  at most 0.6 ns over registers and SRAM pins at slow (R6: 2.330 and
  0.453 ns). R7 keeps its SRAM pins at most 0.40 ns ahead of the latest
  register rather than 0.45 ns, since sign-off's extraction read its
  latest register 0.15 ns later than the flow's estimate (R6: 0.03 ns).
* Hold at fast and hold cells. The SRAM data inputs, where most of R6's
  hold cells sit (3,231 of 3,850), keep their launch registers; the bank
  ports' ``A_DIN`` registers move from the request gate to a gate of their
  own beside it, and the engines' free-running registers to theirs. The
  count must stay at most R6's 3,850 and is given by pin class beside
  R6's. R6's sign-off read its SRAM inputs at +0.128 ns of hold or more
  against the flow's target of 0.15 ns, so R7 repairs them with 0.05 ns
  of extra margin rather than 0.10 ns.
* Scan. Full scan is kept. Every new gate has ``scan_en`` as its test
  enable, so in shift mode every register is clocked, and chain lengths do
  not change. Spare flip-flops stay out of the chains.
* Cycle counts. The engine's clock runs from the start's own cycle, so a
  start is taken in the same cycle as on R6, and a March pass (5,140
  cycles) and the abort bound (32 cycles) keep their counts.
* Reset and the first access after it. The engine gate is open in reset,
  so every synchronous reset in the engine acts, and the first start after
  reset opens it in its own cycle. After a core reset of one cycle the
  engine's copies of its last address (``issue_address`` and the read
  pipeline) keep their old values until the next start, where R6 cleared
  them a cycle later. They reach only the macros' BIST address and data
  pins, which are not used while ``A_BIST_MEN`` is low, and the read
  pipeline's own valid bits, which reset clears. The BIST pins of the
  macros are therefore undefined while the engine is idle. The write-data
  registers have no reset on R6 either; the first write loads them, and a
  macro's data pins are not used by a read.
* The March-window draw. In BIST every engine runs, so the engine gates
  are open and the write-data gates do not act. The draw then gains only
  the 17 new gates (about 0.04 mW at fast) and the spare cells' leakage,
  and moves with the layout. The target stays R6's 100.0 mW at fast, with
  drop and current density as on R6 (0.40% and 0.41% at 1.25 times, 40% of
  the LEF limit), judged at fast and given at all three corners.

12.5 Spare cells
----------------

R7 carries spare cells for metal-only fixes, about 1% of the standard
cells, placed by ``flow/spares.tcl`` after global placement in groups: one
at each engine, bank port and log writer, four at BIST control, three at
the request port, three at the TAP and SIB network and two at the AXI
slave, each group at a placed cell of its unit so that it lands in a row
beside that unit's logic. A group holds two NAND2, two NOR2, an AOI21, two
inverters (x1 and x4), a two-input multiplexer, a x4 buffer and a scan
flip-flop; groups at the control units add a clock gate. Each group has its
own tie cells: every input is tied low, the flip-flop's reset high, and
every output is open. Names follow ``spare_<group>_<cell>_<number>``, so
that a later ECO finds them by the pattern ``spare_*``. The gates are
``dont_touch``, and so are the tie nets, or repair buffers the
flip-flops' inputs; the flip-flops are not, since a ``dont_touch``
flip-flop stops the tree builder, and their tied clock keeps them off the
tree and out of the scan chains. Their leakage counts in the power.

12.6 Targets of R7
------------------

Every target of release 1.2 holds on R7 (section 11), in R5's outline,
pins, pin order, supply taps and clock entry. Functional-mode power at
typical, on the same workload and window, must be at least 20% below R6's
22.254 mW, at most 17.80 mW, judged by sign-off as a goal on ``power_mw``
in ``signoff/stack_test_r7_func.toml``. The March window at fast must draw
no more than R6's 100.0 mW. Hold cells must number at most R6's 3,850.

13 Metal-only ECO on R7 (release 1.4)
=====================================

Release 1.4 changes two things in release 1.3's function (interface
specification section 4.2). A ``CONTROL`` start whose write leaves byte
lane 1 unwritten runs the stored background field, and the die reports its
revision: ``ID`` reads 0x5354_0148 and the IDCODE 0x2000_1001. R7's base
layers are fixed, so the change is made in metal on R7's routed database,
with the spare cells that R7 carries (section 12.5) and by rewiring cells
that are already there. No cell is added, removed, moved or resized, and
the clock tree, the fill and the tie cells stay as R7 has them.

13.1 The change as gates
------------------------

The RTL change (``eco2/rtl.patch``) is one multiplexer per background bit
and two constants. In R7's netlist it becomes the edits below, listed in
``eco2/metal_edits.tcl`` and made by ``flow/eco_metal.tcl``.

========================  ===================================================
Change                    Gates in R7's netlist
========================  ===================================================
Start backgrounds         Each of ``write_data[11:8]`` feeds the backgrounds
                          register's next-state gate, a scan input and the
                          core's start logic (a NOR4 of the four bits, an
                          inverter or buffer tree towards the engines' start
                          registers, and one or two AOI gates). The core's
                          loads move to a spare MUX2 whose A1 is the
                          ``write_data`` bit, A0 the stored
                          ``backgrounds`` bit and S ``write_strobe[1]``.
                          The register's own gate and the scan path keep
                          the register output, since that gate loads only
                          when lane 1 was written.
``ID`` bit 4 (1 to 0)     The ID select enters bit 4's read data through the
                          B1 input of an AOI21 (``_11812_``). B1 moves to the
                          tie-low net of spare group ``request_port_2``.
``ID`` bit 6 (0 to 1)     Bit 6's read data has a NAND2 for the ``STATUS``
                          term (``_11836_``) into a NAND4. A spare AOI21
                          takes the NAND2's two inputs on A1 and A2 and the
                          ID select (``_11957_`` Y) on B1, and drives the
                          NAND4 input in the NAND2's place. The NAND2 is
                          left with its output open.
IDCODE bits 28 and 29     Bits 28 and 29 of the IDCODE register exchange
                          their next-state gates: the AOI21 with its NOR2 and
                          inverter, which captures 1, and the AOI22 with its
                          inverter, which captures 0. Their data inputs move
                          one bit along, so that shift and hold are as
                          before. No spare cell is needed.
========================  ===================================================

Every register keeps its name, and the final netlist is proved against a
fresh synthesis of the patched RTL by sign-off's equivalence check.

13.2 Spare cells used
---------------------

The table gives the spare cells that the change uses, with the Manhattan
distance from the cell to each cell that it joins in R7's placement.

=============================  ======  ==========================  ==========
Spare cell                     Kind    Function                    Distance
=============================  ======  ==========================  ==========
spare_bist_control_1_mux2_1_0  MUX2    background bit 0            159 to 308 um
spare_axi_slave_0_mux2_1_0     MUX2    background bit 1            43 to 491 um
spare_axi_slave_1_mux2_1_0     MUX2    background bit 2            102 to 228 um
spare_tap_0_mux2_1_0           MUX2    background bit 3            156 to 668 um
spare_axi_slave_1_a21oi_1_0    AOI21   ``ID`` bit 6 term           88 to 366 um
spare_request_port_2_tielo     TIELO   ``ID`` bit 4, B1 held low   259 um
=============================  ======  ==========================  ==========

Each group holds one multiplexer, so the four multiplexers come from four
groups: the two of the AXI slave, the one of BIST control nearest the
start logic and one of the TAP's, chosen for the least wire over the
register outputs, the write strobe and the core's loads. The mix served
the change with no substitute gate. A multiplexer built from NAND2 gates
would have needed three gates and a shared inverter per bit, and the AXI
slave's groups hold four NAND2 gates in all. The change leaves 327 of
the 332 spare cells: 28 multiplexers, 31 AOI21, 64 NAND2, 64 NOR2, 64
inverters, 32 buffers, 32 scan flip-flops and 12 clock gates, in all 32
groups. By group, every group keeps its full mix except four:
``bist_control_1``, ``axi_slave_0`` and ``tap_0`` have no multiplexer
left, and ``axi_slave_1`` neither multiplexer nor AOI21. The AXI slave's
groups therefore keep one AOI21 (``spare_axi_slave_0_a21oi_1_0``), and
``request_port_2``'s tie-low net drives one more input.

13.3 Layers
-----------

The script marks every net whose pins do not change ``dont_touch`` for the
route, so the router neither reroutes nor moves a wire of R7's, and gives
the 29 changed and new nets the layers Metal2 and Metal3, with Metal1 for
pin access. A changed net keeps its wire where it can, and the router mends
only what the edit broke. Twelve of the changed nets ran on Metal4 in R7
and nine of them on Metal5 too: ``write_data[8]`` to ``[10]``, the
buffered ``write_data[11]``, ``backgrounds[1]`` to ``[3]`` and both copies
of the ID select on both layers, and ``write_strobe[1]`` and the two inputs
of bit 6's gate on Metal4 alone. Held to Metal3, they are routed there
again, and their Metal4 and Metal5 pieces are removed. The ECO therefore
adds shapes only on Metal2, Metal3, Via1 and Via2, and removes shapes on
Metal4, Via3, Metal5 and Via4. The masks of Metal1, TopMetal1, TopMetal2,
their vias and every base layer stay as R7's, and eight masks are new
(section 13.7). The layer measurement fails if an upper layer gains a
shape.

Keeping the upper masks as R7's would need every net that the change
touches to lie on Metal3 and below in R7. The stored background field, the
write data and the ID select are long nets that R7 routes on Metal4 and
Metal5, and the router reroutes the part of a net that lies outside its
layer range. The next spare plan should put spare multiplexers beside the
AXI slave's configuration registers, where these nets start.

13.4 Timing
-----------

The new and changed paths are these:

- The start command's backgrounds, from ``write_data``, ``backgrounds``
  and ``write_strobe`` (``axi_clk``) through a multiplexer and up to 670 um
  of new wire into the core's start registers (``core_clk``). The AXI clock
  is the core clock divided by two with aligned edges, so the path has one
  core period, 7.692 ns, as the direct path had in R7. The select and both
  data inputs are held from the write's handshake until the command is
  acknowledged, and the stored field changes only in the cycle that drops
  the request, so the core samples a settled value.
- ``ID`` bits 4 and 6 into ``read_data`` (``axi_clk``, 15.384 ns), one
  AOI21 in place of a NAND2 on bit 6.
- IDCODE bits 28 and 29 (TCK, 40 ns), which shift through the same gates
  as before with new wires of a few microns.

Hold at fast gains delay on the multiplexer paths. The worst paths
through the changed logic on sign-off's extraction of the ECO layout
(``make eco2-paths``) are given below, in ns of slack, with the
specification's uncertainties.

==================  ===========  ===========  ===========  ==========
Change, ``func``    Setup slow   Setup typ    Setup fast   Hold fast
==================  ===========  ===========  ===========  ==========
Start backgrounds   +1.211       +3.791       +5.223       +0.398
``ID`` bit 6        +2.346       +4.356       +5.449       +1.142
``ID`` bit 4        +2.427       +4.374       +5.448       +0.571
IDCODE bit 28       +36.248      +37.236      +37.793      +0.249
IDCODE bit 29       +36.451      +37.356      +37.862      +0.255
==================  ===========  ===========  ===========  ==========

The backgrounds' worst path starts at ``backgrounds[3]`` and ends at a
start register of BIST control at slow and typical, and starts at
``write_strobe[1]`` at fast. In ``shift`` mode every clock runs at 40 ns,
and the least setup slack through the changes is +3.130 ns (``ID`` bit 4,
from ``s_axi_aresetn``), with hold as in ``func``. The worst start
register of BIST control keeps +0.988 ns at slow, on a path from
``address[1]`` that the ECO does not touch (R7: +0.998 ns). The block's
worst paths stay R7's: setup +0.199 ns at slow and hold +0.083 ns at
fast.

13.5 Scan
---------

No spare flip-flop is used, so every scan chain is R7's, cell for cell. The
multiplexers and the AOI21 lie on functional paths only. The
``write_data`` registers keep their scan outputs on their own nets, and the
IDCODE registers keep their scan inputs. The project's scan-shift check
runs every chain on the final netlist with R7's chain file.

13.6 Reset and first access
---------------------------

The stored field and ``write_strobe`` are cleared by the AXI reset, so
after an AXI reset the multiplexers pass the stored field, which is 0, and
a byte-store start in the first access starts nothing and answers OKAY. A
core reset alone leaves both in the AXI domain as they were, and the first
start after it, with lane 1 low, runs the field stored before. A TAP reset
leaves the AXI slave alone. ``ID`` and IDCODE are constants of the read and
capture paths and need no reset of their own; the IDCODE register is
cleared by ``trst_n`` and loaded on Capture-DR, as before.

13.7 Mask layers
----------------

The GDS of the ECO layout is compared with R7's layer by layer
(``flow/gds_layers.py``, ``make eco2-layers``, output in
``runs/eco2/layers.txt``). The table gives the drawn area that the ECO
removes and adds on each layer that changes. Every other layer, Metal1,
the base layers and the TopMetal layers included, and every placement of
the top cell, are R7's.

===========  ============  ============
Layer        Removed um2   Added um2
===========  ============  ============
Via1         0.421         0.565
Metal2       51.351        758.724
Via2         2.645         6.760
Metal3       197.531       983.817
Via3         1.841         0
Metal4       365.275       0
Via4         0.939         0
Metal5       455.302       0
===========  ============  ============

Eight masks are new. The four upper ones change by removal alone, which
the measurement checks: it fails if Metal4, Via3, Metal5 or Via4 gains a
shape.

14 Four-engine derivative (release 1.5, layout R8)
==================================================

``stack_test_e4`` is release 1.4's function with ``ENGINES`` = 4 under a
name of its own (interface section 7). It has the same ports, clocks,
memories, constraints and sign-off limits as ``stack_test``, runs its core
at the specification's 115 MHz, and is laid out anew as R8 in an outline of
its own for a base die with less room. Its sources are release 1.4's
patched sources with one more patch (``e4/derivative.patch``) that renames
the top, sets four engines and gives ``ID`` and IDCODE their values. A
review of every ``ENGINES``-dependent construct and a simulation of the
RTL at four engines found no fault that needs another RTL change
(section 14.2).

14.1 Units
----------

The derivative's first synthesis has 12,520 cells, 5,508 of them flops,
116 clock gates and the 12 macros, against 17,309 cells and 7,912 flops
for release 1.4. The run with the units kept apart (``make synth-units``
in the derivative's build) gives the counts below. It has 13,063 cells
because nothing is optimized across the kept borders.

==================  ======  =====  =====  ===========  =======
Unit                Copies  Cells  Flops  Clock gates  Buffers
==================  ======  =====  =====  ===========  =======
march_engine        4       5,580  2,416  36           354
log_writer          4       2,004  820    20           232
bank_port           8       1,455  1,136  24           174
bist_control        1       1,080  379    11           71
engine_register     8       898    300    16           9
request_port        1       554    147    3            72
axi_slave           1       558    83     3            21
log_read_register   1       396    143    3            28
tap_controller      1       215    47     0            10
sib                 11      167    22     0            0
die_access_unit     1       15     5      0            0
top (glue)          1       141    10     0            115
==================  ======  =====  =====  ===========  =======

An engine of the derivative has 1,395 cells and 604 flops, against 1,277
and 597 at eight engines: its second bank adds a bank select, a second
enable and the choice of read data, and the engine's pipeline and record
path are unchanged. The engines hold 43% of the cells. The engine
registers of the absent engines stay in the TAP network (section 14.3),
and synthesis merges some of their constant status bits, so three of them
come out with 35 flops against 39.

14.2 Banks, March sequence and the bank boundary
------------------------------------------------

Engine k owns banks 2k and 2k+1 and writes log k alone. A start runs the
selected backgrounds in order on bank 2k and then the same backgrounds on
bank 2k+1. Only the bank under test has its BIST enable, and the first
operation on bank 2k+1 follows the last read of bank 2k in the next cycle,
so the change costs no cycle. One pass of one background is 5,120
operations a bank, so an engine takes 10,240 cycles and the four run at
once. The bound of 10,400 core cycles from the ``CONTROL`` handshake to
``req_ready`` leaves 160 cycles for the start, the drain and the release
of the banks (interface section 7.5); the RTL simulation at four engines
measured 10,256 cycles to the last ``done``.

At the boundary between its banks an engine changes only its bank select.
Its fail records carry the bank of the read that failed, 2k or 2k+1, and
their sequence numbers run on across the change. An abort taken at the
boundary ends the engine with bank 2k's records in its FIFO and log, and
bank 2k+1 untouched. An abort after the engine's last read of bank 2k+1 is
ignored, as an abort after the last read is at eight engines. Log k takes
engine k's records on its first port only, and its second port is tied
off. With one engine a log, a pass can fail up to 5,120 reads, so the
engine's 12-bit ``records`` field wraps, and ``written`` plus ``dropped``
of the log gives the count (interface section 7.6). The same wrap exists
at eight engines from two backgrounds on.

The review of the RTL at four engines covered the bank and read-data
selects, the log mapping and clear, the ``PRESENT`` mask on starts from
both interfaces, the constant outputs of absent engines, the abort at the
bank change and near the end of a pass, ``ID`` and IDCODE, each reset
during a run, and the reset-state warning of synthesis at the AXI read
data (also present at eight engines; the unknown is only before the first
core reset and lies where both arms of a choice agree). None needed a
change.

14.3 TAP network
----------------

The network keeps all eleven SIBs of the plan's unit table (section 3):
SIBa and SIBb of the DAU, eight engine SIBs and the log-read SIB. Engine
SIBs 0 to 3 lead to the four engines' registers. SIBs 4 to 7 lead to
engine registers whose engines are absent: their capture shows ``valid``
with a zero status and a start through them does nothing. Keeping them
gives both parts the same STACK register lengths and bit positions
(interface section 7.4), so one test program serves both, and costs
about 150 flops. The lengths are 2 bits in states 00 and 01, 11 bits with
every SIB closed in states 10 and 11, 16 more for each open engine SIB
and 65 more for the open log-read SIB.

14.4 Read path and bank mux
---------------------------

The request port's pipeline is release 1.4's: the request is registered at
the pins (E0), broadcast to the bank ports (E1), the bank is read (E2),
its data captured in the bank port beside the bank (E3), selected by the
bank mux in the request port and registered there (E4), and sent out
(E5), five core cycles in all. In R8 the bank mux stands in the hub next
to the west pins, so the east column's bank ports send their captured
data about 1.7 mm west across the column gap and through the west
column's channels. On R8's sign-off extraction at slow
(``make e4-read-path``, ``runs/r8/read_path.txt``) the bank mux keeps at
least +1.020 ns (bank 4's ``capture_valid`` to ``response_data[3]``), the
west column's banks at least +1.098 ns, and each bank's read (E2 to E3) at
least +1.410 ns. R5 kept +1.575 ns on the bank mux at the same period.

The block's worst setup path at slow is elsewhere: the log writer's ready
to its engine, which is combinational from the log writer's held record
and write phase to the engine's FIFO pop and count. In R8 it runs upright
from log writer k in the log channel past a bank to engine k's channel,
and log writer 1's ``hold_valid`` to engine 1's ``count[1]`` keeps
+0.099 ns (design review E4-10).

14.5 Outline
------------

The outline is set from the derivative's own cell and macro area at its
first placement, at 54% utilization in a rectangle of about 3:2. The
first placement, in a provisional outline, held 0.476 mm2 of standard
cells. R7 grew by 11% from placement to the routed layout (clock tree,
hold and repair cells), so the routed cells are taken as 0.528 mm2.

=============================  ==================================
Step                           Value
=============================  ==================================
macros                         8 x 0.1501 + 4 x 0.0932 = 1.574 mm2
routed cells                   0.476 x 1.11 = 0.528 mm2
core at 54%                    (1.574 + 0.528) / 0.54 = 3.891 mm2
3:2                            2.416 x 1.611 mm
core as drawn                  2416.32 x 1614.06 um (5034 sites, 427 rows)
die                            2436.48 x 1636.74 um, 3.988 mm2
=============================  ==================================

The core keeps R5's margins (10.08 um east and west, 11.34 um north and
south) and its origin on both track grids. The row count is odd, so that
mid-height, where the clock enters, lies in the middle of a row. The die
area goal of the derivative's configuration is 3.99 mm2. As built, R8's
routed cells take 0.550 mm2 and the utilization is 54.4%.

14.6 Macro arrangement
----------------------

Every macro is 784.48 um wide, so the core's width decides how many
columns of macros it can hold. Three columns, as in R5 (a hub column of
logs and two bank columns), need 3 x 784.48 = 2353.4 um of macros, and
with R5's corridor, slot and gap (40, 106 and 80 um) 2579.4 um, which at
3.891 mm2 would leave a core 1.509 mm high, 1.71 to 1. The 3:2 core is
2416 um wide: two columns take 1569.0 um, and the hub west of them keeps
847 um less the gaps, too narrow for a log (784.48 um) beside its
corridor and slot. The derivative therefore has two columns, each with
four banks and two logs, and a hub of logic alone.

Each column holds two engines. Engine k's banks face each other across its
channel, bank 2k pins down (R0) above it and bank 2k+1 pins up (MX) below,
so the engine and both bank ports sit in one channel. The column's two
logs stand back to back with the banks at mid-height and face the log
channel between them, which holds their log writers and the clock trunk.
Macros that stand back to back are two halos (20 um) apart. The heights
of the west column are listed below (y from the die's lower edge; the east
column is the same).

==========================  ====================  ===========
Band                        y (um)                Height (um)
==========================  ====================  ===========
bank 0 (R0)                 1432.62 to 1623.96    191.34
engine 0's channel          1245.96 to 1432.62    186.66
bank 1 (MX)                 1054.62 to 1245.96    191.34
back to back                1033.54 to 1054.62    21.08
log 0 (R0)                  914.76 to 1033.54     118.78
log channel                 723.58 to 914.76      191.18
log 1 (MX)                  604.80 to 723.58      118.78
back to back                584.46 to 604.80      20.34
bank 2 (R0)                 393.12 to 584.46      191.34
engine 1's channel          202.68 to 393.12      190.44
bank 3 (MX)                 11.34 to 202.68       191.34
==========================  ====================  ===========

Widths from the west core edge are the hub (607 um of logic and a 40 um
slot along its east side), the west column, the gap (160 um), the east
column and a corridor of 40 um at the east core edge. The logs lie in the
columns, not in the hub, so an engine's records to its log writer run
upright, past a bank and a log, through the gap, the slot or the east
corridor. A first layout with a gap of 80 um and neither corridor nor slot
overflowed global routing by 5,023 tracks, almost all upright in the gap
and along the east edge (run record *Release 1.5: layout R8*, section 2).
The table gives the most nets with upright wires in one 50 um band of each
passage on R8's routed layout (``make e4-passages``), against the Metal2
and Metal4 tracks there before and after the routing adjustments. A net
with a short upright piece in a band counts too, so the counts are upper
bounds, and the TopMetal1 pairs that stand in the slot and the gap take
some of those tracks with their via stacks.

==========  =======  ===============  ==================
Passage     Width    Most nets in     Tracks (after
                     a 50 um band     adjustment)
==========  =======  ===============  ==================
hub slot    40 um    184              166 (136)
gap         160 um   439              666 (549)
corridor    40 um    114              166 (137)
==========  =======  ===============  ==================

The first floorplan review moved R5's logs into the hub because four
engines in one channel were too dense and their records had only a 20 um
gap (design review DR-4 and DR-5). In R8 each channel holds one engine and
its two bank ports at about half density, and the records take the
passages above. The gap, corridor and slot are
soft-blocked, as are the spaces between back-to-back macros, and the
placement regions put each engine and its two bank ports in its whole
channel and each log writer in the half of the log channel that faces its
log.

14.7 Pins, clock and supply
---------------------------

Pins stand in R5's order along each edge (section 6.3): the request port,
``clk`` and ``rst_n`` on the west at mid-height, scan, TAP and AXI on the
south across the hub, and the die-above ports on the north over the hub.
``clk`` enters at mid-height, and the trunk runs east through the hub and
along the west column's log channel to the north and south branch buffers
in the gap, at double width and spacing as in R5. The hub's branch buffer
stands in the middle of the hub as in R5, but takes its clock after the
trunk's third repeater, at the hub's east side, so that net runs east to
the fourth repeater and back west to the branch. Fed after the first
repeater, as in R5, the hub's registers were reached 0.4 ns before the
columns' and the skew was 0.628 ns.

The resets are release 1.4's: ``rst_n``, ``s_axi_aresetn`` and ``trst_n``
each reach their domain through a synchronizer with its test-mode bypass
(section 2.2). At four engines the core reset also clears each engine's
bank select, so a run after a core reset begins on bank 2k (bench test
``reset_bank``).

The grid is R5's: Metal1 rails, Metal5 straps across the macros' Metal4
stripes, and TopMetal1 pairs upright, with the three tap columns at the
west end, middle and east end reaching the north and south edges as the
only supply pins (six a rail). One regular pair stands in the gap between
the columns and others about 200 um apart.

14.8 Power in the BIST window
-----------------------------

At four engines, four banks run BIST at once, each engine on one of its
two banks, so the March window draws about half of R5's SRAM power for
twice as long. Sign-off judges power, drop and current density over the
March pass of the workload run (``march_start_ns`` to ``march_end_ns``,
5,313 to 94,565 ns), as for every release. The window's power on R8 at each
corner, from sign-off's power check run at that corner alone
(``make e4-power-table``, ``runs/power/r8_march_*.txt``), is given below
beside R5's.

=========  ============  ============  =============
Corner     R8            R8's SRAMs    R5
=========  ============  ============  =============
slow       31.17 mW      23.12 mW      58.2 mW
typical    38.19 mW                    71.8 mW
fast       47.44 mW      35.45 mW      89.1 mW
=========  ============  ============  =============

At fast each rail carries about 36 mA (47.44 mW at 1.32 V), and 45 mA at
1.25 times. The static drop is 0.169% on VDD and 0.179% on VSS, against
1.6%, and the worst current density at 1.25 times is 25% of the LEF's DC
limit, on a Metal1 rail (TopMetal1 4%, Metal5 21%). On VDD the middle and
east tap columns each take about 14 mA and the west one 3 mA, fed from both
ends, since the west column of taps stands over the hub's sparse logic.

14.9 Spare cells
----------------

R8 carries spare cells by R7's plan (section 12.5): one group beside each
engine, bank port and log writer, four at BIST control, three at the
request port and three at the TAP network. Section 13.3 found that the
nets of a late register change start at the AXI slave's configuration
registers, and that a spare multiplexer far from them costs upper-layer
wire, so the AXI slave gets four groups in R8, not two. The 30 groups hold
314 cells: 60 NAND2, 60 NOR2, 30 AOI21, 30 each of the two inverters, 30
buffers, 30 multiplexers, 30 scan flip-flops and 14 clock gates, each
group with its own tie cells. Engines 4 to 7 are absent and get none.

15 Derivative with 1,024-word banks (release 1.6, layout R9)
=============================================================

``stack_test_1k`` is release 1.4's function with each of the eight
line-buffer banks a 1,024x64 SRAM (``RM_IHPSG13_1P_1024x64_c2_bm_bist``,
784.48 x 336.46 um) in place of the 512x64, under a name of its own
(interface section 8). It keeps the eight engines, the four 256x64 logs,
the ports apart from one more address bit, the clocks and the budgets of
release 1.4, runs its core at the specification's 115 MHz, and is laid out
anew as R9. Its sources are release 1.4's patched sources with one more
patch (``1k/derivative.patch``) in which the bank depth is a parameter
(``WORDS``) rather than a set of edited widths. The build sets ``WORDS`` =
1024. At ``WORDS`` = 512 the patched sources must behave exactly as
release 1.4 apart from ``ID`` (0x5354_0168) and IDCODE (0x1000_3001).

15.1 Units
----------

The units are those of section 3, with release 1.4's copies at ``ENGINES``
= 8. ``WORDS`` sets the address width, $clog2(``WORDS``) = 10 bits,
wherever a bank address is held or carried. The table gives what the
depth changes in each unit.

=====================  ======  ================================================
Module                 Copies  At 1,024 words
=====================  ======  ================================================
``tap_controller``     1       IDCODE 0x1000_3001 (part number 0x0003)
``die_access_unit``    1       unchanged
``sib``                11      unchanged
``engine_register``    8       unchanged, holds no bank address
``log_read_register``  1       unchanged, the log word number stays 8 bits
``march_engine``       8       10-bit address counter and its issue, sample,
                               capture and compare copies, FIFO entries of
                               92 bits, the record's element and background
                               one bit up
``log_writer``         4       unchanged, records stay 96 bits
``bank_port``          8       10-bit request address
``request_port``       1       ``req_addr[9:0]``, 10-bit input register and
                               issue bus
``bist_control``       1       unchanged
``axi_slave``          1       ``ID`` 0x5354_1168
``bank_ram``           8       wrapper of the 1,024x64 macro
``log_ram``            4       unchanged
wrappers               --      ``clock_gate``, ``sync_bit`` and ``reset_sync``
                               unchanged
top                    1       engines' BIST address buses of 10 bits
=====================  ======  ================================================

Each engine gains nine flops: one in each of its five address registers and
one in each of its four FIFO entries. With one more in each bank port and
one in the request port, the RTL holds 81 flops more than release 1.4
before synthesis merges any. The cells, flops, clock gates and buffers of
each unit are those of the derivative's first synthesis with the units
kept apart, as in section 14.1.

15.2 Read path and bank mux
---------------------------

The request port's pipeline is release 1.4's, and the bank depth changes
only the time that the macro takes to answer. A read accepted at E0 passes
the edges below, and the neighbor samples its data at E5.

======  ==================  ===================================================
Edge    Unit                Action
======  ==================  ===================================================
E0      request port        input register takes ``req_*`` when ``req_valid``
                            and ``req_ready`` are high, and drives the issue
                            bus
E1      bank port           request register takes the issue bus when its
                            bank matches, and drives the macro's enables
                            and ``A_ADDR``
E2      macro               ``A_CLK`` rises, the macro samples its inputs, and
                            ``A_DOUT`` settles a clock-to-output later
E3      bank port           capture register takes ``A_DOUT``, and
                            ``read_valid`` rises
E4      request port        bank mux selects by ``read_valid``, and the
                            response register takes the data with
                            ``rsp_valid``
E5      neighbor            samples ``rsp_valid`` and ``rsp_rdata``
======  ==================  ===================================================

The read data is first registered at E3, in the bank port's capture
register, which has no logic in front and stands within about 100 um of
``A_DOUT`` (section 4.1). The macro has no output register, so the cycle
from E2 to E3 holds its clock-to-output, the wire to the capture register
and the capture setup. The response register's gate opens from the request
port's own copy of the reads in flight, so the long wires from the banks
feed only the AND-OR in front of the data flops.

At slow the 1,024x64's clock-to-``A_DOUT`` in the kit's Liberty runs from
7.27 ns, at the sharpest clock and lightest load of the table, to 7.45 ns at
0.35 ns of clock slew and 0.034 pF. The 512x64 gives 6.42 to 6.58 ns at the
same points, so the deeper macro is 0.86 to 0.87 ns slower. The read at
8.695 ns adds up as follows, with 0.261 ns of setup uncertainty and the
late derate of 5% on the macro's delay. The macro is taken at 0.11 ns of
clock slew and 0.008 pF, a strong driver next to it as on R6 and R7, and
the wire, setup and reconvergence credit are R6's (section 11.2). The
scan flop's setup in the Liberty is 0.32 ns at 0.1 ns of data slew and
0.15 ns of clock slew, as R6 measured.

=================================  ==========  ==========
Part, slow, ns                     512x64      1,024x64
=================================  ==========  ==========
Period less setup uncertainty      +8.434      +8.434
SRAM clock to ``A_DOUT``, derated  -6.800      -7.708
Buffer and wire to the capture     -0.140      -0.140
Capture setup                      -0.320      -0.320
Reconvergence credit               +0.153      +0.153
Capture clock less SRAM clock      0           0
Slack                              +1.327      +0.419
=================================  ==========  ==========

The first column is within 0.1 ns of R8, whose reads kept at least
+1.410 ns at this period. With the deeper macro the read keeps about +0.42 ns before
any clock lead, close to R6's +0.328 ns with the 512x64 at 130 MHz. At
0.35 ns of clock slew and 0.034 pF the macro takes 0.12 ns more (+0.30 ns
left), and at the far corner of the table, 0.595 ns and 0.064 pF, 0.25 ns
more (+0.17 ns). With R5's wire, capture setup and credit in place of R6's
the read keeps about +0.12 ns. The read therefore meets timing over the
whole table, and the driver next to each ``A_DOUT`` net and the clock lead
below are what keep its margin.

The SRAM clock lead of section 11.3 is therefore used again, with R7's
rule: the SRAM clock pins are moved to about 0.35 ns before the mean
register arrival and never more than 0.40 ns before the latest register,
so that skew over registers and SRAM pins stays within 0.6 ns. The lead
adds to the read's slack in full (R6 measured 0.20 to 0.36 ns on its
capture registers at slow), and is taken from the macros' input setup,
which keeps about 6 ns (R5: +6.191 ns). The 1,024x64's hold tables on
``A_ADDR`` are the 512x64's, so hold at fast before the macro inputs is
as on R7.

The bank mux stays in the request port, with the response register next
to the west pins, as in R5 and R8. Both ends of its path are registers of
the read pipeline, so the macro's slower output does not reach it, and the
five-cycle latency leaves no place for another register. The bank depth
therefore changes only the path's length, since each bank is 145.12 um
taller. The table gives the parts of the path that the cells fix at slow.
The capture register's clock-to-output is 0.54 ns in the Liberty at
0.17 ns of clock slew and 0.04 pF, and the ``read_valid`` buffer, AND and
eight-way OR take about 0.9 ns, both with the 5% derate. What is left
covers the wire, its repeaters and the skew between the two gated clocks.

=================================  ==========
Part, slow                         ns
=================================  ==========
Period less setup uncertainty      +8.43
Capture clock to output            -0.57
Select buffer and AND-OR           -0.95
Response register setup            -0.32
Left for the wire                  +6.59
=================================  ==========

R5 kept +1.575 ns of this, and R8 kept +1.020 ns from bank 4, whose data
crosses about 1.7 mm to the hub. The farthest bank port of R9 should
therefore stand no farther from the mux than R8's bank 4 plus what the
taller banks add to the column, with the response register where it is.

15.3 March sequence and cycle count
-----------------------------------

Each engine runs March C- on its own bank as at 512 words (interface
section 6.1), with its address counting 0 to 1,023 up and 1,023 to 0 down.
Element 0 writes each address, elements 1 to 4 read and write, and
element 5 reads, so one background is 10 operations at each of 1,024
addresses. At one operation per core cycle that is 10,240 cycles, and the
eight engines run at once. The sequencer moves between elements by the
counter's own wrap, which takes 1,023 to 0 and 0 to 1,023, so ``WORDS``
must be a power of two and the counter exactly $clog2(``WORDS``) bits wide.

Release 1.4 measured 5,140 cycles from the ``CONTROL`` handshake to
``req_ready`` for 5,120 operations (bench figure ``march_cycles``), so a
run costs 20 cycles besides its operations: taking the banks, the read
pipeline and compare, the last records and the return of the banks. None
of these grows with the depth, and the next background follows the last
read of the one before in the next cycle. The four-engine derivative,
which also issues 10,240 operations an engine for each background,
measured the same 20 cycles at one and two backgrounds and 21 at four
(run record *Release 1.5: bench of the four-engine derivative*). A run with n backgrounds (n = 1 to 4) at 1,024 words is
bounded, as for the four-engine part, by

    T(n) = 10,240 n + 160 core cycles,

counted from the core edge of the ``CONTROL`` handshake to the first core
edge at which ``req_ready`` is high again (interface section 8.6). One
background takes at most 10,400 cycles, twice the 5,200 that release 1.4's
testbench allows between the same two edges. The bound, its time at
115 MHz and the count expected from the 20 cycles of release 1.4 are given
below.

===========  ============  ==========  ============  ==========
Backgrounds  Bound         Time        Expected      Time
===========  ============  ==========  ============  ==========
1            10,400        90.4 us     10,260        89.2 us
2            20,640        179.5 us    20,500        178.2 us
3            30,880        268.5 us    30,740        267.3 us
4            41,120        357.5 us    40,980        356.3 us
===========  ============  ==========  ============  ==========

The bound leaves 140 cycles over the expected count for the bench's
measurement, which the sign-off configuration judges as the goal on
``bench_march_cycles``. The request port is held off for the whole run, so
``req_ready`` is low for up to T(n), twice as long as on release 1.4.

15.4 Fail-record and register formats
-------------------------------------

The engine builds word 0 of a record from the bank, the address, the
element, the background, zeros and the sequence, from bit 0 up. The address
is ``WORDS``' address width wide from bit 3, and the element and background
follow it, so at 1,024 words every field above the address moves up by one
bit, and the zero field between the background and the sequence shrinks
from three bits to two. Word 0 at 1,024 words is laid out as follows.

======  ======  ==============================================
Word    Bits    Field
======  ======  ==============================================
0       2:0     bank
0       12:3    address
0       15:13   March element, 1 to 5
0       17:16   background
0       19:18   zero
0       31:20   sequence, modulo 4,096
0       63:32   zero
1       63:0    failing-bit mask
======  ======  ==============================================

The sequence, word 1 and the 96 bits that an engine hands to its log
writer keep their places, so the log writers, logs, log window and the
log-read register are release 1.4's. At ``WORDS`` = 512 the layout is
release 1.4's (address 11:3, element 14:12, background 16:15, zero 19:17).

No register holds a bank address. ``ID`` and IDCODE take new values
(interface section 8.1), and ``CONTROL``, ``STATUS``, ``LOG_SELECT``,
``ENGINE_STATUS_k``, ``LOG_STATUS_k`` and ``LOG_WINDOW`` keep their fields.
The TAP's engine registers (16 bits), the log-read register (65 bits) and
every STACK length of interface section 5.2 are unchanged, so a test
program shifts the same lengths as on release 1.4. A background at 1,024
words can fail 5,120 reads of one engine, so the 12-bit ``records`` and the
sequence wrap within one background, where release 1.4 needed two. In a
run whose start cleared the log, ``dropped`` cannot saturate, because two
engines give at most 40,960 failing reads in a four-background run. Runs
that overlap without a clear still add up to its ceiling of 0xFFFF, as on
release 1.4.

15.5 Clock and reset plan
-------------------------

The clocks and resets are release 1.4's at the specification's periods:
``core_clk`` 8.695 ns, ``axi_clk`` 17.39 ns divided from it with aligned
edges, ``tck`` 40 ns, and all three at 40 ns in ``shift``. Uncertainties,
derates, the bound of one core period on crossings and reset inputs and
the port budgets are those of section 2.1, and the derivative has no
130 MHz grade. Each domain's reset reaches it through release 1.4's
synchronizers with their test bypass, and ``trst_n`` acts on the TAP
directly (section 2.2). The clock gates of release 1.3's power patches, the
request, capture and response gates and the engines' gates stay as they
are, and no register is more than one gate deep. The tree keeps its
targets: insertion delay at most 3.0 ns and skew at most 0.6 ns at slow
over registers and SRAM clock pins, the trunk at double width and spacing,
the AXI tree balanced to the core tree at the crossing registers, and a
fanout of 8 at most.

The larger die moves the following:

* The macros take 2.484 mm2 against 1.574 mm2, so at 54% utilization the
  die has about 1.4 times R7's area and 1.2 times its side. The trunk and
  the branches to the farthest SRAM pins grow with it, which raises
  insertion delay at slow (R5 2.406 ns, R6 2.330 ns) towards its limit
  and the tree's power (section 15.6).
* The SRAM clock lead is needed again (section 15.2), and the bank pins
  stand farther apart. The lead and the register skew must share the
  0.6 ns over a taller spread of macros.
* The synchronized core reset and the engines' start and status paths run
  farther between the hub and the banks. They stay timed in one core
  period, of which R5's kept more than 5 ns.
* Scan keeps eight chains at 25 MHz with release 1.4's order by clock. The
  core chains take the 81 new flops, so their lengths change (integration
  notes).

15.6 Power of the BIST window
-----------------------------

In BIST the eight engines run at once, each issuing one operation a cycle
to its own bank, as on R7, so the March window draws as R7's did with the
deeper macro's energy and the lower clock. The window at 1,024 words lasts
about 10,260 core cycles, 89.2 us, as R8's did. The estimate is made from
the kit's Liberty before layout and from the measured windows of R7 and R8
(``runs/power``).

Each bank's clock pins carry the access energy in the Liberty, by the
state of ``A_MEN``, ``A_WEN`` and ``A_REN`` (or their BIST twins). The
entries with ``A_MEN`` high are given below in pJ for an edge.

=========  ======================  ======================  ===========
Corner     512x64: write, read,    1,024x64: write, read,  March
           both                    both                    access
=========  ======================  ======================  ===========
slow       66.28, 55.88, 71.40     86.23, 68.04, 94.00     1.283
typical    80.02, 68.90, 91.42     110.92, 91.83, 118.11   1.335
fast       104.64, 87.03, 108.33   139.59, 118.33, 145.74  1.346
=========  ======================  ======================  ===========

Sign-off's power check weighs the states by the probability of each pin,
one pin at a time. With the write and read enables each high half the
time, a March access therefore counts as the mean of the write, read and
both-enabled entries and the empty fourth state. The last column gives the
ratio of that mean for the two macros. Eight banks at the 512x64's mean
and 130 MHz give R7's measured macro power within 0.5% at every corner
(78.00 against 78.06 mW at fast), and four banks at 115 MHz give R8's
within 4%, the rest being the clock pins of R8's idle banks.

The estimate below takes eight banks at the 1,024x64's mean and 115 MHz,
R7's logic (the window less its macros) scaled by 115/130, and an
allowance of a fifth of R7's clock tree, scaled the same way, for the
longer tree of the larger die. One more address bit in each engine adds
under 1% to the logic.

=========================  ========  ========  ========
March window, mW           slow      typical   fast
=========================  ========  ========  ========
Bank macros                57.10     73.80     92.84
Logic, R7's at 115 MHz     12.83     15.75     19.12
Clock tree allowance       0.99      1.22      1.50
Estimate                   70.93     90.77     113.46
R7, 130 MHz (measured)     65.10     80.29     99.67
R8, 115 MHz (measured)     31.17     38.19     47.44
=========================  ========  ========  ========

The fast corner draws most, as on every layout, so sign-off judges power,
drop and current density there. At fast each rail carries about 86 mA
(113.46 mW at 1.32 V), and 107 mA at 1.25 times (141.8 mW), against the
99 mA a rail for which R5's grid was sized (section 8.1). On a grid like
R6's, whose drop was 0.32% at 100.0 mW, the drop would scale to about
0.36% at 1.0 times and 0.45% at 1.25 times with the current, before the
longer straps add about a fifth, against limits of 1.6% and 2%. The worst
current density would scale from R6's 40% to about 45% of the LEF's DC
limit (limit 60%).

In functional mode the macros draw far less, but the deeper macro's
accesses cost more. On the streaming workload at typical (section 12.1)
each bank is accessed on about 8% of the cycles, 58% of them reads, and
its ``A_WEN`` is high about 42% of the time. Weighted as above, an access
costs 79.23 pJ on the 1,024x64 against 59.56 pJ on the 512x64 (1.330
times), and the clock pins of a bank not accessed cost 0.75 against
0.74 pJ. R7 drew 15.19 mW at 130 MHz on this workload, 5.59 mW of it in
the bank macros. The estimate at 115 MHz adds up as follows.

===========================================================  ========
Step, typical, streaming                                     mW
===========================================================  ========
R7 at 115 MHz, 15.19 x 115 / 130                             13.44
R7's bank macros at 115 MHz, 5.59 x 115 / 130                4.95
their idle clock pins, 8 x 0.92 x 0.735 pJ x 115 MHz         0.62
their accesses, 4.95 - 0.62                                  4.32
change of access energy, 4.32 x (1.330 - 1)                  +1.43
change of idle clock pins, 0.62 x (0.748 / 0.735 - 1)        +0.01
Estimate, 13.44 + 1.43 + 0.01                                14.88
===========================================================  ========

The goal of R9's functional-power configuration is therefore 14.88 mW at
typical on the streaming workload and window of section 12.1. It allows
nothing for the longer clock tree, whose share R9 must find elsewhere in
the tree (R7's drew 4.20 mW of its 15.19 mW). R8 drew 12.29 mW on the same
workload with four engines and the 512x64.

15.7 Outline
------------

The outline is set from the derivative's own cell and macro area at its
first placement, at 54% utilization in a rectangle of about 3:2. The first
placement, in a provisional outline of 2989.92 x 1999.62 um, held 0.682 mm2
of standard cells. R7 grew by 11% from placement to the routed layout
(clock tree, hold and repair cells), so the routed cells are taken as
0.757 mm2. The steps are given below.

=============================  ==========================================
Step                           Value
=============================  ==========================================
macros                         8 x 0.26395 + 4 x 0.09318 = 2.484 mm2
routed cells                   0.682 x 1.11 = 0.757 mm2
core at 54%                    (2.484 + 0.757) / 0.54 = 6.002 mm2
3:2                            3.000 x 2.000 mm
core as drawn                  3000.48 x 1999.62 um (6251 sites, 529 rows)
die                            3020.64 x 2022.30 um, 6.109 mm2, 1.49 to 1
=============================  ==========================================

The core keeps R5's margins (10.08 um east and west, 11.34 um south and
north) and its origin on both track grids. The row count is odd, so that
mid-height, where the clock enters, lies in the middle of a row. The die
area goal of the derivative's configuration is 6.11 mm2. As built, R9's
routed cells take 0.758 mm2 and the utilization is 54.0%.

15.8 Macro arrangement
----------------------

Every macro is 784.48 um wide, and the 1,024-word bank is 336.46 um high,
against 191.34 um for the 512-word bank of R5. The core's width holds
three macro columns, 3 x 784.48 = 2353.44 um, and leaves 647.04 um for the
passages between and beside them. Its height holds four banks,
4 x 336.46 = 1345.84 um, and leaves 653.78 um for the channels between
them. R5's arrangement is kept: a hub of logs and logic on the west and two
bank columns east of it. With R8's arrangement, logs in the bank columns,
a column would need 1345.84 um of banks, 237.56 um of logs and a log
channel of about 190 um, and its two engine channels would keep under
100 um each.

Each column holds two bank pairs. A pair faces the channel of its two
engines, the upper bank in R0 with its pins down and the lower one
mirrored (MX) with its pins up. The pairs stand back to back across the
trunk channel at mid-height. The column heights are given below (y from
the die's lower edge; the east column is the same).

==========================  ====================  ===========
Band                        y (um)                Height (um)
==========================  ====================  ===========
bank 0 (R0)                 1670.76 to 2007.22    336.46
channel A (engines 0, 1)    1375.96 to 1670.76    294.80
bank 1 (MX)                 1039.50 to 1375.96    336.46
trunk channel               982.84 to 1039.50     56.66
bank 2 (R0)                 646.38 to 982.84      336.46
channel B (engines 2, 3)    347.80 to 646.38      298.58
bank 3 (MX)                 11.34 to 347.80       336.46
==========================  ====================  ===========

A channel is about 70% of R5's height (422 um), so each engine and its
bank port, placed in the half of the channel that faces their bank's pins,
fill 55% to 57% of that half at the first placement, against 38% in R5.
The hub's logs keep R5's order. Each log pair faces a log channel centred
on the height of the engine channel whose records it takes, logs 0 and 2
on channel A and logs 1 and 3 on channel B, so the fail records run
straight west across the slot. The hub's bands are given below.

==========================  ====================  ===========================
Hub band                    y (um)                Contents
==========================  ====================  ===========================
north band                  1740.40 to 2010.96    DAU, under the die-above
                                                  pins
log 0 (R0)                  1621.62 to 1740.40
log channel A               1426.66 to 1621.62    log writers 0 and 2
log 2 (MX)                  1307.88 to 1426.66
middle band                 712.24 to 1307.88     request port, bank mux,
                                                  BIST control, next to the
                                                  west pins
log 1 (R0)                  593.46 to 712.24
log channel B               398.50 to 593.46      log writers 1 and 3
log 3 (MX)                  279.72 to 398.50
south band                  11.34 to 279.72       TAP and AXI, over the south
                                                  pins
==========================  ====================  ===========================

The widths from the west core edge are the corridor (285.12 um), the logs,
the slot (201.92 um), the west column, the gap (158.72 um) and the east
column, which stands at the east core edge. The upright edges of the
columns and the logs' east edge lie on the global router's 7.2 um grid,
since an edge inside a gcell leaves that gcell a few tracks only. In the
first floorplans a log channel of 140 um, as in R5, overflowed at its
mouth, where the records of four engines enter, so R9's log channels are
190 um high. The table gives the most nets
with upright wires in one 50 um band of each passage on R9's routed layout
(``make 1k-passages``), against the Metal2 and Metal4 tracks there before
and after the routing adjustments. A net with a short upright piece in a
band counts too, so the counts are upper bounds.

==========  ==========  ===============  ==================
Passage     Width       Most nets in     Tracks (after
                        a 50 um band     adjustment)
==========  ==========  ===============  ==================
corridor    285.12 um   209              1188 (979)
slot        201.92 um   521              840 (693)
gap         158.72 um   317              660 (545)
==========  ==========  ===============  ==================

The slot carries most, since the hub's middle band lies beside the column's
middle banks, and every control, request and read wire between the middle
band and the channels turns upright in it. The slot and the gap are
soft-blocked, but for 300 um of the gap at mid-height. The bank mux's last
stage takes read data from all four channels, so global placement put it
over the west column's middle banks, and the legalizer dropped about 50 of
its gates into the trunk channel, whose horizontal tracks then overflowed by
95. The trunk channels are therefore hard-blocked for cells, but for a
40 um window at the trunk's repeater in the west column, and the gap is
open to cells over 300 um at mid-height, where the upright wires of all
four channels meet. In R9 the last stage stands half in that window (27
NAND4 gates) and half in the gap's opening (26), and global routing ends
with no overflow.

15.9 Pins, clock and supply
---------------------------

Pins stand in R5's order along each edge (section 6.3), with ``req_addr[9]``
after ``req_addr[8]`` in the request port's order. The table gives their
places on R9.

=========  =======  ========================  =======  ===============================
Side       Layer    Centres (um)              Pitch    Pins, in order
=========  =======  ========================  =======  ===============================
west       Metal3   y 834.96 to 1218.00       2.52     ``rsp_rdata``, ``rsp_valid``,
                                                       ``req_ready``, ``rst_n`` below
                                                       ``clk`` (y 1011.36), the request
                                                       inputs above
south      Metal2   x 39.84 to 1171.68        8.64     scan, TAP, AXI
north      Metal2   x 612.00 to 669.60        9.60     ``up_*``
=========  =======  ========================  =======  ===============================

``clk`` enters at mid-height on the west edge. The trunk runs east along
the hub's middle band and the west column's trunk channel, at double width
and spacing, through four repeaters (x 21.1, 641.3, 1241.8 and 1713.6 um)
to the north and south branch buffers in the gap (x 2145.6 um), 2125 um in
all. The hub's branch buffer stands in the middle of the hub (x 651.4 um)
and takes its clock after the first repeater. The twelve macros are reached
as follows: the eight banks from the north and south taps, the farthest
(bank 4's far corner) about 1520 um of wire from its tap, and the four logs
from the hub tap. The parts of the insertion delay at slow, on sign-off's
extraction without derates, are given below against the limits.

==================================  ==============  ==============
Part                                R9 (ns)         Limit (ns)
==================================  ==============  ==============
pin to the column taps (trunk)      0.693
pin to the hub tap                  0.252
column tap to the latest register   1.899
latest register (insertion)         2.592           3.0
earliest sink (bank 7's SRAM clock  2.079
pin)
skew over registers and SRAM pins   0.513           0.6
==================================  ==============  ==============

The trunk takes a quarter of the insertion delay, so a die 16% wider than
R5's leaves about 0.4 ns of the cap.

The SRAM clock pins lead the mean register arrival by up to 0.35 ns, and
stay at most 0.40 ns ahead of the latest register (section 11.3, as in R7),
because the 1,024-word macro's clock to read data is 7.27 to 7.45 ns at
slow (section 15.2). On sign-off's extraction the reads keep +0.361 to
+0.677 ns at slow, the block's worst setup paths, and the bank mux at least
+1.484 ns. Bank 0's SRAM clock leaf found no ancestor net between the
target and the skew floor, so its read gains no lead and keeps the least.

The grid is R5's: Metal1 rails, Metal5 straps every eight rows across the
macros' Metal4 stripes, and TopMetal1 pairs upright. The three tap columns,
30 um straps at x 48.1, 1510.3 and 2942.6 um (pair centres), reach the north
and south edges as the only supply pins, six a rail. Regular pairs stand
about 200 um apart, with one in the slot and one in the gap. Over the
March window at fast R9 draws 114.07 mW (95.10 mW in the SRAMs), about
86 mA a rail and 108 mA at 1.25 times. The static drop is 0.397% on VDD and
0.405% on VSS against 1.6%, and the worst current density at 1.25 times is
46% of the LEF's DC limit, on a Metal5 strap at the east tap column.

16 Repairs at the reset boundaries (release 1.7, layouts R10 to R12)
===================================================================

Release 1.7 repairs three faults that the three delivered parts share at
the reset and crossing boundaries of the TAP and AXI handshakes, and adds
no function. The repairs are one patch (``repair/rtl.patch``) after release
1.4's patches and after each derivative's own. Each part is laid out anew
with the settings of its earlier layout: ``stack_test`` as R10 with R7's
settings in R5's footprint at 130 MHz, ``stack_test_e4`` as R11 with R8's
and ``stack_test_1k`` as R12 with R9's, both at 115 MHz. ``ID`` and
IDCODE stay those of releases 1.4 to 1.6.

16.1 Repairs
------------

The faults, their causes and the repairs are listed below.

.. list-table:: Repairs of release 1.7
   :header-rows: 1
   :widths: 30 35 35

   * - Fault
     - Cause
     - Repair
   * - A TAP command whose Update-DR ends at the first or second rising
       edge of TCK after ``rst_n`` rises is dropped, and a log read so lost
       never returns.
     - The core reset held the request flops clear until its synchronizer
       on TCK released them, at the second TCK edge after ``rst_n`` rose.
     - The request flops and valid bits take ``rst_n`` directly and are
       released with it. The core end keeps its arm through its own reset
       (section 2.2).
   * - A transfer that needs the core answers OKAY with cleared data when
       the core enters reset one core edge before the slave loads it.
     - The slave decided the response from the core reset that it had
       sampled at the previous AXI edge, while the data came straight from
       core registers that the reset had cleared.
     - The response also takes the present core reset.
   * - The TAP reset clears the held command fields while the core can
       still sample them, so a queued TAP log read can leave the log
       service waiting for a log that got no request, and every later
       window read hangs.
     - ``trst_n`` and Test-Logic-Reset cleared the held start, backgrounds,
       log number and word, which the core reads unsynchronized for two
       core cycles before it sees the TAP reset.
     - The held fields have no reset and load only on an accepted command
       (section 2.2). The crossing waiver of ``trst_n`` names the registers
       that it covers and leaves the held fields out, so that sign-off's
       crossing check reports a clear of theirs.

16.2 Layouts
------------

The repairs change about fifty lines of RTL in five modules, so each layout
keeps the floorplan, grid, clock structure and settings of the layout
before it, with two changes. R10's clock tree aims its leaves at 150 ps at
the register clock pins, where the tree builder takes 83.6 ps from the
libraries: at that aim R10's tree drew 9.70 mW over the March window at
fast against R7's 8.47 mW and took the window over 100.0 mW. R12's trunk
repeaters and branch buffers are held on the rows of the trunk's centre
line (``flow/cts.tcl``), since the legalizer had put the first repeater a
row above the clock pin's, off the trunk's rule. R10 and R12 are closed by
the timing ECO on the routed database (``flow/eco.tcl``), timed on the
flow's extraction as sign-off scales it: R10's repairs setup alone and
then takes out the hold cells before the macros' inputs that the routed
layout does not need, keeping 0.05 ns at each pin over the flow's wider
margin there (``flow/hold_recovery.tcl``), and R12's repairs setup and
hold, hold to no margin. R11 closes without one. The
targets of each part are its earlier layout's: for R10 those of
section 12.6, among them the March window at no more than R6's 100.0 mW
and at most 3,850 hold cells, and for R11 and R12 those of sections 14 and
15.

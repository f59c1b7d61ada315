.. ==========================================================================
.. clock_route.rst    Clock tree and routing runs of stack_test
.. ==========================================================================

====================================
Clock tree and routing of stack_test
====================================

1 Trunk and tree
================

The core clock enters at mid-height on the west edge and runs through four
``sg13g2_buf_16`` repeaters (hub edge, hub middle, hub slot, west column
middle) to the north and south branch buffers in the gap between the
columns. The trunk nets carry a rule of twice the minimum width and
spacing, and the tree below the branch buffers is built with fanout 8.

The first attempt listed the trunk taps and the gated nets for the tree
builder. Each listed net then got a tree of its own, with no balance
between them, and skew at placement was 2.33 ns. Listing the taps alone
left the gated nets unbuffered, with 8.6 ns of clock slew. The trunk
buffers are instead held fixed and the tree is built from the clock root,
which keeps the trunk and balances the gated branches.

With no bound on skew, the tree builder clocked the SRAMs 0.78 ns early to
gain data-path slack, and skew reached 0.86 ns. The table gives the bound
against the skew seen at global routing or sign-off.

===========  ===================  ==================================
Skew bound   Skew                 Note
===========  ===================  ==================================
none         0.86 ns              SRAMs 0.78 ns early
0.4 ns       0.742 ns (sign-off)  bank 7 ``A_CLK`` 2.061 ns against
                                  ``request_data[9]`` 2.803 ns
0.3 ns       0.59 ns (GR)
0.25 ns      0.52 ns (GR)         chosen
0.2 ns       0.48 ns (GR)         no useful skew left at all
===========  ===================  ==================================

2 Routing
=========

At the 0.25 ns bound, global routing with the layer adjustment of 0.2 on
every layer overflowed on one edge in the middle band of the hub slot.
Lowering Metal4 and Metal5 to 0.15, with Metal2 and Metal3 at 0.2, cleared
it. After global routing that gcell stands at 107% of what detailed
routing can fill, and it routed clean.

3 Result
========

The run that the sign-off judges (R2) has the figures below, from
sign-off's slack check on its own parasitics. TNS is zero in every mode
and corner.

=====  ==============================  ==============================
Mode   Setup slow / typ / fast (ns)    Hold slow / typ / fast (ns)
=====  ==============================  ==============================
func   1.140 / 2.636 / 3.118           0.163 / 0.073 / 0.012
shift  2.404 / 3.249 / 3.118           0.163 / 0.073 / 0.012
=====  ==============================  ==============================

The worst setup path is bank 7's ``A_DOUT[48]`` into its capture register.
The worst hold path is log 3's ``A_DIN[52]`` at the fast corner. Hold
repair added 3,279 buffers after the tree and 683 at global routing. The
design holds 30,458 cells (0.730 mm2 without fill) at 52.2% utilization.

The project's clock check gives 2.649 ns of insertion delay and 0.467 ns
of skew at slow, over 7,272 registers and 24 SRAM clock pins. The bank
SRAMs are clocked 0.25 to 0.3 ns before the registers. Every trunk net
carries the double-width, double-spacing rule. The AXI tree arrives at the
crossing registers 0.11 ns before the core tree.

A timing ECO on the routed database, run on sign-off's parasitics with a
hold margin of 0.05 ns, raised the worst fast hold from 0.012 to 0.066 ns
for 1,072 buffers. It is kept as a scripted stage (``make eco``), and the
sign-off judges the layout without it.

4 Second layout
===============

Two changes followed the first full sign-off: the middle tap straps went
from 48 to 30 um to meet the TopMetal1 slit rule, and the TAP registers
take an answer on the capture edge itself. The layout built from them (R3)
kept the 0.25 ns bound and missed three targets, which the next run (R4)
mended.

.. list-table:: Second layout, before and after
   :header-rows: 1

   * - Figure
     - R3
     - R4
   * - Skew, project's clock check (slow)
     - 0.658 ns
     - 0.438 ns
   * - Insertion delay (slow)
     - 2.857 ns
     - 2.371 ns
   * - Worst slew (slow)
     - 2.607 ns over 2.507 (3 pins)
     - within the limit
   * - Worst hold (fast)
     - -0.016 ns, log 3 ``A_DIN[49]``
     - +0.061 ns
   * - Worst setup (slow, ``func``)
     - --
     - +1.058 ns

The latest sinks of R3 were the 103 registers behind log writer 2's hold
gate, spread over 1.6 mm between the engines and the log, with ten
inverter levels after the gate. The earliest were the bank SRAMs, which the
tree builder clocks early. The bound of 0.2 ns cut that spread. The slew
miss was a net in engine 6 that the flow's estimate had left under the
limit, and the hold miss an SRAM data input that sign-off's extraction
read 0.12 ns worse than the flow. Design rules are now repaired with 20%
margin on slew and capacitance, and hold with 0.15 ns of margin. The
``-balance_levels`` option of the tree builder was tried as well and
changed nothing.

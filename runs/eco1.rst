.. ==========================================================================
.. eco1.rst    Functional ECO of release 1.1 on layout R5
.. ==========================================================================

==================================
Release 1.1: the abort as an ECO
==================================

1 Change
========

Release 1.1 adds the BIST abort of the interface specification (sections
4.2 and 6.6) to layout R5 without rebuilding it. ``rtl/`` and ``tb/`` stay
at release 1.0. The change is two patches that ``make`` applies to a copy
in ``build/stack_test_eco1/src``.

===================  =======================================================
Patch                Content
===================  =======================================================
``eco/rtl.patch``    ``axi_slave`` stores ``s_axi_wdata[12]``, sends the
                     abort with the command handshake and shows the new
                     status bits and ID; ``bist_control`` keeps an abort
                     flag per engine until its ``busy`` is up;
                     ``march_engine`` stops issuing operations and holds
                     ``aborted``; ``stack_test`` wires them
``eco/bench.patch``  model and bench of the abort, the response edges of
                     every write, a TAP start swept across the abort, and
                     each reset alone around an abort
===================  =======================================================

The patched RTL synthesizes to 17,289 cells and 7,912 registers, against
17,099 and 7,895 for R5's netlist. 17 registers are new: ``write_data[12]``
in the AXI slave, eight ``abort_pending`` in ``bist_control`` and eight
``aborted_state``, one in each engine.

2 Method
========

``flow/eco_cones.py`` compares R5's final netlist with the new one. It
simulates both on 65,536 random vectors of the register outputs and input
ports, with every cell's Liberty function, and has z3 prove equal every
register input that the vectors leave equal. 119 register inputs differ
and 17 registers are new. The logic in front of them is taken from the new
netlist and stops at every net that z3 proves equal to a net of R5, so 336
nets of R5 are read again and 588 gates are new.

``flow/eco_functional.tcl`` then works on R5's routed database. It copies
the 588 gates, reads each reused R5 net through an isolation buffer of its
own beside the net's driver, adds the 17 registers as scan flops, moves
the 119 register inputs to their new logic and removes the 428 cells that
then drive nothing. The new cells start at the mean place of the cells
they connect to. Each new register sits beside the leaf buffer of its
clock that is nearest to its logic and still has room, and enters one of
the shortest scan chains of its clock. R5's cells stay locked and
untouched while the new cells are legalized and repaired, and only nets
whose pins or cells changed are routed again. The closing round,
``flow/eco_closure.tcl``, repairs the new logic once more on the sign-off's
own extraction of the first round.

3 Cells, nets and layers
========================

``make eco1-changes`` counts the differences between R5's DEF and the ECO's.

.. code-block:: text

   cells added    1483 without fillers: 588 cone gate, 535 isolation buffer,
                  191 hold buffer, 134 repair buffer or gate, 17 tie cell,
                  17 register, 1 input buffer
   cells removed  428 without fillers: 421 gates and buffers, 7 hold buffers
   cells resized  0
   cells moved    0
   nets routed    2921 (1483 new), 428 removed

The routed length of the nets that changed is given below, before and after
the ECO. Metal1 and TopMetal1 carry no signal wiring, and the supply grid
is unchanged.

=======  ===============  ===============
Layer    Before (um)      After (um)
=======  ===============  ===============
Metal2   81,142           114,566
Metal3   98,805           158,676
Metal4   111,567          140,836
Metal5   103,475          130,542
=======  ===============  ===============

The picture ``doc/figures/eco1_cells.png`` shows the new cells in red. They
lie in the hub beside ``bist_control`` and the AXI slave, and along the
engine rows of each bank column.

4 Timing against R5
===================

The table gives sign-off's figures for R5 and for the ECO layout, the
project's current-density check, and the hand-off views' clock-to-output at
slow (``rsp_rdata[51]`` in both). Sign-off's frozen check counted 1,483
cells added, 428 removed, none resized or moved, and 3,332 nets routed
again. The new paths of the abort logic set the shift-mode worst path
(``rst_n`` to engine 6's ``running``), 0.58 ns shorter than R5's.

==========================  ==============  ==============
Figure                      R5              ECO
==========================  ==============  ==============
Setup, func, slow           +1.045 ns       +1.026 ns
Hold, worst, fast           +0.057 ns       +0.090 ns
Setup, shift, slow          +2.906 ns       +2.329 ns
Cell area                   0.737 mm2       0.747 mm2
Placed instances            30,352          31,407
Power, March window, fast   89.1 mW         89.4 mW
Drop, VDD and VSS, fast     0.28%, 0.28%    0.29%, 0.29%
Current density, 1.25x      35% (Metal5)    36% (Metal5)
Latest clock-to-output      4.150 ns        4.210 ns
==========================  ==============  ==============

5 What failed on the way
========================

Each row is a run of the ECO that sign-off or a check failed, and what
followed.

.. list-table:: Failed ECO runs
   :header-rows: 1
   :widths: 35 65

   * - Symptom
     - Cause and fix
   * - 3,018 register inputs marked changed
     - A structural comparison sees the restructuring that a changed RTL
       causes everywhere. Values on random vectors replaced it.
   * - 54 changed inputs found, the state machine of the AXI slave missed
     - Random values rarely reach a ten-bit address decode and a state
       together. Every input that they leave equal is now proved by z3,
       which found the other 64.
   * - Crossings: ``s_axi_aresetn`` reached AXI registers through a gate,
       and the port had no buffer
     - The cones copied the reset synchronizer's test bypass, which the new
       synthesis had merged into a NAND gate. The cones now stop at nets
       that equal nets of R5.
   * - Power and drop could not run; 96 nets had partial parasitics
     - New instance names carried unescaped brackets, which the extraction
       wrote escaped. Names are now escaped as the database keeps them.
   * - Equivalence: 13 registers of engines 6 and 7 differed from the new
       netlist
     - Nets were reused by name from the synthesized netlist, but R5's own
       repair had rebuilt logic under some of those names. Reuse is now
       proved against R5's final netlist.
   * - Clocks: slew 212 ps at a new register's clock pin (limit 150 ps)
     - The register was clocked from a leaf buffer far from it. It now sits
       beside the leaf buffer that clocks it.
   * - Floorplan check: core chains of 1,212 to 1,222 flops
     - Registers joined the nearest chain. They now join one of the
       shortest chains of their clock.
   * - Frozen placement: 8 kept cells moved by up to 2 um
     - The antenna repair's legalization moved unlocked kept cells. Kept
       cells now stay locked through every step.
   * - Slew 2.6 ns on a new net (limit 2.507 ns)
     - The detailed route took a 700 um detour that the global route did
       not show. The closing round now repairs on the routed wires.
   * - Setup -0.389 ns through a kept inverter
     - A new load far from the inverter slowed R5's path, and the flow's
       extraction read the path 0.46 ns faster than sign-off. Kept nets are
       now isolated by a buffer, and the closing round repairs on the
       sign-off's extraction.
   * - Bench: an abort with a busy engine was never answered
     - The AXI command's waiting flag held only while a start was in
       flight. It now also holds while an abort is pending (RTL patch).
   * - Bench: starts that start no engine answered at edge 5, against the
       specification's 6
     - Release 1.0 answers such a start at edge 5, and the specification was
       wrong. Section 4.2 now gives edge 5 for them.

Setup repair runs with cone rebuilding off (``-skip_remap``), so that the
layout stays equal to the new netlist gate for gate where it was copied,
and without the last steps that change the clock tree
(``-skip_last_gasp``). Whether cone rebuilding was at fault in one run
that also failed equivalence was not determined, because the name reuse
above explained that failure.

6 Clock trunk
=============

The trunk check now measures each trunk net's wiring on and off its
routing rule. On R5 every default-width piece is a taper or minimum-area
patch at a pin, at most 0.84 um long and reaching at most 0.41 um beyond
its pin, against a limit of 1.89 um (half a row). The path counts that
looked low (``clk`` 2 of 5 paths, ``clk_trunk_0`` 22 of 31,
``clk_trunk_3`` 11 of 20) count the via-only landings on the pins, which
carry no length.

================  ==========  ==========  ===========  ===============
Net               Total (um)  On rule     Off rule     Longest taper
================  ==========  ==========  ===========  ===============
``clk``           31.62       30.36       1.26         0.84 (port pin)
``clk_trunk_0``   479.76      479.04      0.72         0.72
``clk_trunk_1``   456.48      456.24      0.24         0.52
``clk_trunk_2``   470.76      470.52      0.24         0.52
``clk_trunk_3``   430.92      430.92      0.00         0.52
================  ==========  ==========  ===========  ===============

So the ECO found nothing to route again on the trunk
(``flow/trunk_reroute.tcl``), and the ECO layout's trunk is R5's. The check
fails its new case ``off_rule``, a trunk with a 365 um default-width path,
on exactly that item. In a trial on a copy of R5 whose trunk paths were
set to default width, the script cleared all five nets and the router laid
four of them again on the rule. On ``clk_trunk_3`` it stacked Via3 on Via4
and added a default-width Metal4 patch of minimum area between them, which
the check then failed. That case does not occur on R5 or on the ECO layout,
and is listed as open.

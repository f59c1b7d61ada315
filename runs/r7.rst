.. ==========================================================================
.. r7.rst    Layout R7, release 1.3
.. ==========================================================================

=============================================
Release 1.3: layout R7
=============================================

1 Release
=========

Release 1.3 is the 130 MHz grade of release 1.2 laid out again as layout
R7, in R5's footprint, with the same function, lower functional-mode power
and spare cells. The sources are ``rtl/`` and ``tb/`` with release 1.1's
patches, the grade's and the two power patches of ``power/``; the layout is
built by the same scripts in ``build/stack_test_r7`` with the grade's
settings (``flow/grade_130.mk``) and R7's own (``flow/r7_130.mk``). The plan
is section 12 of the design specification, and its review section 6 of the
design review.

2 R6's functional-mode power
============================

Sign-off's power check was run on R6's final netlist and extraction with
the locked bench's ``request`` run at 7.692 ns as the workload, counted from
2,000 to 82,000 ns inside its random traffic
(``signoff/stack_test_130_func.toml``, ``make power-tables``). The tables by
unit are in ``runs/power/r6_*.txt``; the breakdown that the check reports is
below.

==================  ========  ========  ========
R6, streaming, mW   slow      typical   fast
==================  ========  ========  ========
Total               18.56     22.25     27.33
Clock network       5.03      6.24      7.64
Sequential          5.89      7.01      8.52
Combinational       2.80      3.16      3.52
Macros              4.84      5.84      7.65
Leakage             0.070     0.014     0.031
==================  ========  ========  ========

At typical, 31% of R6's power went into the eight idle engines (3.41 mW in
registers, about 3.45 mW in the tree booked to them), 8% into BIST control
and its tree, and about 1 mW into write data that reads carried along the
issue bus. The macros' 5.84 mW are access energy, and the four idle log
macros draw 0.2 uW each.

3 Runs
======

Each trial was judged at global routing, and routed only with timing met
and the hold-cell count read. Hold cells are counted by ``flow/hold_cells.tcl``
on the database of the stage.

.. list-table:: R7 runs
   :header-rows: 1
   :widths: 10 30 30 30

   * - Run
     - Change
     - Result
     - What followed
   * - R7-1
     - First patches: engine gate ahead of the engine's gates, four settle
       registers, hold margin at SRAM inputs 0.10 ns
     - tree builder's insertion 2.155 to 2.392 ns (R6: 1.941 to 2.202),
       3,903 hold cells with 776 before registers (R6: 573), global-route
       overflow 830 tracks
     - design review PR-1 and PR-3: gate beside the others, no settle
       registers; not routed
   * - R7-2
     - Engine gate beside the engine's gates, hold margin 0.10 ns
     - insertion 1.975 to 2.229 ns, SRAM pins 0.447 ns under the latest
       register; no global-route overflow; routed with no violation;
       3,941 hold cells (54,278 um2); streaming power 15.225 mW at typical
     - hold cells over R6's count, and R6's sign-off read the SRAM inputs
       at +0.128 ns of hold or more against the flow's target of 0.15 ns
   * - R7-3
     - Hold margin at SRAM inputs and port registers 0.05 ns over the rest
       (``HOLD_EXTRA_MARGIN``)
     - 3,904 hold cells (49,907 um2); global routing one track over on one
       Metal2 edge of the west corridor; routed with no violation;
       sign-off SIGNOFF PASS (30 checks), setup +0.162 ns, hold
       +0.042 ns; streaming power 15.176 mW at typical, March window
       99.637 mW at fast; but the floorplan check failed on the final
       DEF: repair had put a buffer (``rebuffer*``) between each spare
       flip-flop and its tie cell, 32 in all
     - the tie nets made ``dont_touch`` (R7-6)
   * - R7-4
     - R7-3 with 100 rounds of global routing in place of 30
     - the same edge stays one track over
     - setting taken back
   * - R7-5
     - R7-3's RTL without spare cells, margin 0.10 ns, to global routing
       only
     - global routing 8 tracks over, also after the router's last resort
     - the spare cells do not cause the corridor's demand
   * - R7-6
     - R7-3 with the spare cells' tie nets ``dont_touch``; the clock-tree
       stage's content stamp now also hashes the placed database, whose
       ``dont_touch`` flags the DEF does not carry
     - no global-route overflow; routed with no violation; spare
       flip-flops tied straight to their tie cells; 3,901 hold cells
       (49,617 um2); floorplan check 16 of 16 on the final DEF; but on
       sign-off's extraction the skew over registers and SRAM pins at slow
       was 0.606 ns (``make offsets``), over the 0.6 ns limit: the latest
       register (``u_request_port.response_data[48]``, 2.476 ns, behind a
       chain of twelve small inverters that the tree builder put below the
       response gate) read 0.15 ns later than the flow's estimate, against
       0.03 ns on R6, and bank 2's pins stood at the floor, 0.45 ns ahead
       of the estimate
     - SRAM pins at most 0.40 ns ahead of the latest register (R7-7)
   * - R7-7
     - R7-6 with ``SRAM_CLOCK_SKEW_LIMIT`` 0.40 ns
     - four of twelve SRAM leaves keep their place, no ancestor lying
       between the new floor and the target; no global-route overflow, and
       no last resort of the router; routed with no violation; 3,897 hold
       cells (51,284 um2); sign-off timing setup +0.199 ns, hold
       +0.083 ns; skew 0.525 ns at slow
     - taken as R7

On the R7 trials up to R7-6 global routing used the router's last resort,
routing upper layers off their tracks, which R6 and R7-7 did not need. The overflow of the
first rounds lies in the west corridor beside logs 1 and 3, where the log
writers' read data and the AXI and TAP pins' nets run north to BIST control
(``g_log[1].u_log_writer.read_word_data`` alone is named on 331 of the
corridor's overfull edges in R7-2's report after five rounds). The corridor
is R5's and was sized from R5's demand; R6 routed it with 0 overflow and
R7's trials left one track over on one edge in R7-3 and none in R7-2 and
R7-6.

4 Hold cells
============

R7 carries 3,897 hold cells against R6's 3,850. The table counts them by
the kind of pin that their chain ends on (``make hold-cells``); a chain that
ends on a block port is in no class, and those make up the last row.

==========================================  =====  =====
Pin class                                   R6     R7
==========================================  =====  =====
Bank macros, ``A_DIN``                      1,154  1,237
Bank macros, ``A_BIST_DIN``                 1,243  1,247
Bank macros, ``A_ADDR``                     156    108
Bank macros, ``A_BIST_ADDR``                95     114
Bank macros, enables                        56     20
Log macros, ``A_DIN``                       476    489
Log macros, ``A_ADDR`` and ``A_MEN``        51     31
Registers and gates                         573    569
Block ports (the rest of the total)         46     82
Total                                       3,850  3,897
==========================================  =====  =====

The macros' data inputs take 2,973 of R7's hold cells (R6: 2,873). Their
need is the macro's hold time at fast, 0.33 ns in the library with sharp
data edges, against an SRAM clock lead of 0.07 to 0.15 ns there, and the
release does not change it. Halving the extra margin at SRAM inputs cut the
hold cells' area by 8% but not their count, since most chains were short of
the need by more than the margin. The four routed layouts (R7-2, R7-3, R7-6
and R7-7) carry 3,941, 3,904, 3,901 and 3,897 hold cells, so the count
stays about 50 over R6's and is listed as a miss.

5 Sign-off of R7
================

R7-7 was signed off with both configurations, side by side at seven
threads each: ``signoff/stack_test_r7.toml`` with ``--record`` gave SIGNOFF
PASS with 30 checks (the March window at fast), and
``signoff/stack_test_r7_func.toml`` SIGNOFF PASS with 29 checks (the
streaming workload at typical, goal ``power_mw`` at most 17.80: 15.191).
The project's own checks passed on R7 (clock tree, trunk rule, current
density, four-state, scan shift of all eight chains, floorplan 16 of 16).
The worst paths are below, from sign-off's slack check.

=======  ======  ======  =========  ========================================
Mode     Check   Corner  Slack, ns  Path
=======  ======  ======  =========  ========================================
func     setup   slow    +0.199     ``g_bank[7].u_bank_port.capture_valid``
                                    to ``u_request_port.response_data[58]``
                                    (bank mux, E3 to E4)
func     hold    fast    +0.083     ``g_log[3].u_log_writer.hold_word[11]``
                                    to the log macro's ``A_DIN[11]``
shift    setup   slow    +1.471     ``rst_n`` to
                                    ``u_bist_control.tap_word[39]`` (the
                                    reset bound of one core period)
shift    hold    fast    +0.083     as in ``func``
=======  ======  ======  =========  ========================================

By path class at slow in ``func`` (``flow/budget.tcl``), the bank SRAM read
keeps +0.360 ns (R6: +0.328 ns) and the bank mux +0.199 ns (R6:
+0.838 ns); every other class keeps at least +0.268 ns (scan outputs). The
bank mux lost its margin on the long read-valid wires from the east column
to the request port.

6 Plan against R7
=================

The plan's estimates (design specification, section 12) and what R7
measured are given below, at typical on the streaming workload unless
stated.

==================================  ====================  ====================
Item                                Plan                  R7
==================================  ====================  ====================
Engines' registers                  3.41 mW saved         3.25 mW saved
                                                          (3.41 to 0.16)
Tree booked to the engines          2.4 to 3.4 mW saved   2.38 mW saved
                                                          (3.45 to 1.06)
Write data with writes only         0.8 to 1.2 mW saved   about 2.1 mW: repair
                                                          buffers 1.06, bank
                                                          ports 0.59, macros
                                                          0.24, request port
                                                          0.15, hold cells
                                                          0.11
Streaming power, typical            14.2 to 15.6 mW       15.191 mW (31.7%
                                                          below 22.254)
Streaming power, slow and fast                            12.739 and
                                                          18.676 mW (R6: 18.56
                                                          and 27.33)
March window, fast                  at most 100.0 mW      99.669 mW (R6:
                                                          99.980)
Drop at 1.25 times, fast            as R6 (0.40, 0.41%)   0.38% VDD, 0.43% VSS
Current density at 1.25 times       as R6 (40%)           40% (Metal5)
Insertion and skew, slow            3.0 and 0.6 ns        2.466 and 0.525 ns
Hold cells                          at most 3,850         3,897, a miss
March pass, abort                   5,140 and 20 cycles   5,140 and 20 cycles
Clock gates                         152                   152
==================================  ====================  ====================

The write-data change saved about twice its estimate, because the repair
buffers on the issue bus and the bank ports' data registers toggled with
nearly every read. The tree booked to the engines fell by 2.38 mW, the
part that the plan counted as sure; the rest, booked to the engines on
branches they share with other units, stayed.

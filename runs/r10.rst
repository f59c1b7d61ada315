.. ==========================================================================
.. r10.rst    Release 1.7, layouts R10 to R12
.. ==========================================================================

=============================================
Release 1.7: repairs and layouts R10 to R12
=============================================

1 Release
=========

Release 1.7 repairs three faults at the reset and crossing boundaries of
the TAP and AXI handshakes, in every delivered part, and adds no function.
The sources of each part are its release's patched sources with
``repair/rtl.patch`` and ``repair/bench.patch`` after them: release 1.4's
for ``stack_test`` (``make r10-src``), and release 1.4's with the
derivative's patches for ``stack_test_e4`` and ``stack_test_1k``. Each part
is laid out again by the scripts and settings of its earlier layout:
``stack_test`` as R10 with R7's settings in R5's footprint at 130 MHz,
``stack_test_e4`` as R11 with R8's and ``stack_test_1k`` as R12 with R9's,
both at 115 MHz. The plan is section 16 of the design specification and the
review section 10 of the design review.

2 Faults and tests
==================

The three faults, their causes and the repairs are listed in plan section
16.1. The tests were written from the interface specification, ahead of the
repair, in ``repair/bench.patch``, and run on each part's sources before and
after it.

- ``reset_update`` (run ``reset_tap``) sends TAP commands whose Update-DR
  ends 60 and 600 ns after ``rst_n`` rises with TCK stopped in Update-DR,
  and with ``rst_n`` rising in Exit1-DR, for a status request, a start and a
  log read, sweeps the release from 20 ns after the exit edge to 210 ns
  before it, and ends with a status request and a log read whose Update-DR
  ends 2 to 3 ns after ``rst_n`` rises, so that the request reaches the
  core's synchronizer while the core is still in reset.
- ``reset_response`` (run ``reset_core``) reads ``ENGINE_STATUS_0``,
  ``STATUS`` and ``CONTROL`` and writes ``CONTROL``'s background field with
  the core entering reset one core edge after the AXI handshake, and reads a
  fail record's word in the log window with the core entering reset at
  H + 9.

The results on the three parts are below. The repaired sources without the
core's change (the arm kept through reset) are the third column.

.. list-table:: Bench results of the new tests
   :header-rows: 1
   :widths: 22 26 26 26

   * - Test
     - Sources before the repair
     - Repair without the core's arm
     - Repaired sources
   * - ``reset_update``
     - BENCH FAIL on all three parts, 10 errors: valid = 0 after the
       reset at 60 ns, and at the sweep's leads of 20 and 50 ns, a start
       that starts nothing, and the log word never returned
     - BENCH FAIL on all three parts, 5 errors: the two commands that reach
       the core in reset lost, and the command after them stuck
     - BENCH PASS on all three parts, seeds 1 to 3
   * - ``reset_response``
     - BENCH FAIL on all three parts, 6 errors: OKAY with cleared data for
       the four reads and the window read, and the lane-1 write stored
     - BENCH PASS
     - BENCH PASS on all three parts
   * - every earlier run
     - BENCH PASS
     - BENCH PASS
     - BENCH PASS

The third fault, the held command fields cleared by ``trst_n`` while the
core could still read them, cannot show in a simulation without delays.
The crossing entry of ``trst_n`` in ``signoff/stack_test.common.toml`` now
names the TCK registers that it covers and leaves the held fields out. On
release 1.4's layout (``make eco2``) sign-off's ``crossings`` check then
fails:

.. code-block:: text

   FAIL  crossings    9 of 11 items passed, 26 s
           fail unlisted/func: 50 crossings with no [[crossing]] entry: trst_n
           (asynchronous) to u_log_read_register.word_held[7] (tck).

On R10 it passes, 11 of 11 items, since the held fields no longer take
``trst_n``.

3 Layout R10
============

R10 is built by ``make r10-final`` into ``build/stack_test_r10`` with R7's
settings (``flow/grade_130.mk``, ``flow/r7_130.mk``) and its own
(``flow/r10_130.mk``). Each run below was judged on sign-off's ``slack``,
``electrical`` and ``power`` checks alone (``--only``).

.. list-table:: R10 runs
   :header-rows: 1
   :widths: 24 30 46

   * - Run
     - Change
     - Outcome
   * - routed layout
     - R7's settings on the repaired sources
     - setup at slow -0.020 ns on one endpoint: ``u_bist_control.read_request[1]``
       through a hold delay cell (0.69 ns) and a chain of weak gates
       (an ``a21oi_1`` driving 95 fF at 1.25 ns slew) to log 1's
       dropped-count increment; hold +0.072 ns
   * - ECO, setup and hold
     - the flow's timing ECO on the routed database (``flow/eco.tcl``),
       timed on the flow's extraction as sign-off scales it
     - setup +0.145 ns, hold +0.106 ns; 1,047 cells resized or moved, 38
       nets routed again, and 1,000 hold cells added, since the flow's
       extraction read hold at +0.03 ns against the ECO's margin of 0.05
   * - ECO, setup alone
     - ``ECO_REPAIR=setup`` (``flow/r10_130.mk``)
     - setup +0.149 ns, hold +0.073 ns, 12 cells changed, 22 nets routed
       again, 0 DRT violations, 3,872 hold cells; the layout taken

4 Layouts R11 and R12
=====================

R11 and R12 are built by ``make e4-final`` and ``make 1k-final`` into the
derivatives' build folders with R8's and R9's settings, unchanged. Both
met timing on the routed layout, so neither has an ECO. R12's own clock
check finds three of the five trunk nets with short pieces off the trunk's
rule, where R9 had none:

.. code-block:: text

   clock_tree  trunk_taper     clk  Metal4 wire 3.780 um  (0.960 1011.360) to (0.960 1015.140)  port pin clk, reaches 3.680 um  MISS
   clock_tree  trunk_off_rule  clk_trunk_0  Metal5 wire 0.150 um  (33.120 1013.460) to (33.270 1013.460)  via stack  MISS
   clock_tree  trunk_off_rule  clk_trunk_3  Metal5 wire 0.260 um  (1716.960 1013.460) to (1717.220 1013.460)  via stack  MISS

The trunk's first repeater was legalized one row above the clock pin's row,
so the router reached its input with a 3.78 um jog on Metal4 at the single
width. Two trials on the routed database did not mend it, and neither is
kept. Clearing the three nets and routing them again (``trunk_reroute.tcl``
in the timing ECO's session) gave the same wires, piece for piece. Moving
the repeater into the pin's row before that was undone by the legalizer,
which found no free site there beside the locked cells. The miss is listed
in ``signoff/pending`` (``clock-tree-trunk-r12``). The pieces beyond a taper's
reach come to 4.2 um of wire at the single width, against 2,228 um of trunk
on its rule. Section 7 gives the layout that mends it.

The figures of the three layouts are in section 6.

5 Mutant survivors
==================

Every part's mutant check leaves two survivors in control logic, 18 of 20.
One is ``start_accept`` in engine 2's ``selected`` register, proved
equivalent from reset for releases 1.4 to 1.6 (*Proof of the start_accept
mutant*). That proof has not been run on release 1.7's sources, whose
engines are unchanged. The other is new: the core reset stuck inactive in
the logic of ``tap_log_armed``, which then follows the inverted request
during a core reset instead of keeping the arm once the request was seen
low. The two differ only at a core edge at which the synchronized request
and the core reset are both high. In mission mode the request and the core
reset pass synchronizers of the same depth, from a flop that ``rst_n``
clears and from ``rst_n`` itself, so the request is never seen high in a
reset cycle. With ``test_mode`` high the reset bypasses its synchronizer,
and a reset of one cycle that meets a new request can show the difference.
No bench test runs functional traffic in test mode. ``make tap-arm-proof``
builds the open miter of the two copies (``checks/seq_equiv.py``, with no
auxiliary invariant): the bounded search found no difference in 62 steps,
and the proof was undecided after 2,197 s, so the mutant is not counted as
proved.

6 Sign-off
==========

The three layouts were signed off on a clean clone of ``aa2a482`` by
``make signoff`` (*Sign-off of stack_test* section 15). The main figures
are below. They are those of the first R10 and R12; section 7 gives the
figures of the layouts that replace them, and section 8 of
``doc/releases.rst`` those of the current layouts in full.

===============================  ==============  ==============  ==============
Figure                           R10             R11             R12
===============================  ==============  ==============  ==============
Setup at slow, ``func``          +0.149 ns       +0.576 ns       +0.483 ns
Hold at fast                     +0.073 ns       +0.064 ns       +0.022 ns
Reads at slow (``read-path``)    +0.264 to       +1.322 to       +0.483 to
                                 +0.436 ns       +1.444 ns       +0.670 ns
Hold cells (``hold-cells``)      3,872           3,785           3,674
March window at fast             100.85 mW       47.70 mW        113.41 mW
Streaming at typical             16.06 mW        12.59 mW        not measured
===============================  ==============  ==============  ==============

The phase of ``s_axi_aclk`` at the pins that each layout's crossing
registers allow, from ``make r10-clock-phase``, ``e4-clock-phase`` and
``1k-clock-phase`` on the sign-off runs (``runs/r10``, ``runs/r11`` and
``runs/r12``), is bounded by hold at fast on every layout:

======  ==========================  ==========================
Layout  AXI to core, setup / hold   Core to AXI, setup / hold
======  ==========================  ==========================
R10     +1.049 / +0.188 ns          +0.879 / +0.178 ns
R11     +1.336 / +0.114 ns          +1.378 / +0.326 ns
R12     +1.741 / +0.444 ns          +1.203 / +0.319 ns
======  ==========================  ==========================

A lag of ``s_axi_aclk`` costs AXI-to-core setup and core-to-AXI hold, and a
lead the other two, so R10 allows 0.188 ns ahead and 0.178 ns behind, R11
0.114 and 0.326 ns, and R12 0.444 and 0.319 ns. The measurement fails on a
run folder without parasitics, as it must.

7 R10 and R12 laid out again
============================

The first R12 missed the trunk's rule (section 4), and the first R10 drew
100.85 mW over the March window at fast against R6's 100.0 mW, which R7
met with 99.67 mW. Each is laid out once more, with the RTL and the repair
patches unchanged; R11 is not. Every trial below was judged on sign-off's
checks alone (``--only``): ``power`` for the March window, ``slack``,
``electrical`` and ``clocks`` for timing, and the clock-tree check on the
flow's extraction for the trunk.

7.1 R12: trunk cells on their rows
----------------------------------

The trunk's repeaters and branch buffers are created on the trunk's centre
line and were left to the legalizer after the tree. On the first R12 it put
the first repeater a row above the clock pin's row, and the third repeater
and the south branch buffer a row off their places too. ``flow/cts.tcl``
now puts each trunk cell on the row of its centre line, on the free site
nearest its place, and holds it there (``FIRM``), so that the legalizer
moves the other cells instead (``CTS_TRUNK_ROWS`` in
``flow/r12_115.mk``).

.. list-table:: R12 runs
   :header-rows: 1
   :widths: 24 30 46

   * - Run
     - Change
     - Outcome
   * - trunk on its rows, first
     - ``CTS_TRUNK_ROWS = 1``
     - repeaters 2 and 3 at 1,067.52 and 2,066.40 um, far from their places:
       the free-site search counted the slot's and the channels' soft
       blockages, which take clock cells, as taken; not taken
   * - trunk on its rows
     - only fixed cells and hard blockages count as taken
     - every trunk cell on its row at its place; all five trunk nets on
       their rule, each piece off it a pin taper; setup at slow -0.031 ns
       (engine 4's ``count[1]`` to log 2's ``hold_mask[16]``) and hold at
       fast -0.007 ns (``read_request[1]`` to log 1's ``A_ADDR[7]``), one
       endpoint each
   * - ECO, default margins
     - the timing ECO (``flow/eco.tcl``) on the routed layout
     - 973 hold cells for 15 endpoints that the flow's extraction found,
       1,017 cells changed; not taken
   * - ECO, hold to no margin
     - ``ECO_HOLD_MARGIN = 0.0`` (``flow/r12_115.mk``)
     - 30 hold cells, 52 cells changed, 47 nets routed again; setup +0.183
       ns, hold +0.069 ns, March window 113.81 mW; the layout taken

The flow's extraction reads hold at fast 0.07 ns below sign-off's on this
layout (-0.072 against -0.007 ns), so the ECO's default margin of 0.05 ns
paid for hold that sign-off does not ask.

7.2 R10: the clock tree's leaf slew
-----------------------------------

Sign-off's power check put the whole of R10's excess in the clock tree:
9.70 mW against R7's 8.47 mW, and every other unit within 0.05 mW of R7's
(``flow/power_table.py`` on release 1.7's sign-off run of R10, against
R7's table in ``runs/power``). The core tree had 2,127 cells against R7's
2,034. The hub's branch alone drew 2.42 mW: about twenty stages of one or
two loads each, which hold the hub back to the columns' later clock, and
83 ``buf_8`` in its tree (R7: 49) drawing 1.48 mW. Both layouts aimed the tree's
leaves at the libraries' 83.6 ps at the register clock pins, which sizes
each cell of the tree for edges sharper than any limit asks.

.. list-table:: R10 runs
   :header-rows: 1
   :widths: 24 30 46

   * - Run
     - Change
     - Outcome
   * - hub fed later
     - the hub's branch fed after the trunk's third or fourth repeater
       (``CTS_HUB_FEED`` 3 and 4, R8's setting)
     - 100.19 and 100.04 mW; the hub's tree kept its cells (2.38 and
       2.50 mW), and routed setup fell to -0.164 and -0.415 ns before the
       ECO; not taken
   * - leaf slew 125 ps
     - ``CTS_LEAF_SLEW = 0.125``
     - 99.80 mW, the tree 8.64 mW with 2,062 core clock cells; not taken,
       with 0.2 mW in hand
   * - leaf slew 150 ps
     - ``CTS_LEAF_SLEW = 0.15`` (``flow/r10_130.mk``)
     - 98.92 mW, the tree 7.77 mW with 1,905 core clock cells, the largest
       slew at a register 149 ps; the ECO changed 4 cells; setup +0.214 ns,
       hold +0.072 ns; the layout taken

7.3 Sign-off
------------

R10 and R12 were signed off on a clean clone of ``3ab0759`` (*Sign-off of
stack_test* section 16), R11 stands as signed off at ``aa2a482``.

===============================  ==============  ==============
Figure                           R10             R12
===============================  ==============  ==============
Setup at slow, ``func``          +0.214 ns       +0.183 ns
Hold at fast                     +0.072 ns       +0.069 ns
Reads at slow (``read-path``)    +0.342 to       +0.410 to
                                 +0.458 ns       +0.630 ns
Hold cells (``hold-cells``)      3,907           3,552
March window at fast             98.92 mW        113.81 mW
Streaming at typical             14.86 mW        14.04 mW
Trunk nets on the rule           5 of 5          5 of 5
AXI clock lead / lag             0.258 /         0.259 /
                                 0.214 ns        0.449 ns
===============================  ==============  ==============

At ``3ab0759`` R10's March window meets R6's 100.0 mW with 1.08 mW in
hand, and its streaming power falls from 16.06 to 14.86 mW; it carries
3,907 hold cells, 35 more than the first R10, against the target of 3,850,
which section 8 mends. R12's own checks all pass, and it draws 14.04 mW on
the streaming workload, against R9's 14.935 mW and the goal of 14.88 mW.


8 R10's hold cells
==================

R10 laid out again at ``3ab0759`` carried 3,907 hold cells (``make
r10-hold-cells``), 35 more than the first R10's 3,872 and 57 over R6's
3,850 (plan section 12.6), 1,297 of them before the banks' ``A_BIST_DIN``
pins (first R10: 1,205). The flow's hold repair pads the macros' inputs
against the placement's estimates and with 0.10 ns of hold uncertainty at
the macros' clock pins, twice the rest's (``flow/post_cts.tcl``,
``flow/r7_130.mk``). Read on the routed layout's extraction, scaled as
sign-off scales it, with the flow's constraints at fast, the 512 chains
before the ``A_BIST_DIN`` pins kept a median 0.097 ns of hold slack over
that uncertainty (least 0.063 ns), and the 742 before the ``A_DIN`` pins a
median 0.099 ns (least 0.028 ns). Of the 3,907 cells 1,207 were ``buf_1``,
of 0.04 ns at fast, most at the ends of the chains: 146 of the
``A_BIST_DIN`` chains were ``dlygate4sd3_1``, ``dlygate4sd1_1`` and
``buf_1``. The banks' hold time in their libraries grows with the clock
pin's slew, by 0.012 ns at fast from 66 to 112 ps at a sharp data edge,
and the repair meets a shortfall of a few hundredths of a nanosecond with
one more small cell; the clock pins' slew of the two R10s was not
compared.

The mend is one stage in R10's timing ECO on its routed database
(``flow/hold_recovery.tcl``, sourced by ``flow/eco.tcl`` under
``ECO_HOLD_RECOVERY`` in ``flow/r10_130.mk``). Each chain that ends on a
macro input loses its cells one at a time, least delay first, while the
pin keeps the ECO's hold margin of 0.05 ns over the flow's constraints at
every corner and setup through the cell's driver holds; a removal that
leaves less is put back at once, the same master at its place. The routed
layout, its extraction and the RTL are R10's of ``3ab0759``; the repair
patches and R11 and R12 are unchanged.

.. list-table:: R10 hold-cell runs
   :header-rows: 1
   :widths: 24 30 46

   * - Run
     - Change
     - Outcome
   * - first trial
     - the stage in a session of its own on R10's routed database, not
       routed
     - stopped on a cell that it had removed, since it walked the
       block's instance list while it changed; the walk now takes the
       macros first
   * - second trial
     - the same, mended, at the ECO's margin (two sessions meant for 0
       and 0.05 ns both ran at 0.05 ns, since ``flow/config.mk`` sets it,
       and agreed)
     - 857 cells out, 3,050 left; 1,388 removals put back, since every
       cell was tried
   * - ECO
     - the stage in ``flow/eco.tcl``, a cell tried only if its delay
       leaves the pin within 0.02 ns of the margin
     - 829 cells out (793 ``buf_1``, 21 ``buf_4``, 15 delay gates), 84
       tried and put back, 3,078 left; the setup repair resized the same
       4 cells; 0 DRT violations; setup +0.214 ns, hold +0.072 ns; the
       layout taken

After routing, on the flow's extraction and constraints, the chains
before the ``A_BIST_DIN`` pins keep a median 0.071 ns of hold slack (least
0.042 ns, under the 0.05 ns that the stage kept on the router's
estimates) and those before ``A_DIN`` 0.079 ns (least 0.029 ns, as before
the ECO). Sign-off's worst hold at fast stays +0.072 ns, on the request
port's address input. On a clean clone of ``579cf5e`` (*Sign-off of
stack_test* section 17):

===============================  ==============  ==============
Figure                           before          after
===============================  ==============  ==============
Hold cells (``hold-cells``)      3,907           3,078
Before ``A_BIST_DIN``            1,297           976
Before ``A_DIN``                 1,220           987
Before registers and gates       618             618
Setup at slow, ``func``          +0.214 ns       +0.214 ns
Hold at fast                     +0.072 ns       +0.072 ns
Reads at slow (``read-path``)    +0.342 to       +0.342 to
                                 +0.458 ns       +0.458 ns
March window at fast             98.92 mW        98.91 mW
Streaming at typical             14.86 mW        14.86 mW
AXI clock lead / lag             0.258 /         0.257 /
                                 0.214 ns        0.214 ns
===============================  ==============  ==============

R10 now meets R6's 3,850 hold cells with 772 in hand. The cells that left
were small and at the chains' ends, where the bank data switches only on
writes, so the March window falls by 0.01 mW alone. R12's ECO DEF, built
by the changed ``flow/eco.tcl`` without the stage, is byte for byte that
of ``65132a3``; R11 has no timing ECO.

9 Not checked
=============

- The ``start_accept`` proof on release 1.7's sources (section 5).
- Power by unit at three corners (``make r10-power-table`` and the
  derivatives'), which was not run for release 1.7; sign-off's power check
  gives the March window at fast and the streaming workload at typical.
- A bench test of the held command fields under ``trst_n`` with delays,
  which a simulation without delays cannot give; sign-off's crossing check
  stands for it (section 2).

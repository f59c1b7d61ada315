.. ==========================================================================
.. signoff.rst    Full sign-off runs of stack_test
.. ==========================================================================

=========================
Sign-off of stack_test
=========================

1 First full run
================

The first full run judged layout R2 (commit ``2e6d351``). Every check
passed but the decks, where the kit's extra rules found two markers of
rule Slt.c.TM1 (TopMetal1 wider than 30 um needs slits). They were the two
48 um straps of the middle tap column, which the flow draws without slits.
The straps were narrowed to 30 um, above the 27 um that the column's share
of the drop needs, and the markers went away on the next layout. The run
was stopped during the last extra deck, once the fix was known.

2 Second layout
===============

The layout built after the strap change and a TAP capture change (R3)
missed the skew limit in the project's clock check (0.658 ns), one slew
limit and one hold check at fast, as ``clock_route.rst`` records. A full
run on it was stopped after its DRC had shown the slit fix clean, since R4
followed.

3 Signed-off run
================

Layout R4 (commit ``f29d909``, RTL frozen at ``b191b80``) gave SIGNOFF PASS
in 41 minutes with 8 threads, every check at every corner in both modes:
29 checks passed, and frozen, rebuilt, levels, faults and record had
nothing to judge. ``signoff/summary.txt`` holds the verdict lines and
``signoff/excerpts.txt`` the worst items, both cut from the run's log with
grep. Its figures are recorded in
``signoff.csv``. The main ones are given below.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Setup, ``func``, slow           +1.058 ns (bank 1 ``A_DOUT[57]`` to E3)
Setup, ``shift``, slow          +2.585 ns
Hold, fast, both modes          +0.061 ns (log 3 ``A_DIN[39]``)
Clock skew, port skew           0.308 ns, 0.112 ns (sign-off's own sets)
Clock-pin slew, typical         56 ps
Power at the workload           53.2 mW at typical, 37.7 mW of it SRAMs
Static IR drop                  0.262% on VDD, 0.286% on VSS
Placed cells, cell area         31,937 cells, 0.748 mm2
Utilization                     52.6% (cells and macros over core)
Router and deck markers         0 and 0 (862 KLayout rules)
Coverage                        98.3% of lines, 96.5% of branches
Mutants                         27 of 30 and 19 of 20 caught
==============================  ==========================================

The project's own checks on the same layout passed: insertion delay
2.371 ns and skew 0.438 ns over every register and SRAM clock pin, the
trunk rule on all five trunk nets, current density at most 28% of the
limit (Metal1; Metal5 22%, TopMetal1 5%), 14 of 14 control outputs known
after reset in the four-state run on the final netlist, and all eight
chains shifting their length on the final netlist.

4 Release command
=================

``make signoff`` on a clean clone of commit ``08ef878`` rebuilt the layout
from the RTL (the same DEF, byte for byte), ran the full sign-off and then
the project's own checks. It gave SIGNOFF PASS with 30 checks passed, the
record check among them (every figure within 2% of ``signoff.csv``), and
all own checks passed, in 38 minutes in all.

5 Not checked
=============

Not checked by this run: the kit's density rules (not asked for without
fill), and the inside of the SRAM macros, which are the kit's black boxes.

The surviving mutants of R4's run are answered in section 7.

6 Closed layout R5
==================

Layout R5 (layout scripts at commit ``d4c2f19``) has the outline of the goal and the hold
margins of ``placement.rst`` section 3, on the RTL frozen at ``b191b80``.
The full run with ``--record`` took 41 minutes with 8 threads and gave
SIGNOFF PASS: 29 checks passed, and frozen, rebuilt, levels, faults and
record had nothing to judge (record wrote ``signoff.csv``). Power, drop and current density are judged over the March
pass of the workload (5313 to 50041 ns), where all engines run, in place
of the whole workload run. The window is the same on the RTL bench and in
sign-off's activity run on the final netlist. From the other random starts
of ``gatesim`` the final netlist begins the pass up to 52 ns later, with
the same 5,140 cycles. The table compares R5 with R4.

.. list-table:: R4 and R5
   :header-rows: 1

   * - Figure
     - R4
     - R5
   * - Die, aspect
     - 2673.60 x 1685.88 um (4.507 mm2), 1.59
     - 2599.68 x 1689.66 um (4.393 mm2), 1.54
   * - Utilization (final DEF)
     - 52.6%
     - 53.7%
   * - Global-route overflow
     - 0
     - 2 edges, one track each
   * - Setup WNS, TNS (``func``, slow)
     - +1.058 ns, 0
     - +1.045 ns, 0
   * - Setup, ``shift``, slow
     - +2.585 ns
     - +2.906 ns
   * - Hold (fast, both modes)
     - +0.061 ns
     - +0.057 ns
   * - Hold buffers, cell area
     - 5,585, 0.748 mm2
     - 3,353, 0.737 mm2
   * - Insertion, skew (project's check)
     - 2.371 ns, 0.438 ns
     - 2.406 ns, 0.323 ns
   * - Power
     - 53.2 mW (whole workload)
     - 71.8 mW (March window)
   * - IR drop VDD, VSS at 1.0 times
     - 0.262%, 0.286% (whole workload)
     - 0.27%, 0.28% (March window)
   * - Current density at 1.25 times
     - 28% (Metal1)
     - 31% (Metal5)
   * - Router and deck markers
     - 0, 0
     - 0, 0 (862 rules)
   * - Mutants
     - 27 of 30, 19 of 20
     - 29 of 30, 19 of 20

``signoff/summary.txt`` holds the run's verdict lines, and
``signoff/excerpts.txt`` the main items of the size, placement, slack,
goals, coverage, power, ir, mutants and deck checks, taken from the run's
``report.json``, and the survivor notes of its log.

The project's own checks on the same layout passed: insertion delay 2.406
ns and skew 0.323 ns over 7,272 registers and 24 SRAM clock pins, the trunk
rule on all five trunk nets, current density at 1.25 times the March
window's power at most 31% of the limit (Metal5; Metal1 25%, TopMetal1 6%),
14 of 14 control outputs known after reset in the four-state run on the
final netlist, all eight chains shifting their length on the final
netlist, and the floorplan check on the final DEF (16 of 16, outline
4.393 mm2 at 1.539 to 1, utilization 53.7%).

7 Mutant survivors
==================

R4's run left four survivors. Better bench checks now catch two of them.
With the ``armed`` flag of the AXI log read inverted
(``bist_control.v:416``), every window read is answered one AXI cycle late,
and the core reads the word again for as long as the slave holds its
request. Every window read answered OKAY is now held to the timing of
section 6.5 of the interface specification, and nine runs fail on this
mutant. With the AXI reset removed from the ready term of the queued read
(``bist_control.v:341``), the core serves a window read that an AXI reset
cut at its handshake, and a TAP read beside it misses its two Run-Test/Idle
cycles. Run ``log_wait`` now captures those TAP reads after two cycles and
fails on the mutant.

Two survivors remain. ``write_data[4]`` stuck at 1 in the CONTROL start
test (``axi_slave.v:149``) sends the core an empty start command, which
starts nothing; only the write response comes three AXI cycles later, and
the specification gives no response time for CONTROL. Run ``bist_axi``
checks that such a write after a run leaves ``STATUS``, the engine status
registers and ``req_ready`` as they were. ``start_accept`` stuck at 1 for
engine 2's ``selected`` register (``march_engine.v:116``) loads the start
command's backgrounds two cycles early, while the engine is idle and the
register is unread, so no input shows it. Run ``log_wait`` checks that
engines 2 to 7 stay idle, with no access at their banks' pins, while
engines 0 and 1 run. Each new check was seen to fail on a one-line mutated
copy of the RTL before it passed on the real one.

==========================  ============  ============
Figure                      R4            R5
==========================  ============  ============
Mutants, all                27 of 30      29 of 30
Mutants, control            19 of 20      19 of 20
Coverage, lines/branches    98.3/96.5%    98.3/96.5%
``bench_march_cycles``      5140          5140
==========================  ============  ============

8 Release 1.0
=============

Release 1.0 is commit ``cc781c3``. The release command was
run on a clean clone of it, with an empty ``build/`` and 8 threads:

.. code-block:: text

   git clone <repository> rel && cd rel && make signoff

It rebuilt synthesis and layout R5 from the RTL (the same final DEF, byte
for byte), ran the full sign-off and the project's own checks, and took
42 minutes (41 min 54 s). The verdict was SIGNOFF PASS with 30 checks
passed, the record check among them (18 of 18 figures within 2% of
``signoff.csv``), and frozen, rebuilt, levels and faults had nothing to
judge. Every own check passed: clock tree (insertion 2.406 ns, skew
0.323 ns), current density, four-state reset (14 of 14), scan shift (all
eight chains) and the floorplan check (16 of 16). ``make handoff`` on the
same clone then built every view and passed its check (285 pins,
clock-to-output 4.150, 2.520 and 1.610 ns at slow, typical and fast), and
its bad case failed as it must. The commits after the release change only
documents and run records, and add the ``make demand`` target.

9 Release 1.1
=============

Release 1.1 is commit ``48dbfc4``. The release command was run on a
clean clone of it, with an empty ``build/``, an empty ``HOME`` and 8
threads:

.. code-block:: text

   git clone <repository> rel && cd rel && make signoff

It took 84 minutes (84 min 14 s) and ended with exit 0. It rebuilt
synthesis and layout R5 from the RTL (the same final DEF as before, byte
for byte), then the patched copy, its synthesis, the cone comparison and
both rounds of the ECO (the same ECO DEF as the one recorded, byte for
byte). Release 1.0's configuration gave SIGNOFF PASS on R5 with 30 checks
passed, the record among them (18 of 18), and the ECO configuration gave
SIGNOFF PASS on the ECO layout with 31 checks passed, the frozen check and
the record among them (19 of 19); rebuilt, levels and faults had nothing
to judge in either. Every own check passed on both layouts.

==========================  ==================  ====================
Own check                   R5                  ECO
==========================  ==================  ====================
Insertion / skew            2.406 / 0.323 ns    2.406 / 0.323 ns
Trunk on its rule           5 of 5              5 of 5
Current density, 1.25x      35% (Metal5)        36% (Metal5)
Four-state reset            14 of 14            14 of 14
Scan shift                  8 chains            8 chains
Floorplan check             16 of 16            16 of 16
==========================  ==================  ====================

``make handoff`` on the same clone then built both sets of views, and the
check passed on each (285 pins; clock-to-output 4.150, 2.520 and 1.610 ns
for R5, and 4.210, 2.560 and 1.630 ns for the ECO layout, at slow, typical
and fast).

An earlier clean-clone run of commit ``6f7201a``, before the ECO's figures
were recorded, took 88 minutes. It rebuilt R5 byte for byte, gave SIGNOFF
PASS for release 1.0 (30 checks, the record among them, 18 of 18 figures),
and built the ECO layout that the later run built too, byte for byte. The
ECO's sign-off passed 30 checks and failed the record, because
``runs/signoff.csv`` then had no row for ``stack_test_eco1``
(``runs/signoff.csv has no row for stack_test_eco1: run once with
--record, and commit it``). The rows were recorded and committed in
``0ce1955``.

The ECO's figures, from ``runs/signoff/stack_test_eco1.txt`` (written by
``make signoff-excerpts``), are given below beside R5's.

==============================  ==============  ==============
Figure                          R5              ECO
==============================  ==============  ==============
Setup, func, slow               +1.045 ns       +1.026 ns
Setup, shift, slow              +2.906 ns       +2.329 ns
Hold, fast, both modes          +0.057 ns       +0.090 ns
Power, March window, fast       89.08 mW        89.38 mW
Drop VDD / VSS, fast            0.277 / 0.285%  0.288 / 0.289%
Cell area                       0.737 mm2       0.747 mm2
Synthesized cells               17,087          17,277
Coverage, lines / branches      98.3 / 96.5%    98.3 / 96.6%
Mutants, all / control          29/30, 19/20    30/30, 19/20
``bench_abort_ready_cycles``    --              20 (at most 32)
Frozen: ports, pins, order,     --              0 changes each
outline, placement, clock tree
DRC, LVS                        0, clean        0, clean
==============================  ==============  ==============

10 Release 1.2
==============

Release 1.2 is commit ``3ba95fb``. The release commands were run on a
clean clone of it, with an empty ``build/`` and an empty ``HOME``:

.. code-block:: text

   git clone <repository> rel && cd rel && make signoff && make handoff

``make signoff`` took 44 minutes (43 min 45 s) and ended with exit 0. It
rebuilt R5 from the RTL, then ran three jobs side by side with 5 threads
each, their logs in ``build/logs``: R5's sign-off, the ECO of release 1.1
with its sign-off, and R6 from the patched copy with its sign-off. The
final DEFs of R5, the ECO layout and R6 are byte for byte those that the
recorded runs signed off. Every configuration gave SIGNOFF PASS with its
record: release 1.0 on R5 with 30 checks (record 18 of 18), release 1.1 on
the ECO layout with 31 (frozen, record 19 of 19), and release 1.2 on R6
with 31 (frozen, goals with ``period_ns`` at most 7.692, record 19 of 19).
Rebuilt, levels and faults had nothing to judge, and frozen nothing on R5.
Every own check passed on all three layouts.

==========================  ==================  ==================  ==================
Own check                   R5                  ECO                 R6
==========================  ==================  ==================  ==================
Insertion / skew            2.406 / 0.323 ns    2.398 / 0.311 ns    2.330 / 0.453 ns
Trunk on its rule           5 of 5              5 of 5              5 of 5
Current density, 1.25x      35% (Metal5)        36% (Metal5)        40% (Metal5)
Four-state reset            14 of 14            14 of 14            14 of 14
Scan shift                  8 chains            8 chains            8 chains
Floorplan check             16 of 16            16 of 16            16 of 16
==========================  ==================  ==================  ==================

The ECO's clock check is now made on the ECO layout's own sign-off
extraction. Release 1.1's record of 2.406 / 0.323 ns was made on R5's.

``make handoff`` on the same clone then built the three sets of views in
43 seconds, and the check passed on each (285 pins; clock-to-output at
slow, typical and fast 4.150, 2.520 and 1.610 ns for R5, 4.210, 2.560 and
1.630 ns for the ECO layout, and 4.040, 2.460 and 1.590 ns for R6 at
``rsp_rdata[46]``). R6's abstract and pin list matched R5's, 297 pins and
taps with none different.

R6's figures, from ``runs/signoff/stack_test_130.txt``, are given below
beside release 1.1's.

==============================  ==============  ==============
Figure                          ECO (115 MHz)   R6 (130 MHz)
==============================  ==============  ==============
Setup, func, slow               +1.026 ns       +0.328 ns
Setup, shift, slow              +2.329 ns       +0.549 ns
Hold, fast, both modes          +0.090 ns       +0.037 ns
Power, March window, fast       89.38 mW        99.98 mW
Drop VDD / VSS, fast            0.288 / 0.289%  0.317 / 0.330%
Cell area                       0.747 mm2       0.750 mm2
Synthesized cells               17,277          17,293
Coverage, lines / branches      98.3 / 96.6%    98.3 / 96.8%
Mutants, all / control          30/30, 19/20    29/30, 19/20
``bench_abort_ready_cycles``    20              20 (at most 32)
Frozen against R5               6 items, 0      ports, pins, order,
                                changes beyond  outline: 0 changes
                                the excepted
DRC, LVS                        0, clean        0, clean
==============================  ==============  ==============

11 Release 1.3
==============

Release 1.3 is commit ``84a4e05``. The release command was run on a clean
clone of it, with an empty ``build/`` and an empty ``HOME``:

.. code-block:: text

   git clone <repository> rel && cd rel && make signoff && make handoff

``make signoff`` took 101 minutes (101 min 19 s) and ended with exit 0. It rebuilt R5
from the RTL, then ran the sign-offs of R5, the ECO of release 1.1 and R6
side by side at five threads each while R7 was laid out from the patched
copy, and then R7's two sign-offs side by side at seven threads each, their
logs in ``build/logs``. A first try with all five sign-offs side by side at
three threads each ran out of the machine's 48 GB: the kernel stopped R7's
sign-off during its drop analysis, so ``make signoff`` now runs in two
waves. The final DEFs of R5, R6 and R7 are byte for byte those that the
recorded runs signed off. Every configuration gave SIGNOFF PASS with its
record: release 1.0 on R5 with 30 checks (record 18 of 18), release 1.1 on
the ECO layout with 31 (record 19 of 19), release 1.2 on R6 with 31 (record
19 of 19), release 1.3 on R7 with 31 (frozen, goals with ``period_ns`` at most 7.692, record 19 of 19), and R7's functional-power
configuration with 30 (goal ``power_mw`` at most 17.80, record 19 of 19). Every own check passed on all four layouts.

==========================  ================  ================  ================  ================
Own check                   R5                ECO               R6                R7
==========================  ================  ================  ================  ================
Insertion / skew            2.406 / 0.323 ns  2.398 / 0.311 ns  2.330 / 0.453 ns  2.466 / 0.525 ns
Trunk on its rule           5 of 5            5 of 5            5 of 5            5 of 5
Current density, 1.25x      35% (Metal5)      36% (Metal5)      40% (Metal5)      40% (Metal5)
Four-state reset            14 of 14          14 of 14          14 of 14          14 of 14
Scan shift                  8 chains          8 chains          8 chains          8 chains
Floorplan check             16 of 16          16 of 16          16 of 16          16 of 16
==========================  ================  ================  ================  ================

``make handoff`` on the same clone then built the four sets of views in
58 seconds, and the check passed on each. R7's clock-to-output at slow,
typical and fast is 3.980, 2.420 and 1.560 ns (``rsp_rdata[55]``), and its
abstract and pin list match R5's, 297 pins and taps with none different.

12 Release 1.4
==============

Release 1.4 is commit ``70898ba``. The release command was run on a clean
clone of it, with an empty ``build/`` and an empty ``HOME``:

.. code-block:: text

   git clone <repository> rel && cd rel && make signoff && make handoff

``make signoff`` took 89 minutes (89 min 9 s) and ended with exit 0. It
rebuilt R5 from the RTL, then ran seven sign-offs from a pool of three at
five threads each, their logs in ``build/logs``: those of
R5, the ECO of release 1.1 and R6 first, while R7 and the metal ECO were
laid out and the patched RTL of release 1.4 synthesized, then R7's two and
release 1.4's two as places freed up. Memory peaked at 38.7 GB of the 48
with three sign-offs and the layouts side by side. The final DEFs of R5,
the ECO of release 1.1, R6, R7 and the metal ECO are byte for byte those
that the recorded runs signed off. Every configuration gave SIGNOFF PASS
with its record: release 1.0 on R5 with 30 checks, release 1.1 on the ECO
layout with 31, release 1.2 on R6 with 31, release 1.3 on R7 with 31 and
R7's functional-power configuration with 30, release 1.4 on the metal ECO
with 31 (frozen against R7 with base layers, clock tree and the TopMetal
layers; goals with ``period_ns`` at most 7.692 and the abort at most 32
cycles) and its functional-power configuration with 30 (goal ``power_mw``
at most 17.80). Every own check passed on all five layouts, and the layer
check on the metal ECO.

==========================  ================  ================  ================  ================  ================
Own check                   R5                ECO               R6                R7                Metal ECO
==========================  ================  ================  ================  ================  ================
Insertion / skew            2.406 / 0.323 ns  2.398 / 0.311 ns  2.330 / 0.453 ns  2.466 / 0.525 ns  2.466 / 0.525 ns
Trunk on its rule           5 of 5            5 of 5            5 of 5            5 of 5            5 of 5
Current density, 1.25x      35% (Metal5)      36% (Metal5)      40% (Metal5)      40% (Metal5)      40% (Metal5)
Four-state reset            14 of 14          14 of 14          14 of 14          14 of 14          14 of 14
Scan shift                  8 chains          8 chains          8 chains          8 chains          8 chains
Floorplan check             16 of 16          16 of 16          16 of 16          16 of 16          16 of 16
Mask layers against R7      --                --                --                --                8 of 34, PASS
==========================  ================  ================  ================  ================  ================

``make handoff`` on the same clone then built the five sets of views in 53
seconds, and the check passed on each. Release 1.4's clock-to-output at
slow is 3.980 ns (``rsp_rdata[55]``), as R7's, and its abstract and pin
list match R5's, 297 pins and taps with none different.

13 Release 1.5
==============

Release 1.5 is commit ``34275c9``. The release command was run on a clean
clone of it, with an empty ``build/`` and an empty ``HOME``:

.. code-block:: text

   git clone <repository> rel && cd rel && make signoff && make handoff

``make signoff`` took 182 minutes (10,932 s) and ended with exit 0. It
rebuilt R5, the ECO of release 1.1, R6, R7, the metal ECO and R8 from the
RTL and ran nine sign-offs from a pool of three at five threads each, their
logs in ``build/logs``. Memory peaked at 36.9 GB of the 48. Every
configuration gave SIGNOFF PASS: release 1.0 on R5 with 29 checks, release
1.1 with 30, release 1.2 on R6 with 30, release 1.3 on R7 with 30 and its
functional-power configuration with 29, release 1.4 with 30 and 29, and
release 1.5 on R8 with 29 (``stack_test_e4``) and 29
(``stack_test_e4_func``). The clone had no specification lock beside it,
so each run's ``lock`` check was not applicable there, one fewer check
than in the recorded runs; the lock is compared in CI. R8's figures equal
its recorded ones (``bench_march_cycles`` 10,260, ``die_area_um2``
3,987,884, ``power_mw`` 47.44 at fast), and every own check passed on all
six layouts: on R8, insertion 2.488 ns and skew 0.556 ns, the trunk on its
rule, current density, four-state reset, scan shift of 8 chains and the
floorplan check, 16 of 16. ``make handoff`` on the same clone built the six
view sets in 155 seconds and the check passed on each; R8's clock-to-output
at fast is 1.590 ns (``scan_out[0]``), each corner written in a session of
its own. A clean-clone CI run (``bash .ci/run``, empty ``HOME``) of the same
commit passed in 19 minutes beside the release run.

14 Release 1.6
==============

Release 1.6 is commit ``9ac3a42``. Its run was made on a clean clone of
``998117b``, with an empty ``build/`` and an empty ``HOME``, which was
brought forward to ``0a2af29`` and ``9ac3a42`` by the fixes that the run
found, as follows.

.. code-block:: text

   git clone <repository> rel && cd rel                 # at 998117b
   make 1k-final
   make final eco1 grade-final r7-final eco2 e4-final   # beside the two below
   make 1k-signoff THREADS=6 SIGNOFF_FLAGS=--record
   make 1k-func-signoff THREADS=5 SIGNOFF_FLAGS=--record
   git pull && make 1k-handoff                          # at 0a2af29
   git pull && make 1k-func-signoff THREADS=10 SIGNOFF_FLAGS=--record   # at 9ac3a42

``make 1k-final`` rebuilt R9 from the RTL in 60 s, and its final DEF is
byte for byte the one of the layout run in ``runs/r9.rst``. The six earlier
layouts were rebuilt in 455 s beside the sign-offs, and each final DEF is
byte for byte the one that release 1.5's commit ``571d3f8`` builds on the
same machine, so the shared scripts' new bank-master variable leaves them
as signed off in section 13. ``stack_test_1k`` gave SIGNOFF PASS with 28
checks in 47 minutes and recorded its figures in ``runs/signoff.csv``. The
lock check was not applicable there, since no specification lock stands
beside the clone, and is compared in CI. The own checks of ``make
1k-signoff`` passed on R9: insertion 2.592 ns and skew 0.513 ns with the
trunk on its rule on 5 of 5 nets, current density 46% of the LEF's limit
at 1.25 times (Metal5, VSS, at the east tap column), four-state reset (14
of 14), scan shift of 8 chains and the floorplan check (16 of 16). Memory
peaked at 28.2 GB.

The first ``stack_test_1k_func`` run failed its ``power``, ``ir`` and
``goals`` checks, because its workload named the run ``test=request``,
which the derivative's bench extends to ``test=request,halves``. The first
``make 1k-handoff`` failed its check on 286 signal ports against the 285 of
the 512-word parts, since ``req_addr[9]`` is new. Both were fixed in
``0a2af29``: the workload now names the request test by its plusargs, as
the earlier releases measure it, and the hand-off check counts 286 pins.
``make 1k-handoff`` then built R9's views and the check passed, with the
latest clock-to-output 5.640, 3.440 and 2.200 ns at slow, typical and
fast, each corner written in a session of its own.

On that workload R9 draws 14.935 mW at typical, 0.4% over the goal of
14.88 mW that plan section 15.6 estimated before layout. The miss is
listed in ``signoff/pending`` (``9ac3a42``) and the goal is kept. The
second ``stack_test_1k_func`` run, on the same clone at ``9ac3a42``, took
51 minutes and gave SIGNOFF OPEN with 27 checks passed and ``goals`` open
on that row alone, recording its figures in ``runs/signoff.csv``:

.. code-block:: text

   OPEN  goals        0 of 1 items passed, 0 s
           fail power_mw: 14.935 (at most 14.88) [open: release 1.6's functional-power goal ...]
   SIGNOFF OPEN stack_test_1k_func (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

A clean-clone CI run (``bash .ci/run``, empty ``HOME``, the specification
lock beside it) of ``248b6c9``, which holds these records, passed in 8
minutes, with the derivative's lock, design and bench among its checks.

The full ``make signoff``, which runs all eleven sign-offs from one clean
clone, was not run for release 1.6. Release 1.5's took 182 minutes for
nine, and each of R9's two takes about 47 minutes, so the eleven need about
four hours at three at a time. Releases 1.0 to 1.5 keep the clean-clone run
of section 13. On this machine release 1.5's ``stack_test_e4`` was also run
again at ``571d3f8`` and gave SIGNOFF PASS with 29 checks in 35 minutes.

The figures of R9, from ``runs/signoff/stack_test_1k.txt`` and
``runs/signoff/stack_test_1k_func.txt``, are given below.

==============================  ==============
Figure                          R9
==============================  ==============
Setup slack, slow, func         +0.361 ns
Setup slack, slow, shift        +1.406 ns
Hold slack, fast                +0.029 ns
``bench_march_cycles``          10,260
``bench_abort_ready_cycles``    20
``die_area_um2``                6,108,640
Utilization                     54.0%
Cells, buffers and ties aside   16,575
March window power, fast        114.07 mW
Static drop, VDD / VSS          0.397% / 0.405%
Streaming power, typical        14.935 mW
==============================  ==============

15 Release 1.7
==============

Release 1.7 is commit ``aa2a482``. Its run was made on a clean clone of it,
with an empty ``build/``, an empty ``HOME`` and the specification lock
beside it:

.. code-block:: text

   git clone <repository> rel && cd rel
   make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=5
   make handoff

``make signoff`` rebuilt R5's layout, for R10's footprint, and R10, R11 and
R12 from the RTL. Each final DEF is byte for byte the one that the working
tree built for the layout runs of ``runs/r10.rst``. The six sign-offs then
ran three at a time, and each recorded its figures in
``runs/signoff.csv``, whose rows of ``stack_test_e4`` and ``stack_test_1k``
are now R11's and R12's. The verdicts are below.

.. code-block:: text

   SIGNOFF PASS stack_test_r10: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS stack_test_e4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS stack_test_1k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS stack_test_r10_func: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS stack_test_e4_func: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``stack_test_r10_func`` draws 16.06 mW on the streaming workload at typical
(goal 17.80 mW) and ``stack_test_e4_func`` 12.59 mW (goal 13.4 mW).
``stack_test_1k_func`` started last and had not ended when release 1.7
was landed, so R12 has no functional-power figure, and its row in
``runs/signoff.csv`` and the pending row are still R9's.

The own checks of each layout passed, but R12's clock check, whose trunk
rule finds three of five trunk nets with pieces off the rule
(``signoff/pending``, ``clock-tree-trunk-r12``), so ``make signoff`` ends
with R12's two jobs reported as failed. The figures are:

==================================  ==============  ==============  ==============
Own check                           R10             R11             R12
==================================  ==============  ==============  ==============
Insertion / skew, slow              2.372 / 0.467   2.358 / 0.360   2.144 / 0.490
Trunk nets on the rule              5 of 5          5 of 5          2 of 5
Current density, 1.25 times         40%, Metal5     27%, Metal1     46%, Metal5
Four-state reset                    14 of 14        14 of 14        14 of 14
Scan shift                          8 chains        8 chains        8 chains
Floorplan check                     16 of 16        16 of 16        16 of 16
==================================  ==============  ==============  ==============

Release 1.7's frozen check holds R10's ports, pins, pin order and outline
to R5's DEF. ``make handoff`` on the same clone built the three parts'
views in 86 s and its check passed on each, R10's footprint against R5's
views with 297 pins and taps and none differing. The latest
clock-to-output at slow, typical and fast is 3.800, 2.310 and 1.510 ns on
R10, 3.940, 2.360 and 1.510 ns on R11 and 4.530, 2.790 and 1.810 ns on R12.
A clean-clone CI run (``bash .ci/run``, empty ``HOME``, the lock beside it)
of ``c2dd25b`` passed in 18 minutes, beside the sign-offs.

16 Release 1.7, R10 and R12 laid out again
==========================================

R10 and R12 were laid out again at commit ``3ab0759`` (``runs/r10.rst``
section 7). The run was made on a clean clone of it, with an empty
``build/`` and the specification lock beside it:

.. code-block:: text

   git clone <repository> rel && cd rel
   make signoff-layouts
   # side by side, each with THREADS=4 SIGNOFF_FLAGS=--record:
   make r10-signoff;  make r10-func-signoff;  make 1k-signoff;  make 1k-func-signoff
   make 1k-signoff THREADS=6 SIGNOFF_FLAGS=--record
   make handoff;  make 1k-handoff

``make signoff-layouts`` rebuilt R5's layout, for R10's footprint, and R10,
R11 and R12 from the RTL, each final DEF byte for byte the working tree's;
R11's is also byte for byte that of ``aa2a482``, so its sign-offs of
section 15 stand and were not run again. The four sign-offs ran side by
side. The first ``stack_test_1k`` run was killed by the machine's
out-of-memory handler after 2,078 s, with every check up to ``lvs``
passed, when all four runs reached the DRC deck at once; it was run again,
alone at the end at six threads, and that run is the one recorded. Each
run recorded its figures in ``runs/signoff.csv``. The verdicts:

.. code-block:: text

   SIGNOFF PASS stack_test_r10: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS stack_test_r10_func: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS stack_test_1k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS stack_test_1k_func: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``stack_test_r10`` draws 98.92 mW over the March window at fast, against
R6's 100.0 mW; ``stack_test_r10_func`` 14.86 mW on the streaming workload
at typical (goal 17.80 mW) and ``stack_test_1k_func`` 14.04 mW (goal 14.88
mW). The own checks of both layouts passed:

==================================  ==============  ==============
Own check                           R10             R12
==================================  ==============  ==============
Insertion / skew, slow              2.518 / 0.427   2.525 / 0.442
Trunk nets on the rule              5 of 5          5 of 5
Current density, 1.25 times         40%, Metal5     46%, Metal5
Four-state reset                    14 of 14        14 of 14
Scan shift                          8 chains        8 chains
Floorplan check                     16 of 16        16 of 16
==================================  ==============  ==============

R10's frozen check holds its ports, pins, pin order and outline to R5's
DEF. ``make handoff`` on the same clone built R10's views and passed its
check, then stopped at ``stack_test_e4``, which has no sign-off run on
that clone; ``make 1k-handoff`` built R12's and passed its check, R10's footprint against R5's views with
297 pins and taps and none differing. The latest clock-to-output at slow,
typical and fast is 3.960, 2.430 and 1.580 ns on R10 and 4.630, 2.800 and 1.820 ns on R12.
A clean-clone CI run (``bash .ci/run``, empty ``HOME``, the lock beside it)
of ``3ab0759`` passed in 59 minutes, beside the sign-offs.

17 Release 1.7, R10's hold cells
================================

R10's timing ECO takes out the hold cells before the macros' inputs that
its routed layout does not need at commit ``579cf5e`` (``runs/r10.rst``
section 8). The run was made on a clean clone of it, with an empty
``build/`` and the specification lock beside it:

.. code-block:: text

   git clone <repository> rel && cd rel
   make final;  make r10-final
   # side by side, each with THREADS=7 SIGNOFF_FLAGS=--record:
   make r10-signoff;  make r10-func-signoff
   make r10-handoff;  make r10-hold-cells;  make r10-clock-phase;  make r10-read-path;  make r10-picture

The clone rebuilt R5's layout, for R10's footprint, and R10 from the RTL,
each final DEF and R10's ECO DEF byte for byte the working tree's. R11's
and R12's sign-offs of sections 15 and 16 stand: R11 has no timing ECO,
and R12's ECO DEF, built in the working tree with the changed
``flow/eco.tcl``, is byte for byte that of ``65132a3``. Both runs recorded
their figures in ``runs/signoff.csv``. The verdicts:

.. code-block:: text

   SIGNOFF PASS stack_test_r10: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS stack_test_r10_func: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``stack_test_r10`` draws 98.91 mW over the March window at fast, against
R6's 100.0 mW, with setup +0.214 ns at slow and hold +0.072 ns at fast;
``stack_test_r10_func`` draws 14.86 mW on the streaming workload at
typical (goal 17.80 mW). The own checks passed:

==================================  ==============
Own check                           R10
==================================  ==============
Insertion / skew, slow              2.518 / 0.427
Trunk nets on the rule              5 of 5
Current density, 1.25 times         40%, Metal5
Four-state reset                    14 of 14
Scan shift                          8 chains
Floorplan check                     16 of 16, 53.8%
Hold cells (``r10-hold-cells``)     3,078
==================================  ==============

``make r10-handoff`` built R10's views and passed its check, R10's
footprint against R5's views with 297 pins and taps and none differing;
the latest clock-to-output at slow, typical and fast is 3.960, 2.430 and
1.590 ns.

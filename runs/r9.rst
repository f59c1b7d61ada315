.. ==========================================================================
.. r9.rst    Layout R9, release 1.6
.. ==========================================================================

=============================================
Release 1.6: layout R9
=============================================

1 Release
=========

Release 1.6 is the derivative ``stack_test_1k``: release 1.4's eight
engines and four logs with every line-buffer bank a 1,024x64 SRAM
(``RM_IHPSG13_1P_1024x64_c2_bm_bist``, 784.48 x 336.46 um) in place of the
512x64, laid out anew as R9 in its own outline at 115 MHz. The sources are
release 1.4's patched sources with ``1k/derivative.patch`` after them, in
which the bank depth is the parameter ``WORDS``, and the bench has
``1k/bench.patch`` on top. Synthesis gives 17,468 cells, 7,993 of them
registers, and 152 clock gates (release 1.4: 17,321 and 7,912). The layout
is built by the same scripts in ``build/stack_test_1k`` with the
derivative's settings (``flow/1k_115.mk``) and its macro placement
(``flow/1k_macros.tcl``). The plan is section 15 of the design
specification.

The shared scripts found the banks by the 512-word master's name. They now
take it from ``SRAM_BANK``, which ``flow/config.mk`` sets to the 512-word
master and ``flow/1k_115.mk`` replaces. With the default, R5's netlist,
floorplan, placement and clock tree were rebuilt and came out byte for byte
as before. The floorplan check takes the bank master from
``CHECK_BANK_MASTER``, and the read-path script finds the macro under
either instance path.

2 Runs
======

Every run was judged at global routing, on the router's final congestion
report and the worst paths, and routed only with no overflow. Trials 1 to
6 ran before the derivative's sources were ready, on release 1.4's netlist
with the 1,024-word master named in place of the 512-word one, to try the
floorplan script and the hub's shape. Runs 1 to 3 use the derivative's
first synthesis.

.. list-table:: R9 runs
   :header-rows: 1
   :widths: 8 34 30 28

   * - Run
     - Change
     - Global route
     - Outcome
   * - trial 1
     - R5's arrangement in a provisional outline of 2989.92 x 1999.62 um:
       logs against a 150 um slot, corridor 326 um, log channels 140 um,
       gap 160 um
     - 0 tracks over; setup +0.41 ns
     - the hub's logic crowds the slot's side of the middle band, the
       corridor stays empty
   * - trial 2
     - logs 80 um from the west edge, a strip of hub logic between them
       and the slot
     - 1 track over (Metal5) at the mouth of log channel B
     - the strip fills along the logs' east ends and meets the log
       writers' wires there
   * - trial 3
     - log channels 190 um
     - 2 tracks over (Metal3) beside log 1
     - strip dropped
   * - trial 4
     - logs against the slot again, log channels 190 um
     - 1 track over (Metal4) in the slot at log 1's corner
     -
   * - trial 5
     - slot 200 um
     - 1 track over (Metal4) at log 1's west end
     -
   * - trial 6
     - upright macro edges at the slot and gap on the router's 7.2 um grid
     - 1 track over at the east column's edge
     - kept: every single-track spot had stood at a macro edge inside a
       gcell
   * - 1
     - the derivative's netlist, provisional outline
     - 0 tracks over
     - first placement 0.682 mm2 of cells, which set the outline
       (plan section 15.7)
   * - 2
     - outline 3020.64 x 2022.30 um (6251 sites by 529 rows)
     - 95 tracks over (Metal3, Metal5), all in the west column's trunk
       channel
     - 51 NAND4 gates of the bank mux's last stage legalized into the
       trunk channel
   * - 3 (R9)
     - trunk channels closed to cells but for a 40 um window at the
       trunk's repeater, gap open over 300 um at mid-height
     - 0 tracks over, 0.1% of the die above 100% by the router's
       estimate; setup +0.37 ns
     - routed with 0 violations; quick sign-off setup +0.361 ns, hold
       +0.029 ns

Run 2 overflowed where trial 1 and run 1 had not. The bank mux's last
stage takes read data from all four engine channels, so global placement
put its gates over the west column's middle banks (6 of them in the
trunk channel after global placement), and the legalizer moved 51 NAND4
gates and 54 buffers into the trunk channel's rows below them. Their wires
then ran along the 56 um channel: the router's congestion report for run 2
lists, at (1936.8, 1000.8) um, ``capacity:23 usage:26`` on an edge shared
by the trunk net ``clk_trunk_3`` and buffered read-data nets. In run 3 the
trunk channels are hard-blocked for cells except a 40 um window at the
repeater ``clk_trunk_buf_3``, and the gap between the columns is open to
cells at mid-height, where upright wires from all four channels meet. The
last stage then stands half in the window (27 NAND4 gates) and half in the
gap (26), and global routing ends with no overflow.

The table compares runs 2 and 3, both in R9's outline.

==================================  ==============  ==============
Figure                              Run 2           Run 3 (R9)
==================================  ==============  ==============
Global route, tracks over           95 on 92 edges  0
Tightest area (router's estimate)   110%            108%
Wire length                         5,342,513 um    5,109,372 um
Setup at global route (flow)        +0.23 ns        +0.37 ns
NAND4 gates in the trunk channel    51              27 (window)
==================================  ==============  ==============

3 Sign-off
==========

``make 1k-signoff THREADS=6`` ran sign-off without ``--record`` and then
the own checks. Every check of ``signoff/stack_test_1k.toml`` passed, 29
in all, among them the goals (``die_area_um2`` 6,108,640 of 6,110,000,
``bench_march_cycles`` 10,260 of 10,400, ``bench_abort_ready_cycles`` 20 of
32), ``equiv``, ``gatesim``, ``drc`` (862 rules, 0 markers) and ``lvs``.
The verdict was ``SIGNOFF FAIL`` on ``record`` alone, since
``runs/signoff.csv`` has no row for ``stack_test_1k`` until a run with
``--record``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2377 s
   PASS  goals        3 of 3 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL stack_test_1k (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Of the own checks, the clock tree, four-state, scan-shift and floorplan
checks passed. The current density check stopped on a via that it could not
match to the solver's currents (section 5), and passed once that was
mended, run alone on the same sign-off's drop analysis. The figures are
given below.

=====================================  ==============================
Figure                                 R9
=====================================  ==============================
Setup, ``func``, slow                  +0.361 ns
Setup, ``shift``, slow                 +1.406 ns
Hold, both modes, fast                 +0.029 ns
Insertion / skew, slow                 2.592 / 0.513 ns
Trunk on its rule                      5 of 5
Static drop at the March window        0.397% VDD, 0.405% VSS
Current density, 1.25 times            46% (Metal5)
March window power, fast               114.07 mW (SRAMs 95.10 mW)
Utilization, outline                   54.0%, 1.49 to 1
Hold cells                             3,923
Floorplan check                        16 of 16
Scan shift, four-state                 8 chains, 14 of 14
=====================================  ==============================

The hold cells stand mostly before the macros' data inputs: 2,328 before
the banks' ``A_DIN`` and ``A_BIST_DIN``, 432 before the logs' ``A_DIN``
and 713 on register paths (``runs/r9/hold_cells.txt``).

4 Worst paths
=============

The worst path of each mode and check is listed below, from the sign-off's
slack check.

==============  =======  =========  ====================================================
Check           Mode     Slack      Path
==============  =======  =========  ====================================================
setup, slow     func     +0.361 ns  bank 0's ``A_DOUT[7]`` to
                                    ``g_bank[0].u_bank_port.capture_data[7]``
hold, fast      func     +0.029 ns  ``g_log[3].u_log_writer.hold_word[17]`` to log 3's
                                    ``A_DIN[17]``
setup, slow     shift    +1.406 ns  ``rst_n`` to ``u_bist_control.tap_waiting[2]``
hold, fast      shift    +0.029 ns  as in ``func``
==============  =======  =========  ====================================================

The bank read is the worst setup path, as planned. On bank 0 it adds up as
follows at slow, with sign-off's derates (``make 1k-read-path`` and the
path report on sign-off's extraction).

=================================  ==========
Part                               ns
=================================  ==========
Period less setup uncertainty      +8.434
SRAM clock to ``A_DOUT``           -7.700
Buffer and wire to the capture     -0.210
Capture setup                      -0.350
Reconvergence credit               +0.170
Capture clock less SRAM clock      +0.005
Slack                              +0.361
=================================  ==========

Bank 0's SRAM clock leaf found no ancestor net between the target and the
skew floor, so its pins gained no lead. The read keeps at least +0.361 ns
on every bank and the bank mux at least +1.484 ns, as given below
(``runs/r9/read_path.txt``).

======  ==========  ==========
Bank    Read        Bank mux
======  ==========  ==========
0       +0.361      +1.633
1       +0.378      +1.484
2       +0.501      +1.774
3       +0.399      +1.922
4       +0.631      +1.507
5       +0.655      +1.891
6       +0.500      +2.643
7       +0.677      +1.488
======  ==========  ==========

The worst hold path is a log writer's data into its log macro. The flow
repairs hold into the macros to 0.10 ns on its own estimate (0.05 ns of
margin and 0.05 ns more at SRAM inputs), and this pin ends at +0.029 ns on
sign-off's extraction at fast.

5 What failed on the way
========================

- Trials 2 to 6: each change of the hub moved a single-track overflow from
  one macro corner to another. The hot spots lay at macro edges and at the
  mouths of the log channels, never in a passage short of tracks.
- Run 2: the bank mux's last stage in the trunk channel (section 2).
- The read-path script named the bank macro by the 512-word path
  ``u_ram.u_macro``; in the derivative it is ``u_ram.g_macro.u_macro``.
- The picture target read the 512-word LEF, since it runs outside the
  derivative's settings; it now names the 1,024-word master itself.
- The current density check stopped with ``TopVia1 current between
  (1332.22, 1101.87) and (1338.48, 1096.98) meets no via of the layout``.
  Over bank 1 the drop solver joined a TopVia1 array to the Metal5 node
  where the macro's Metal4 stripe meets the strap, 2.06 um from the
  array's outer cuts, just past the check's reach of 2.0 um. The check now
  looks for such a via within 5.6 um, half the macro's stripe pitch, when
  none lies within 2.0 um, so its results on earlier layouts are unchanged.
- Not checked: trials 1 to 6 ran on release 1.4's netlist, not on the
  derivative's. The functional-power configuration
  (``signoff/stack_test_1k_func.toml``) was not run.

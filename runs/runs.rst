.. ==========================================================================
.. runs.rst    Table of layout runs of stack_test
.. ==========================================================================

=====================
Runs of stack_test
=====================

Each run that reached a stage is listed below, with the slow-corner setup
figures in ``func``, the worst hold, the global-route overflow, the router's
DRC count and the standard-cell area. A dash marks a figure that the stage
does not give.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
   * - synthesis
     - netlist
     - +0.31
     - 0
     - -2.15
     - --
     - --
     - 0.476
   * - placement, plan gaps
     - global place
     - --
     - --
     - --
     - 9,292
     - --
     - --
   * - placement, wider gaps
     - global place
     - --
     - --
     - --
     - 1,411
     - --
     - --
   * - placement, slot from corridor
     - detailed place
     - 0.00
     - 0.00
     - -1.9
     - 11
     - --
     - 0.652
   * - R1, skew bound 0.4 ns
     - final
     - +0.839
     - 0
     - +0.032
     - 87
     - 0
     - 0.718
   * - R2, skew bound 0.25 ns
     - final
     - +1.140
     - 0
     - +0.012
     - 0
     - 0
     - 0.730
   * - R2 with hold ECO
     - ECO
     - +1.126
     - 0
     - +0.066
     - --
     - 0
     - 0.737
   * - R3, straps 30 um, TAP capture change
     - final
     - --
     - --
     - -0.016
     - 0
     - --
     - --
   * - R4, skew bound 0.2 ns, margins
     - final
     - +1.058
     - 0
     - +0.061
     - 0
     - 0
     - see runs/signoff.rst
   * - F1 to F6, narrower outline
     - global route
     - --
     - --
     - --
     - 61 to 147,970
     - --
     - --
   * - G1 to G3, final outline
     - global route
     - --
     - --
     - --
     - 239, 10, 3
     - --
     - --
   * - G4, engine and log writer regions
     - final
     - +0.992
     - 0
     - +0.066
     - 2
     - 0
     - 0.750
   * - G6, hold margin at SRAM inputs only
     - final
     - +1.004
     - 0
     - +0.011
     - 0
     - 0
     - 0.736
   * - R5 (G7), and at port registers
     - final
     - +1.045
     - 0
     - +0.057
     - 2
     - 0
     - 0.737

   * - ECO 1, first round (release 1.1)
     - ECO
     - -0.16
     - -0.16
     - -0.02
     - --
     - 0
     - --
   * - ECO 1, closing round (release 1.1)
     - ECO
     - +1.026
     - 0
     - +0.090
     - --
     - 0
     - 0.747

   * - R6-1, the grade's period only (release 1.2)
     - timing
     - +0.005
     - --
     - +0.078
     - --
     - --
     - --
   * - R6-2, SRAM clock offset
     - timing
     - -0.329
     - --
     - +0.068
     - --
     - --
     - --
   * - R6-3, 1.0 ns transitions, 0.2 ns setup margin
     - timing
     - +0.349
     - 0
     - +0.086
     - 0
     - --
     - --
   * - R6, reset bypass cell, offset script's selection
     - final
     - +0.328
     - 0
     - +0.037
     - 0
     - 0
     - 0.750
   * - R7-1, engine gate ahead of the engine's gates (release 1.3)
     - global route
     - --
     - --
     - --
     - 830
     - --
     - --
   * - R7-2, engine gate beside the others
     - final
     - --
     - --
     - --
     - 0
     - 0
     - --
   * - R7-3, hold margin at SRAM inputs 0.05 ns
     - final
     - +0.162
     - 0
     - +0.042
     - 1
     - 0
     - 0.750
   * - R7-6, spare tie nets dont_touch
     - final
     - --
     - --
     - --
     - 0
     - 0
     - --
   * - R7, SRAM pins at most 0.40 ns ahead
     - final
     - +0.199
     - 0
     - +0.083
     - 0
     - 0
     - 0.753
   * - metal ECO M1, global layer range
     - detailed route
     - --
     - --
     - --
     - --
     - 65,704
     - 0.753
   * - metal ECO M5, changed nets on Metal2 and Metal3
     - final
     - +0.199
     - 0
     - +0.083
     - 0
     - 0
     - 0.753
   * - R8-2, outline 5034 by 426 rows, gap 80 um (release 1.5)
     - global route
     - --
     - --
     - --
     - 5,023
     - --
     - --
   * - R8-4, gap 160 um, east corridor 40 um
     - final
     - +0.023
     - 0
     - +0.056
     - 39
     - 0
     - 0.544
   * - R8, 427 rows, hub slot 40 um, hub clock fed later
     - final
     - +0.099
     - 0
     - +0.075
     - 2
     - 0
     - 0.550

The F and G runs are described in ``placement.rst`` section 3, the ECO
of release 1.1 in ``eco1.rst``, the R6 runs of release 1.2 in ``r6.rst``,
the R7 runs of release 1.3 in ``r7.rst``, the metal ECO runs of release
1.4 in ``eco2.rst`` and the R8 runs of release 1.5 in ``r8.rst``. Their
slack figures are sign-off's, from runs of the slack check alone.

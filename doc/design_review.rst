.. ==========================================================================
.. design_review.rst    Review findings of the plan and what covers them
.. ==========================================================================

==============================
Stack test controller: review
==============================

1 Findings
==========

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each row gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers
it. Bench runs are named by their ``+test`` argument.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With the multiplexer ahead of the shift cell, a register behind a
       closed SIB shifts the live chain and loads it at Update-DR, which can
       start a BIST that takes the banks.
     - high
     - Each SIB passes its select (own select and update cell) to its
       segment, which captures, shifts and updates only while selected.
     - bench run ``dau``: one engine SIB opened and written, the other
       registers and the log-read register unchanged, no other engine
       started
   * - DR-2
     - A toggle handshake restarts an engine after a core reset alone, and
       a TAP reset makes an unread log word look valid.
     - high
     - Four-phase handshakes. Either domain's reset clears both ends, and an
       end executes only a rising request seen after the request was low.
     - bench runs ``reset_core`` and ``reset_tap``: each reset in mid-BIST,
       mid-command and mid-log-read, then an access in the first cycle
       after it
   * - DR-3
     - An AXI log read waiting on the core is lost in a core reset, or a
       late word from before an AXI reset answers the next read.
     - high
     - The slave completes every accepted transfer from its own domain,
       with SLVERR if the core is or goes into reset. Log reads are tagged
       and four-phase.
     - bench runs ``reset_core`` and ``reset_axi``: both resets during a
       pending log read, with a read in the first cycle after each
   * - DR-4
     - With the logs in the bank columns, channel A holds four engines and
       four bank ports at 60 to 73% density while the hub stays near 10%.
     - high
     - The logs move into the hub, and channels A and B grow to about
       420 um at the plan's outline.
     - first placement: density map and global-route overflow of channels
       A and B (runs/)
   * - DR-5
     - Fail records from channel A cross 310 um of macro to a log writer
       with only Metal5 free, through a 20 um gap.
     - medium
     - With the logs in the hub, records run west along the channels. The
       column gap is at least 40 um.
     - first placement: global-route congestion map (runs/)
   * - DR-6
     - A core register driving an AXI output has 8.695 ns against an
       8.7 ns budget, about -1.2 ns after delays.
     - medium
     - Every AXI port starts or ends at an AXI register, and core state
       reaches those registers register to register.
     - placed timing: AXI port slack and core-to-AXI paths
   * - DR-7
     - The falling-edge TDO flops fit no scan chain when edges may not mix,
       so the design is not full scan.
     - medium
     - The falling-edge flops head the TCK chain, so each flop keeps its own
       shift cycle.
     - the shift simulation through every chain, loading and unloading both
       flops
   * - DR-8
     - At four engines a pass takes about 10,260 cycles against a locked
       5,200.
     - medium
     - The locked limit follows the engine count that first synthesis sets
       (8, so 5,200).
     - bench run ``workload``: ``FIGURE march_cycles``
   * - DR-9
     - The block spends the whole 2% IR-drop limit while the chip's straps
       carry the same current.
     - medium
     - Not adopted. The 2% is the block's own requirement at its six taps,
       and the block has one level. From the finding's 44 mA a rail the
       middle tap column needs 27 um of TopMetal1. Its straps are 30 um, the
       widest that the kit allows without slits.
     - sign-off's IR drop and the current-density script on the routed
       grid

2 Second review
===============

A second reading of the plan raised the cases below. Each was checked on
the design as it stands.

.. list-table:: Second review cases
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - The ``up_*`` outputs change after the rising TCK edge, and a die
       above whose TCK arrives 2 ns late samples the next value, losing a
       bit. No constraint held the other die's clock arrival.
     - high
     - The die above's TCK is taken to arrive at most 2 ns late. The
       ``up_*`` outputs carry a minimum output delay of -2.5 ns, which hold
       repair meets at the fast corner with delay cells.
     - sign-off timing: output hold of ``up_*`` in both modes at fast
   * - SR-2
     - A release synchronizer on ``trst_n`` hides the first two TMS values,
       so the TAP misses Shift-IR after a reset and falls out of step with
       the tester.
     - high
     - The TAP state machine and instruction register take ``trst_n``
       directly, so the TAP follows TMS from the first edge after release.
     - bench run ``reset_tap``: TMS high through the release, then Shift-IR
       at once
   * - SR-3
     - A core reset while TCK is stopped after a TAP start leaves the TCK
       request high, and the core takes it as new after the reset.
     - high
     - The core reset clears the TCK end asynchronously, even with TCK
       stopped, and the core end executes only a rising request seen after
       it has seen the request low.
     - bench run ``reset_core``: TCK stopped after the start's Update-DR,
       core reset, no second run
   * - SR-4
     - An asynchronous core reset clears core registers at a random time,
       so running AXI registers can capture a half-cleared answer.
     - medium
     - Core and AXI resets are synchronized in assertion and release, so
       every register clears on a clock edge and the crossing stays timed.
     - sign-off crossings and timing; bench runs ``reset_core`` and
       ``reset_axi``

3 Floorplan review
==================

The floorplan that meets the outline goal keeps the plan's arrangement of
hub, columns, channels and log pairs, and changes the widths of the
passages, the heights of the log pairs and the placement of the engines
and log writers. Its section of the plan was read once more against the
requirements alone, working cases through it. The findings and what was
done are below.

.. list-table:: Floorplan review findings
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FR-1
     - The section said that the middle band's wires run straight east to
       the engines, but the band overlaps only part of each channel, so
       the wires of four engines and the fail records of four others turn
       in the slot. The read path from bank 7 to the bank mux is about
       2.7 mm.
     - medium
     - The section gives the heights of every row and band, which log
       serves which engines, and which wires turn. The read path has a
       full core cycle between E3 and E4.
     - plan section 6.2; sign-off slack at slow (worst path +1.045 ns,
       not on the bank mux)
   * - FR-2
     - The widths add up to within 0.08 um of the core width, leaving no
       room for the east column's halo, and the section did not say how
       the widths are measured.
     - medium
     - The east column stands at the core's east edge, where no cell can
       be placed beyond it, so its halo is not needed there. Widths are
       between macro edges, with the halos inside.
     - plan section 6.2; sign-off placement and macros
   * - FR-3
     - The vertical capacity of the corridor, the slot and the gap was not
       derived in the plan.
     - medium
     - ``flow/demand.tcl`` now counts the corridor too, and the plan gives
       the largest upright demand in a band of each against its tracks.
     - plan section 6.2; global routing of R5 (2 edges over by one track,
       routed clean)
   * - FR-4
     - The section did not say where the hub takes its clock, and the
       soft blockages seemed to keep the branch buffers out of the gap.
     - medium
     - The hub branch leaves the trunk after its first repeater (section
       7). Soft blockages bind global placement only, and the clock
       buffers are placed after it.
     - project clock check (insertion and skew over all sinks)
   * - FR-5
     - The pin section gave only sides, with no order, span, layer or
       pitch, and no supply taps.
     - medium
     - Plan section 6.3 gives layer, span, pitch and order for each side,
       and section 8.2 the taps. The integration notes give every pin.
     - hand-off pin list and ``make handoff-check``
   * - FR-6
     - The utilization of the built outline did not follow from the cell
       area given, and the die area was rounded.
     - low
     - The table names the cell area that each row counts (0.748 mm2 at
       the freeze, 0.736 mm2 as built) and the exact outline.
     - floorplan check on the final DEF

4 Abort review (release 1.1)
============================

The abort of release 1.1 changes the BIST control architecture, so its
specification (interface sections 4.2 and 6.6) was read against the
requirements alone before the RTL was written, working cases through it
cycle by cycle. The findings and what was done are below. Bench runs of
release 1.1 are named by their ``+test`` argument. The four new ones run in
turn as one entry of the bench list
(``+test=control_timing,abort,abort_meet,abort_reset``), and each also
runs alone.

.. list-table:: Abort review findings
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - AR-1
     - A TAP start still waiting while the banks switch is neither busy
       nor idle, and two rows of the abort table gave opposite outcomes
       for it (no effect, or start and stop).
     - medium
     - One rule. The abort names every engine whose start is waiting, the
       start is issued, and the engine takes the abort once busy. The row
       for no effect now needs no engine busy and no start waiting.
     - bench run ``abort_meet``: TAP start, then the abort at offsets
       across the switch, with status, log counts, response edge and
       ``req_ready`` checked
   * - AR-2
     - The same-cycle row let the abort's response wait for an engine
       that never becomes busy (a TAP start with no background), and gave
       response edges that contradicted the table in section 4.2.
     - medium
     - A start with no background is never taken, so it never waits. The
       response waits only for engines that the abort names, and section
       4.2 gives edge 5, or up to 10 with a waiting start.
     - bench run ``abort_meet``: TAP starts with and without a background
       across the handshake, every response edge checked
   * - AR-3
     - The orders against a TAP start and against the AXI reset were set
       by internal cycles, with no window at the pins.
     - medium
     - A TAP start meets the abort within 50 ns of the handshake edge,
       and outside that window the order is fixed. An AXI reset seen at
       the edge before the handshake drops the abort, and any later one
       leaves it executed in full.
     - bench runs ``abort_meet`` (Update-DR swept across the window) and
       ``abort_reset`` (``s_axi_aresetn`` on both sides of the edge)
   * - AR-4
     - A restart during the drain, or of one engine of a pair, left the
       log counting on from the aborted run, and it was undecided whether
       two engines of a pair starting together clear their log.
     - high
     - Section 6.3 clears the log when both engines of a pair start in
       the same cycle and states the equality only for runs whose start
       cleared the log. Firmware restarts only after the abort is
       complete, and a start of a stopping engine is ignored.
     - bench run ``abort``: restart during the drain and after completion,
       log counts and sequence numbers read back
   * - AR-5
     - Firmware had no condition for the abort being complete, and after
       an AXI reset during the abort nothing bounded ``req_ready``.
     - medium
     - The abort is complete when ``STATUS`` shows ``busy`` and
       ``bist_mode`` low, and ``req_ready`` is then high. A second bound
       of 52 core cycles counts from the write handshake.
     - bench runs ``abort`` (``STATUS`` polled to completion) and
       ``abort_reset`` (AXI reset during the abort)
   * - AR-6
     - The bound table did not add up to 32 and left out the record half
       written in the log writer.
     - low
     - The table counts the record in the writer and ten more, and adds
       up to 32 from the abort. The response comes six cycles after it.
     - bench run ``abort``: faults in both banks of a pair, FIFOs full,
       window and TAP reads during the drain; figure
       ``abort_ready_cycles``
   * - AR-7
     - ``aborted`` in ``STATUS`` is an OR that stays high, so it cannot
       show which engines the last abort stopped.
     - low
     - No change. ``STATUS`` has seven free bits for eight engines, and
       ``ENGINE_STATUS_k`` gives each engine's ``aborted``. The text says
       so.
     - bench run ``abort``: every ``ENGINE_STATUS_k`` read after the abort
   * - AR-8
     - The text said that the TAP engine register shows a stopped engine
       with ``busy`` low, while ``busy`` stays high during the drain.
     - low
     - The text gives ``busy`` high until the last record has left, and
       says that the TAP register cannot show ``aborted``.
     - bench run ``abort_meet``: TAP status requests during and after the
       drain
   * - AR-9
     - An engine that had issued its last operation and was only emptying
       its FIFO was reported aborted, although its test was complete.
     - low
     - Such an engine ignores the abort and raises ``done``.
     - bench run ``abort``: abort just after the last operation of a run
   * - AR-10
     - Firmware could not tell release 1.1 from 1.0, where an abort is an
       ordinary write and the run goes on.
     - low
     - ``ID`` reads 0x5354_0118, with the release in bits 15:8.
     - bench runs ``control_timing`` and ``request``: ``ID`` read back

5 Grade review (release 1.2)
============================

The 130 MHz grade changes the clocking plan, so the requirements and plan
section 11 were read once more before layout R6 was signed off, against the
budgets of R5 retimed at 7.692 ns and a first R6 layout. The findings and
what was done are below. "Measured" figures come from ``make budget``,
``make offsets`` and ``make hold-cells`` on R6's sign-off run, and from the
project's clock-tree check.

.. list-table:: Grade review findings
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - Finding
     - Severity
     - Fix or answer
     - Run
   * - GR-1
     - The SRAM clock script moved each leaf to the last ancestor above
       its floor rather than the closest to the target, so the first R6
       layout reached 0.533 ns of skew over registers and SRAM pins,
       0.067 ns under the 0.6 ns limit. Sign-off's own skew figure counts
       registers only.
     - high
     - The script keeps the ancestor closest to the target, and the floor
       is 0.45 ns under the latest register, since sign-off's extraction
       read the skew 0.04 ns wider than the flow's estimate. R6 measures
       0.453 ns at slow, 0.272 ns at typical and 0.199 ns at fast, with
       insertion at most 2.330 ns.
     - clock-tree check on R6 at slow; ``make offsets`` at all three
       corners
   * - GR-2
     - The plan credited the offset with about 0.3 ns on the SRAM read.
       The tree already leads the SRAM pins by about 0.2 ns, because the
       capture registers sit behind a clock gate, and most of the first
       R6's gain came from repair of the read wire and the capture
       register's setup.
     - high
     - Section 11.2 now gives R6's read budget term by term. The lead on
       the capture registers is 0.20 to 0.36 ns at slow on R6, against
       0.14 to 0.24 ns on R5. On the worst bank (bank 2, whose leaf had
       no ancestor above the floor) the read keeps +0.328 ns against
       R5's +0.042 ns at the same period. The stronger read driver gives
       0.19 ns of that, the capture register's setup 0.09 ns and the
       clock terms 0.05 ns, less 0.04 ns of slower clock-to-output.
     - ``make budget`` and a path report of the worst read on R6
   * - GR-3
     - The read budget depends on the SRAM clock's slew and the read
       load, and the plan bounded neither. At the top of the macro's
       clock-to-output table the R5 budget would fail.
     - medium
     - Section 11.2 states the limits that the budget assumes: SRAM
       clock slew at most 0.15 ns at slow and the read data buffered
       next to the macro. R6 measures 0.052 to 0.110 ns of SRAM clock
       slew at slow, and sign-off's electrical check passes on every
       ``A_DOUT`` net.
     - ``make offsets`` (clock slew); sign-off ``electrical``
   * - GR-4
     - Hold is judged at fast, where the lead is smaller than at slow,
       and the count of hold cells rose instead of falling.
     - medium
     - Section 11.3 gives the lead at every corner (0.07 to 0.15 ns at
       fast) and the hold-cell counts. R6 carries 3,850 hold cells
       (3,231 of them before SRAM input pins), R5 3,353 (3,016). The macro's
       hold time grows as the data edge sharpens, and the 1.0 ns
       transition limit sharpened it. Hold at the SRAM inputs is
       +0.384, +0.228 and +0.131 ns at slow, typical and fast.
     - ``make hold-cells`` on R5 and R6; ``make budget``
   * - GR-5
     - The phase error that the chip may allow between ``clk`` and
       ``s_axi_aclk`` at the pins was not stated.
     - medium
     - The integration notes give the window from R6's crossing slacks:
       ``s_axi_aclk`` at most 0.09 ns ahead of ``clk`` and 0.22 ns
       behind it at fast, bounded by hold (AXI to core +0.099 ns, core
       to AXI +0.230 ns), and 1.3 ns either way for setup at slow.
     - ``make budget`` by clock pair
   * - GR-6
     - Synthesis at 7.692 ns built the AXI reset bypass with its
       consensus term, so the raw ``s_axi_aresetn`` reached 82 registers
       in ``func``. Sign-off's crossing check failed on the first R6.
     - medium
     - ``grade/reset_bypass.patch`` makes each bypass one multiplexer
       cell, which synthesis keeps. The crossing check passes on R6.
     - sign-off ``crossings`` on R6
   * - GR-7
     - The integration notes gave the chip R5's supply currents and drop
       share, and the grade's three corners were not measured.
     - medium
     - R6's power was measured at each corner over the March window,
       and the integration notes give R6's currents, tap currents and
       drop share (section 15).
     - sign-off ``power`` and ``ir`` at each corner; current-density
       check
   * - GR-8
     - The budget gave neither shift-mode setup, whose reset bound
       moves with the grade, nor the typical corner, and no target
       rebuilt it.
     - low
     - ``make budget`` gives every class in ``func``, ``shift`` and the
       flow's own constraints, setup and hold at all three corners. In
       ``shift`` the reset bound keeps +0.549 ns on R6.
     - ``make budget``
   * - GR-9
     - Sections 2, 4 and 8 give only 115 MHz figures.
     - low
     - Section 11.6 lists each figure that moves with the period, with
       its value for the grade.
     - document check against R6's budget
   * - GR-10
     - The scan ports' 40% budget on ``scan_en`` and ``test_mode`` is
       timed in neither sign-off mode, since both hold them constant.
     - low
     - The flow's own constraints leave both free. Timed so on R6's
       extraction, the scan and test ports keep +0.123 ns of setup at
       slow and +0.163 ns of hold at fast over 9,413 endpoints.
     - ``make budget``, mode ``flow``
   * - GR-11
     - The flow's setup margin was set without the correlation that it
       cites.
     - low
     - The correlation is recorded for R5 and R6 (*Routed timing of the
       flow against sign-off*), and the flow reads R6's worst paths
       within the 2% bound.
     - ``make correlate`` on R5 and on R6
   * - GR-12
     - The kit gives no cycle time for the SRAM macros, only a 0.4 ns
       pulse width, so nothing shows that the macro itself runs at
       130 MHz.
     - low
     - Listed as an open item. Sign-off's gate-level BIST runs on R6's
       netlist exercise back-to-back accesses at 7.692 ns with the
       macros' models only, which is no proof.
     - sign-off ``gatesim`` on R6 (models only)

6 Power review (release 1.3)
============================

Release 1.3 adds clock gates ahead of registers and changes the clocking
plan, so the requirements and plan section 12 were read once more before
layout R7, against R6's power table and the patched RTL. The findings and
what was done are below. The trial layouts are recorded in *Release 1.3:
layout R7*, and the figures of R7 come from its sign-off run and the
project's own checks on it.

.. list-table:: Power review findings
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - Finding
     - Severity
     - Fix or answer
     - Run
   * - PR-1
     - The first engine patch put its gate ahead of the engine's eight
       gates, so 528 registers of each engine sat two gates deep. R6's
       tree leaves about 0.2 ns of a gate level unbalanced, so either the
       skew over registers and SRAM pins passes 0.6 ns or the SRAM pins
       lose their lead. Hold also worsens on paths from the free clock
       into the engines.
     - high
     - The gate now stands beside the engine's other gates and takes only
       the 75 free-running registers, so no register is more than one
       gate deep. A trial layout with the first patch reached insertion of
       up to 2.392 ns in the tree builder's estimate (R6: 2.202 ns), 776
       hold cells before registers (R6: 573) and 830 tracks of global-route
       overflow; with the gate beside the others the estimate is 1.975 to
       2.229 ns and 573 hold cells before registers.
     - trial layouts of R7 (first and second); clock-tree check on R7
   * - PR-2
     - The plan counted all 3.45 mW of the tree booked to the engines as
       saved, but the table books a branch buffer that also feeds bank
       ports and SRAM pins to the engine that it feeds most, and identical
       engines show tree figures from 0.30 to 0.64 mW.
     - low
     - Section 12.3 counts 8 x 0.30 mW of tree as sure and the rest as
       possible, and expects 14.2 to 15.6 mW. The engine patch's reason
       gives the tree figure of the table.
     - sign-off ``power`` on R7, streaming, at three corners
   * - PR-3
     - The four settle registers of each engine did no work: every copy in
       the engine is sampled under its own valid bit, which busy already
       covers. After a one-cycle core reset the engine's copy of its last
       address keeps its old value until the next start, which the plan
       did not say.
     - low
     - The settle registers are taken out; the gate is open in reset, in
       the cycle of a start and while busy. Section 12.4 states that the
       macros' BIST address and data pins are undefined while the engine
       is idle, since they are used only with ``A_BIST_MEN`` high.
     - locked bench on the patched RTL at 7.692 ns; four-state check on
       R7's netlist
   * - PR-4
     - Neither patch removes power from the March window, and both add to
       it, so the target of no more than R6's 100.0 mW at fast stands with
       no margin of design.
     - low
     - The target is the release's and stays. Without the settle
       registers the patches add 17 gates; R7 measures the window against
       R6 at all three corners.
     - sign-off ``power`` on R7, March window, at three corners
   * - PR-5
     - The bank ports' ``A_DIN`` registers move from the request gate to a
       gate of their own, so the launch of 512 hold paths at the macros'
       data inputs comes from a new branch, and the hold-cell target has
       no margin.
     - low
     - Not changed in the RTL. Hold cells are counted by pin class beside
       R6's, and the margin at SRAM inputs follows R6's sign-off reading
       (``flow/r7_130.mk``). R7 carries 3,897 hold cells against R6's
       3,850; the ``A_DIN`` class has 1,237 against 1,154 and the
       ``A_ADDR`` class 108 against 156. The miss is listed.
     - ``make hold-cells`` on R7 and R6

7 Metal ECO review (release 1.4)
================================

Release 1.4 changes the ``CONTROL`` start and the die's revision in metal
on layout R7, so the requirements, interface specification sections 2.2,
4.1, 4.2, 5.1, 5.3, 6.1, 6.4 and 6.6 and plan section 13 were read once
more before the ECO was signed off, against the RTL patch, the metal edits
and the ECO's final netlist and layout. Each case below was traced through
the patched RTL or through the netlist. Figures of the ECO layout come from
its layout sign-off run, which ran no bench, and from its final DEF. The
findings and what was done are below, and each names the run that covers
it.

.. list-table:: Metal ECO review findings
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - Finding
     - Severity
     - Fix or answer
     - Run
   * - ME-1
     - Release 1.3's bench, applied unchanged to release 1.4, fails. It
       expects ``ID`` 0x5354_0118 and IDCODE 0x1000_1001, and run
       ``backgrounds`` starts engines 1, 3, 5, 6 and 7 with byte lane 0
       alone and field 0110, expecting that field, while release 1.4 runs
       the stored 1111 and ``ENGINE_STATUS_1`` shows background 0. The
       layout sign-off of the ECO ran no bench, so nothing yet exercises
       the new multiplexers.
     - high
     - The bench patch of release 1.4 sets both values, stores
       backgrounds 1 and 2 with lane 1 before the byte-store start in
       ``backgrounds``, clears the field before ``control_timing``'s byte
       store, and holds every ``CONTROL`` write to a model that keeps the
       stored field. Test ``strobes`` adds every pairing of
       ``s_axi_wstrb[1:0]`` (with lanes 2 and 3 and without, byte stores
       replicated and not, bit 12 outside lane 1, ``CONTROL`` read back
       after each write), and ``control_reset`` a lane-0 start in the first
       cycle after each reset alone. The patch's header names every
       changed expectation.
     - sign-off ``bench`` and ``gatesim`` of release 1.4 (all twelve runs
       on the patched RTL, its synthesis and the ECO's final netlist)
   * - ME-2
     - Section 4.2 now says that no released die reads as the former text
       said (release in bits 15:8, engines in bits 7:0). Release 1.0's
       word 0x5354_0108 reads exactly so, 0x01 and 8. The text first
       failed at release 1.1, whose word holds 0x01 in bits 15:8 and 0x18
       in bits 7:0. Firmware written to it reads release 0x01 on every die
       and 24 engines on releases 1.1 to 1.3 (72 on release 1.4). Finding
       AR-10 repeats the wrong field.
     - medium
     - Section 4.2 says that the former text fitted release 1.0 only, and
       that from release 1.1 the release stands in bits 11:4, so bits 7:0
       are no engine count (0x18, 0x48). Both readings agree on release
       1.0, which holds 0x10 in bits 11:4. This row corrects the field
       named in AR-10's answer.
     - release 1.4's bench reads ``ID`` against 0x5354_0148 and fails in
       six runs on release 1.3's RTL
   * - ME-3
     - The erratum covers only a master that replicates a byte store. AXI
       leaves unwritten lanes undefined, so on releases 1.0 to 1.3 a
       byte-store start runs whatever the master drives on bits 11:8.
       Zeros start nothing and still answer OKAY, and a stale value runs
       backgrounds that were never asked for. Replication copies only the
       low four bits of the start field into bits 11:8, and the workaround
       store must keep bit 12 clear on releases 1.1 to 1.3, or it aborts.
     - medium
     - The erratum now says that a start written with lane 1 unwritten
       runs the value on bits 11:8, which the master need not define, and
       that OKAY does not show that an engine started. Firmware writes
       ``CONTROL`` with a 16-bit or 32-bit store, bits 11:8 set and bit 12
       clear, and reads ``busy`` in ``STATUS`` to confirm. The examples of
       0x03 and 0x10 stay, and the erratum stands in a paragraph of its own
       after the strobe table.
     - test ``strobes`` on release 1.3's RTL: a zero field starts nothing,
       a replicated byte store runs the start field's low bits, bit 12
       outside lane 1 starts engines
   * - ME-4
     - Sections 6.1 and 6.4 give AXI first when an AXI and a TAP start
       reach one idle engine in the same core cycle. BIST control takes an
       AXI start only with a nonzero field, so a lane-0 start whose stored
       field is 0 (the first after an AXI reset, or after an abort written
       with bits 11:8 clear) lets the TAP start take the engine in that
       cycle. The AXI response then waits for that start, up to edge 10.
       Release 1.4 makes the case easy to reach, since the field is not
       on the bus.
     - low
     - Sections 6.1 and 6.4 now say that AXI is first only with a
       background. An AXI start with none is ignored, the TAP start starts
       the engine, and the AXI response waits for it as a command that
       meets a waiting start (section 4.2).
     - not placed by the bench: a zero-field AXI start against a TAP start
       of the same engine in the same cycle stays unchecked, and is listed
       as open; ``strobes`` checks that a zero field, written or stored,
       starts nothing
   * - ME-5
     - An abort write stores its bits 11:8 like any lane-1 write, in
       ``STATE_COMMAND`` when the abort is acknowledged. Firmware that
       aborts with a 16-bit store of 0x1000 clears the stored field, and
       every later byte-store start then starts nothing and answers OKAY
       at edge 5.
     - low
     - Section 4.2 now says that the field of an abort write becomes the
       field of later lane-0 starts, so firmware writes the abort with the
       field that it wants kept, or stores the field again before the next
       byte-store start.
     - tests ``abort_ignored`` (byte-store starts after an abort written
       with no field) and ``strobes`` (fields stored by abort writes)
   * - ME-6
     - Plan section 13.1 keeps the backgrounds register's next-state gates
       on ``write_data[11:8]`` rather than on the new multiplexers. In the
       slave's state machine the register loads in two places only: in
       ``STATE_WRITE`` for a ``CONTROL`` write with no command and
       ``write_strobe[1]`` high, and in ``STATE_COMMAND`` when the command
       is acknowledged with ``write_strobe[1]`` high. Neither SLVERR exit
       loads it, and an abort always has lane 1. ``write_data`` and
       ``write_strobe`` change only in the cycle of the handshake.
     - low
     - No change. The patched RTL still loads ``write_data[11:8]``, so
       R7's gates are the RTL itself, and the multiplexer output equals
       them at every load. Sign-off equivalence of the ECO netlist against
       a fresh synthesis of the patched RTL passes.
     - sign-off ``equiv`` on the ECO netlist; test ``control_reset``
       (a ``CONTROL`` write cut by a core reset stores nothing)
   * - ME-7
     - A lane-0 start in the first cycle after each reset alone.
     - low
     - No change. The AXI reset clears ``backgrounds`` and
       ``write_strobe``, since the write-data clock gate opens in reset, so
       the multiplexers pass 0 and the start answers OKAY at edge 5 with
       no engine started. A core reset alone keeps both, and the start
       runs the field stored before it. A TAP reset does not reach the
       slave. BIST control's ``axi_command_armed``, cleared by either reset
       and set only while the request is low, keeps a request held over a
       reset from executing. Section 4.2 states each case.
     - test ``control_reset``
   * - ME-8
     - The new paths run from ``write_data``, ``write_strobe[1]`` and
       ``backgrounds`` (``axi_clk``) through a spare multiplexer and up to
       668 um of Metal2 and Metal3 into the start registers
       (``core_clk``). BIST control executes the command at the first core
       edge after ``command_request`` rises, with no synchronizer, so the
       path has exactly one core period. ``backgrounds`` and
       ``write_strobe[1]`` are new launch points of the crossing, and the
       AXI tree was not balanced for them.
     - low
     - No multicycle or false path is needed, and one on these paths would
       be wrong for the request, which the core samples in its first
       cycle. The constraints hold none between the two clocks. On the ECO
       layout the worst start register keeps +0.988 ns of setup at slow
       (R7: +0.998 ns, from ``address[1]`` in both), and no multiplexer
       path is the worst at any start register. At fast every start
       register keeps at least +0.267 ns of hold, and no AXI path under
       +0.374 ns is the worst at any (R7: +0.260 ns from
       ``write_data[8]``), above the +0.099 ns that bounds the phase
       window in the integration notes. The block keeps R7's +0.199 ns of
       setup at slow and +0.083 ns of hold at fast. Plan section 13.4
       gives these figures.
     - sign-off slack on the ECO layout, ``func`` at all three corners;
       ``make budget`` by clock pair
   * - ME-9
     - The west corridor beside logs 1 and 3 is the block's tightest
       passage, and the ECO routes 29 nets again.
     - low
     - No change. In the final DEF every changed or new net lies between
       x 340 and 1285 um and y 485 and 1155 um, in the hub's middle band
       and east of it. The corridor lies west of the logs (x under
       49.9 um) beside logs 1 and 3 (y 94.5 to 474.1 um), so no new wire
       enters it. The lowest changed wire (``write_data[9]``) runs at
       y 485 um, just above log 1's halo. Detailed routing ended with no
       violation.
     - the ECO's final DEF (extent of every changed net); its detailed
       route, 0 violations
   * - ME-10
     - Rerouting the changed nets on Metal2 and Metal3 removes shapes on
       Metal4, Via3, Metal5 and Via4, so release 1.4 needs new masks for
       every metal and via from Metal1 to Metal5, and only the TopMetal
       masks are kept. The frozen table holds only the TopMetal layers,
       and the layer measurement allows any change on Metal1 to Metal5,
       so nothing checks that the upper layers only lose shapes. In the
       final DEF no changed net keeps Metal4 or Metal5 wire, which agrees
       with plan section 13.3.
     - medium
     - Section 13.3 gives the mask count. Measured on the GDS, Metal1 is
       unchanged, so eight masks are new (Via1 to Via4, Metal2 to Metal5).
       The layer measurement now fails if Metal4, Via3, Metal5 or Via4
       gains a shape (``--shrink-only``, seen to fail on a generated case),
       so only removals pass there. Keeping those masks is left to the
       next spare plan, as section 13.3 says.
     - ``make eco2-layers`` and the layer check in ``make eco2-signoff``;
       sign-off ``frozen``
   * - ME-11
     - Several figures of plan sections 13.2 and 13.3 disagree with the
       ECO layout. The multiplexer of background bit 0 lies 159 to 308 um
       from the cells that it joins, not 102 to 308 um, and the tie-low
       cell 259 um from ``_11812_``, not about 240 um. The AXI slave's
       groups keep one AOI21 (``spare_axi_slave_0_a21oi_1_0``). Twelve
       changed nets lose Metal4 wire and nine of them Metal5 wire, not
       ten: ``write_data[8]`` to ``[10]``, the buffered ``write_data[11]``
       (``net10710``), ``backgrounds[1]`` to ``[3]`` and both copies of
       the ID select (``_02573_``, ``_02738_``) on both layers, and
       ``write_strobe[1]`` and the two inputs of bit 6's gate on Metal4
       alone. Section 13.3 cites a section 13.7 that does not exist, and
       section 13.4 a run record that is not yet in runs/.
     - low
     - The figures are corrected from the final DEF, the layer
       measurement is section 13.7, and the ECO's run record is
       *Release 1.4: metal-only ECO on R7*.
     - document check against the ECO DEF; ``make eco2-layers``
   * - ME-12
     - The IDCODE's version field goes from 1 to 2 at release 1.4, while
       releases 1.1 to 1.3, which changed function and layout, kept
       version 1, and section 5.1 does not say what the version counts. A
       chip test program or BSDL file that compares the whole code rejects
       dies of release 1.4. The integration notes have no section for
       release 1.4.
     - medium
     - Section 5.1 now states that the version changes with each release
       that a tester must tell apart at the TAP, version 1 covering
       releases 1.0 to 1.3. The integration notes have a release 1.4
       section with ``ID``, IDCODE, the ``CONTROL`` change and the new
       views, and ask the chip to list both codes or to mask bits 31:28.
     - release 1.4's bench (IDCODE after reset and after Test-Logic-Reset,
       in ``dau``); hand-off check of the release 1.4 views
   * - ME-13
     - Equivalence compares the ECO netlist only with ``scan_en`` = 0 and
       leaves the scan outputs out, so it proves nothing of the chains
       that the IDCODE edit passes. In the netlist ``idcode_shift[28]``
       keeps bit 25 on its scan input and bit 29 keeps bit 28, and the
       buffered ``write_data[11]`` still feeds bit 9's scan input.
     - low
     - No change. The scan-shift check runs every chain of the ECO
       netlist with R7's chain file, and the four-state check runs on the
       same netlist, as plan sections 13.5 and 13.6 state.
     - scan-shift check and four-state check on the ECO netlist
   * - ME-14
     - Bit 6's NAND2 (``_11836_``) keeps both inputs and drives nothing.
       Its output net keeps a route guide and no wire. The cell serves no
       function and is no spare, since its inputs are not tied, yet it
       loads ``net15034`` and ``_02536_`` and switches with them.
     - low
     - No change for release 1.4. Its power is negligible, and sign-off
       power passes on the ECO layout. Plan section 13.1 lists the cell as
       left in place, and a later ECO may reclaim it by moving its inputs
       to a tie net.
     - sign-off ``structure`` and ``power`` on the ECO layout

8 Four-engine derivative review (release 1.5)
=============================================

Release 1.5 builds release 1.4's function with four engines as
``stack_test_e4`` and lays it out anew as R8. Interface specification
section 7, with its notes in sections 1, 4.2 and 5.1, and the draft of plan
section 14 were read against the requirements, the derivative's RTL at
``ENGINES`` = 4 and R8's layout scripts and settings. Each case below was
traced through that RTL or those scripts. Bench results come from the
derivative's bench patch, whose twelve runs pass on the same sources. R8's
figures come from its layout at commit 048da4c, from the global route's
log and from the timing reports of a layout sign-off; R8's final sign-off
(``stack_test_e4``), on the same layout, gives the same figures. No run
was made for the review itself. The findings and what was done are below, and
each names the test or run that covers it or says that none does.

.. list-table:: Four-engine derivative review findings
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E4-1
     - Sections 5.1 and 7.1 called the IDCODE's maker field "left to the
       chip", but bits 11:1 are constants of the RTL and read 0 on the
       laid-out block, and the chip cannot change them. 0 is no assigned
       maker code, so a chip that reports the base die's IDCODE reports
       none.
     - low
     - Sections 5.1 and 7.1 now say that the field reads 0 on both parts
       and is fixed in the layout. A maker code would need an RTL change
       and a code that the project does not hold.
     - run ``dau,abort_window,start_meet``: IDCODE 0x1000_2001 after
       reset and after Test-Logic-Reset; the hand-off check of R8's views
   * - E4-2
     - The derivative keeps all eight engine SIBs, so both parts have the
       STACK lengths of section 5.2 and one test program serves both. The
       register of an absent engine captures ``valid`` with a zero status,
       exactly as an idle engine that never ran, so a program for the
       eight-engine block that starts engine 6 and waits for ``done`` never
       ends. The four registers also keep about 150 flops in the scan
       chains (plan section 14.3).
     - low
     - Section 7.4 now says that a test program reads the IDCODE part
       number first and starts engines 4 to 7 only on part 0x0001. The
       network is kept, because equal lengths on both parts are worth more
       than the flops.
     - test ``absent`` (run ``bist_axi,strobes,absent``): TAP starts
       through engine registers 4 to 7 capture 0001 and start nothing
   * - E4-3
     - Section 7.5 counts T(n) from the ``CONTROL`` handshake to
       ``req_ready`` and calls 10,400 twice the eight-engine block's
       5,200, while section 6.1 counts that bound from the start command
       to the last ``done``. A tester who compares the two parts measures
       different intervals. A TAP start had "the same run time from its
       start", with no edge given, and the TAP does not see
       ``req_ready``. Plan section 14.2 quotes 10,256 cycles to the last
       ``done``, not the figure that the locked limit judges.
     - low
     - Section 7.5 now says that ``march_cycles`` counts between its two
       edges on both parts, that section 6.1's interval lies within them,
       and that a TAP start counts from its arrival at the core with
       ``done`` as the end. Plan section 14.2 is to quote
       ``march_cycles``. Section 6.1 is left as it is.
     - test ``workload``: ``FIGURE march_cycles`` 10,260 against 10,400
       (DR-8 estimated about 10,260); ``bank_field``, T(2) 20,500 against
       20,640; ``overflow``, T(4) 40,981 against 41,120. The run time of a
       TAP start: no test; open
   * - E4-4
     - One background over two banks can give 5,120 failing reads, so
       ``records`` and the records' sequence numbers wrap at 4,096. The
       TAP's engine register holds the count only as ``records``, and the
       log-read register reads no count, so an engine with 5,120 failing
       reads shows 1,024 at the TAP.
     - low
     - Section 7.6 now says that a tester through the TAP takes ``fail``
       as the verdict and the count modulo 4,096. No RTL change, since
       the requirements keep the verdict exact and not the count.
     - test ``overflow``: engine 0 floods log 0 over four backgrounds,
       ``records`` wraps to 0 with ``fail`` set and ``written`` plus
       ``dropped`` whole, read through AXI. A wrapped count captured
       through the TAP: no test; open
   * - E4-5
     - After an abort, software sees ``aborted`` and the run's status, but
       no register shows whether the engine was on bank 2k or 2k+1, and
       the background field runs through the same values on both.
       Section 7.7 said that bank 2k+1 keeps its contents when the abort
       is taken on bank 2k. An image pipeline that relies on this after an
       abort taken late in a run reads March data from bank 2k+1.
     - medium
     - Section 7.7 now says that software treats both banks of an aborted
       engine as undefined, as section 6.6 does for the one bank of an
       engine at eight engines.
     - test ``abort_bank`` in run
       ``control_timing,abort_bank,abort,abort_meet,abort_reset``: bank
       3's words judged against the operations seen at its pins, in 19
       aborts of engine 1
   * - E4-6
     - Section 7.7 let the abort be taken in "the cycle in which the
       engine moves" between its banks without saying on which side that
       cycle falls. In the RTL the operation of the cycle in which the
       engine takes the abort is still issued. An abort taken in the cycle
       of bank 2k's last read leaves bank 2k+1 untouched, and one taken a
       cycle later has written its word 0. Test ``abort_bank`` starts and
       aborts engine 1 through AXI, whose edges fall on every other core
       edge, so its trials stop the engine after even counts only (5,114
       to 5,120 operations on bank 2, then 2 on bank 3). One operation on
       bank 3, and an odd count near the end, are never placed.
     - low
     - Section 7.7 now gives both cycles and the word written. Test
       ``abort_bank`` now starts half of its trials with engine 3 already
       holding the banks, which moves the start by five core cycles, so
       that odd counts are reached.
     - test ``abort_bank``: 19 aborts from 6 operations before the change
       of bank to 3 after it and around the last operation, odd and even
       counts, exactly one write to bank 3 among them
   * - E4-7
     - A reset of each domain alone in mid-traffic and mid-BIST, with an
       access in the first cycle after it, at four engines. A core reset
       can cut an engine on its second bank. The reset clears its bank
       select, and so does the next start, so a later run begins on bank
       2k. ``ENGINE_STATUS_4`` to ``_7`` need the core and answer a read
       cut by a core reset with SLVERR, as the other engines do.
     - low
     - None needed. Sections 2.2 and 7.2 hold at four engines.
     - runs ``reset_core,reset_bank``, ``reset_axi,control_reset`` and
       ``reset_tap`` at four engines; test ``absent``: ``ENGINE_STATUS_5``
       and ``ENGINE_STATUS_1`` read across a core reset at seven offsets;
       test ``reset_bank``: a core reset cuts engine 0 on bank 1 and the
       next run begins on bank 0
   * - E4-8
     - Design review ME-4 at four engines: a byte-store ``CONTROL`` start
       of engine 1 with no field stored, against a TAP start of engine 1
       whose Update-DR falls from 30 ns before to 30 ns after the
       handshake. BIST control takes an AXI start only with a background,
       and the mask of present engines leaves that unchanged for engines
       0 to 3.
     - low
     - None. Section 6.1 holds at four engines. On the eight-engine block
       the case stays unplaced, since its bench is locked.
     - test ``start_meet`` (run ``dau,abort_window,start_meet``): 25
       placements, the TAP start ran the engine with its own field in
       each, and those in the same core cycle held the AXI response past
       edge 5
   * - E4-9
     - The first floorplan review moved the logs into the hub (DR-4,
       DR-5), because records that cross macros find few upright tracks.
       R8 puts each column's logs at mid-height again, since the hub is
       too narrow for a log, so engine k's records (about 95 wires) run
       upright past a bank and log k through the 160 um gap, the 40 um hub
       slot or the 40 um east corridor. The widths come from a trial that
       overflowed by 5,023 tracks. Plan section 14.6 counts no wires
       against them and cites its run record by a file name that the
       project does not yet hold. The read data of all four logs (4 x 64
       wires), their counts and the clock trunk leave for the hub through
       the mouth of the west column's log channel, and R8's global route
       finds its tightest area there (x 691 to 720 um, y 749 to 778 um,
       108% of what detailed routing can fill).
     - medium
     - Layout unchanged while R8 routes clean. Plan section 14.6 now
       counts the nets with upright wires in each passage against its
       Metal2 and Metal4 tracks (``make e4-passages``), says where DR-4
       and DR-5 stand, and cites R8's run record by its title.
     - the floorplan check and R8's global route (overflow and congestion)
       at placement; detailed route, DRC and overflow in
       ``signoff/stack_test_e4.toml``
   * - E4-10
     - The log writer's ready to its engine is combinational. The held
       record, the write phase and BIST control's log-read request decide
       it, and it feeds the FIFO's pop and count in the engine. In R8 it
       runs upright from log writer k in the log channel to engine k in
       its channel. In the slow functional-mode setup report it is the
       worst core path, ``hold_valid`` of log writer 1 to ``count[1]`` of
       engine 1 at +0.099 ns, under the 0.2 ns that repair was set to
       leave, through single-drive gates on 100 to 170 fF. The layout
       settings name the start-command path as the critical one.
     - medium
     - No RTL change for release 1.5. A registered ready would change the
       log writer's rate and the abort derivation of section 7.7, and the
       path meets timing. Should the final sign-off lose the margin,
       sizing on this path or a region that brings the log writer's
       intake toward the engine's channel are the remedies. Plan section
       14.4 now names the path.
     - setup at slow in both modes, ``signoff/stack_test_e4.toml``
   * - E4-11
     - The east column's bank ports send their captured word and
       ``capture_valid`` about 1.7 mm west to the bank mux in the hub in
       one core cycle (E3 to E4), and ``capture_valid`` gates 64 inputs
       there. R5 kept +1.575 ns on this stage at 8.695 ns (plan section
       11.2). In R8's sign-off timing the worst such path, bank 4's
       ``capture_valid`` to ``response_data[3]``, keeps +1.02 ns at slow.
       Plan section 14.4 leaves the figure open.
     - low
     - None in RTL or layout. Plan section 14.4 takes the figure from the
       final sign-off.
     - setup at slow in functional mode, ``signoff/stack_test_e4.toml``;
       run ``request`` (five-cycle latency on all eight banks)
   * - E4-12
     - Plan section 14.7 says that the hub's branch takes its clock after
       the trunk's third repeater "at the hub's east side". The clock
       script moves only the feed. The hub's branch buffer stays in the
       middle of the hub, so the third repeater's net runs east to the
       fourth repeater and about 280 um back west to the branch, at double
       width, and is the trunk's most loaded net (148 fF). The script's
       comment still says that the hub branch takes off after the first
       repeater.
     - low
     - Plan section 14.7 now says where the branch buffer stands, and the
       script's comments follow its setting. No layout change while the
       clock-tree check passes.
     - the clock-tree check (insertion at most 3.0 ns, skew at most
       0.6 ns over registers and SRAM clock pins) and the trunk-rule
       check, ``signoff/stack_test_e4.toml``
   * - E4-13
     - The regular TopMetal1 pairs fall by pitch, not by passage. One
       stands in the hub slot (x about 621 to 645 um), one in the middle of
       the gap, and the east tap column's VSS strap reaches 4 um into the
       east corridor. Each has via stacks of up to four columns from the
       rails through Metal2 to Metal4 on every row, which the passage
       widths did not count. The supply script's current split (28, 31 and
       10 mA a rail) is R5's. In R8 the middle tap column stands over the
       west column and the east one over the east column, and half the
       banks run at once. Plan section 14.8 is open.
     - low
     - Plan section 14.8 is to give each tap column's rail current from
       the BIST window's power at fast, and section 14.6 to count the via
       stacks with the passages (E4-9). No script change.
     - static IR drop (2% per rail) and the current-density check at 1.25
       times the BIST window's power at fast, ``signoff/stack_test_e4.toml``
   * - E4-14
     - The derivative keeps the port list, but its hub is 647 um wide, so
       its pins stand elsewhere than on the eight-engine block: the
       die-above pins at x 300.0 to 357.6 um on the north edge, the 132
       scan, TAP and AXI pins from x 39.84 to 605.76 um at a 4.32 um step
       on the south edge, and ``clk`` at y 818.58 um on the west. A TSV or
       bump plan made for the eight-engine block does not carry over. The
       supply pins are the six per rail at the ends and middle of the
       north and south edges.
     - low
     - The integration notes' section 18 gives the outline, the pins
       with their positions from the hand-off's pin list and the supply
       taps. The interface specification gives no positions and is
       unchanged.
     - the hand-off check of R8's views (pin list against the abstract's
       shapes, die and pin count against the DEF)

Several cases were traced and held, and have no row. A ``CONTROL`` start
that names only engines 4 to 7 answers OKAY at edge 5, touches no bank and
leaves an abort's bound in force (test ``absent``). Engine k's records
carry banks 2k and 2k+1 with sequence numbers that run on, bank 2k+1 sees
its first operation in the core cycle after bank 2k's last, and log k is
cleared at every start of engine k (tests ``bank_field`` and ``overflow``,
the latter with log 2 filled by engine 2 alone). The abort bound of section
7.7 derives 22 cycles against the stated 32, and test ``abort`` measures at
most 11 (``abort_ready_cycles``). The STACK register with every SIB open is
11 + 8 x 16 + 65 = 204 bits, as section 7.4 gives. ``ID`` reads 0x5354_0154
(tests ``request`` and ``bist_axi``). No fault was found that needs an RTL
change.

9 1,024-word derivative review (release 1.6)
============================================

Release 1.6 builds release 1.4's function with 1,024-word banks as
``stack_test_1k``, to be laid out as R9. Interface specification section
8, with its notes in sections 1, 4.2 and 5.1, and plan section 15 were read
against the requirements, the patched sources (``1k/derivative.patch``
after release 1.4's patches), the kit's Liberty of both bank macros at
three corners and R9's layout settings. Each case below was traced through
that RTL, those views or those settings. Bench results come from the
derivative's bench (``1k/bench.patch``), whose twelve runs pass in the
simulator on the patched sources with seeds 1 to 3, and in sign-off's
``lock``, ``design`` and ``bench`` checks. R9 is not yet signed off, so
the only layout figures used are the die and the scan chains of its first
layout in the build folder. The findings and what was done are below, and
each names the test or run that covers it or says that none does.

.. list-table:: 1,024-word derivative review findings
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - K-1
     - Plan section 15.2 said that the read budget holds only for SRAM
       clock slews of at most 0.15 ns, R6's rule at 130 MHz. In the slow
       Liberty the 1,024x64's clock to ``A_DOUT`` runs from 7.274 to
       7.580 ns over the whole table, 0.86 ns above the 512x64's 6.417 to
       6.725 ns. With the plan's other parts the read keeps +0.419 ns at
       0.11 ns and 0.008 pF, +0.30 ns at 0.35 ns and 0.034 pF, +0.17 ns
       at the table's far corner, and about +0.12 ns with R5's wire and
       capture setup, so the stated limit is not where the read fails.
       The arc has no condition on the address, so both halves of a bank
       share it. The setup and hold tables of the two macros agree within
       7 ps at all three corners, and their output transitions are the
       same.
     - low
     - Plan section 15.2 now gives the margin over the table and names the
       driver next to each ``A_DOUT`` net and the clock lead as what keeps
       it. Its bank-mux table now leaves +6.59 ns for the wire, not +6.60.
       The five-cycle latency is fixed by the pipeline and needs no change.
     - test ``halves`` (run ``request,halves``): words at a and a + 512
       in every bank, reads changing half every cycle, every read at E5
       (5,693 reads); setup at slow on R9 (sign-off ``slack``), open until
       R9 is signed off
   * - K-2
     - Every earlier ``ID`` holds 0 in bits 15:12 (0x5354_0108, _0118,
       _0148 and _0154 in the RTL of releases 1.0, 1.1, 1.4 and 1.5;
       releases 1.2 and 1.3 keep release 1.1's), as section 4.2 now says.
       The patch derives the code as $clog2(``WORDS``) - 9, and
       ``bank_ram`` places the 512x64 for every depth but 1,024. At
       ``WORDS`` = 2048 the simulator elaborates the sources with no
       message beyond those at 1,024 words, with ID code 2, an 11-bit
       address on the 512x64's 9-bit pins and one zero bit in the
       record. Plan section 15 also required the sources at
       ``WORDS`` = 512 to behave exactly as release 1.4, while they read
       ``ID`` 0x5354_0168 and IDCODE 0x1000_3001.
     - low
     - Recommended: a check in ``bank_ram`` that stops elaboration unless
       ``WORDS`` is 512 or 1,024. Plan section 15 now excepts ``ID`` and
       IDCODE at 512 words.
     - ``ID`` 0x5354_1168 read in runs ``request,halves``,
       ``bist_axi,strobes`` and ``reset_tap,first_access``. An
       unsupported depth: no test; open
   * - K-3
     - Section 8.1 said that a test program that selects by part number
       "as section 7.4 advises" starts engines 4 to 7 on parts 0x0001 and
       0x0003. Section 7.4 says that it starts them only on part 0x0001.
       A program written to section 7.4 for release 1.5 that meets part
       0x0003 therefore starts engines 0 to 3, passes, and leaves banks 4
       to 7 of every die untested.
     - medium
     - Section 8.1 now states the rule by part (engines 4 to 7 are left
       out on part 0x0002 only), says what a program written to section
       7.4 does on this part, and asks a test program to stop on a part
       number that it does not know. Section 7.4 now states the rule the
       same way, leaving engines 4 to 7 out only on part 0x0002.
     - run ``dau,abort_window``: IDCODE 0x1000_3001; run
       ``bist_tap,abort_ignored``: engines 0 to 7 started through the TAP
       at 1,024 words. The test-program rule: no test; open
   * - K-4
     - One background can fail 5,120 reads of one engine, so ``records``
       wraps within a one-background run. Sections 4.2, 6.3 and 6.6 state
       that ``written`` plus ``dropped`` equals the sum of the pair's
       ``records``. In run ``overflow`` log 0 ends with 128 written and
       10,112 dropped, while ``ENGINE_STATUS_0`` and ``_1`` read 1,024
       each. The equality could fail from two backgrounds since release
       1.0, and now can in one. Section 8.3 said nothing of the
       TAP, which sees only ``records``.
     - low
     - Section 8.3 now says that the equality holds only modulo 4,096 on
       this part and that a tester through the TAP takes ``fail`` as the
       verdict, as section 7.6 does for the four-engine part. Its advice
       to run one background at a time is dropped, because ``written``
       plus ``dropped`` counts four backgrounds whole. No RTL change.
       Recommended: sections 4.2, 6.3 and 6.6 to give ``records`` modulo
       4,096.
     - test ``overflow``: 5,120 failing reads in each of engines 0 and 1,
       ``records`` 1,024 and ``written`` plus ``dropped`` 10,240, read
       through AXI. A wrapped count captured through the TAP: no test;
       open
   * - K-5
     - Section 8.3 and plan section 15.4 said that ``dropped`` cannot
       saturate, since a pair fails at most 40,960 reads in a run of four
       backgrounds. That holds only for a run whose start cleared the log.
       Starts made while the other engine of the pair is busy do not
       clear it, and the bench's own flood reaches 0xFFFF after five
       overlapping four-background runs.
     - low
     - Both now limit the statement to runs whose start cleared the log
       and say that overlapping runs add up to the ceiling. No RTL change.
     - test ``overflow``: ``LOG_STATUS_0`` 0xFFFF_0080 after five
       overlapping floods, with one run to spare
   * - K-6
     - Plan section 15.3 gave T(n) without its interval and called 10,400
       twice "the 5,200 of the 512-word block", which section 6.1 counts
       from the start command to the last ``done``. Section 8.6 counts
       from the ``CONTROL`` handshake to ``req_ready``, as the bench does.
       Only n = 1 and 2 are measured at 1,024 words, and T(2) runs 21
       cycles over its operations, not the plan's 20.
     - low
     - Plan section 15.3 now names the two edges and compares with the
       5,200 that release 1.4's bench allows between them. The bound of
       160 cycles leaves 139 at n = 2.
     - test ``workload``: ``FIGURE march_cycles`` 10,260 against 10,400
       (sign-off ``bench_march_cycles``); test ``high_records``: T(2)
       20,501 against 20,640. T(3), T(4) and the run time of a TAP start:
       no test; open
   * - K-7
     - Test ``abort_end`` aims aborts from four operations before the end
       of a pass to four after, but AXI edges fall on every other core
       edge, so its engine stops after 10,236, 10,238 or 10,240 operations
       and, at the change of background, 10,238, 10,240 or 10,242. An
       abort that leaves only the last read unissued (10,239), or one
       write of the second background (10,241), is never placed. Four
       trials took the abort in the cycle of the last read, issued all
       10,240 operations and ended with ``aborted`` high and ``done``
       low, which section 8.7 did not say.
     - low
     - Section 8.7 now states the case of an abort in the cycle of the
       last read. Recommended for the bench: start half of the trials
       with another engine holding the banks, which moves the start by an
       odd number of core cycles, as E4-6 did. The bound of 32 cycles
       holds, since no step of section 6.6 depends on the depth.
     - test ``abort_end`` (run ``control_timing,abort_end,...``): 15
       aborts, ``req_ready`` at most 5 cycles after the response, and
       ``abort_ready_cycles`` 20 over the run (bound 32). Odd counts: no
       test; open
   * - K-8
     - A core reset during BIST clears ``owner_bist_en`` and the engines'
       enables at the same edge, so ``A_BIST_EN`` falls in the cycle in
       which the macro carries out the operation sampled at that edge.
       The macro's datasheet allows no operation in the cycle before or
       after ``A_BIST_EN`` changes, and plan section 5 keeps that rule
       for every other switch. The access at the reset edge may be
       disturbed, while section 2.2 says that bank contents are kept. The
       same holds in every release. The first request after the reset
       reaches the macro several cycles after ``A_BIST_EN`` has fallen,
       clear of the rule.
     - low
     - No RTL change, since the banks that engines held contain March
       data. Recommended: section 2.2 to say that a core reset during
       BIST leaves the banks of running engines undefined.
     - test ``first_access`` (run ``reset_tap,first_access``): first
       request at release + 3, a write 512 words above a kept word read
       back beside it. The macro's rule is not modelled by the bench's
       bank model: open
   * - K-9
     - Plan section 15.6 estimates the March window at fast as
       113.46 mW, 86 mA a rail and 107 mA at 1.25 times, against the
       99 mA for which R5's grid was sized. It weighs the macro's clock
       pin states by each pin's probability, which the plan gives as
       sign-off's method and which matches R7's macro power within 0.5%,
       so an access at fast counts as (W + R + both + 0) / 4 = 100.9 pJ.
       Every March operation is a write or a read, never both or none, so
       an access costs (W + R) / 2 = 129.0 pJ, 1.28 times as much. The
       window then draws about 139 mW, 106 mA a rail and 132 mA at 1.25
       times. With R5's split (28 of 84 mA), the middle tap column takes
       about 44 mA. At 30 um over R9's 2.0 mm core its TopMetal1 share of
       0.6% holds 41 mA. The current density scales to about 55% of the
       LEF's limit (limit 60%), not 45%.
     - medium
     - Recommended: plan section 15.6 to size R9's tap columns for about
       132 mA a rail at 1.25 times and to judge the current density at
       the macros' real access energy, and not at sign-off's figure
       alone. The 1.25 times margin is otherwise spent on the weighting.
       The drop itself keeps a wide margin (about 0.66% at 1.25 times
       against 2%).
     - sign-off ``ir`` at fast and the current-density script on R9 judge
       sign-off's power only. The margin at the real access energy: open
   * - K-10
     - Section 8.5 and plan section 15.5 leave the scan chain lengths to
       the integration notes, which have no section for release 1.6. The
       notes also lack ``req_addr[9]``, the record layout of section 8.4
       for chip software, ``ID``, IDCODE and R9's outline and taps. The
       first R9 layout's chain file holds 1,228 or 1,229 flops in chains
       0 to 5, 85 in chain 6 and 539 in chain 7, 81 core flops more than
       R7's 7,288, as plan section 15.1 counts (nine in each engine, one
       in each bank port and one in the request port).
     - low
     - Recommended: an integration notes section for release 1.6 at
       hand-off, with the chain lengths from R9's final chain file (one
       load of 1,229 shift cycles, 49.2 us at 25 MHz).
     - Integration notes section 19 now gives them. Covered by the
       scan-shift check on R9's final netlist (eight chains) and the
       hand-off check of R9's views
   * - K-11
     - The die-area goal of ``signoff/stack_test_1k.toml`` is
       3,990,000 um2, R8's outline, while R9's settings and its first
       layout give a die of 3020.64 x 2022.30 um (6.109 mm2), as plan
       section 15.5's 1.4 times R7's area implies. A full sign-off of R9
       fails that goal. The file's power comment names
       ``make e4-power-table``. Plan section 15 gives no outline of its
       own.
     - low
     - The goal is now 6,110,000 um2 from R9's outline (plan section
       15.7), the comment names ``make 1k-power-table``, and plan sections
       15.7 to 15.9 give the outline, macro arrangement and pins.
     - sign-off ``goals`` on R9 (6,108,640 um2)

Several cases were traced and held, and have no row. Every place that holds
or carries a bank address is 10 bits wide at 1,024 words: ``req_addr``, the
request port's input register and issue bus, each bank port's request
register and BIST address, the macro pins, the engine's address counter and
its issue, sample, capture and compare copies, its FIFO entries (92 bits)
and the top's BIST buses. The AXI slave's 10-bit ``address`` is a register
offset, and the engine and log-read registers hold no bank address, as
sections 8.3 and 8.5 give. The engine packs word 0 as section 8.4 lays it
out, the model builds it with the depth's width, and the bench decodes only
the bank (2:0), the sequence (31:20) and the address at the depth's width.
Section 7.6 refers to section 6.3 for the four-engine part, whose banks
keep 512 words, and the integration notes hold no decoder of word 0. A core
reset in traffic lets the first request in at release + 3, and an AXI or
TAP reset alone leaves ``req_ready`` high (test ``first_access``). No fault
was found that needs an RTL change.

10 Repair review (release 1.7)
==============================

Release 1.7 repairs three faults that releases 1.4 to 1.6 share at the
reset and crossing boundaries of the TAP and AXI handshakes, and measures
the phase of ``s_axi_aclk`` against ``clk`` that each new layout allows.
Interface specification sections 2.1, 2.2, 4.1, 5.3 and 5.4 and plan
sections 2.2, 4.4 and 16 were read against the repaired sources of the
three parts (``repair/rtl.patch`` after each part's patches), and each case
below was traced through that RTL. The bench results come from
``repair/bench.patch``, whose two tests were written from the interface
specification and run on the sources before and after the repair. The
findings and what was done are below, and each names the test or run that
covers it.

.. list-table:: Repair review findings
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RP-1
     - A TAP command whose Update-DR ends at the first or second rising
       edge of TCK after ``rst_n`` rises is dropped: the capture shows
       ``valid`` = 0, a start starts nothing and a lost log read never
       returns. The core reset's synchronizer on TCK held the request flops
       clear for those two edges. With TCK stopped in Update-DR through the
       reset, they are the first edges when TCK resumes.
     - high
     - The request flops and valid bits take ``rst_n`` and ``trst_n``
       directly and are released with them. The acknowledge synchronizers
       and held answers keep the synchronized release, so no acknowledge
       from before the reset is seen. The core keeps its arm through its
       own reset once it has seen the request low, so a request that rises
       before the core leaves reset is executed in its first cycle out of
       it, and one from before the reset, cleared at once, never is (SR-3).
       A new crossing entry lists the raw ``rst_n`` clear of these flops.
     - test ``reset_update`` (run ``reset_tap,reset_update``, and
       ``reset_tap,first_access,reset_update`` on ``stack_test_1k``): TCK
       stopped in Update-DR through a 200 ns reset and leaving it 60 and
       600 ns after ``rst_n`` rises, for a status request and a start;
       ``rst_n`` rising in Exit1-DR, for a status request and a log read;
       the release swept from 20 ns after the exit edge to 210 ns before
       it; and a status request and a log read whose Update-DR ends 2 to
       3 ns after ``rst_n`` rises, reaching the core in reset. On the
       sources before the repair it fails on all three parts, at the
       sweep's leads of 20 and 50 ns among them, and without the core's
       arm on the last two commands; test ``reset_core`` (SR-3) passes
       before and after
   * - RP-2
     - A transfer that needs the core answers OKAY with cleared data, and
       a ``CONTROL`` write of the background field stores it, when the core
       enters reset one core edge before the slave loads the response. The
       slave took the response from the core reset sampled at the previous
       AXI edge, and the data straight from core registers that the reset
       had cleared at the core edge in between.
     - high
     - The slave's lost-core condition also takes the present core reset,
       so every load and write decision from then on answers SLVERR, with
       zero data and no effect.
     - test ``reset_response`` (run ``reset_core,reset_response``, with
       ``reset_bank`` on ``stack_test_e4``): ``ENGINE_STATUS_0``,
       ``STATUS`` and ``CONTROL`` reads and a lane-1 ``CONTROL`` write with
       the core entering reset at H + 1, and a window read of a fail
       record's word with it entering reset at H + 9. On the sources
       before the repair all five answer OKAY on all three parts
   * - RP-3
     - ``trst_n`` and Test-Logic-Reset cleared the held start, backgrounds,
       log number and word while the core could still act on a request: it
       sees the TAP reset two core edges after ``trst_n`` falls, and its
       synchronized request stays high that long. A queued TAP log read
       issued on such an edge can take its log and its request pulse from
       bits that resolve differently, and leave every later window read
       waiting until a core reset. Timing and the crossing check passed,
       because the path was the clear arc of a register behind the catch-all
       waiver of ``trst_n``.
     - high
     - The held fields have no reset and load only on an accepted command,
       which needs the handshake idle, so they are stable while the core
       can act on a request. The crossing entry of ``trst_n`` now names the
       TCK registers that it covers and leaves the held fields out.
     - sign-off ``crossings`` with the narrowed entry: on release 1.4's
       layout it fails with 50 unlisted crossings from ``trst_n`` into the
       held fields, and on R10, R11 and R12 it passes. A simulation
       without delays cannot show the fault, and no bench test covers it
   * - RP-4
     - The integration notes gave the allowed phase of ``s_axi_aclk``
       against ``clk`` for R6 alone, and let R7 and release 1.4 inherit it
       unmeasured. The hand-off Liberty views keep only boundary arcs, so
       the chip's timing cannot see a phase error on the crossing
       registers.
     - medium
     - ``make clock-phase`` measures the worst register-to-register setup
       at slow and hold at fast each way between the two clocks on a
       sign-off run, and the lead and lag that they allow. The integration
       notes give the figure of each new layout, and say that R7's was
       never measured.
     - ``make clock-phase`` on the sign-off runs of R10, R11 and R12
       (integration notes section 20); it fails on a run folder without
       parasitics

# stack_test

`stack_test` is the IEEE 1687 stack test and memory BIST controller of the
base die of a three-die TSV-stacked image sensor, in IHP SG13G2. It holds the
die's 1149.1 TAP with a two-bit die access unit that opens the scan path to
the die above, a network of segment insertion bits, eight March C- engines
for the eight 512x64 line-buffer banks, four shared 256x64 fail logs, an
AXI4-Lite slave for in-system BIST, and the 64-bit request port through
which the neighboring image pipeline uses the banks. The core runs at
115 MHz, AXI at 57.5 MHz and TCK at 25 MHz, and in the 130 MHz grade of
releases 1.2 to 1.4 at 130 MHz and 65 MHz. Release 1.3 cuts the power
that the block draws in the sensor's functional mode by a third, and
carries spare cells for metal-only fixes. Release 1.4 is the first such
fix: a `CONTROL` start honours AXI byte lane 1, and the die reports its
revision.

<img src="doc/figures/routed.png" alt="Routed layout R5" width="480">

The picture is layout R5 of release 1.0 (`runs/runs.rst`, `make
routed-picture`): the hub with the four logs on the west, two bank columns
with channels A and B, signal wiring on Metal1 to Metal5. Release 1.1 is a
functional ECO on it and looks the same at this scale.

## Releases

Releases are named by commit.

| Release | Commit | Layout | What it is |
|---|---|---|---|
| 1.0 | `cc781c3` | R5 | the block as specified, built from `rtl/` |
| 1.1 | `48dbfc4` | ECO on R5 | 1.0 plus the BIST abort (interface section 6.6), as a functional ECO on R5's routed database |
| 1.2 | `3ba95fb` | R6 | 1.1's function as a 130 MHz speed grade, laid out anew in R5's footprint |
| 1.3 | `84a4e05` | R7 | 1.2's function with clock gates that cut functional-mode power by 32%, and spare cells, laid out anew in R5's footprint |
| 1.4 | `70898ba` | metal ECO on R7 | 1.3 with a `CONTROL` start that runs the stored backgrounds when byte lane 1 is not written, and `ID` and IDCODE of the new revision, made in metal with R7's spare cells |

### Release 1.4

Release 1.4 changes R7 of release 1.3 in metal alone. In releases 1.0 to
1.3 a `CONTROL` start takes its backgrounds from write data bits 11:8
whether or not byte lane 1 is written, so firmware that starts engines
with a byte store runs whatever the master drives there. From release 1.4
a start whose write leaves lane 1 unwritten runs the stored background
field, and one with lane 1 written runs and stores the write's field, as
before (interface specification section 4.2, with the erratum for
releases 1.0 to 1.3). `ID` reads 0x5354_0148 and the IDCODE 0x2000_1001,
so that the test program and software can tell the new dies apart. The
RTL change is `eco2/rtl.patch`, applied after release 1.3's patches, and
the bench is the locked bench with release 1.1's bench patch and
`eco2/bench.patch`; `rtl/`, `tb/`, `eco/`, `grade/` and `power/` stay as
released. The plan is `doc/plan.rst` section 13, its review
`doc/design_review.rst` section 7 (ME-1 to ME-14), the runs `runs/eco2.rst`
and the chip's notes `doc/integration.rst` section 17.

The change is a scripted stage on R7's routed database (`make eco2`,
`flow/eco_metal.tcl` with the edits of `eco2/metal_edits.tcl`). It finds
the spare cells by name, connects four spare multiplexers (one from each
of groups `bist_control_1`, `axi_slave_0`, `axi_slave_1` and `tap_0`) and
one spare AOI21 (`axi_slave_1`), ties one gate input to group
`request_port_2`'s tie-low net, and rewires the IDCODE's existing
next-state gates, which needs no spare. No cell is added, removed, moved
or resized; fill, ties and the clock tree are R7's, and 327 spare cells
are left in all 32 groups. Only the 29 changed nets are routed, held to
Metal2 and Metal3, with every other net held. Eight masks change: Via1 to
Via4 and Metal2 to Metal5, the upper four only by removing the Metal4 and
Metal5 pieces of twelve rerouted nets; Metal1, the TopMetal layers and
every base layer are R7's (`runs/eco2/layers.txt`). Keeping the upper
masks too would need spare cells nearer the AXI slave's registers, whose
nets R7 routes on Metal4 and Metal5; that feeds the next spare plan.

`make signoff` on a clean clone of `70898ba`, with an empty `HOME`,
rebuilt R5, the ECO of release 1.1, R6, R7 and the metal ECO from committed
files in 89 minutes, and gave SIGNOFF PASS for all seven
configurations with their records, with every own check passing on each
layout; the final DEFs are byte for byte those that the recorded runs
signed off (`runs/signoff.rst` section 12). `make handoff` on the same
clone then built the five view sets in 53 seconds, every check passing. A
clean-clone CI run (`bash .ci/run`, empty `HOME`) of `1a3a470`, which
holds the same sources, flow and bench, passed in about 6 minutes. The
figures below come from
the recorded sign-off runs of that commit's layouts, and the commits after
`70898ba` change only run records and documents.

Both sign-off configurations pass: `signoff/stack_test_eco2.toml`, whose
`[frozen]` starts at R7's final DEF and keeps ports, pins, pin order,
outline, base layers, clock tree and the TopMetal layers, and
`signoff/stack_test_eco2_func.toml`, the streaming workload at typical with
release 1.3's goal on `power_mw`. Sign-off's equivalence check proves the
ECO's netlist against a fresh synthesis of the patched RTL. The figures
below are release 1.4's from those runs and R7's beside them.

| Target | Limit | 1.4 (metal ECO) | 1.3 (R7) | Source |
|---|---|---|---|---|
| Functional-mode power, streaming, typical | at most 17.80 mW | 15.19 mW | 15.19 mW | sign-off power, goal |
| March window at fast | at most R6's 100.0 mW | 99.67 mW | 99.67 mW | sign-off power |
| Core clock, setup at slow, `func` | 7.692 ns | +0.199 ns (bank mux) | +0.199 ns | sign-off slack |
| Through the changes, setup at slow / hold at fast | | +1.211 / +0.249 ns | | `make eco2-paths` |
| Hold at fast, both modes | 0.05 ns uncertainty | +0.083 ns | +0.083 ns | sign-off slack |
| Insertion delay / skew, core and SRAM pins, slow | 3.0 ns / 0.6 ns | 2.466 / 0.525 ns | 2.466 / 0.525 ns | clock-tree check |
| Static IR drop, current density at 1.25 times | 2% per rail, 60% | 0.38% VDD, 0.43% VSS; 40% (Metal5) | the same | sign-off ir, current-density check |
| Footprint, metal only | R5's footprint, R7's cells | 0 changes in ports, pins, pin order, outline, base layers, clock tree; 297 pins and taps as R5's | | sign-off frozen, hand-off check |
| Clock-to-output, slow / typical / fast | | 3.980 / 2.420 / 1.560 ns | the same | hand-off check |
| Routing, DRC, LVS | no violation, no marker | 0, 0, clean | the same | ECO route, sign-off decks |
| March pass, abort | 5,200 and 32 cycles | 5,140 and 20 | 5,140 and 20 | sign-off bench, goals |
| Coverage, mutants | 90%, 85% and 70% | 98.6% lines, 97.1% branches, 30/30 and 19/20 | 98.3%, 96.8%, 29/30 and 19/20 | sign-off |
| Equivalence with the patched RTL | proved | proved | | sign-off equiv |
| Hold cells | at most R6's 3,850 | 3,897, R7's, a miss | 3,897 | `make hold-cells` |
| Spare cells left | | 327 of 332, in 32 groups | 332 | plan section 13.2 |

<img src="doc/figures/eco2_region.png" alt="Region of the metal ECO over R7" width="480">

The picture is the ECO's region over R7 (`make eco2-picture`): R7's cells
in grey, macros in blue, the five spare cells used in red, the new wires
on Metal2 (blue) and Metal3 (purple), and the Metal4 and Metal5 pieces
that the rerouted nets lost in orange.

### Release 1.3

Release 1.3 is release 1.2 at 130 MHz laid out again as layout R7, in R5's
footprint, with the same function, less power in functional mode and 332
spare cells. In the sensor the block spends its life streaming the image
pipeline's line-buffer traffic through the request port while the engines,
logs, TAP and AXI slave are idle. Sign-off's power check on R6 with the
locked bench's `request` run as that workload put 31% of R6's 22.25 mW
(typical) into the eight idle engines and their clock tree, and about
1 mW into write data that reads carried along the issue bus
(`runs/power/`, `flow/power_table.py`). Two patches in `power/`, applied
after release 1.1's and the grade's, answer those lines: a clock gate for
each engine's free-running registers, beside the engine's own gates, and a
gate that loads the write-data registers only with a write. `rtl/`, `tb/`,
`eco/` and `grade/` stay as released, and the locked bench passes
unchanged on the patched copy. Spare cells go in after global placement in
32 groups beside every unit (`flow/spares.tcl`), more at the control units.
The plan is `doc/plan.rst` section 12, its review `doc/design_review.rst`
section 6 (PR-1 to PR-5), the runs `runs/r7.rst`, and the chip's notes
`doc/integration.rst` section 16.

`make signoff` on a clean clone of `84a4e05`, with an empty `HOME`,
rebuilt R5, the ECO, R6 and R7 from committed files in 101 minutes and gave
SIGNOFF PASS for all five configurations with their records (30 checks on
R5, 31 on the ECO layout, 31 on R6, 31 on R7 and 30 on R7's
functional-power configuration), with every own check passing on each
layout; the final DEFs are byte for byte those that the recorded runs
signed off (`runs/signoff.rst` section 11). The commits after `84a4e05`
change only run records and documents.

R7 is built by the same flow in `build/stack_test_r7`, with the grade's
settings (`flow/grade_130.mk`) and its own (`flow/r7_130.mk`): spare
cells, a hold margin at the SRAM inputs taken from R6's sign-off, and the
SRAM clock pins at most 0.40 ns ahead of the latest register. Global
routing ends with no overflow and routing with no violation, and no
violation was left for the timing ECO. Its two sign-off configurations
both pass: `signoff/stack_test_r7.toml` judges the March window at fast,
as every release does, and `signoff/stack_test_r7_func.toml` the
streaming workload at typical with a goal on `power_mw`. The figures below
are R7's from those runs (`runs/r7.rst` section 5) and R6's beside them.

| Target | Limit | 1.3 (R7) | 1.2 (R6) | Source |
|---|---|---|---|---|
| Functional-mode power, streaming, typical | at most 17.80 mW, 20% below R6 | 15.19 mW (-31.7%) | 22.25 mW | sign-off power, goal |
| Same at slow / fast | | 12.74 / 18.68 mW | 18.56 / 27.33 mW | sign-off power at each corner |
| March window at fast | at most R6's 100.0 mW | 99.67 mW | 99.98 mW | sign-off power |
| Core clock, setup at slow, `func` | 7.692 ns | +0.199 ns (bank mux) | +0.328 ns | sign-off slack |
| Setup at slow, `shift` | 40 ns, resets bounded by 7.692 ns | +1.471 ns | +0.549 ns | sign-off slack |
| Hold at fast, both modes | 0.05 ns uncertainty | +0.083 ns | +0.037 ns | sign-off slack |
| Insertion delay / skew, core and SRAM pins, slow | 3.0 ns / 0.6 ns | 2.466 / 0.525 ns | 2.330 / 0.453 ns | clock-tree check |
| Trunk on its rule | every trunk net | 5 of 5 | 5 of 5 | clock-tree check |
| Static IR drop at 1.25 times the BIST power, fast | 2% per rail | 0.38% VDD, 0.43% VSS | 0.40%, 0.41% | sign-off ir, scaled by 1.25 |
| Current density at 1.25 times the BIST power | 60% of the LEF's DC limits | 40% (Metal5) | 40% | current-density check |
| Footprint | R5's | 0 changes; 297 pins and taps as R5's | the same | sign-off frozen, hand-off check |
| Global routing overflow | none | 0 | 0 | final congestion report |
| March pass, abort | 5,200 and 32 cycles | 5,140 and 20 | 5,140 and 20 | sign-off bench, goals |
| Coverage, mutants | 90%, 85% and 70% | 98.3% lines, 96.8% branches, 29/30 and 19/20 | the same | sign-off |
| Utilization | 54% | 54.1% | 54.0% | sign-off placement |
| DRC, LVS | no marker | 0 markers, LVS clean | the same | sign-off decks |
| Hold cells | at most R6's 3,850 | 3,897, a miss | 3,850 | `make hold-cells` |
| Spare cells | about 1% | 332 in 32 groups (1.0%) | none | `flow/spare_list.py` |

<img src="doc/figures/r7_routed.png" alt="Routed layout R7" width="480">

The picture above is R7 (`make r7-picture`).


### Release 1.2

Release 1.2 runs the core clock at 7.692 ns (130 MHz) and the AXI clock at
15.384 ns for the sensor's high-frame-rate variant, and drops into R5's
slot: outline, pins, pin order, supply taps and clock entry are R5's.
Sign-off's frozen check holds R6's ports, pins, pin order and outline to
R5's DEF, and the hand-off check compares R6's pins and taps with R5's
views. R6 is built by the same flow as R5, in `build/stack_test_130`, with
the grade's settings as variables (`flow/grade_130.mk`): the period, a
designed lead of the SRAM clock pins over the register tree
(`flow/sram_clock.tcl`), transitions held to 1.0 ns and setup repaired with
0.2 ns in hand. `rtl/`, `tb/` and `eco/` stay as released. The sources of
the grade are release 1.1's with `grade/reset_bypass.patch`, which keeps
each reset bypass one multiplexer cell: at 7.692 ns synthesis built it
with a consensus term that passed the raw AXI reset to 82 registers, and
sign-off's crossing check failed. The locked bench of release 1.1 runs
unchanged at the grade's period and passes every run.

Before R6, the flow's routed timing was compared with sign-off's on R5
(`runs/correlation.rst`). The platform's extraction read worst paths up to
0.553 ns fast, mostly because sign-off scales capacitance by 1.12 at slow
and the platform gives vias a tenth of the kit's resistance.
`flow/extract.tcl` extracts as sign-off does, and reads R5's and R6's
worst 200 paths of each mode and check within 0.066 ns (2% of the period
is 0.154 ns). The budget by path class, the SRAM clock offset and the
draw at 130 MHz are planned in `doc/plan.rst` section 11, reviewed in
`doc/design_review.rst` section 5 (GR-1 to GR-12), and R6's runs are in
`runs/r6.rst`.

`make signoff` on a clean clone of `3ba95fb` rebuilt R5, the ECO and R6
from committed files in 44 minutes, the three sign-offs side by side, and
gave SIGNOFF PASS for all three configurations with their records (30
checks on R5, 31 on the ECO layout and 31 on R6), with every own check
passing on each layout; `make handoff` then built and checked the three
view sets (`runs/signoff.rst` section 10). R6's DEF there is byte for byte
the one that the recorded run signed off. The figures below are R6's from
that run, and the commits after `3ba95fb` change only run records and
documents.

| Target | Limit | 1.2 (R6) | Source |
|---|---|---|---|
| Core clock, setup at slow, `func` | 7.692 ns | +0.328 ns (bank 2 SRAM read) | sign-off slack |
| Setup at slow, `shift` | 40 ns, resets bounded by 7.692 ns | +0.549 ns | sign-off slack |
| Hold at fast, both modes | 0.05 ns uncertainty | +0.037 ns | sign-off slack |
| Period goal | at most 7.692 ns | 7.692 ns | sign-off goals |
| Insertion delay / skew, core and SRAM pins, slow | 3.0 ns / 0.6 ns | 2.330 ns / 0.453 ns | clock-tree check |
| Trunk on its rule | every trunk net | 5 of 5 | clock-tree check |
| Static IR drop at 1.25 times the all-bank BIST power, at fast | 2% per rail | 0.40% VDD, 0.41% VSS (0.32%, 0.33% at 1.0 times) | sign-off ir, scaled by 1.25 |
| Current density at 1.25 times the BIST power | 60% of the LEF's DC limits | 40% (Metal5) | current-density check |
| Power over the March window | | 65.3 / 80.5 / 100.0 mW at slow / typ / fast | sign-off power at each corner |
| Footprint | R5's | frozen ports, pins, pin order, outline: 0 changes; 297 pins and taps as R5's | sign-off frozen, hand-off check |
| Global routing overflow | none | 0 on every layer | final congestion report |
| Bench at 7.692 ns | every run of 1.1's list | 12 runs pass, 5,140 March cycles, abort 20 cycles | sign-off bench |
| Coverage, mutants | 90%, 85% and 70% | 98.3% lines, 96.8% branches, 29/30 and 19/20 | sign-off |
| Size, utilization | about 30,000 instances, 54% | 31,693 placed instances, 54.0% | sign-off placement |
| DRC, LVS | no marker | 0 markers, LVS clean | sign-off decks |
| Hold cells | | 3,850 (R5: 3,353) | `make hold-cells` |

<img src="doc/figures/r6_routed.png" alt="Routed layout R6" width="480">

The picture above is R6 (`make grade-picture`).

### Release 1.1

Release 1.1 adds `CONTROL` bit 12 (abort), `STATUS` bit 25 and
`ENGINE_STATUS_k` bit 19 (aborted), `ID` 0x5354_0118 and a bound on every
AXI write response. `rtl/` and `tb/` stay at release 1.0, so that `make`
still rebuilds R5; the change is the patches in `eco/`, which `make` applies
to a copy, and the layout change is the ECO script (`flow/eco_functional.tcl`
and `flow/eco_closure.tcl`, `runs/eco1.rst`). Pins, supply taps, clock entry
and outline are those of release 1.0, and sign-off's frozen check holds the
ECO layout's ports, pins, pin order, outline, placement and clock tree to
R5's. Since release 1.0 the sign-off judges power, drop and current density
at the fast corner, which draws most, and the trunk check measures the
trunk's wiring off its routing rule.

`make signoff` on a clean clone of `48dbfc4` rebuilt R5 and then the ECO
from committed files in 84 minutes, and gave SIGNOFF PASS for both
releases' sign-off configurations (30 checks on R5, 31 on the ECO layout,
the record in both) with every own check passing on both layouts
(`runs/signoff.rst` section 9). The figures below are those of the ECO
layout from that run, with R5's beside them. The commits after `48dbfc4`
change only run records and documents.

| Target | Limit | 1.1 (ECO layout) | 1.0 (R5) | Source |
|---|---|---|---|---|
| Core clock, setup at slow, `func` | 8.695 ns | +1.026 ns | +1.045 ns | sign-off slack |
| Setup at slow, `shift` | 40 ns | +2.329 ns | +2.906 ns | sign-off slack |
| Hold at fast, both modes | 0.05 ns uncertainty | +0.090 ns | +0.057 ns | sign-off slack |
| Insertion delay / skew, core, slow | 3.0 ns / 0.6 ns | 2.406 ns / 0.323 ns | 2.406 ns / 0.323 ns | clock-tree check |
| Trunk on its rule, off-rule wiring only as pin tapers | every trunk net | 5 of 5, longest taper 0.84 um | 5 of 5, longest taper 0.84 um | clock-tree check |
| Static IR drop at 1.25 times the all-bank BIST power, at fast | 2% per rail (1.6% at 1.0 times) | 0.36% VDD, 0.36% VSS (0.29%, 0.29% at 1.0 times) | 0.35% VDD, 0.36% VSS | sign-off ir over the March window, scaled by 1.25 |
| Current density at 1.25 times the BIST power | 60% of the LEF's DC limits | 36% (Metal5) | 35% (Metal5) | current-density check on the March-window currents at fast |
| One March C- pass, all banks, one background | 5,200 cycles | 5,140 | 5,140 | bench `workload` |
| Banks back after an abort (release 1.1) | 32 cycles after the response | 20 | -- | bench `abort` |
| Die area (goal) | at most 4,400,000 um2 | 4,392,575 um2 | 4,392,575 um2 | sign-off goals |
| Outline and utilization | about 3:2, about 54% | 1.54 to 1, 54.0% | 1.54 to 1, 53.7% | floorplan check on the final DEF |
| Size | about 30,000 instances | 31,407 placed instances, 12 SRAMs among them | 30,352 | final DEF, fill and decap cells aside |
| Bench, coverage, mutants | all runs, 90%, 85% and 70% | 12 runs, 98.3% lines and 96.6% branches, 30/30 and 19/20 | 11 runs, 98.3/96.5%, 29/30 and 19/20 | sign-off |
| DRC, LVS | no marker | 0 markers of 862 rules, LVS clean | 0 markers, LVS clean | sign-off decks |

The block is one flat level, so sign-off's timing is already flat timing
of the whole block. Over the March window the ECO layout draws 89.4 mW at
fast (R5: 89.1 mW; 58.2 mW at slow and 71.8 mW at typical).

The ECO added 1,483 cells (588 gates of the new logic, 535 isolation
buffers for the R5 nets that it reads, 17 registers, 191 hold buffers and
152 others) and removed 428 that drove nothing any more. No R5 cell was
resized or moved, and sign-off's frozen check counts 3,332 nets routed
again (`runs/eco1.rst`).

<img src="doc/figures/eco1_cells.png" alt="New cells of the ECO" width="480">

The picture above marks the ECO's new cells in red over R5's
(`make eco1-picture`).

## Exit criteria

| Criterion | Shown by | Netlist |
|---|---|---|
| All four access states: turn-around, bypass, on-die, on-die plus next die | bench run `dau` in sign-off's `gatesim` check (`dau,abort_window` in release 1.4) | final netlists of R5, the ECO, R6, R7 and the metal ECO |
| One-background BIST over all banks with log readback through the TAP | bench run `bist_tap` in `gatesim` (`bist_tap,abort_ignored` in release 1.4) | final netlists of R5, the ECO, R6, R7 and the metal ECO |
| The same through AXI4-Lite | bench run `bist_axi` in `gatesim` (`bist_axi,strobes` in release 1.4) | final netlists of R5, the ECO, R6, R7 and the metal ECO |
| The abort of release 1.1 | bench run `control_timing,abort,abort_meet,abort_reset` in `gatesim` | final netlists of the ECO, R6, R7 and the metal ECO |
| The start of release 1.4 with every strobe pairing, and its first access after each reset | bench runs `bist_axi,strobes` and `reset_axi,control_reset` in `gatesim` | final netlist of the metal ECO |
| Every target met on the final routed database, EM and IR at 1.25 times the all-bank BIST draw | full sign-off and the own checks (tables above) | routed databases of R5, the ECO, R6, R7 and the metal ECO |

Sign-off's `gatesim` check writes the final netlist from the final DEF and
runs every bench run on it from three random starts (seeds 1 to 3) and
from all ones, and on the synthesized netlist.

## Open items

Every sign-off configuration passes. `signoff/pending` lists one target
that the project's own measurement finds missed, release 1.3's hold-cell
count, on R7 (`hold-cells-r7`) and on release 1.4's layout, which carries
R7's cells (`hold-cells-eco2`). The following are written down as open or
weak:

- R7 carries 3,897 hold cells against the target of R6's 3,850. Most sit
  before the macros' data inputs (2,973, R6: 2,873), whose hold time at
  fast (0.33 ns) the release does not change; four routed layouts carried
  3,897 to 3,941, and a smaller hold margin at the SRAM inputs cut their
  area by 8% but not their count (`runs/r7.rst` section 4).
- R7's bank mux path (E3 to E4) keeps +0.199 ns at slow, against R6's
  +0.838 ns, on the long read-valid wires from the east column to the
  request port; it is R7's worst path.
- BIST control, 1.8 mW of the streaming power with its tree, is not gated
  (plan section 12.3), and the log writers, AXI slave and TAP network keep
  their clocks. The bench keeps TCK running; stopping it in operation is
  the chip's choice.
- In R7's trials global routing needed the router's last resort (upper
  layers off their tracks) in the west corridor beside logs 1 and 3, and
  one trial ended one track over; the layout taken ends with none, and
  needs no last resort, but the corridor is the block's tightest passage.
- The engines' copies of their last address keep their old values after a
  one-cycle core reset, so the macros' BIST address and data pins are
  undefined while an engine is idle (design review PR-3); they are not used
  then.

- One mutant survives in every release: `start_accept` stuck at 1 for
  engine 2's `selected` register changes an unread register while the
  engine is idle (`runs/signoff.rst` section 7). Release 1.4's bench was
  written to kill it and does not: `selected` is read only while the
  engine runs, the engine's clock ticks only in reset, in a start cycle or
  while busy, and its backgrounds input changes only when the engine is
  taken, so the mutant loads the value that the real start loads at every
  edge that it sees. The mutant is taken to be equivalent, by that
  reasoning, not by proof. The release 1.0 survivor in the CONTROL start
  test is caught by release 1.1's response-edge check, but release 1.0's
  own bench still lets it through.
- Releases 1.2 and 1.3 have a second survivor: the AXI reset bypass cell's
  test-mode input (`reset_n_in` at pin A1 of `u_axi_reset_sync.u_bypass`)
  stuck at 1. The locked bench never raises `test_mode` while the AXI
  reset is asserted, and the bench may not change for the grade. Release
  1.4's test `control_reset` raises it and kills the mutant.
- Release 1.4's metal change renews eight masks, not only Metal1 to
  Metal3: twelve rerouted nets lose their Metal4 and Metal5 pieces (plan
  section 13.3). Only removals happen there, which the layer check
  enforces.
- An AXI start with no background against a TAP start of the same engine
  in the same core cycle is specified (interface sections 6.1 and 6.4) but
  not placed by any bench (design review ME-4).
- Bit 6's old NAND2 in the ID read logic is left in place in release 1.4,
  driving nothing (design review ME-14).
- The bench times a TAP edge that falls exactly on a core edge one cycle
  late, and the abort table's bounds at exactly 50 ns are allowed one core
  cycle either way. Interface section 2 still counts some times at the
  115 MHz period, and the test-mode reset timing stands only in the
  integration notes.
- The simulator lost a loop's running minimum and maximum when a task was
  called in the `abort_meet` sweep of release 1.4's bench; the bench tests
  the table in line instead, and a comment there says why. The same fault
  could empty other checks unnoticed.
- The kit gives no cycle time for the SRAM macros, only a 0.4 ns pulse
  width, so only the clock-to-output against the period shows that they
  run at 130 MHz (design review GR-12).
- R6's skew over registers and SRAM pins is 0.453 ns of the 0.6 ns limit,
  by design of the SRAM clock lead, and R6 carries 3,850 hold cells against
  R5's 3,353 (design specification section 11.3).
- No violation was left after routing R6, so no ECO closes it. The
  scripted timing ECO, which now extracts with `flow/extract.tcl` where a
  layout sets `FLOW_EXTRACTION`, was tried once on R6 and added 74 hold
  buffers on narrowly met endpoints of the flow's own constraints; that
  layout was not taken (`runs/r6.rst` section 3).
- The log-read timing of section 6.5 of the interface specification was
  measured on the RTL, not derived independently.
- Global routing of R5 left 2 edges over by one track, in the slot beside
  log 2; detailed routing finished with no violation. R6's global routing
  ends with none.
- The TCK chain shifts 539 cycles when the tester drives `scan_in` after
  the falling edge of TCK, as the shift check does, and 538 when it drives
  it before.
- If the ECO ever has to route a trunk net again, the router can stack two
  vias on it with a default-width Metal4 patch between them, which the
  trunk check fails (`runs/eco1.rst` section 6). R5, the ECO layout and R6
  have no such piece.
- The locked bench of releases 1.1 to 1.3 leaves parts of the abort timing
  unchecked: a TAP start of a busy or stopping engine near an abort, an
  ignored AXI start after an abort (measured, not judged), the response
  edge inside the 50 ns window, and a late synchronizer (interface section
  6.6). Release 1.4's bench checks each of them.
- Not checked: the kit's density rules (the block has no fill, which is
  left to the chip), the inside of the SRAM macros (the kit's black boxes),
  glitch power, and the `trst_n` crossing, which sign-off lists with its
  reason but does not verify.

## Using it

The tools needed are the installed `signoff` command (the project's
sign-off), OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, KLayout,
Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`, plus the team's synthesis,
layout, simulation and equivalence tools, which `tools/` names and
documents (`tools/README.rst`).

| Command | What it does |
|---|---|
| `make ci` | the test command of CI (`bash .ci/run`): RTL function with coverage and mutants, flow through placement, floorplan and scan check, shift simulation, equivalence, early sign-off, own checks' self-tests, release 1.1's lock, design, bench and mutants on the patched copy, the locked bench at 130 MHz on releases 1.2 and 1.3, release 1.4's bench on its patched copy, and the correlation check's bad case |
| `make synth` | synthesis into `build/stack_test/synth/` |
| `make place` | floorplan, scan insertion and placement |
| `make final` | clock tree, routing, fill and GDS |
| `make eco1` | release 1.1: patch a copy of the sources, synthesize it, and carry the change into R5's routed database |
| `make grade-final` | release 1.2: patch a copy of the sources and build R6 into `build/stack_test_130/` |
| `make r7-final` | release 1.3: patch a copy of the sources and build R7 into `build/stack_test_r7/` |
| `make eco2` | release 1.4: the metal ECO on R7's routed database into `build/stack_test_eco2/final/` |
| `make signoff` | R5, then seven sign-offs, three at a time: R5, the ECO layout and R6 while R7 and the metal ECO are laid out, then R7's and release 1.4's two each (the March window and the streaming workload), each with the own measurements (logs in `build/logs/`) |
| `make handoff` | after `make signoff`: GDS, netlist, LEF, Liberty and SPEF at three corners, SDC of both modes and pin list of each release into `build/stack_test/handoff/`, `build/stack_test_eco1/handoff/`, `build/stack_test_130/handoff/`, `build/stack_test_r7/handoff/` and `build/stack_test_eco2/handoff/`, then their check |
| `make eco2-layers`, `eco2-paths`, `eco2-picture` | after release 1.4's sign-off: the masks changed against R7, the worst paths through the changes, the picture of the ECO's region |
| `make power-tables` | after `make signoff`: power by unit of R6 and R7, streaming and March window, at three corners, into `runs/power/` |
| `make correlate` | the flow's routed timing against sign-off's on the worst 200 paths of each mode and check (R5 by default) |
| `make budget`, `offsets`, `hold-cells` | on a sign-off run (R6 by default): slack by path class, SRAM clock lead and slew, hold cells by pin |
| `make eco` | timing ECO on R5's routed database from sign-off's parasitics |

A stage is redone only when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and grid
- `doc/interface.rst`: ports, registers and access rules
- `doc/integration.rst`: notes for the chip's top-level owner
- `doc/design_review.rst`: review findings and what covers each
- `runs/`: run records, `runs/eco1.rst` for the ECO of release 1.1,
  `runs/r6.rst` for layout R6, `runs/r7.rst` for layout R7,
  `runs/eco2.rst` for the metal ECO of release 1.4,
  `runs/power/` for the power tables by unit and `runs/correlation.rst`
  for the flow's timing against sign-off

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
revision. Release 1.5 adds `stack_test_e4`, a derivative with four engines
that each test two banks, for a base die with less room, laid out anew at
115 MHz in its own outline.

<img src="doc/figures/r7_routed.png" alt="Routed layout R7" width="360">

The picture is layout R7 of release 1.3 (`make r7-picture`), which release
1.4 changes in metal only.

## Releases

Releases are named by commit. What each one changed, its sign-off run and
its figures and pictures are in `doc/releases.rst`.

| Release | Commit | Layout | What it is |
|---|---|---|---|
| 1.0 | `cc781c3` | R5 | the block as specified, built from `rtl/` |
| 1.1 | `48dbfc4` | ECO on R5 | 1.0 plus the BIST abort (interface section 6.6), as a functional ECO on R5's routed database |
| 1.2 | `3ba95fb` | R6 | 1.1's function as a 130 MHz speed grade, laid out anew in R5's footprint |
| 1.3 | `84a4e05` | R7 | 1.2's function with clock gates that cut functional-mode power by 32%, and spare cells, laid out anew in R5's footprint |
| 1.4 | `70898ba` | metal ECO on R7 | 1.3 with a `CONTROL` start that runs the stored backgrounds when byte lane 1 is not written, and `ID` and IDCODE of the new revision, made in metal with R7's spare cells |
| 1.5 | to come | R8 | 1.4's function with four engines as the derivative `stack_test_e4`, in its own outline at 115 MHz (interface section 7), handed off beside 1.4 |

## Targets and results

The current blocks are release 1.4 (`stack_test`) and release 1.5
(`stack_test_e4`). Release 1.4's figures come from its sign-off runs,
`stack_test_eco2` (March window at fast) and `stack_test_eco2_func`
(streaming workload at typical), and from the own checks of `make signoff`
on a clean clone of `70898ba` (`runs/signoff.rst` section 12). Where release
1.4 carries R7's cells unchanged, the run is R7's.

| Target | Limit, 1.4 / 1.5 | 1.4 (metal ECO on R7) | 1.5 (R8) | Run that made the figure |
|---|---|---|---|---|
| Core clock period | 7.692 ns / 8.695 ns | 7.692 ns | open | 1.4: `stack_test_eco2`, goal `period_ns`; 1.5: open |
| Setup at slow, `func` | slack at least 0 | +0.199 ns (bank mux) | open | 1.4: `stack_test_eco2`, slack; 1.5: open |
| Setup at slow, `shift` | slack at least 0 | +1.471 ns | open | 1.4: `stack_test_eco2`, slack; 1.5: open |
| Hold at fast, both modes, 0.05 ns uncertainty | slack at least 0 | +0.083 ns | open | 1.4: `stack_test_eco2`, slack; 1.5: open |
| Read data after a request | 5 core cycles | every read of every bench run | open | 1.4: `stack_test_eco2`, bench and gatesim; 1.5: open |
| Insertion delay / skew, registers and SRAM clock pins, slow | 3.0 ns / 0.6 ns | 2.466 / 0.525 ns | open | 1.4: clock-tree check, `make signoff` on `70898ba`; 1.5: open |
| Trunk on its rule | every trunk net | 5 of 5 | open | 1.4: clock-tree check, `make signoff` on `70898ba`; 1.5: open |
| Static IR drop at 1.25 times the March window, fast | 2% per rail | 0.38% VDD, 0.43% VSS | open | 1.4: `stack_test_eco2`, ir (0.30%, 0.34% at 1.0 times); 1.5: open |
| Current density at 1.25 times the March window | 60% of the LEF's DC limits | 40% (Metal5) | open | 1.4: current-density check, `make signoff` on `70898ba`; 1.5: open |
| One March C- pass, all banks, one background | 5,200 / 10,400 cycles | 5,140 | open | 1.4: `stack_test_eco2`, goal `bench_march_cycles`; 1.5: open |
| Banks back after an abort | 32 cycles after the response | 20 | open | 1.4: `stack_test_eco2`, goal `bench_abort_ready_cycles`; 1.5: open |
| Functional-mode power, streaming, typical | 17.80 mW / 13.4 mW | 15.19 mW | open | 1.4: `stack_test_eco2_func`, goal `power_mw`; 1.5: open |
| Power over the March window, fast | R6's 100.0 mW / reported | 99.67 mW | open | 1.4: `stack_test_eco2`, power; 1.5: open |
| Die area | 4,400,000 um2 / the plan's goal (open) | 4,392,575 um2 | open | 1.4: `stack_test_eco2`, goal `die_area_um2`; 1.5: open |
| Outline and utilization | R5's footprint / about 3:2 at 54% | 1.54 to 1, 54.1% (R7's) | open | 1.4: `stack_test_r7`, placement; 1.5: open |
| Cells, buffers and ties aside | 90,000 / 44,000 | 16,432 | open | 1.4: `stack_test_eco2`, size; 1.5: open |
| Routing, DRC, LVS | no violation, no marker | 0, 0 of 862 rules, clean | open | 1.4: ECO route, `stack_test_eco2` drc and lvs; 1.5: open |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 98.6%, 97.1%; 30/30 and 19/20 | open | 1.4: `stack_test_eco2`, coverage and mutants; 1.5: open |
| Equivalence with the patched RTL | proved | proved | open | 1.4: `stack_test_eco2`, equiv; 1.5: open |
| Hold cells | R6's 3,850 / reported | 3,897 (R7's), a miss | open | 1.4: `make hold-cells` on R7; 1.5: open |

## Closed

Every sign-off configuration of releases 1.0 to 1.4 gives SIGNOFF PASS with
its record. `make signoff` on a clean clone of `70898ba`, with an empty
`HOME`, rebuilt R5, the ECO of release 1.1, R6, R7 and the metal ECO in 89
minutes, every own check passing on each layout and the final DEFs byte for
byte those signed off, and `make handoff` then built and checked the five
view sets (`runs/signoff.rst` section 12). The exit criteria are shown as
follows.

| Criterion | Shown by | Netlist |
|---|---|---|
| All four access states: turn-around, bypass, on-die, on-die plus next die | bench run `dau` in sign-off's `gatesim` check (`dau,abort_window` in release 1.4) | final netlists of R5, the ECO, R6, R7 and the metal ECO |
| One-background BIST over all banks with log readback through the TAP | bench run `bist_tap` in `gatesim` (`bist_tap,abort_ignored` in release 1.4) | final netlists of R5, the ECO, R6, R7 and the metal ECO |
| The same through AXI4-Lite | bench run `bist_axi` in `gatesim` (`bist_axi,strobes` in release 1.4) | final netlists of R5, the ECO, R6, R7 and the metal ECO |
| The abort of release 1.1 | bench run `control_timing,abort,abort_meet,abort_reset` in `gatesim` | final netlists of the ECO, R6, R7 and the metal ECO |
| The start of release 1.4 with every strobe pairing, and its first access after each reset | bench runs `bist_axi,strobes` and `reset_axi,control_reset` in `gatesim` | final netlist of the metal ECO |
| Every target met on the final routed database, EM and IR at 1.25 times the all-bank BIST draw | full sign-off and the own checks (table above) | routed databases of R5, the ECO, R6, R7 and the metal ECO |

Sign-off's `gatesim` check writes the final netlist from the final DEF and
runs every bench run on it from three random starts (seeds 1 to 3) and
from all ones, and on the synthesized netlist.

## Open items

Release 1.5 is open: its sources, bench, layout R8, sign-off and hand-off
are in progress, and its column above is filled as its runs are recorded.
For releases 1.0 to 1.4, `signoff/pending` lists one target that the
project's own measurement finds missed, release 1.3's hold-cell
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
  in the same core cycle is specified (interface sections 6.1 and 6.4) and
  placed by the derivative's bench (test `start_meet`, design review
  E4-8), but by no bench of the eight-engine releases (design review ME-4).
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

## Commands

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
| `make e4-final` | release 1.5: patch a copy of the sources with the derivative's patches and build R8 into `build/stack_test_e4/` |
| `make e4-function`, `e4-mutants` | release 1.5: the derivative's lock, design and bench, then coverage and mutants, on its patched copy |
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
- `doc/releases.rst`: what each release changed, its sign-off run, figures
  and pictures
- `runs/`: run records, `runs/eco1.rst` for the ECO of release 1.1,
  `runs/r6.rst` for layout R6, `runs/r7.rst` for layout R7,
  `runs/eco2.rst` for the metal ECO of release 1.4,
  `runs/power/` for the power tables by unit and `runs/correlation.rst`
  for the flow's timing against sign-off

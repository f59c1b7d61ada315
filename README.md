# stack_test

`stack_test` is the IEEE 1687 stack test and memory BIST controller of the
base die of a three-die TSV-stacked image sensor, in IHP SG13G2. It holds the
die's 1149.1 TAP with a two-bit die access unit that opens the scan path to
the die above, a network of segment insertion bits, eight March C- engines
for the eight 512x64 line-buffer banks, four shared 256x64 fail logs, an
AXI4-Lite slave for in-system BIST, and the 64-bit request port through
which the neighboring image pipeline uses the banks. The core runs at
115 MHz, AXI at 57.5 MHz and TCK at 25 MHz.

<img src="doc/figures/routed.png" alt="Routed layout R5" width="480">

The picture is the released layout (run R5 in `runs/runs.rst`, `make
routed-picture`): the hub with the four logs on the west, two bank columns
with channels A and B, signal wiring on Metal1 to Metal5.

## Release 1.0

This is release 1.0 of the block, commit `cc781c3` (tag `v1.0`), layout
R5. `make signoff` on a clean clone of that commit rebuilt the layout from
the RTL, gave SIGNOFF PASS in both modes at every corner (30 checks, the
record among them) in 42 minutes, and the project's own checks passed on
the same layout (`runs/signoff.rst` section 8). Every target of the
specification is met, the outline goal included.

The RTL is frozen at commit `b191b80`; the bench, the floorplan and the
flow have changed since, the RTL has not. The figures below come from that
release run, which equal those of the full sign-off of layout R5 recorded
in `runs/signoff.csv` and `runs/signoff.rst`, and from the project's own
checks on that layout.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow, `func` | 8.695 ns | +1.045 ns worst slack | sign-off slack |
| Setup at slow, `shift` | 40 ns | +2.906 ns worst slack | sign-off slack |
| Hold at fast, both modes | 0.05 ns uncertainty | +0.057 ns worst slack | sign-off slack |
| Insertion delay / skew, core, slow | 3.0 ns / 0.6 ns | 2.406 ns / 0.323 ns | `make clock-tree` |
| Trunk at double width and spacing | every trunk net | 5 of 5 nets | `make clock-tree` |
| Static IR drop at 1.25 times the all-bank BIST power | 2% per rail (1.6% at 1.0 times) | 0.34% VDD, 0.35% VSS (0.27%, 0.28% at 1.0 times) | sign-off ir on R5 over the March window, scaled by 1.25 |
| Current density at 1.25 times the BIST power | 60% of the LEF's DC limits | 31% worst (Metal5), TopMetal1 6% | `make current-density` on R5's March-window currents |
| One March C- pass, all banks, one background | 5,200 cycles | 5,140 | bench `workload` |
| Die area (goal) | at most 4,400,000 um2 | 4,392,575 um2 (2599.68 x 1689.66 um) | sign-off goals |
| Outline and utilization | about 3:2 (1.45 to 1.55), about 54% | 1.54 to 1, 53.7% | floorplan check on the final DEF |
| Size | about 30,000 instances | 30,352 placed instances, 12 SRAMs among them | final DEF, fill cells aside |
| Bench, coverage, mutants | all runs, 90%, 85% and 70% | 11 runs, 98.3% lines and 96.5% branches, 29/30 and 19/20 | sign-off |
| DRC, LVS | no marker | 0 markers of 862 rules, LVS clean | sign-off decks |

The block is one flat level, so sign-off's timing is already flat timing
of the whole block. Power over the March pass is 71.8 mW at typical, and
53.2 mW over the whole workload run.

## Exit criteria

| Criterion | Shown by | Netlist |
|---|---|---|
| All four access states: turn-around, bypass, on-die, on-die plus next die | bench run `dau` in sign-off's `gatesim` check | final netlist of R5 |
| One-background BIST over all banks with log readback through the TAP | bench run `bist_tap` in `gatesim` | final netlist of R5 |
| The same through AXI4-Lite | bench run `bist_axi` in `gatesim` | final netlist of R5 |
| Every target met on the final routed database, EM and IR at 1.25 times the all-bank BIST draw | full sign-off of R5 and the own checks (table above) | routed database of R5 |

Sign-off's `gatesim` check writes the final netlist from the final DEF
(`layout/final.v` in its folder, from `build/stack_test/final/stack_test.def`)
and runs every bench run on it from three random starts (seeds 1 to 3) and
from all ones, and on the synthesized netlist. Each of the twelve logs of
`dau`, `bist_tap` and `bist_axi` on the final netlist ends with `BENCH PASS`.

## Open items

`signoff/pending` is empty, and no target is missed. The following are
written down as open or weak:

- Two mutants survive (`runs/signoff.rst` section 7). `write_data[4]`
  stuck at 1 in the CONTROL start test only delays the write response of a
  CONTROL write that names no engine, and the specification gives no
  response time for CONTROL. `start_accept` stuck at 1 for engine 2's
  `selected` register changes an unread register while the engine is idle.
- The log-read timing of section 6.5 of the interface specification
  (window read at AXI edge 6 alone, 6 to 8 when it meets a TAP read, and
  the 50 ns meeting window) was measured on the RTL, not derived
  independently.
- Global routing of R5 left 2 edges over by one track, in the slot beside
  log 2; detailed routing finished with no violation. The west corridor is
  the tightest passage (at most 148 upright nets in a 50 um band against
  166 tracks).
- The TCK chain shifts 539 cycles when the tester drives `scan_in` after
  the falling edge of TCK, as the shift check does, and 538 when it drives
  it before.
- Not checked: the kit's density rules (the block has no fill, which is
  left to the chip), the inside of the SRAM macros (the kit's black boxes),
  glitch power, and the `trst_n` crossing, which sign-off lists with its
  reason but does not verify. The ECO stage (`make eco`) exists and was
  exercised on R2; R5 did not need it.

## Using it

The tools needed are the installed `signoff` command (the project's
sign-off), OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, KLayout,
Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`, plus the team's synthesis,
layout, simulation and equivalence tools, which `tools/` names and
documents (`tools/README.rst`).

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: RTL function with coverage and mutants, flow through placement, floorplan and scan check, shift simulation, equivalence, early sign-off, own checks' self-tests |
| `make synth` | synthesis into `build/stack_test/synth/` |
| `make place` | floorplan, scan insertion and placement |
| `make final` | clock tree, routing, fill and GDS |
| `make signoff` | the whole layout, the full sign-off run and the own measurements |
| `make handoff` | after `make signoff`: GDS, netlist, LEF, Liberty and SPEF at three corners, SDC of both modes and pin list into `build/stack_test/handoff/`, then their check |
| `make eco` | timing ECO on the routed database from sign-off's parasitics |

A stage is redone only when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and grid
- `doc/interface.rst`: ports, registers and access rules
- `doc/integration.rst`: notes for the chip's top-level owner
- `doc/design_review.rst`: review findings and what covers each
- `runs/`: run records

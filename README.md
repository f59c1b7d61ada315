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
115 MHz in its own outline. Release 1.6 adds `stack_test_1k`, a derivative
with 1,024-word banks for a sensor with lines twice as long, laid out anew
at 115 MHz in its own outline.

<img src="doc/figures/r9_routed.png" alt="Routed layout R9" width="360">

The picture is layout R9 of release 1.6 (`make 1k-picture`), with the logs
west of the hub's slot and two bank columns, each bank pair facing its
engines' channel and the clock trunk along the middle. Release 1.4's
layout, R7, and release 1.5's, R8, are in `doc/releases.rst` sections 4
and 6.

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
| 1.5 | `34275c9` | R8 | 1.4's function with four engines as the derivative `stack_test_e4`, in its own outline at 115 MHz (interface section 7), handed off beside 1.4 |
| 1.6 | `9ac3a42` | R9 | 1.4's function with eight 1,024x64 banks as the derivative `stack_test_1k`, in its own outline at 115 MHz (interface section 8), handed off beside 1.4 and 1.5 |

## Targets and results

The current blocks are release 1.4 (`stack_test`), release 1.5
(`stack_test_e4`) and release 1.6 (`stack_test_1k`). Each figure comes from
the release's sign-off runs: `stack_test_eco2`, `stack_test_e4` and
`stack_test_1k` for the March window at fast, `stack_test_eco2_func`,
`stack_test_e4_func` and `stack_test_1k_func` for the streaming workload at
typical, and the own checks of `make signoff` on a clean clone (release
1.4: `70898ba`, `runs/signoff.rst` section 12), of `make e4-signoff` (1.5)
and of `make 1k-signoff` on a clean clone of release 1.6 (1.6,
`runs/signoff.rst` section 14). Where release 1.4 carries R7's cells
unchanged, the run is R7's.

| Target | Limit, 1.4 / 1.5 / 1.6 | 1.4 (metal ECO on R7) | 1.5 (R8) | 1.6 (R9) |
|---|---|---|---|---|
| Core clock period | 7.692 / 8.695 / 8.695 ns | 7.692 ns | 8.695 ns | 8.695 ns |
| Setup at slow, `func` | slack at least 0 | +0.199 ns (bank mux) | +0.099 ns (log writer's ready to its engine) | +0.361 ns (bank 0's read to its capture register) |
| Setup at slow, `shift` | slack at least 0 | +1.471 ns | +2.568 ns | +1.406 ns |
| Hold at fast, both modes, 0.05 ns uncertainty | slack at least 0 | +0.083 ns | +0.075 ns | +0.029 ns |
| Read data after a request | 5 core cycles | every read of every bench run | every read of every bench run | every read of every bench run, both halves of each bank |
| Insertion delay / skew, registers and SRAM clock pins, slow | 3.0 ns / 0.6 ns | 2.466 / 0.525 ns | 2.488 / 0.556 ns | 2.592 / 0.513 ns |
| Trunk on its rule | every trunk net | 5 of 5 | 5 of 5 | 5 of 5 |
| Static IR drop at 1.25 times the March window, fast | 2% per rail | 0.38% VDD, 0.43% VSS | 0.21% VDD, 0.22% VSS | 0.50% VDD, 0.51% VSS |
| Current density at 1.25 times the March window | 60% of the LEF's DC limits | 40% (Metal5) | 25% (Metal1) | 46% (Metal5) |
| One March C- pass, all banks, one background | 5,200 / 10,400 / 10,400 cycles | 5,140 | 10,260 | 10,260 |
| Banks back after an abort | 32 cycles after the response | 20 | 11 | 20 |
| Functional-mode power, streaming, typical | 17.80 / 13.4 / 14.88 mW | 15.19 mW | 12.29 mW | 14.935 mW, 0.4% over its goal (pending) |
| Power over the March window, fast | R6's 100.0 mW / reported / reported | 99.67 mW | 47.44 mW | 114.07 mW |
| Die area | 4,400,000 / 3,990,000 / 6,110,000 um2 | 4,392,575 um2 | 3,987,884 um2 | 6,108,640 um2 |
| Outline and utilization | R5's footprint / about 3:2 at 54% | 1.54 to 1, 54.1% (R7's) | 1.49 to 1, 54.4% | 1.49 to 1, 54.0% |
| Cells, buffers and ties aside | 90,000 / 66,000 / 90,000 (60,000 / 44,000 / 60,000 planned) | 16,432 | 11,826 | 16,575 |
| Routing, DRC, LVS | no violation, no marker | 0, 0 of 862 rules, clean | 0, 0 of 862 rules, clean | 0, 0 of 862 rules, clean |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 98.6%, 97.1%; 30/30 and 19/20 | 98.6%, 97.2%; 30/30 and 19/20 | 98.6%, 97.1%; 30/30 and 19/20 |
| Equivalence with the patched RTL | proved | proved | proved | proved |
| Hold cells | R6's 3,850 / reported / reported | 3,897 (R7's), a miss | 3,720, 2,830 of them before the macros' data inputs | 3,923, 2,760 of them before the macros' data inputs |

The checks that make each figure are as follows: period, slack,
`bench_march_cycles`, `bench_abort_ready_cycles`, `power_mw` and
`die_area_um2` are sign-off's goals and slack items; read data is every
bench run in sign-off's `bench` and `gatesim`; insertion, skew and the
trunk are the clock-tree check; the drop is sign-off's `ir` (release 1.6
at 1.0 times: 0.397% VDD, 0.405% VSS) and the density the current-density
check; outline and utilization come from `placement`, cells from `size`,
routing, DRC and LVS from `routing`, `drc` and `lvs`, coverage and mutants
from their checks, and hold cells from `make hold-cells`,
`make e4-hold-cells` and `make 1k-hold-cells`.

## Closed

Every sign-off configuration of releases 1.0 to 1.5 gives SIGNOFF PASS with
its record, and so does release 1.6's `stack_test_1k` (28 checks, lock
compared in CI), run with `--record` on a clean clone after `make 1k-final`
had rebuilt R9 from the RTL. Every own check passed on R9 (clock tree,
current density, four-state, scan shift of eight chains, floorplan), and
`make 1k-handoff` built and checked R9's views. Release 1.6's
`stack_test_1k_func` gives SIGNOFF OPEN (27 checks passed), its one miss the
functional-power goal, which `signoff/pending` lists. On the same clone
R5, the ECO, R6, R7, the metal ECO and R8 were rebuilt from the RTL to
final DEFs byte for byte those of release 1.5's commit, whose clean-clone
`make signoff` gave SIGNOFF PASS for all nine configurations
(`runs/signoff.rst` sections 13 and 14). The exit criteria are shown as
follows.

| Criterion | Shown by | Netlist |
|---|---|---|
| All four access states: turn-around, bypass, on-die, on-die plus next die | bench run `dau` in sign-off's `gatesim` check (`dau,abort_window` from release 1.4, `dau,abort_window,start_meet` in release 1.5) | final netlists of R5, the ECO, R6, R7, the metal ECO, R8 and R9 |
| One-background BIST over all banks with log readback through the TAP | bench run `bist_tap` in `gatesim` (`bist_tap,abort_ignored` from release 1.4) | final netlists of R5, the ECO, R6, R7, the metal ECO, R8 and R9 |
| The same through AXI4-Lite | bench run `bist_axi` in `gatesim` (`bist_axi,strobes` from release 1.4, `bist_axi,strobes,absent` in release 1.5) | final netlists of R5, the ECO, R6, R7, the metal ECO, R8 and R9 |
| The abort of release 1.1 | bench run `control_timing,abort,abort_meet,abort_reset` in `gatesim` (with `abort_bank` in release 1.5 and `abort_end` in release 1.6) | final netlists of the ECO, R6, R7, the metal ECO, R8 and R9 |
| The start of release 1.4 with every strobe pairing, and its first access after each reset | bench runs `bist_axi,strobes` and `reset_axi,control_reset` in `gatesim` | final netlists of the metal ECO, R8 and R9 |
| Release 1.6's words at a and a + 512 told apart, read data within five cycles in both halves, records above address 511, and the first access after each reset alone | bench runs `request,halves`, `backgrounds,high_records` and `reset_tap,first_access` in `gatesim` | final netlist of R9 |
| Every target met on the final routed database, EM and IR at 1.25 times the all-bank BIST draw | full sign-off and the own checks (table above) | routed databases of R5, the ECO, R6, R7, the metal ECO, R8 and R9 |

Sign-off's `gatesim` check writes the final netlist from the final DEF and
runs every bench run on it from three random starts (seeds 1 to 3) and
from all ones, and on the synthesized netlist.

## Open items

`signoff/pending` lists one miss of the project's own measurements:
release 1.3's hold-cell target (R6's 3,850) on R7, 3,897, and on release
1.4's layout, which carries R7's cells (`hold-cells-r7`,
`hold-cells-eco2`). Release 1.5 has no pending row. What else is open or
weak is listed below; `doc/releases.rst` section 8 gives the items of
releases 1.0 to 1.4 in full.

- Release 1.6 misses its functional-power goal: R9 draws 14.935 mW at
  typical on the streaming workload against the plan's estimate of
  14.88 mW, 0.4% over, with its repair buffers 0.25 mW above R7's share at
  115 MHz (`signoff/pending`, `stack_test_1k_func:goals:power_mw`).
- R9's clock-to-output at slow is 5.640 ns from an ideal edge at `clk`,
  against R5's 3.980 ns. Sign-off's port budget, taken from the clock at
  the registers, keeps +1.55 ns on `rsp_rdata`.

- Release 1.6's clean-clone run covered R9's two sign-offs, its own checks
  and its views, and the rebuild of every earlier layout to its released
  DEF. The full `make signoff`, with all eleven sign-offs from one clean
  clone, was not run; at three sign-offs at a time it needs about four
  hours on this machine.
- R9's hold slack at fast is +0.029 ns (log 3's write data). Bank 0's
  SRAM clock found no leaf that gives it a lead, so its read keeps
  +0.361 ns against +0.50 to +0.68 ns for most other banks (run record
  *Release 1.6: layout R9*).
- The plan's BIST-window estimate counts a March access at the mean of the
  macro's write, read and idle energies; at the energy of a write or a
  read alone the rails would carry about 132 mA at 1.25 times, against the
  99 mA that R5's grid was sized for (design review K-9). R9's sign-off
  measures 114.07 mW and 46% of the density limit on its own analysis of
  the workload.
- Release 1.6's bench does not read a wrapped `records` count through the
  TAP (K-4), time three or four backgrounds or a TAP-started run at 1,024
  words (K-6), place an abort at an odd operation count (K-7) or model the
  macro's `A_BIST_EN` rule at a core reset (K-8). `WORDS` values other
  than 512 and 1,024 elaborate without a warning (K-2).

- R8's global routing ends two tracks over on two edges at the mouth of
  the west column's log channel, over the capacity that the layer
  adjustment leaves but with free tracks by the router's count; detailed
  routing was started there and leaves no violation (run record
  *Release 1.5: layout R8*, section 2).
- R8's worst setup path at slow, +0.099 ns, is the log writer's
  combinational ready to its engine, across a bank (design review E4-10).
  R8's skew is 0.556 of the 0.6 ns limit.
- Release 1.5's bench does not time a TAP-started run (E4-3) or read a
  wrapped record count through the TAP (E4-4); `dropped` at its ceiling
  cannot be reached with four engines and is the one uncovered branch.
- The derivative keeps eight engine SIBs, four in front of absent engines,
  so both parts share the STACK lengths (design review E4-2).
- The `start_accept` mutant that survives in every release is proved
  equivalent from reset by the open Yosys and ABC stand-in, for release
  1.6's sources too; the equivalence tool gave no answer (run record
  *Proof of the start_accept mutant*).
- Releases 1.0 to 1.4: R7's bank-mux margin (+0.199 ns), BIST control and
  other units not clock-gated, the west corridor as R7's tightest
  passage, BIST pins undefined while an engine is idle, eight masks
  renewed by release 1.4's metal change, ME-4 placed only by the
  derivative's bench, bench and simulator weaknesses, and the checks not
  made (density, the SRAMs' inside, glitch power, the `trst_n` crossing).

## Commands

The tools needed are the installed `signoff` command (the project's
sign-off), OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, KLayout,
Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`, plus the team's synthesis,
layout, simulation and equivalence tools, which `tools/` names and
documents (`tools/README.rst`).

| Command | What it does |
|---|---|
| `make ci` | the test command of CI (`bash .ci/run`): RTL function with coverage and mutants, flow through placement, floorplan and scan check, shift simulation, equivalence, early sign-off, own checks' self-tests, release 1.1's lock, design, bench and mutants on the patched copy, the locked bench at 130 MHz on releases 1.2 and 1.3, release 1.4's bench on its patched copy, each derivative's lock, design and bench, and the correlation check's bad case |
| `make synth` | synthesis into `build/stack_test/synth/` |
| `make place` | floorplan, scan insertion and placement |
| `make final` | clock tree, routing, fill and GDS |
| `make eco1` | release 1.1: patch a copy of the sources, synthesize it, and carry the change into R5's routed database |
| `make grade-final` | release 1.2: patch a copy of the sources and build R6 into `build/stack_test_130/` |
| `make r7-final` | release 1.3: patch a copy of the sources and build R7 into `build/stack_test_r7/` |
| `make eco2` | release 1.4: the metal ECO on R7's routed database into `build/stack_test_eco2/final/` |
| `make e4-final` | release 1.5: patch a copy of the sources with the derivative's patches and build R8 into `build/stack_test_e4/` |
| `make e4-function`, `e4-mutants` | release 1.5: the derivative's lock, design and bench, then coverage and mutants, on its patched copy |
| `make e4-signoff`, `e4-func-signoff`, `e4-handoff` | release 1.5 alone: R8's sign-off with the own checks, its functional-power sign-off, its views |
| `make e4-passages`, `e4-read-path`, `e4-hold-cells`, `e4-power-table`, `e4-picture` | after R8's sign-off: upright nets through its passages, read-path slack by bank, hold cells, March-window power at three corners, the picture |
| `make 1k-final` | release 1.6: patch a copy of the sources with the derivative's patches and build R9 into `build/stack_test_1k/` |
| `make 1k-function`, `1k-mutants` | release 1.6: the derivative's lock, design and bench, then coverage and mutants, on its patched copy |
| `make 1k-signoff`, `1k-func-signoff`, `1k-handoff` | release 1.6 alone: R9's sign-off with the own checks, its functional-power sign-off, its views |
| `make 1k-passages`, `1k-read-path`, `1k-hold-cells`, `1k-power-table`, `1k-picture` | after R9's sign-off: upright nets through its passages, read-path slack by bank, hold cells, March-window power at three corners, the picture |
| `make start-accept-proof` | the sequential proof of the `start_accept` mutant for release 1.4 and both derivatives, and its bad input (about an hour) |
| `make signoff` | R5, then eleven sign-offs, three at a time: R5, the ECO layout and R6 while R7, the metal ECO, R8 and R9 are laid out, then R7's, release 1.4's, release 1.5's and release 1.6's two each (the March window and the streaming workload), each with the own measurements (logs in `build/logs/`) |
| `make handoff` | after `make signoff`: GDS, netlist, LEF, Liberty and SPEF at three corners, SDC of both modes and pin list of each release into `build/stack_test/handoff/`, `build/stack_test_eco1/handoff/`, `build/stack_test_130/handoff/`, `build/stack_test_r7/handoff/`, `build/stack_test_eco2/handoff/` and, named `stack_test_e4.*` and `stack_test_1k.*`, `build/stack_test_e4/handoff/` and `build/stack_test_1k/handoff/`, then their check |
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
  `runs/eco2.rst` for the metal ECO of release 1.4, `runs/r8.rst` for
  layout R8, `runs/e4_bench.rst` for the derivative's bench, `runs/r9.rst`
  for layout R9, `runs/1k_bench.rst` for the 1,024-word derivative's bench,
  `runs/start_accept_proof.rst` for the mutant proof,
  `runs/power/` for the power tables by unit and `runs/correlation.rst`
  for the flow's timing against sign-off

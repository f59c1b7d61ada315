# stack_test

`stack_test` is the IEEE 1687 stack test and memory BIST controller of the
base die of a three-die TSV-stacked image sensor, in IHP SG13G2. It holds the
die's 1149.1 TAP with a two-bit die access unit that opens the scan path to
the die above, a network of segment insertion bits, eight March C- engines
for the eight 512x64 line-buffer banks, four shared 256x64 fail logs, an
AXI4-Lite slave for in-system BIST, and the 64-bit request port through
which the neighboring image pipeline uses the banks. The core runs at
115 MHz, AXI at 57.5 MHz and TCK at 25 MHz, and in the 130 MHz grade of
releases 1.2 to 1.4 and 1.7 at 130 MHz and 65 MHz. Release 1.3 cuts the
power that the block draws in the sensor's functional mode by a third, and
carries spare cells for metal-only fixes. Release 1.4 is the first such
fix: a `CONTROL` start honours AXI byte lane 1, and the die reports its
revision. Release 1.5 adds `stack_test_e4`, a derivative with four engines
that each test two banks, and release 1.6 `stack_test_1k`, a derivative
with 1,024-word banks, each laid out in its own outline at 115 MHz.
Release 1.7 repairs all three parts at the reset boundaries of the TAP and
AXI handshakes and lays each out again.

<img src="doc/figures/r10_routed.png" alt="Routed layout R10" width="360">

The picture is layout R10 of release 1.7 as laid out at commit `3ab0759`
and closed by the timing ECO of `579cf5e` (`make r10-picture`), in R5's footprint, with the logs and hub west of two bank columns and the clock
trunk along the middle. R11 and R12, the derivatives' layouts of release
1.7, are in `doc/releases.rst` section 8.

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
| 1.5 | `34275c9` | R8 | 1.4's function with four engines as the derivative `stack_test_e4`, in its own outline at 115 MHz (interface section 7) |
| 1.6 | `9ac3a42` | R9 | 1.4's function with eight 1,024x64 banks as the derivative `stack_test_1k`, in its own outline at 115 MHz (interface section 8) |
| 1.7 | `aa2a482`; R10 and R12 laid out again at `3ab0759`, R10's ECO at `579cf5e` | R10, R11, R12 | the three parts of 1.4 to 1.6 repaired at the reset boundaries of the TAP and AXI handshakes (interface sections 2.2 and 4.1): `stack_test` as R10 in R5's footprint at 130 MHz, `stack_test_e4` as R11 and `stack_test_1k` as R12 in their own outlines at 115 MHz |

The build at this commit makes and signs off release 1.7 alone. Releases
1.0 to 1.6, with their ECO and metal-change scripts and patches (`eco/`,
`eco2/`, `flow/eco1.mk`, `flow/eco2.mk`, `flow/eco_*.tcl`), are built and
signed off by `make signoff` at commit `5a0d453`, where release 1.6's
clean-clone run was recorded. The scripts stay in the tree, outside the
build and CI. At this commit their configurations fail sign-off's
`crossings` check, which now reports the fault that release 1.7 repairs.

## Targets and results

The current blocks are release 1.7's `stack_test` (R10), `stack_test_e4`
(R11) and `stack_test_1k` (R12). R10 and R12 were laid out again at commit
`3ab0759`, R10 to bring its March-window power under R6's 100.0 mW and R12
to put its clock trunk on its rule (`runs/r10.rst` section 7), and at
`579cf5e` R10's timing ECO takes out the hold cells before the macros'
inputs that its routed layout does not need (section 8); R11 is the
layout of `aa2a482`. The figures of R10 come from the clean-clone sign-off
of `579cf5e` (`runs/signoff.rst` section 17), those of R12 from that of
`3ab0759` (section 16), and those of R11 from release 1.7's clean-clone
`make signoff` at `aa2a482` (section 15):
sign-offs `stack_test_r10`, `stack_test_e4` and `stack_test_1k` for the
March window at fast, `stack_test_r10_func`, `stack_test_e4_func` and
`stack_test_1k_func` for the streaming workload at typical, and the own
checks of each.

| Target | Limit, stack_test / e4 / 1k | stack_test (R10) | stack_test_e4 (R11) | stack_test_1k (R12) |
|---|---|---|---|---|
| Core clock period | 7.692 / 8.695 / 8.695 ns | 7.692 ns | 8.695 ns | 8.695 ns |
| Setup at slow, `func` | slack at least 0 | +0.214 ns (AXI address to BIST control's start backgrounds) | +0.576 ns | +0.183 ns |
| Setup at slow, `shift` | slack at least 0 | +1.362 ns | +1.323 ns | +1.881 ns |
| Hold at fast, both modes, 0.05 ns uncertainty | slack at least 0 | +0.072 ns | +0.064 ns | +0.069 ns |
| Read data after a request | 5 core cycles | every read of every bench run | every read of every bench run | every read of every bench run, both halves of each bank |
| Reads and bank mux at slow | slack at least 0 | +0.342 to +0.458 ns, mux +0.794 ns | +1.322 to +1.444 ns, mux +0.730 ns | +0.410 to +0.630 ns, mux +0.938 ns |
| Insertion delay / skew, registers and SRAM clock pins, slow | 3.0 ns / 0.6 ns | 2.518 / 0.427 ns | 2.358 / 0.360 ns | 2.525 / 0.442 ns |
| Trunk on its rule | every trunk net | 5 of 5 | 5 of 5 | 5 of 5 |
| Static IR drop at 1.25 times the March window, fast | 2% per rail | 0.37% VDD, 0.39% VSS | 0.21% VDD, 0.22% VSS | 0.50% VDD, 0.51% VSS |
| Current density at 1.25 times the March window | 60% of the LEF's DC limits | 40% (Metal5) | 27% (Metal1) | 46% (Metal5) |
| One March C- pass, all banks, one background | 5,200 / 10,400 / 10,400 cycles | 5,140 | 10,260 | 10,260 |
| Banks back after an abort | 32 cycles after the response | 20 | 11 | 20 |
| Functional-mode power, streaming, typical | 17.80 / 13.4 / 14.88 mW | 14.86 mW | 12.59 mW | 14.04 mW |
| Power over the March window, fast | R6's 100.0 mW / reported / reported | 98.91 mW | 47.70 mW | 113.81 mW |
| Die area | 4,400,000 / 3,990,000 / 6,110,000 um2 | 4,392,575 um2 | 3,987,884 um2 | 6,108,640 um2 |
| Outline and utilization | R5's footprint / about 3:2 at 54% | R5's, 1.54 to 1, 53.8% | 1.49 to 1, 54.5% | 1.49 to 1, 54.0% |
| Cells, buffers and ties aside | 90,000 / 66,000 / 90,000 (60,000 / 44,000 / 60,000 planned) | 16,723 | 11,901 | 16,787 |
| Routing, DRC, LVS | no violation, no marker | 0, 0 of 862 rules, clean | 0, 0 of 862 rules, clean | 0, 0 of 862 rules, clean |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 98.6%, 97.1%; 30/30 and 18/20 | 98.6%, 97.1%; 30/30 and 18/20 | 98.6%, 97.1%; 30/30 and 18/20 |
| Equivalence with the patched RTL | proved | proved | proved | proved |
| Hold cells | R6's 3,850 / reported / reported | 3,078 | 3,785 | 3,552 |
| Phase of `s_axi_aclk` at the pins, lead / lag | reported | 0.257 / 0.214 ns | 0.114 / 0.326 ns | 0.259 / 0.449 ns |

The checks that make each figure are as follows: period, slack,
`bench_march_cycles`, `bench_abort_ready_cycles`, `power_mw` and
`die_area_um2` are sign-off's goals and slack items; read data is every
bench run in sign-off's `bench` and `gatesim`; insertion, skew and the
trunk are the clock-tree check; the drop is sign-off's `ir` and the
density the current-density check; outline and utilization come from
`placement`, cells from `size`, routing, DRC and LVS from `routing`,
`drc` and `lvs`, coverage and mutants from their checks, hold cells from
`make r10-hold-cells`, `make e4-hold-cells` and `make 1k-hold-cells`, and
the clock phase from `make r10-clock-phase`, `e4-clock-phase` and
`1k-clock-phase`.

## Closed

At commit `579cf5e`, on a clean clone with `--record`, R10's
`stack_test_r10` (30 checks) and `stack_test_r10_func` (29) give SIGNOFF
PASS, after the clone had rebuilt R5 and R10 from the RTL, each DEF byte
for byte the working tree's (`runs/signoff.rst` section 17). R10 carries
3,078 hold cells against R6's 3,850, draws 98.91 mW over the March window
against R6's 100.0 mW and 14.86 mW on the streaming workload (goal 17.80
mW). At `3ab0759`, on a clean clone with `--record`, R12's `stack_test_1k`
(29) and `stack_test_1k_func` (29) gave SIGNOFF PASS (section 16); R12
draws 14.04 mW on the streaming workload (goal 14.88 mW, R9: 14.935 mW),
and its ECO DEF rebuilds byte for byte at `579cf5e`. Every own check
passes on R10 and R12: clock tree with all five trunk nets on their rule,
current density, four-state, scan shift of eight chains and floorplan.
`make r10-handoff` and `make 1k-handoff` built and checked their views,
R10's abstract and pin list against R5's (297 pins and taps, none
differing). R11 (`stack_test_e4`, 29 checks, and `stack_test_e4_func`,
12.59 mW) gave SIGNOFF PASS with every own check at `aa2a482`, and its
layout rebuilds byte for byte at `3ab0759`. Both bench tests of release
1.7's repairs fail on the sources before the repair and pass after it on
all three parts, and sign-off's crossing check, with the `trst_n` entry
narrowed, fails on release 1.4's layout and passes on R10, R11 and R12
(`runs/r10.rst`). CI (`bash .ci/run`) passed on a clean clone of
`4aea0a9`. The exit criteria are shown as follows.

| Criterion | Shown by | Netlist |
|---|---|---|
| All four access states: turn-around, bypass, on-die, on-die plus next die | bench run `dau,abort_window` (`dau,abort_window,start_meet` on `stack_test_e4`) in sign-off's `gatesim` check | final netlists of R10, R11 and R12 |
| One-background BIST over all banks with log readback through the TAP | bench run `bist_tap,abort_ignored` in `gatesim` | final netlists of R10, R11 and R12 |
| The same through AXI4-Lite | bench run `bist_axi,strobes` (with `absent` on `stack_test_e4`) in `gatesim` | final netlists of R10, R11 and R12 |
| The abort of release 1.1, the start of release 1.4 and the first access after each reset | bench runs `control_timing,...`, `bist_axi,strobes` and `reset_axi,control_reset` in `gatesim` | final netlists of R10, R11 and R12 |
| Release 1.7's repairs: TAP commands right after `rst_n` rises, SLVERR at the core's entry into reset | bench runs `reset_tap,reset_update` and `reset_core,reset_response` in `gatesim` | final netlists of R10, R11 and R12 |
| Every target met on the final routed database, EM and IR at 1.25 times the all-bank BIST draw | full sign-off and the own checks (table above) | met on the routed databases of R10, R11 and R12 |

Sign-off's `gatesim` check writes the final netlist from the final DEF and
runs every bench run on it from three random starts (seeds 1 to 3) and
from all ones, and on the synthesized netlist.

## Open items

`signoff/pending` lists no miss of the project's own measurements on
release 1.7's layouts; the earlier releases' rows stand. What else is
open or weak is listed below; `doc/releases.rst` section 9 gives the items
of releases 1.0 to 1.4 in full.

- R10's timing ECO times the nets that its hold-cell stage changes on the
  router's estimates until it routes them: after routing, the least hold
  slack at a bank's BIST data pin on the flow's extraction is 0.042 ns,
  under the 0.05 ns that the stage kept (`runs/r10.rst` section 8).
  Sign-off's worst hold at fast stays +0.072 ns, elsewhere.
- R10's tree comes later than the first R10's (insertion 2.518 against
  2.372 ns at slow), which moves the latest clock-to-output at slow from
  3.800 to 3.960 ns, within the output constraints.
- R11, not laid out again, keeps its second and third trunk repeaters a
  row off the trunk's centre line, where the legalizer put them; its trunk
  nets are on their rule.
- `ID` and IDCODE stay those of releases 1.4 to 1.6, so software cannot
  tell a repaired die from an earlier one.
- A new mutant survives in every part: the core reset stuck inactive in the
  logic of `tap_log_armed`. It is equal to the design in mission mode by
  the synchronizers' structure, but with `test_mode` high a one-cycle core
  reset can show it; the open proof was undecided (`make tap-arm-proof`,
  `runs/r10.rst` section 5). The `start_accept` survivor is proved for
  releases 1.4 to 1.6, and its proof has not been run on release 1.7's
  sources.
- The held command fields under `trst_n` are covered by sign-off's
  narrowed crossing check alone; a simulation without delays cannot show
  the fault.
- Power by unit at three corners was not measured for release 1.7.
- Release 1.6's open items on K-9 (the grid at a write-or-read access
  energy) and the bench gaps K-2, K-4, K-6, K-7 and K-8 stand for R12, and
  release 1.5's E4-2 to E4-4 for R11.
- Releases 1.0 to 1.4: BIST control and other units not clock-gated, BIST
  pins undefined while an engine is idle, bench and simulator weaknesses,
  and the checks not made (density, the SRAMs' inside, glitch power).

## Commands

The tools needed are the installed `signoff` command (the project's
sign-off), OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, KLayout,
Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`, plus the team's synthesis,
layout, simulation and equivalence tools, which `tools/` names and
documents (`tools/README.rst`).

| Command | What it does |
|---|---|
| `make ci` | the test command of CI (`bash .ci/run`): RTL function with coverage and mutants, flow through placement, floorplan and scan check, shift simulation, equivalence, early sign-off, own checks' self-tests, the locked benches of releases 1.1 to 1.4 on their patched copies, release 1.7's bench on its three parts' repaired sources with each derivative's lock and design, and the correlation check's bad case |
| `make r10-final` | release 1.7's `stack_test`: patch a copy of the sources and build R10 into `build/stack_test_r10/`, closed by the timing ECO into `build/stack_test_r10/eco/` |
| `make e4-final`, `make 1k-final` | release 1.7's derivatives: patch a copy of the sources with the derivative's and the repair's patches and build R11 into `build/stack_test_e4/` and R12 into `build/stack_test_1k/`, R12 closed by the timing ECO into `build/stack_test_1k/eco/` |
| `make r10-function`, `e4-function`, `1k-function` | lock, design and bench of each part on its repaired sources; `r10-mutants`, `e4-mutants`, `1k-mutants` add coverage and mutants |
| `make r10-signoff`, `e4-signoff`, `1k-signoff` | one layout's full sign-off with the own checks (clock tree, current density, four-state, scan shift, floorplan) |
| `make r10-func-signoff`, `e4-func-signoff`, `1k-func-signoff` | one layout's functional-power sign-off on the streaming workload at typical |
| `make signoff` | R5 (for R10's footprint), then R10, R11 and R12, then their six sign-offs three at a time with the own checks (logs in `build/logs/`); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make handoff` | after `make signoff`: GDS, netlist, LEF, Liberty and SPEF at three corners, SDC of both modes and pin list of the three parts into `build/stack_test_r10/handoff/`, `build/stack_test_e4/handoff/` and `build/stack_test_1k/handoff/`, then their check, R10's against R5's footprint |
| `make r10-hold-cells`, `r10-clock-phase`, `r10-read-path`, `r10-power-table`, `r10-picture` | after R10's sign-off: hold cells by pin, the AXI clock's allowed phase, read-path slack by bank, March-window power by unit at three corners, the picture; the same with `e4-` and `1k-` for R11 and R12, with `e4-passages` and `1k-passages` |
| `make start-accept-proof` | the sequential proof of the `start_accept` mutant (about an hour) |
| `make correlate` | the flow's routed timing against sign-off's on the worst 200 paths of each mode and check (R5 by default) |

A stage is redone only when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and grid
- `doc/interface.rst`: ports, registers and access rules
- `doc/integration.rst`: notes for the chip's top-level owner
- `doc/design_review.rst`: review findings and what covers each
- `doc/releases.rst`: what each release changed, its sign-off run, figures
  and pictures
- `runs/`: run records, `runs/r10.rst` for release 1.7's repairs and
  layouts R10 to R12, `runs/r9.rst`, `runs/r8.rst`, `runs/r7.rst` and
  `runs/r6.rst` for the earlier layouts, `runs/eco1.rst` and
  `runs/eco2.rst` for the ECOs of releases 1.1 and 1.4, `runs/e4_bench.rst`
  and `runs/1k_bench.rst` for the derivatives' benches,
  `runs/start_accept_proof.rst` for the mutant proofs, `runs/power/` for
  the power tables by unit, `runs/correlation.rst` for the flow's timing
  against sign-off, and `runs/signoff.rst` for every full sign-off run

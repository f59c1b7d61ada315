#!/usr/bin/env python3
# ============================================================================
# four_state.py    Reset state of control outputs in poppy
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "checks" / "reset_state_tb.v"
BENCH_TOP = "reset_state_tb"
CASES = ROOT / "tests" / "cases" / "four_state"
DEFAULT_TOP = "stack_test"
MACROS = (os.environ.get("SRAM_BANK") or "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist")
# A derivative whose bank model lives in its patched sources names that folder.
MODELS = Path(os.environ.get("SRAM_MODELS") or ROOT / "tb" / "models")
OUTPUTS = ("req_ready", "rsp_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
           "s_axi_arready", "s_axi_rvalid", "tap_tdo_en", "up_select", "up_capture_en",
           "up_shift_en", "up_update_en", "up_reset_n", "tap_tdo")
TIMEOUT_S = 900


class CannotRun(Exception):
    pass


def kit_folder(*parts):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CannotRun("PDK_ROOT is not set")
    folder = Path(pdk, "ihp-sg13g2", "libs.ref", *parts)
    if not folder.is_dir():
        raise CannotRun(f"{folder} is missing")
    return folder


def existing(path):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    return path.resolve()


# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------

def design_files(path):
    """Files and top module of a design file such as design.json."""
    path = ROOT / path
    with open(existing(path)) as stream:
        design = json.load(stream)
    if not design.get("files") or not design.get("top"):
        raise CannotRun(f"{path} gives no files or no top")
    return [existing(ROOT / name) for name in design["files"]], design["top"]


def sram_models(kit_only):
    """The bench's own SRAM models where both exist, else the kit's behavioural ones."""
    own = [MODELS / f"{name}.v" for name in MACROS]
    if not kit_only and all(path.is_file() for path in own):
        files = []
        text = "".join(path.read_text() for path in own)
        for package in sorted(set(re.findall(r"\b(\w+_pkg)::", text))):
            files.append(existing(MODELS.parent / f"{package}.sv"))
        return "tb/models", files + [path.resolve() for path in own]
    folder = kit_folder("sg13g2_sram", "verilog")
    files = [existing(folder / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    files += [existing(folder / f"{name}.v") for name in MACROS]
    return "kit", files


def file_list(design, top, netlist, kit_only):
    cells = kit_folder("sg13g2_stdcell", "verilog")
    label, models = sram_models(kit_only)
    lines = ["+define+FUNCTIONAL", f"+define+RESET_STATE_TOP={top}", str(existing(cells / "sg13g2_udp.v"))]
    lines += [str(path) for path in models]
    lines += [str(path) for path in design]
    lines += ["-v", str(existing(cells / "sg13g2_stdcell.v")), str(existing(BENCH))]
    if netlist:
        lines.append("-nospecify")
    return label, lines


# ----------------------------------------------------------------------------
# Run and read
# ----------------------------------------------------------------------------

def simulate(design, top, netlist, kit_only, work):
    work.mkdir(parents=True, exist_ok=True)
    if not any(re.search(rf"^\s*module\s+{re.escape(top)}\b", path.read_text(errors="replace"), re.M)
               for path in design):
        where = design[0] if len(design) == 1 else f"the {len(design)} files of the design"
        raise CannotRun(f"no module {top} in {where}")
    label, lines = file_list(design, top, netlist, kit_only)
    (work / "files.f").write_text("\n".join(lines) + "\n")
    command = ["poppy", "sim", "-f", str(work / "files.f"), "--top", BENCH_TOP,
               "--timescale", "1ns/1ps", "--threads", "4", "--build-threads", "4"]
    (work / "command.txt").write_text(" ".join(command) + "\n")
    try:
        run = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=TIMEOUT_S)
    except FileNotFoundError:
        raise CannotRun("the simulator poppy is not on PATH")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the simulation ran over {TIMEOUT_S} s")
    log = run.stdout + run.stderr
    (work / "sim.log").write_text(log)
    return label, run.returncode, log


def read_result(returncode, log, log_path):
    states, samples, verdict = {}, None, None
    for line in log.splitlines():
        if not line.startswith("RESET_STATE"):
            continue
        words = line.split()
        if len(words) == 2 and words[1] in ("PASS", "FAIL"):
            verdict = words[1]
        elif len(words) == 3 and words[1] == "samples" and words[2].isdigit():
            samples = int(words[2])
        elif len(words) == 4 and words[1] in OUTPUTS and words[3] in ("known", "unknown"):
            if words[1] in states:
                raise CannotRun(f"{words[1]} reported twice in {log_path}")
            states[words[1]] = (words[2], words[3] == "known")
        else:
            raise CannotRun(f"unread line in {log_path}: {line}")
    if verdict is None:
        raise CannotRun(f"the simulation ended without a verdict (exit {returncode}); see {log_path}")
    if set(states) != set(OUTPUTS) or not samples:
        raise CannotRun(f"the bench reported {len(states)} of {len(OUTPUTS)} outputs; see {log_path}")
    missed = [name for name in OUTPUTS if not states[name][1]]
    if (verdict == "PASS") != (not missed) or (returncode == 0) != (verdict == "PASS"):
        raise CannotRun(f"verdict {verdict} with exit {returncode} disagrees with the outputs; see {log_path}")
    return states, samples, missed


def check(source, design, top, netlist, kit_only, work):
    label, returncode, log = simulate(design, top, netlist, kit_only, work)
    states, samples, missed = read_result(returncode, log, work / "sim.log")
    print(f"four_state  source        {source}")
    if top != DEFAULT_TOP:
        print(f"four_state  top           {top}")
    print(f"four_state  sram_models   {label}")
    print(f"four_state  samples       {samples}")
    for name in OUTPUTS:
        value, known = states[name]
        print(f"four_state  {name:<13} {value}{'' if known else '  UNKNOWN'}")
    print(f"four_state  known         {len(OUTPUTS) - len(missed)} of {len(OUTPUTS)}")
    print(f"four_state  result        {'FAIL' if missed else 'PASS'}")
    return not missed


def selftest(kit_only, work):
    good = check("tests/cases/four_state/known_outputs.v", [existing(CASES / "known_outputs.v")],
                 DEFAULT_TOP, False, kit_only, work / "known_outputs")
    bad = check("tests/cases/four_state/unreset_ready.v", [existing(CASES / "unreset_ready.v")],
                DEFAULT_TOP, False, kit_only, work / "unreset_ready")
    passed = good and not bad
    print(f"four_state  selftest      {'PASS' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Control outputs known after reset, in four states.")
    parser.add_argument("--netlist", help="gate netlist to simulate instead of the RTL")
    parser.add_argument("--design", nargs="+", help="Verilog files of the top instead of the design file's")
    parser.add_argument("--design-json", default=os.environ.get("DESIGN_JSON") or "design.json",
                        help="design file for the RTL's files and top (default: $DESIGN_JSON, else design.json)")
    parser.add_argument("--top", help="top module (default: the design file's top for the RTL, "
                                      f"else $TOP, else {DEFAULT_TOP})")
    parser.add_argument("--kit-srams", action="store_true", help="the kit's SRAM models, not tb/models")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "four_state"))
    parser.add_argument("--selftest", action="store_true", help="a clean and a faulty stand-in top")
    args = parser.parse_args()
    work = Path(args.work)
    try:
        if args.selftest:
            return 0 if selftest(args.kit_srams, work / "selftest") else 1
        top = args.top or os.environ.get("TOP") or DEFAULT_TOP
        if args.netlist:
            design, source, netlist = [existing(args.netlist)], args.netlist, True
        elif args.design:
            design, source, netlist = [existing(name) for name in args.design], " ".join(args.design), False
        else:
            design, json_top = design_files(args.design_json)
            top = args.top or json_top
            source = "rtl" if args.design_json == "design.json" else f"rtl of {args.design_json}"
            netlist = False
        return 0 if check(source, design, top, netlist, args.kit_srams, work / ("netlist" if netlist else "rtl")) else 1
    except (CannotRun, OSError, json.JSONDecodeError) as error:
        print(f"four_state  result        ERROR {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())

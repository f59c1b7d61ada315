#!/usr/bin/env python3
# ============================================================================
# budget.py    Worst slack of each path class from budget.tcl
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

BANK = r"g_bank\[\d\]\.u_bank_port\.u_ram\.(?:g_macro\.)?u_macro/"
LOG = r"g_log\[\d\]\.u_log_writer\.u_ram\.u_macro/"

# First match wins: (class, start pattern, end pattern)
CLASSES = [
    ("SRAM read, bank to capture",  BANK + r"A_DOUT", r"capture_data"),
    ("SRAM read, log",              LOG + r"A_DOUT", r""),
    ("Bank SRAM inputs",            r"", BANK),
    ("Log SRAM inputs",             r"", LOG),
    ("Bank mux to response",        r"u_bank_port\.capture_(data|valid)", r"response_data"),
    ("Reset inputs",                r"^(rst_n|s_axi_aresetn|trst_n)$", r""),
    ("Request port inputs",         r"^req_", r""),
    ("Response outputs",            r"", r"^(rsp_|req_ready)"),
    ("AXI inputs",                  r"^s_axi_", r""),
    ("AXI outputs",                 r"", r"^s_axi_"),
    ("TAP and die-above ports",     r"^(tap_|up_)", r""),
    ("TAP and die-above outputs",   r"", r"^(tap_|up_)"),
    ("Scan and test ports",         r"^(scan_|test_mode)", r""),
    ("Scan outputs",                r"", r"^scan_out"),
]


def classify(start, end, launch, capture):
    for name, start_pattern, end_pattern in CLASSES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    if launch != capture and "-" not in (launch, capture):
        if "tck" in (launch, capture):
            return "TCK and core crossings"
        return "Core and AXI clocks"
    return {"core_clk": "Core registers", "axi_clk": "AXI registers", "tck": "TCK registers"}.get(capture, "Other")


def main():
    parser = argparse.ArgumentParser(description="worst slack by path class")
    parser.add_argument("tsv", nargs="+", help="LABEL=FILE from budget.tcl")
    parser.add_argument("--rst", action="store_true", help="a reStructuredText table")
    args = parser.parse_args()

    columns = []
    table = defaultdict(dict)
    counts = defaultdict(int)
    for item in args.tsv:
        label, path = item.split("=", 1)
        columns.append(label)
        lines = 0
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"{path}: unreadable line: {line!r}")
            end, start, launch, capture, slack = fields
            name = classify(start, end, launch, capture)
            slack = float(slack)
            if label == columns[0]:
                counts[name] += 1
            if name not in table or label not in table[name] or slack < table[name][label]:
                table[name][label] = slack
            lines += 1
        if lines == 0:
            sys.exit(f"{path}: no paths")

    order = [name for name, _, _ in CLASSES] + ["Core and AXI clocks", "TCK and core crossings",
                                                "Core registers", "AXI registers", "TCK registers", "Other"]
    rows = [[name, str(counts[name])] + [f"{table[name][c]:+.3f}" if c in table[name] else "-" for c in columns]
            for name in order if name in table]
    header = ["Path class", "Endpoints"] + columns
    widths = [max(len(r[i]) for r in rows + [header]) for i in range(len(header))]
    if args.rst:
        rule = "  ".join("=" * w for w in widths)
        print(rule)
        print("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
        print(rule)
        for r in rows:
            print("  ".join(v.ljust(w) for v, w in zip(r, widths)).rstrip())
        print(rule)
    else:
        for r in [header] + rows:
            print("  ".join(v.ljust(w) for v, w in zip(r, widths)).rstrip())


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# power_parts.py : sign-off power split by part of the design
# ============================================================================

import argparse
import csv
import json
import re
import sys

PARTS = ["slices", "memories", "top-level registers", "top-level clock", "pads", "top-level logic"]
SPLIT = ["clock", "sequential", "combinational", "macro", "pad"]

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|dfr|dll|dlh|sdl|sed|dfrbp|dllrq)")
CLOCK_CELL = re.compile(r"^sg13g2_(slgcp|lgcp)")
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload|cts_|clk_|u_core\.u_clk_.*mux)")
PAD_CELL   = re.compile(r"^(sg13g2_IOPad|bondpad)")
MEMORY     = re.compile(r"^RM_IHPSG13_")


def part_of(instance, cell, slice_cell):
    if cell == slice_cell:
        return "slices"
    if MEMORY.match(cell):
        return "memories"
    if PAD_CELL.match(cell):
        return "pads"
    if CLOCK_CELL.match(cell) or CLOCK_NAME.match(instance):
        return "top-level clock"
    if SEQUENTIAL.match(cell):
        return "top-level registers"
    return "top-level logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the same run")
    parser.add_argument("--slice-cell", default="mobara_slice")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    figures = json.load(open(args.report))["figures"]
    if "power_mw" not in figures:
        sys.exit("power_parts: the report has no power_mw")

    totals = dict.fromkeys(PARTS, 0.0)
    counts = dict.fromkeys(PARTS, 0)
    with open(args.instances) as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows)
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"power_parts: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(header):
                sys.exit(f"power_parts: line {number} has {len(row)} fields")
            try:
                watts = float(row[-1])
            except ValueError:
                sys.exit(f"power_parts: line {number}: no power in '{row[-1]}'")
            part = part_of(row[0], row[1], args.slice_cell)
            totals[part] += watts * 1e3
            counts[part] += 1

    # A hardened slice stands in the instance list with no power: sign-off
    # adds its own run's power to the macro figure instead.
    if counts["slices"] > 0 and totals["slices"] == 0.0:
        totals["slices"] = figures["macro_power_mw"] - totals["memories"]

    whole = sum(totals.values())
    reported = figures["power_mw"]
    if abs(whole - reported) > 0.01 * reported:
        sys.exit(f"power_parts: the instances add up to {whole:.3f} mW, the report says {reported:.3f} mW")

    print(f"power by part {args.label}".rstrip())
    for part in PARTS:
        print(f"  {part:22s} {totals[part]:9.3f} mW  {counts[part]:7d} instances")
    print(f"  {'total':22s} {whole:9.3f} mW")
    print("power as the sign-off check splits it")
    for kind in SPLIT:
        key = f"{kind}_power_mw"
        if key not in figures:
            sys.exit(f"power_parts: the report has no {key}")
        print(f"  {kind:22s} {figures[key]:9.3f} mW")
    print(f"  {'power_mw':22s} {reported:9.3f} mW over {figures.get('workload_ns', 0)} ns")


if __name__ == "__main__":
    main()

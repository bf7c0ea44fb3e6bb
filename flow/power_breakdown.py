#!/usr/bin/env python3
# Power breakdown by kind of cell
#
#   flow/power_breakdown.py LABEL=FOLDER[,SLICE_FOLDER] ...
#
# FOLDER is the output folder of a sign-off run that included the power check. At the top, sign-off counts
# each slice at the figure of the slice's own run, so SLICE_FOLDER names that run. The log macro's view gives
# internal energy on its two clock pins alone, so a macro's internal power is the power of those pins.
# Sign-off adds a fixed power a macro from its limits (power.macro_mw), which is the rest of its figure.
import csv
import json
import re
import sys

KINDS = ["macro clock pins", "rest of the macros", "macro power from the limits", "clock tree", "registers",
         "combinational", "leakage"]
CLOCK = re.compile(r"^(clkbuf|clkload|clkbal|clknet|cts)")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP|FILL)")


def kind_of(instance, cell):
    leaf = re.split(r"[/]", instance)[-1]
    if cell == "prs_slice":
        return "slice"
    if cell.startswith("fakeregfile"):
        return "macro"
    if cell.startswith("ICG") or CLOCK.match(leaf):
        return "clock tree"
    if REGISTER.match(cell):
        return "registers"
    if PHYSICAL.match(cell):
        return "physical"
    return "combinational"


def breakdown(folder, slice_folder=None):
    sums = dict.fromkeys(KINDS, 0.0)
    rows = 0
    macros = 0
    slices = 0
    path = f"{folder}/power/instances.tsv"
    with open(path) as table:
        reader = csv.DictReader(table, delimiter="\t")
        for row in reader:
            rows += 1
            internal = float(row["internal_w"])
            switching = float(row["switching_w"])
            leakage = float(row["leakage_w"])
            total = float(row["total_w"])
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                sys.exit(f"power_breakdown: {path}: parts of {row['instance']} do not add up")
            kind = kind_of(row["instance"], row["cell"])
            if kind == "slice":
                slices += 1
                if total != 0.0:
                    sys.exit(f"power_breakdown: {path}: slice {row['instance']} has power of its own")
                continue
            sums["leakage"] += leakage
            if kind == "macro":
                macros += 1
                sums["macro clock pins"] += internal
                sums["rest of the macros"] += switching
            elif kind == "physical":
                sums["combinational"] += internal + switching
            else:
                sums[kind] += internal + switching
    if rows == 0:
        sys.exit(f"power_breakdown: {path} has no instances")
    sums = {kind: value * 1e3 for kind, value in sums.items()}

    with open(f"{folder}/report.json") as report:
        figure = json.load(report)["figures"]["power_mw"]

    # Add each slice at its own breakdown
    # A run that reads a slice's report from other than a whole run counts the slice at nothing, and its
    # figure is then the top's own cells alone.
    if slices:
        if slice_folder is None:
            sys.exit(f"power_breakdown: {folder} holds {slices} slices, so name the slice's run")
        slice_sums, slice_macros = breakdown(slice_folder)
        if abs(figure - sum(sums.values())) < 0.005:
            print(f"power_breakdown: {folder} counts no slice power, so each slice is added at "
                  f"{sum(slice_sums.values()):.2f} mW", file=sys.stderr)
            figure += slices * sum(slice_sums.values())
        for kind in KINDS:
            sums[kind] += slices * slice_sums[kind]
        macros += slices * slice_macros

    # Take the fixed macro power as the rest of sign-off's figure
    rest = figure - sum(sums.values())
    if rest < -0.005 or (macros == 0 and rest > 0.005):
        sys.exit(f"power_breakdown: {folder}: sign-off's {figure:.3f} mW and the instances' sum do not agree")
    sums["macro power from the limits"] += rest
    return sums, macros


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: power_breakdown.py LABEL=FOLDER ...")
    print("level\tmacros\t" + "\t".join(KINDS) + "\ttotal (mW)")
    for argument in sys.argv[1:]:
        label, folders = argument.split("=", 1)
        sums, macros = breakdown(*folders.split(",", 1))
        total = sum(sums.values())
        print(f"{label}\t{macros}\t" + "\t".join(f"{sums[kind]:.2f}" for kind in KINDS) + f"\t{total:.2f}")


main()

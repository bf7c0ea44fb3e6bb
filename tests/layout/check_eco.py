#!/usr/bin/env python3
# ECO layout against its base

import argparse
import hashlib
import re
import sys
from collections import Counter

FLOP = re.compile(r"^(DFF|SDF)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
MACRO = re.compile(r"^fakeregfile")


def read_def(path):
    """Components {name: (master, x, y, orient)} and nets {name: (pins, is_clock, wiring hash)}."""
    print("check_eco: reading %s" % path)
    with open(path) as source:
        text = source.read()
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for statement in section.split(";")[1:]:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if place is None:
            components[words[1]] = (words[2], None, None, None)
        else:
            components[words[1]] = (words[2], int(place.group(2)), int(place.group(3)), place.group(4))
    nets = {}
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for statement in section.split(";")[1:]:
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        head = statement.split("+ ROUTED")[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", head)
        wiring = statement[len(head):]
        nets[words[1]] = (pins, "+ USE CLOCK" in head, hashlib.sha1(wiring.encode()).hexdigest())
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--max-gates", type=int, default=150)
    parser.add_argument("--max-flops", type=int, default=4)
    parser.add_argument("--max-moved", type=int, default=200)
    args = parser.parse_args()

    base_cells, base_nets = read_def(args.base)
    eco_cells, eco_nets = read_def(args.eco)
    lines = []
    failures = []

    def logic(cells):
        return {name for name, entry in cells.items() if not PHYSICAL.match(entry[0])}

    # Cells added, removed, moved and resized, fillers and taps aside
    added = sorted(logic(eco_cells) - logic(base_cells))
    removed = sorted(logic(base_cells) - logic(eco_cells))
    kept = sorted(logic(base_cells) & logic(eco_cells))
    moved = [name for name in kept if eco_cells[name][1:] != base_cells[name][1:]]
    resized = [name for name in kept if eco_cells[name][0] != base_cells[name][0]]
    flops_added = [name for name in added if FLOP.match(eco_cells[name][0])]
    gates_added = [name for name in added if name not in flops_added]
    flops_removed = [name for name in removed if FLOP.match(base_cells[name][0])]

    lines.append("gates_added %d" % len(gates_added))
    for master, count in sorted(Counter(eco_cells[name][0] for name in gates_added).items()):
        lines.append("  gate %s %d" % (master, count))
    lines.append("flops_added %d" % len(flops_added))
    for master, count in sorted(Counter(eco_cells[name][0] for name in flops_added).items()):
        lines.append("  flop %s %d" % (master, count))
    lines.append("cells_removed %d (flops %d)" % (len(removed), len(flops_removed)))
    for name in flops_removed:
        lines.append("  flop_removed %s" % name)
    lines.append("cells_moved %d" % len(moved))
    for name in moved:
        lines.append("  moved %s" % name)
    lines.append("cells_resized %d" % len(resized))
    for name in resized:
        lines.append("  resized %s %s -> %s" % (name, base_cells[name][0], eco_cells[name][0]))
    physical_added = len(set(eco_cells) - logic(eco_cells) - set(base_cells))
    physical_removed = len(set(base_cells) - logic(base_cells) - set(eco_cells))
    lines.append("fillers_and_taps_added %d removed %d" % (physical_added, physical_removed))

    # Clock tree, macros and the clock nets of new flops
    clock_cells = {cell for pins, is_clock, _ in base_nets.values() if is_clock for cell, pin in pins
                   if cell != "PIN" and not FLOP.match(base_cells.get(cell, ("",))[0])}
    changed_clock_cells = sorted(name for name in clock_cells
                                 if name not in eco_cells or eco_cells[name] != base_cells[name])
    new_clock_cells = sorted({cell for pins, is_clock, _ in eco_nets.values() if is_clock for cell, pin in pins
                              if cell in gates_added})
    macros_changed = sorted(name for name, entry in base_cells.items()
                            if MACRO.match(entry[0]) and eco_cells.get(name) != entry)
    lines.append("clock_cells_changed %d" % len(changed_clock_cells))
    lines.append("clock_cells_added %d" % len(new_clock_cells))
    lines.append("macros_changed %d" % len(macros_changed))
    for name in flops_added:
        leaves = [net for net, (pins, is_clock, _) in eco_nets.items() if (name, "CLK") in pins]
        lines.append("  flop %s clock %s" % (name, " ".join(leaves) or "none"))
        if not leaves or leaves[0] not in base_nets:
            failures.append("new flop %s is not on an existing clock net" % name)

    # Nets whose wiring changed
    rerouted = [net for net in eco_nets if net not in base_nets or eco_nets[net][2] != base_nets[net][2]]
    lines.append("nets_rerouted %d" % len(rerouted))

    # Targets of the ECO
    if len(gates_added) > args.max_gates:
        failures.append("%d gates added, over %d" % (len(gates_added), args.max_gates))
    if len(flops_added) > args.max_flops:
        failures.append("%d flops added, over %d" % (len(flops_added), args.max_flops))
    if len(moved) > args.max_moved:
        failures.append("%d existing cells moved, over %d" % (len(moved), args.max_moved))
    if changed_clock_cells:
        failures.append("clock tree cells changed: %s" % " ".join(changed_clock_cells[:5]))
    if new_clock_cells:
        failures.append("new cells on clock nets: %s" % " ".join(new_clock_cells[:5]))
    if macros_changed:
        failures.append("macros moved or removed: %s" % " ".join(macros_changed))

    for failure in failures:
        lines.append("FAIL %s" % failure)
    if not failures:
        lines.append("PASS gates %d <= %d, flops %d <= %d, moved %d <= %d, clock tree and macros unchanged"
                     % (len(gates_added), args.max_gates, len(flops_added), args.max_flops,
                        len(moved), args.max_moved))
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    for line in lines:
        if not line.startswith("  "):
            print("check_eco: " + line if not line.startswith(("PASS", "FAIL")) else line)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Give each spare flop that a metal-only ECO took for a new register the register's name, in a copy of
the layout's netlist that only the equivalence check reads.

The ECO keeps every cell's name, so a spare flop keeps its own (spare_walk_7_0, say), and the equivalence
check then finds no register of the patched RTL to pair it with. The patch names each new register
(eco_add_flop NAME ...) and the ECO stage's log names the spare that it took for it
("eco: NAME on SPARE, D um from its place"). Only instance names change; the check still proves the logic.

Usage: name_spare_flops.py NETLIST PATCH.tcl ECO.log
"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: name_spare_flops.py NETLIST PATCH.tcl ECO.log")
    netlist, patch, log = sys.argv[1:]
    registers = set()
    with open(patch) as source:
        for line in source:
            match = re.match(r"eco_add_flop \{([^}]+)\} ", line)
            if match:
                registers.add(match.group(1))
    taken = {}
    with open(log) as source:
        for line in source:
            match = re.match(r"eco: (\S+) on (\S+), [0-9.]+ um from its place$", line.rstrip("\n"))
            if match and match.group(1) in registers:
                taken[match.group(2)] = match.group(1)
    missing = registers - set(taken.values())
    if missing:
        raise SystemExit("name_spare_flops: the log names no spare for %s" % ", ".join(sorted(missing)))
    with open(netlist) as source:
        text = source.read()
    for spare, register in sorted(taken.items()):
        pattern = re.compile(r"^(\s*SDFH\S+\s+)%s(\s*\()" % re.escape(spare), re.MULTILINE)
        text, count = pattern.subn(lambda m: "%s\\%s %s" % (m.group(1), register, m.group(2)), text)
        if count != 1:
            raise SystemExit("name_spare_flops: %s stands %d times as a flop in %s" % (spare, count, netlist))
        print("name_spare_flops: %s named %s" % (spare, register))
    with open(netlist, "w") as out:
        out.write(text)
    print("name_spare_flops: %d spare flops named in %s" % (len(taken), netlist))


if __name__ == "__main__":
    main()

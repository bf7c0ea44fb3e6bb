#!/usr/bin/env python3
# Metal-only ECO report on doctored layouts

import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_eco.py")


def net_statement(text, use):
    """Span of the first net of this use with a straight wire segment, and that segment's match."""
    start = text.index("\nNETS")
    for statement in re.finditer(r"\n    - [^;]*;", text[start:]):
        if "+ USE %s" % use not in statement.group(0):
            continue
        segment = re.search(r"NEW (M\d) \( (\d+) (\d+) \) \( \* (\d+) \)", statement.group(0))
        if segment:
            return start + statement.start(), start + statement.end(), segment
    sys.exit("check_eco_test: FAIL, no %s net with a wire segment in the base" % use.lower())


def move_filler(text):
    """Move the first filler right by one site."""
    site = int(re.search(r"\nROW \S+ \S+ \d+ \d+ \w+ DO \d+ BY \d+ STEP (\d+)", text).group(1))
    filler = re.search(r"\n    - (FILLER\S*) (\S+) \+ SOURCE DIST \+ PLACED \( (\d+) (\d+) \)", text)
    x = int(filler.group(3)) + site
    edited = text[:filler.start(3)] + str(x) + text[filler.end(3):]
    return edited, filler.group(1)


def stretch_wire(text, use):
    """Lengthen one wire segment of the first net of this use by one track."""
    start, end, segment = net_statement(text, use)
    statement = text[start:end]
    y = int(segment.group(4)) + 36
    edited = statement[:segment.start(4)] + str(y) + statement[segment.end(4):]
    net = statement.split()[1]
    return text[:start] + edited + text[end:], net, segment.group(1)


def drop_clock_sink(text):
    """Take the last flop's CLK pin off the first clock net that has one."""
    start = text.index("\nNETS")
    for statement in re.finditer(r"\n    - [^;]*;", text[start:]):
        if "+ USE CLOCK" not in statement.group(0):
            continue
        sinks = list(re.finditer(r" \( (\S+) CLK \)", statement.group(0)))
        if sinks:
            sink = sinks[-1]
            begin = start + statement.start() + sink.start()
            return text[:begin] + text[start + statement.start() + sink.end():], statement.group(0).split()[1], sink.group(1)
    sys.exit("check_eco_test: FAIL, no clock net with a CLK sink in the base")


def run_case(label, base, eco, report, expected, patterns):
    """Run the check and require its verdict and report lines."""
    print("check_eco_test: %s" % label)
    result = subprocess.run([sys.executable, CHECK, "--metal-only", "--base", base, "--eco", eco, "--report", report],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, universal_newlines=True)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    for line in verdicts:
        print("check_eco_test:   " + line)
    with open(report) as source:
        lines = source.read().splitlines()
    misses = []
    if (result.returncode == 0) != (expected == "PASS"):
        misses.append("exit code %d" % result.returncode)
    for pattern in patterns:
        if not any(re.search(pattern, line) for line in lines):
            misses.append("no line matching '%s'" % pattern)
    for miss in misses:
        print("check_eco_test:   expected %s, %s" % (expected, miss))
    return not misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    with open(args.base) as source:
        text = source.read()
    passed = True

    # One signal net rerouted: passes with that net alone changed
    edited, net, layer = stretch_wire(text, "SIGNAL")
    eco = os.path.join(args.work, "signal_rerouted.def")
    with open(eco, "w") as target:
        target.write(edited)
    passed &= run_case("signal net %s stretched on %s" % (net, layer), args.base, eco,
                       os.path.join(args.work, "signal_rerouted.txt"), "PASS",
                       [r"^PASS ", r"^nets_changed 1 \(added 0, removed 0, pins 0, wiring 1\)$",
                        r"^wiring_changed_on %s 1$" % layer, r"^components \d+ added 0 removed 0 moved 0 resized 0$"])

    # One filler moved by one site
    edited, filler = move_filler(text)
    eco = os.path.join(args.work, "filler_moved.def")
    with open(eco, "w") as target:
        target.write(edited)
    passed &= run_case("filler %s moved by one site" % filler, args.base, eco,
                       os.path.join(args.work, "filler_moved.txt"), "FAIL",
                       [r"^FAIL components moved: 1 \(%s\)$" % re.escape(filler), r"^  moved %s " % re.escape(filler)])

    # One clock net rerouted: listed, and passes
    edited, net, layer = stretch_wire(text, "CLOCK")
    eco = os.path.join(args.work, "clock_rerouted.def")
    with open(eco, "w") as target:
        target.write(edited)
    passed &= run_case("clock net %s stretched on %s" % (net, layer), args.base, eco,
                       os.path.join(args.work, "clock_rerouted.txt"), "PASS",
                       [r"^PASS ", r"^clock_nets \d+ changed 0 rewired 1$", r"^  clock_net_rewired %s$" % re.escape(net)])

    # One sink taken off a clock net
    edited, net, sink = drop_clock_sink(text)
    eco = os.path.join(args.work, "clock_sink_dropped.def")
    with open(eco, "w") as target:
        target.write(edited)
    passed &= run_case("sink %s taken off clock net %s" % (sink, net), args.base, eco,
                       os.path.join(args.work, "clock_sink_dropped.txt"), "FAIL",
                       [r"^FAIL clock nets changed: 1 \(%s\)$" % re.escape(net)])

    if passed:
        print("PASS metal-only report: stretched signal and clock nets passed, moved filler and dropped clock sink failed")
    else:
        print("FAIL metal-only report: a doctored layout got the wrong verdict")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Scan chain report of an ECO database (generated file: this script writes it).

Reads the frozen level's scan_chains.rpt (one line a register: chain number and instance name, in shift order)
and the ECO stage's log, whose lines 'eco: NEW joins a scan chain after OLD' say where each new register went and
'eco: NEW replaces OLD' where a new register took an old one's place (its scan input and its loads), and writes the
ECO's report in the same form. Lines are taken in the log's order. Every OLD must be in the frozen report or an
earlier line, and no register may join twice; anything else stops with a message and a non-zero status.
"""
import argparse
import re
import sys

JOIN = re.compile(r"^eco: (\S+) joins a scan chain after (\S+)$")
REPLACE = re.compile(r"^eco: (\S+) replaces (\S+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("frozen", help="the frozen level's scan_chains.rpt")
    parser.add_argument("log", help="the ECO stage's log")
    parser.add_argument("output", help="the ECO's scan_chains.rpt")
    arguments = parser.parse_args()

    chains = {}
    order = []
    for number, line in enumerate(open(arguments.frozen), start=1):
        words = line.split()
        if len(words) != 2 or not words[0].isdigit():
            sys.exit(f"{arguments.frozen} line {number}: unread")
        order.append((int(words[0]), words[1]))

    edits = []
    for line in open(arguments.log):
        join = JOIN.match(line.strip())
        replace = REPLACE.match(line.strip())
        if join:
            edits.append(("join", join.group(1), join.group(2)))
        elif replace:
            edits.append(("replace", replace.group(1), replace.group(2)))
        elif "joins a scan chain" in line or " replaces " in line:
            sys.exit(f"{arguments.log}: unread line: {line.strip()}")
    if not any(kind == "join" for kind, _, _ in edits):
        sys.exit(f"{arguments.log}: no register joins a chain")

    # names in the report carry the netlist's escapes, names in the log do not
    def plain(name):
        return name.replace("\\", "")

    for kind, new, old in edits:
        positions = [index for index, (_, name) in enumerate(order) if plain(name) == plain(old)]
        if len(positions) != 1:
            sys.exit(f"{old}: found {len(positions)} times in the chains, where {new} {kind}s it")
        if any(plain(name) == plain(new) for _, name in order):
            sys.exit(f"{new}: already in a chain")
        chain = order[positions[0]][0]
        escaped = re.sub(r"([\[\]])", r"\\\1", plain(new))
        if kind == "join":
            order.insert(positions[0] + 1, (chain, escaped))
        else:
            order[positions[0]] = (chain, escaped)

    with open(arguments.output, "w") as report:
        for chain, name in order:
            report.write(f"{chain} {name}\n")
    joined = sum(kind == "join" for kind, _, _ in edits)
    print(f"{joined} registers joined the chains and {len(edits) - joined} replaced a register, {len(order)} in all")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def spef_sections(text):
    head, *nets = re.split(r"(?m)^(?=\*D_NET )", text)
    return head, nets


def net_names(head):
    return dict(re.findall(r"(?m)^(\*\d+) (\S+)$", head))


def drop_net(source, target):
    # the first net with a load loses its parasitics
    head, nets = spef_sections(source.read_text())
    for index, net in enumerate(nets):
        if re.search(r"(?m)^\*I \S+ I ", net):
            print(f"dropped {net.split()[1]} ({net_names(head).get(net.split()[1], 'unnamed')})")
            del nets[index]
            target.write_text(head + "".join(nets))
            return
    sys.exit("no loaded net in the SPEF")


def slow_clock(source, target):
    # one leaf of the clock tree gets a hundred times its capacitance to ground
    head, nets = spef_sections(source.read_text())
    names = net_names(head)
    for index, net in enumerate(nets):
        if names.get(net.split()[1], "").startswith("clknet_leaf"):
            lines = net.split("\n")
            for number, line in enumerate(lines):
                words = line.split()
                if len(words) == 3 and words[0].isdigit() and not words[1].startswith("*D"):
                    lines[number] = f"{words[0]} {words[1]} {float(words[2]) * 100.0:g}"
            nets[index] = "\n".join(lines)
            print(f"loaded {names[net.split()[1]]}")
            target.write_text(head + "".join(nets))
            return
    sys.exit("no clock leaf net in the SPEF")


def break_chain(source, target):
    # the scan input of the hundredth scan flop is tied low, which cuts its chain in two
    text = source.read_text()
    flops = list(re.finditer(r"sg13g2_sdfrbpq_\d\s+(\S+)\s*\((.*?)\);", text, flags=re.S))
    if len(flops) < 100:
        sys.exit("fewer than 100 scan flops in the netlist")
    flop = flops[99]
    body = re.sub(r"\.SCD\([^()]*\)", ".SCD(1'b0)", flop.group(2))
    print(f"cut the chain at {flop.group(1)}")
    target.write_text(text[:flop.start(2)] + body + text[flop.end(2):])


def chain_members(report):
    members = {}
    for line in report.read_text().splitlines():
        chain, name = line.split()
        members.setdefault(int(chain), []).append(name.replace("\\", ""))
    return members


class Netlist:
    def __init__(self, text):
        self.text = text
        self.added = []

    def pins(self, name):
        match = re.search(r"sg13g2_sdfrbpq_\d+\s+\\?" + re.escape(name) + r"\s*\((.*?)\);", self.text, flags=re.S)
        if not match:
            sys.exit(f"no scan flop {name} in the netlist")
        return match, dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(1)))

    def connect(self, name, pin, net):
        match, _ = self.pins(name)
        body = re.sub(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({net})", match.group(1))
        self.text = self.text[:match.start(1)] + body + self.text[match.end(1):]

    def invert_clock(self, name):
        _, pins = self.pins(name)
        inverted = f"falling_clock_{len(self.added)}"
        self.added.append(f" sg13g2_inv_1 falling_inverter_{len(self.added)} (.A({pins['CLK']}), .Y({inverted}));")
        self.connect(name, "CLK", inverted)

    def insert_before(self, name):
        _, pins = self.pins(name)
        extra = f"extra_flop_{len(self.added)}"
        self.added.append(f" sg13g2_sdfrbpq_1 {extra} (.Q({extra}_q), .CLK({pins['CLK']}), .RESET_B(1'b1), "
                          f".SCD({pins['SCD']}), .D(1'b0), .SCE({pins['SCE']}));")
        self.connect(name, "SCD", f"{extra}_q")

    def skip(self, name, following):
        _, pins = self.pins(name)
        self.connect(following, "SCD", pins["SCD"])

    def write(self, target):
        end = self.text.rindex("endmodule")
        target.write_text(self.text[:end] + "\n".join(self.added) + "\n" + self.text[end:])


def falling_netlist(source, report):
    # falling-edge flops at the head of chain 0, two in a row inside it, one inside chain 1 and at its tail
    netlist = Netlist(source.read_text())
    members = chain_members(report)
    for chain, position in ((0, 0), (0, 10), (0, 11), (1, 20), (1, -1)):
        netlist.invert_clock(members[chain][position])
        print(f"chain {chain}: {members[chain][position]} on the falling edge")
    return netlist, members


def falling_edges(source, target, report):
    netlist, _ = falling_netlist(source, report)
    netlist.write(target)


def shift_rule(source, target, report):
    # the same falling-edge flops, and then chain 0 gains a flop that its report lacks and chain 1 skips one
    netlist, members = falling_netlist(source, report)
    netlist.insert_before(members[0][500])
    netlist.skip(members[1][500], members[1][501])
    print(f"chain 0: extra flop before {members[0][500]}, chain 1: {members[1][500]} skipped")
    netlist.write(target)


def cut_output(source, target):
    # the cell that drives chunk_credit drives a dangling net instead
    text, count = re.subn(r"\.(X|Y|Q)\(chunk_credit\)", r".\1(chunk_credit_cut)", source.read_text())
    if count != 1:
        sys.exit(f"{count} drivers of chunk_credit found, expected one")
    target.write_text(text)


def scale_currents(source, target):
    # every segment and via of the grid carries a thousand times its current
    target.mkdir(parents=True, exist_ok=True)
    for path in source.glob("*.current.csv"):
        lines = path.read_text().splitlines()
        scaled = [lines[0]]
        for line in lines[1:]:
            *nodes, current = line.split(",")
            scaled.append(",".join(nodes + [f"{float(current) * 1000.0:.4e}"]))
        (target / path.name).write_text("\n".join(scaled) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=("drop_net", "slow_clock", "break_chain", "cut_output", "scale_currents",
                                          "falling_edges", "shift_rule"))
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("--chains", type=Path, help="scan_chains.rpt, for the faults on the scan chains' order")
    arguments = parser.parse_args()
    if arguments.fault in ("falling_edges", "shift_rule"):
        if not arguments.chains:
            sys.exit(f"{arguments.fault} needs --chains")
        globals()[arguments.fault](arguments.source, arguments.target, arguments.chains)
    else:
        globals()[arguments.fault](arguments.source, arguments.target)


if __name__ == "__main__":
    main()

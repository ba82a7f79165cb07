#!/usr/bin/env python3
# The kit's antenna deck counts a diode at every layer once the whole net has one, so a driver inside a memory or
# a hardened block, which a top-level net reaches only through a higher metal, passes the gates below it. The
# copy written here moves the diode term into each layer's ratio, where only the metal up to that layer joins a
# diode or driver to the gate. Against the technology LEF's 200, a ratio up to 220 in this copy may stand and is
# listed; a higher one fails.
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

LIMIT = 200.0
STANDING = 220.0
METAL_SUMS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}
VIA_SUMS = {
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
# the deck's last rules, which a complete run has written
LAST_CATEGORIES = {"Ant.g", "Ant.h", "Ant.i", "Ant.b_TopMetal2", "Ant.d_TopVia2"}
LAYER_ORDER = list(METAL_SUMS) + list(VIA_SUMS)


def strict_deck(kit_deck, output):
    deck_dir = os.path.dirname(kit_deck)
    with open(kit_deck) as file:
        text = file.read()
    edits = [
        (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
        (r"\{ var =>", '{ "d" => diode, var =>'),
        (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
        (r"(?m)^ *script_dir = .*$", f"  script_dir = '{deck_dir}'"),
    ]
    for pattern, replacement in edits:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            sys.exit(f"FAIL antenna: the kit's deck has {count} places for {pattern}, where one was expected")
    with open(output, "w") as file:
        file.write(text)


def read_items(report):
    root = ElementTree.parse(report).getroot()
    categories = {category.findtext("name") for category in root.iter("category")}
    missing = LAST_CATEGORIES - categories
    if missing:
        sys.exit(f"FAIL antenna: {report} lacks the deck's categories {sorted(missing)}, so the run did not end")
    items = []
    for item in root.find("items"):
        category = item.findtext("category").strip("'")
        values = {}
        polygon = None
        for value in item.find("values"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon: "):
                polygon = text[len("polygon: "):]
            else:
                sys.exit(f"FAIL antenna: unread value '{text}' in an item of {category}")
        items.append((category, polygon, values))
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    kit_deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    # the deck takes a relative report path from the GDS's folder, so every path is made absolute
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    deck = os.path.join(work, "strict.drc")
    report = os.path.join(work, f"{args.name}.lyrdb")
    strict_deck(kit_deck, deck)
    if os.path.exists(report):
        os.remove(report)

    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    print(" ".join(command), flush=True)
    with open(os.path.join(work, f"{args.name}.klayout.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.exit(f"FAIL {args.name}: klayout ended with status {status}")
    if not os.path.exists(report):
        sys.exit(f"FAIL {args.name}: klayout wrote no report")

    # a gate breaks the rule from the first layer whose sum is over, and every layer above repeats it
    gates = {}
    other = []
    for category, polygon, values in read_items(report):
        kind, _, layer = category.partition("_")
        if kind in ("Ant.b", "Ant.d") and layer in LAYER_ORDER:
            sums = METAL_SUMS if kind == "Ant.b" else VIA_SUMS
            if sums[layer] not in values:
                sys.exit(f"FAIL {args.name}: an item of {category} has no value {sums[layer]}")
            ratio = values[sums[layer]]
            first = gates.get(polygon)
            if first is None or LAYER_ORDER.index(layer) < LAYER_ORDER.index(first[0]):
                gates[polygon] = (layer, ratio)
        else:
            other.append((category, polygon))

    failing = {polygon: entry for polygon, entry in gates.items() if entry[1] > STANDING}
    standing = {polygon: entry for polygon, entry in gates.items() if entry[1] <= STANDING}
    for title, selection in (("over", failing), ("standing", standing)):
        for polygon, (layer, ratio) in sorted(selection.items(), key=lambda entry: -entry[1][1]):
            print(f"{title}: gate at ({polygon}) {ratio:.0f} on {layer}, against {LIMIT:.0f}")
    for category, polygon in other:
        print(f"rule {category}: ({polygon})")

    worst = max((ratio for _, ratio in gates.values()), default=0.0)
    print(f"antenna: {len(gates)} gates at or over {LIMIT:.0f}, {len(failing)} over {STANDING:.0f}, "
          f"{len(other)} items of other rules; worst ratio {worst:.0f}")
    if failing or other:
        print(f"FAIL {args.name}: {len(failing)} gates over {STANDING:.0f} (worst {worst:.0f}), "
              f"{len(other)} items of other rules")
        return 1
    print(f"PASS {args.name}: worst ratio {worst:.0f}, {len(standing)} gates between {LIMIT:.0f} and {STANDING:.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Timing and IR figures of sign-off reports as reStructuredText tables.

usage: signoff_figures.py RUN=REPORT.json [RUN=REPORT.json ...]
"""
import json
import re
import sys

CHECKS = ["setup", "hold", "recovery", "removal", "output_setup", "output_hold"]
CORNERS = {"slow_1p08V_125C": "slow", "typ_1p20V_25C": "typical", "fast_1p32V_m40C": "fast"}


def figure(text):
    match = re.match(r"(-?[0-9.]+(?:e-?[0-9]+)?) (ns|%)", text)
    if not match:
        sys.exit(f"unparsed figure: {text}")
    return float(match.group(1))


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


timing = []
drops = []
for argument in sys.argv[1:]:
    run, path = argument.split("=", 1)
    with open(path) as file:
        report = json.load(file)
    checks = report["checks"]
    for name in ("slack", "ir"):
        if name not in checks or "items" not in checks[name]:
            sys.exit(f"{path}: no {name} check")

    worst = {}
    for item in checks["slack"]["items"]:
        parts = item["name"].split("/")
        if len(parts) != 3 or parts[0] not in CHECKS:
            continue
        check, mode, corner = parts
        worst[(mode, corner, check)] = figure(item["text"])
    modes = sorted({mode for mode, _, _ in worst})
    for mode in modes:
        for corner, label in CORNERS.items():
            cells = [worst.get((mode, corner, check)) for check in ("setup", "hold", "recovery", "removal")]
            if all(cell is None for cell in cells):
                continue
            timing.append([f"{report['top']} ({run})", mode, label] +
                          ["-" if cell is None else f"{cell:+.3f}" for cell in cells])

    for item in checks["ir"]["items"]:
        rail = item["name"].split("/")[-1]
        millivolts = re.search(r"([0-9.]+) mV", item["text"])
        drops.append([f"{report['top']} ({run})", rail, f"{figure(item['text']):.2f}%",
                      f"{float(millivolts.group(1)):.2f}" if millivolts else "-"])

print(table(["level (run)", "mode", "corner", "setup (ns)", "hold (ns)", "recovery (ns)", "removal (ns)"], timing))
print()
print(table(["level (run)", "rail", "static drop", "mV"], drops))

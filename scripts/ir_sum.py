#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
ENGINE = re.compile(r"u_engine[01]$")

# the specification's 3% a rail, taken of the slow corner's 1.08 V, the lowest supply of any corner
LIMIT_MV = 0.03 * 1080.0


class Failure(Exception):
    pass


def worst_drop(report_dir, rail):
    path = report_dir / "report.json"
    if not path.is_file():
        raise Failure(f"missing {path}")
    try:
        report = json.loads(path.read_text())
        items = report["checks"]["ir"]["items"]
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path}: no ir check ({error})")
    for item in items:
        if item.get("name") == f"drop/{rail}":
            match = re.search(r"([0-9.]+) mV", item.get("text", ""))
            if not match:
                raise Failure(f"{path}: unread drop/{rail} text '{item.get('text')}'")
            return float(match.group(1))
    raise Failure(f"{path}: no item drop/{rail}")


def voltages(report_dir, rail):
    path = report_dir / "ir" / f"{rail}.voltage.csv"
    if not path.is_file():
        raise Failure(f"missing {path}")
    rows = []
    with path.open() as handle:
        reader = csv.DictReader(handle)
        for number, row in enumerate(reader, start=2):
            try:
                rows.append((row["Instance"], row["Terminal"], float(row["Voltage"])))
            except (KeyError, TypeError, ValueError):
                raise Failure(f"{path} line {number}: unread row")
    if not rows:
        raise Failure(f"{path}: no rows")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", type=Path, default=Path("build/signoff/similaun_tr"))
    parser.add_argument("--engine", type=Path, default=Path("build/signoff/slice_engine"))
    arguments = parser.parse_args()

    figures = {}
    try:
        for rail in RAILS:
            engine_drop = worst_drop(arguments.engine, rail)
            top_drop = worst_drop(arguments.top, rail)
            rows = voltages(arguments.top, rail)

            # the supply sits at the top's lowest node plus its worst drop, and ground at 0 V
            supply_mv = 0.0
            if rail == "VDD":
                supply_mv = min(voltage for _, _, voltage in rows) * 1000.0 + top_drop

            pins = [voltage for instance, _, voltage in rows if ENGINE.search(instance)]
            if not pins:
                raise Failure(f"{arguments.top}/ir/{rail}.voltage.csv: no supply pin of an engine")
            at_engine = max(abs(supply_mv - voltage * 1000.0) for voltage in pins)
            figures[rail] = (at_engine, engine_drop)
    except Failure as failure:
        print(f"FAIL ir_sum - {failure}")
        return 1

    figure = ",".join(f"{rail}={sum(figures[rail]):.2f}mV" for rail in RAILS)
    for rail in RAILS:
        at_engine, engine_drop = figures[rail]
        print(f"{rail}: top {at_engine:.2f} mV at the engine pins, engine {engine_drop:.2f} mV")
    over = [rail for rail in RAILS if sum(figures[rail]) > LIMIT_MV]
    if over:
        print(f"FAIL ir_sum {figure} {' and '.join(over)} above {LIMIT_MV:.1f} mV")
        return 1
    print(f"PASS ir_sum {figure} limit {LIMIT_MV:.1f} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())

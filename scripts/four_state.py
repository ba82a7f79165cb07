#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from scan_shift import Failure, cell_models, simulate


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("slice_engine", "similaun_tr"), required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--engine-netlist", type=Path)
    parser.add_argument("--work", type=Path, default=Path("build/own_checks"))
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    name = f"four_state.{arguments.level}"

    try:
        arguments.work.mkdir(parents=True, exist_ok=True)
        files = cell_models(arguments.work)
        defines = []
        if arguments.level == "similaun_tr":
            if not arguments.engine_netlist:
                raise Failure("the chip needs the engine's netlist")
            files.append(arguments.engine_netlist)
            defines.append("CHIP")
        files += [arguments.netlist, Path("scripts/four_state_tb.sv")]
        for path in files:
            if not path.is_file():
                raise Failure(f"missing {path}")
        log = simulate(name.replace(".", "_"), arguments.work, files, defines, [], arguments.timeout)
    except Failure as failure:
        print(f"FAIL {name} - {failure}")
        return 1

    unknown = re.findall(r"^(.*) is ([xz]) (\d+) cycles after reset$", log, flags=re.M)
    for signal, value, cycle in unknown:
        print(f"{signal} is {value} {cycle} cycles after reset")
    match = re.search(r"^(\d+) of (\d+) outputs unknown in (\d+) checked cycles$", log, flags=re.M)
    if not match:
        print(f"FAIL {name} - the bench ended without a verdict")
        return 1
    figure = f"{match.group(1)}/{match.group(2)}"
    if "FOUR STATE PASS" in log and not unknown:
        print(f"PASS {name} {figure} outputs unknown over {match.group(3)} cycles after reset")
        return 0
    print(f"FAIL {name} {figure} unknown: {', '.join(signal for signal, _, _ in unknown)}")
    return 1


if __name__ == "__main__":
    sys.exit(main())

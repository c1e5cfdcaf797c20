#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

HARNESS = Path(__file__).resolve().parent / "reset_sim.sv"
sys.path.insert(0, str(HARNESS.parent))
from scan_shift import CheckError as NetlistError, read_netlist, write_models  # noqa: E402


class CheckError(Exception):
    pass


def cell_models(args, build):
    if not args.kit_models:
        raise CheckError("a netlist needs --kit-models")
    kit = sorted(glob.glob(os.path.join(args.kit_models, "*_RVT_*.v")))
    if not kit:
        raise CheckError(f"no RVT models in {args.kit_models}")
    try:
        modules = {}
        for path in args.netlist:
            modules |= read_netlist(path)
        used = {}
        for module in modules.values():
            for cell, pins in module.instances.values():
                if cell not in modules:
                    used[cell] = used.get(cell, False) or any(pins.values())
        write_models(build / "cells.v", used, kit, args.model)
    except NetlistError as error:
        raise CheckError(str(error))
    return str(build / "cells.v")


def main():
    parser = argparse.ArgumentParser(description="control outputs of the top after both resets at their least lengths")
    parser.add_argument("--source", action="append", required=True, help="RTL or package, with models, in order")
    parser.add_argument("--netlist", action="append", default=[],
                        help="gate-level netlist of a level, simulated in the kit's cell models")
    parser.add_argument("--kit-models", help="folder of the kit's cell models, for --netlist")
    parser.add_argument("--model", action="append", default=[], help="model taken before the kit's, for --netlist")
    parser.add_argument("--simulator", default=os.environ.get("CHECKS_RTL_SIMULATOR"),
                        help="command, with {top} and {files} in it; default $CHECKS_RTL_SIMULATOR")
    parser.add_argument("--plusarg", action="append", default=[], help="for the harness, such as check_cycles=400")
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    try:
        if not args.simulator:
            raise CheckError("no simulator command: give --simulator or set CHECKS_RTL_SIMULATOR")
        sources = []
        for source in args.source + args.model + args.netlist + [str(HARNESS)]:
            if not Path(source).is_file():
                raise CheckError(f"missing source {source}")
            sources.append(str(Path(source).resolve()))
        options = [f"+{plusarg}" for plusarg in args.plusarg]
        if args.netlist:
            sources.insert(0, cell_models(args, build))
            options.append("+define+NETLIST")
        (build / "files.f").write_text("\n".join(sources + options) + "\n")
        command = shlex.split(args.simulator.format(top="reset_sim", files="-f files.f"))
        started = time.time()
        try:
            run = subprocess.run(command, cwd=build, capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the simulation did not end within {args.timeout} s")
        seconds = time.time() - started
        output = run.stdout + run.stderr
        (build / "simulation.log").write_text(output)
        if run.returncode != 0:
            raise CheckError(f"the simulator ended with {run.returncode}; see {build / 'simulation.log'}")
        if "RESET_SIM TIMEOUT" in output or "RESET_SIM END" not in output:
            raise CheckError(f"the harness did not reach its end; see {build / 'simulation.log'}")
        samples = re.search(r"^RESET_SIM SAMPLES (\d+)$", output, re.M)
        unknown = re.search(r"^RESET_SIM UNKNOWN BITS (\d+)$", output, re.M)
        if not samples or not unknown or int(samples.group(1)) == 0:
            raise CheckError("the harness reported no samples")
    except (CheckError, OSError) as error:
        print(f"reset_sim: FAIL: {error}")
        return 1

    for line in output.splitlines():
        if line.startswith("RESET_SIM") and not line.startswith(("RESET_SIM END", "RESET_SIM SAMPLES")):
            print("reset_sim: " + line[len("RESET_SIM "):])
    bits = int(unknown.group(1))
    verdict = "pass" if bits == 0 else "FAIL"
    print(f"reset_sim: {samples.group(1)} samples in {seconds:.0f} s, {bits} unknown bits: {verdict}")
    return 0 if bits == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

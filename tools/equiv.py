#!/usr/bin/env python3
"""Prove a level's final netlist equal to its RTL with eqcheck."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

# kinds of reference findings that put an x into the reference: an x constant
# or an out-of-range read (x), an undriven net, a z, or a case that its
# full_case or parallel_case pragma leaves open. The proof takes no x of the
# RTL as any value (golden_x is always free), so a reference with one of
# these cannot be proved as the RTL stands, and the check fails before eqcheck
X_FINDINGS = {"x", "z", "undriven", "full_case", "parallel_case"}
# the warning that names the file and line of a read past the end of an array
PAST_END = "can pass the end"


def fail(message):
    print(f"equiv: {message}", file=sys.stderr)
    sys.exit(1)


def strip_ports(text, ports):
    header = re.search(r"\bmodule\s+[\w$]+\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        fail("no module header in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        fail(f"not ports of the netlist: {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[: header.start(1)] + kept + text[header.end(1) :]

    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\g<1>wire\g<2>{port};", text)
        if count != 1:
            fail(f"{count} output declarations of {port} in the netlist")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_reference(args, work):
    command = ["gatesyn", "ref", "--top", args.top]
    for library in args.lib:
        command += ["--lib", library]
    for module in args.blackbox:
        command += ["--blackbox", module]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += ["--findings", f"{work}/in/ref.findings", "-o", f"{work}/in/ref.v"] + args.sources
    with open(f"{work}/ref.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        with open(f"{work}/ref.log") as log:
            sys.stderr.write("".join(log.readlines()[-20:]))
        fail(f"reference not written (exit {status})")

    kinds = set()
    x_lines = []
    with open(f"{work}/in/ref.findings") as findings:
        for line in findings:
            if not line.strip():
                continue
            kind = line.split()[0]
            kinds.add(kind)
            if kind in X_FINDINGS or (kind == "warning" and PAST_END in line):
                x_lines.append(line.strip())
    if "stop" in kinds:
        fail("the reference findings hold a stop")
    return kinds, x_lines


def job_text(args):
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    # the glitch and crossing rule takes a single clock; with more it has to
    # be off, so glitches and crossings are left to the timing checks
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if args.constant:
        pairs = ", ".join(pair.replace("=", ": ") for pair in args.constant)
        lines.append(f"constants: {{{pairs}}}")
    lines += [
        "hints: ['in/stages']",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
    ]
    return "\n".join(lines) + "\n"


def summary(args, report, seconds):
    golden = report["designs"][0]
    counted = report["counted"]
    compared = report["comparison"]["compare_points_compared"]
    return (
        f"equiv {args.top}: {report['verdict']} (exit {report['exit_code']}) in {seconds:.1f} s "
        f"({report['resources']['wall_s']:.1f} s proving, {report['resources']['peak_rss_mb']} MB); "
        f"{compared} of {golden['compare_points']['collected']} points compared "
        f"({counted['outputs_compared']} outputs and {counted['box_pins_compared']} box pins in all); "
        f"{counted['stores'][0]} registers in the RTL, {counted['stores'][1]} in the netlist"
    )


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=600)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    if not args.clock:
        fail("no clock given")
    for path in [args.netlist, f"{args.stages}/hints.lec"] + args.lib + args.sources:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    start = time.monotonic()

    # the checker refuses a path through a symbolic link and inputs in its own
    # folder, so it runs in the real folder with every input in in/
    work = os.path.realpath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(f"{work}/in")

    # reference; an x in it fails the check, which then is not run
    kinds, x_lines = write_reference(args, work)
    x_kinds = sorted(kinds & X_FINDINGS)
    if any(PAST_END in line for line in x_lines):
        x_kinds.append("a read past an array's end")
    if x_lines:
        for line in x_lines:
            print(f"equiv {args.top}: finding: {line}", file=sys.stderr)
        with open(f"{work}/summary.txt", "w") as stream:
            stream.write(
                f"equiv {args.top}: FAIL (not run): the reference findings name {', '.join(x_kinds)}; "
                f"see {args.work}/in/ref.findings\n"
            )
        fail(
            f"{args.top} not proved: the reference findings name {', '.join(x_kinds)}, an x of the RTL "
            f"that the proof would have to take as any value; remove it from the RTL"
        )

    # netlist
    with open(args.netlist) as source:
        netlist = source.read()
    with open(f"{work}/in/net.v", "w") as target:
        target.write(strip_ports(netlist, args.remove_port) if args.remove_port else netlist)
    shutil.copytree(args.stages, f"{work}/in/stages")

    # job
    with open(f"{work}/job.yaml", "w") as job:
        job.write(job_text(args))

    # proof; the timeout only catches a checker that overruns its own budget
    with open(f"{work}/eqcheck.out", "w") as output:
        try:
            status = subprocess.run(
                ["eqcheck", "--config", "job.yaml"], cwd=work, stdout=output, stderr=subprocess.STDOUT,
                timeout=args.budget + 300,
            ).returncode
        except subprocess.TimeoutExpired:
            fail(f"eqcheck still running {args.budget + 300} s after its start")
    seconds = time.monotonic() - start

    with open(f"{work}/eqcheck.out") as output:
        verdicts = [line.strip() for line in output if "Verdict:" in line]
    for line in verdicts:
        print(line)
    try:
        with open(f"{work}/report.json") as stream:
            report = json.load(stream)
        line = summary(args, report, seconds)
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        fail(f"eqcheck exit {status}, and its report could not be read ({error})")
    with open(f"{work}/summary.txt", "w") as stream:
        stream.write(line + "\n")
    print(line)

    if status != 0 or report["verdict"] != "EQUIVALENT":
        if report.get("why"):
            print(f"equiv {args.top}: {report['why']}", file=sys.stderr)
        fail(f"{args.top} not proved: eqcheck exit {status}, verdict {report['verdict']}, only exit 0 passes")


if __name__ == "__main__":
    main()

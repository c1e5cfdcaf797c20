#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from flat_timing import CheckError, directions_of, need, one_pin_spef, pairs, run_timer

HERE = Path(__file__).resolve().parent
ROLES = {"ss": "slow", "ff": "fast"}
CHECKS = {"ss": ("setup", "max"), "ff": ("hold", "min")}
SLACK = r"(none|-?\d+(?:\.\d+)?)"
RECORDS = {
    "reference": re.compile(rf"^(\S+) (?:none|(\S+) {SLACK} {SLACK})$"),
    "referred": re.compile(rf"^(\S+) (\S+) {SLACK} {SLACK}$"),
    "budgets": re.compile(r"^(\d+)$"),
    "instance": re.compile(r"^(\S+)$"),
    "pin": re.compile(rf"^(\S+) (input|output|inout) (\d+) {SLACK} {SLACK}$"),
    "clock": re.compile(r"^(\S+) (\S+)$"),
    "port": re.compile(rf"^(\S+) (input|output|inout) {SLACK} {SLACK}$"),
    "unannotated": re.compile(r"^(\S+) (\S+)$"),
    "end": re.compile(r"^$"),
}


def slack(text):
    return None if text in (None, "none") else float(text)


# records of one session; a record that does not read, or a log without
# its end, fails
def parse_log(text, name):
    found = {"references": {}, "referred": {}, "instances": [], "pins": {}, "clocks": {}, "ports": {},
             "unannotated": [], "budgets": None, "annotation": {}, "worst": {}}
    ended = False
    for line in text.splitlines():
        if re.match(r"^\s*(\[ERROR|Error\b)", line):
            raise CheckError(f"{name}: the timer reported '{line.strip()}'")
        annotation = re.match(r"^Found (\d+) (partially )?unannotated drivers\.$", line)
        if annotation:
            found["annotation"]["partial" if annotation.group(2) else "unannotated"] = int(annotation.group(1))
            continue
        if "unannotated drivers" in line:
            raise CheckError(f"{name}: cannot read the annotation line '{line}'")
        if line.startswith("worst slack "):
            worst = re.match(r"^worst slack (max|min) (-?\d+(?:\.\d+)?)$", line)
            if not worst:
                raise CheckError(f"{name}: cannot read '{line}'")
            found["worst"][worst.group(1)] = float(worst.group(2))
            continue
        if not line.startswith("model:"):
            continue
        if ended:
            raise CheckError(f"{name}: a record after the end: '{line}'")
        words = line[len("model:"):].strip().split(" ", 1)
        kind, rest = words[0], words[1] if len(words) > 1 else ""
        pattern = RECORDS.get(kind)
        match = pattern.match(rest) if pattern else None
        if not match:
            raise CheckError(f"{name}: cannot read '{line}'")
        fields = match.groups()
        if kind == "reference":
            found["references"][fields[0]] = None if fields[1] is None else \
                (fields[1], slack(fields[2]), slack(fields[3]))
        elif kind == "referred":
            found["referred"][fields[0]] = (fields[1], slack(fields[2]), slack(fields[3]))
        elif kind == "budgets":
            found["budgets"] = int(fields[0])
        elif kind == "instance":
            found["instances"].append(fields[0])
        elif kind == "pin":
            if fields[0] in found["pins"]:
                raise CheckError(f"{name}: pin {fields[0]} reported twice")
            found["pins"][fields[0]] = {"direction": fields[1], "flag": int(fields[2]),
                                        "max": slack(fields[3]), "min": slack(fields[4])}
        elif kind == "clock":
            found["clocks"].setdefault(fields[0], []).append(fields[1])
        elif kind == "port":
            if fields[0] in found["ports"]:
                raise CheckError(f"{name}: port {fields[0]} reported twice")
            found["ports"][fields[0]] = {"direction": fields[1], "max": slack(fields[2]), "min": slack(fields[3])}
        elif kind == "unannotated":
            found["unannotated"].append(fields)
        else:
            ended = True
    if not ended:
        raise CheckError(f"{name}: the session stopped before its end record")
    return found


# a model may be pessimistic, but no more than the margin optimistic, and it
# may not lose a path that the reference times
def compare(model, reference, margin):
    if model is None and reference is None:
        return None, "unconstrained"
    if reference is None:
        return None, "model only"
    if model is None:
        return None, "FAIL: no path in the model"
    difference = model - reference
    return difference, "FAIL" if difference > margin else "ok"


def pin_rows(mode, corner, macro, flat, margin):
    check, side = CHECKS[corner]
    rows = []
    missing = sorted(set(macro["pins"]) ^ set(flat["pins"]))
    if missing:
        raise CheckError(f"{corner} {mode}: the pin {missing[0]} is timed at one level only "
                         f"({len(missing)} such pins)")
    if not macro["pins"]:
        raise CheckError(f"{corner} {mode}: no partition pin was reported")
    for pin, figures in sorted(macro["pins"].items()):
        if figures["flag"]:
            continue
        model, reference = figures[side], flat["pins"][pin][side]
        difference, verdict = compare(model, reference, margin)
        rows.append({"part": "partition", "mode": mode, "corner": corner, "check": check, "pin": pin,
                     "direction": figures["direction"], "model": model, "reference": reference,
                     "difference": difference, "verdict": verdict})
    return rows


def port_rows(mode, corner, macro, wrapper, margin, asynchronous=()):
    check, side = CHECKS[corner]
    clocks = {source for sources in macro["clocks"].values() for source in sources}
    missing = sorted(set(macro["ports"]) ^ set(wrapper["ports"]))
    if missing:
        raise CheckError(f"{corner} {mode}: the port {missing[0]} is timed at one level only "
                         f"({len(missing)} such ports)")
    if not macro["ports"]:
        raise CheckError(f"{corner} {mode}: no port was reported")
    rows = []
    for port, figures in sorted(macro["ports"].items()):
        if port in clocks:
            continue
        model, reference = wrapper["ports"][port][side], figures[side]
        difference, verdict = compare(model, reference, margin)
        if port in asynchronous:
            verdict = "asynchronous"
        rows.append({"part": "top", "mode": mode, "corner": corner, "check": check, "pin": port,
                     "direction": figures["direction"], "model": model, "reference": reference,
                     "difference": difference, "verdict": verdict})
    return rows


def logical_lines(text):
    return text.replace("\\\n", " ").splitlines()


# the wrapper's port delays. The hand-off constraints count each budget from
# a register clock pin of the block, whose clock arrival is part of the
# model's arcs, so the budget moves by that arrival as the top's own timing
# sees it at this corner. An input launches at the reference's arrival plus
# the budget, on the late arrival for setup and the early one for hold. An
# output is captured at the reference's arrival less the budget, on the
# early arrival for setup and the late one for hold.
def wrapper_sdc(text, references, derates):
    lines = []
    for line in logical_lines(text):
        line = " ".join(line.split())
        if not line or line.startswith("#") or line.startswith("current_design "):
            continue
        delay = re.match(r"^set_(input|output)_delay (-?\d+(?:\.\d+)?) (.*)$", line)
        if not delay:
            if re.search(r"\bget_(pins|cells|nets)\b", line):
                raise CheckError(f"the hand-off constraint '{line}' names an object inside the block")
            lines.append(line)
            continue
        kind, value, rest = delay.group(1), float(delay.group(2)), delay.group(3)
        pin = re.search(r" ?-reference_pin \[get_pins (\{[^}]*\}|[^\s\]]+)\]", rest)
        if not pin:
            lines.append(line)
            continue
        rest = rest[:pin.start()] + rest[pin.end():]
        clock = re.search(r"-clock \[get_clocks \{?([^\s}\]]+)\}?\]", rest)
        if not clock or references.get(clock.group(1)) is None:
            raise CheckError(f"no reference arrival of the clock in '{line}'")
        _, early, late = references[clock.group(1)]
        options = rest.split()
        sides = [side for side in ("max", "min") if f"-{side}" in options]
        if not sides:
            sides = ["max", "min"]
            rest = rest + " -add_delay" if "-add_delay" not in options else rest
        for side in sides:
            if kind == "input":
                shifted = value + (late if side == "max" else early)
            else:
                shifted = value - (early if side == "max" else late)
            written = rest if f"-{side}" in options else f"-{side} {rest}"
            lines.append(f"set_{kind}_delay {shifted:.4f} {written}")
    lines.append(f"source {derates}")
    return "\n".join(lines) + "\n"


# port declarations of the top module, as the netlist writer gives them
def module_ports(netlist, top):
    text = Path(netlist).read_text()
    start = re.search(rf"^module {re.escape(top)}\s*\(", text, re.M)
    if not start:
        raise CheckError(f"{netlist}: no module {top}")
    end = text.find("endmodule", start.end())
    declarations = []
    for statement in text[start.end():end].split(";"):
        match = re.match(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([\w$]+|\\\S+)\s*$", statement)
        if match:
            declarations.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
    if not declarations:
        raise CheckError(f"{netlist}: module {top} declares no port")
    return declarations


def wrapper_netlist(declarations, top, path):
    names = [name for _, _, name in declarations]
    lines = [f"module {top}_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name} ;" for direction, width, name in declarations]
    lines.append(f"  {top} u_model ({', '.join(f'.{name}({name} )' for name in names)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def session(args, kind, corner, mode, environment, build):
    environment = environment | {"MODEL_SESSION": kind, "MODEL_BLOCK": args.block, "SIGNOFF_ROLE": ROLES[corner],
                                 "MODEL_BUDGETS": str(build / f"budgets_{corner}_{mode}.sdc")}
    for name in ("MODEL_TOP_SPEF", "MODEL_TOP_ONE_PIN_SPEF", "MODEL_BLOCK_SPEF", "MODEL_BLOCK_ONE_PIN_SPEF",
                 "MODEL_REFERENCES"):
        environment.setdefault(name, "")
    log = build / f"{kind}_{corner}_{mode}.log"
    started = time.time()
    text = run_timer(args.timer, HERE / "model_timing.tcl", environment, log, args.timeout)
    found = parse_log(text, log.name)
    found["seconds"] = round(time.time() - started, 1)
    spef_names = [Path(path).name for path in (environment["MODEL_TOP_SPEF"], environment["MODEL_BLOCK_SPEF"],
                                               environment["MODEL_TOP_ONE_PIN_SPEF"],
                                               environment["MODEL_BLOCK_ONE_PIN_SPEF"]) if path]
    warnings = [line for line in text.splitlines()
                if "warning" in line.lower() and any(name in line for name in spef_names)]
    if warnings:
        raise CheckError(f"{log.name}: the parasitics do not fit the netlists: {warnings[0]}")
    return found


def flat_annotation(found, corner, mode):
    counts = found["annotation"]
    if set(counts) != {"unannotated", "partial"}:
        raise CheckError(f"flat {corner} {mode}: no annotation count in the log")
    if counts["partial"]:
        raise CheckError(f"flat {corner} {mode}: the parasitics do not fit the netlists")
    listed = found["unannotated"]
    if len(listed) != counts["unannotated"]:
        raise CheckError(f"flat {corner} {mode}: {counts['unannotated']} unannotated drivers reported, "
                         f"{len(listed)} listed")
    bare = [pin for pin, net in listed if net != "-"]
    if bare:
        raise CheckError(f"flat {corner} {mode}: {len(bare)} drivers without parasitics, {bare[0]} the first")
    return len(listed)


def number(value):
    return "-" if value is None else f"{value:.1f}"


def summary(rows):
    groups = {}
    for row in rows:
        groups.setdefault((row["part"], row["mode"], row["corner"], row["check"]), []).append(row)
    lines = []
    for key, members in groups.items():
        compared = [row for row in members if row["difference"] is not None and row["verdict"] != "asynchronous"]
        worst = max(compared, key=lambda row: row["difference"], default=None)
        failed = [row for row in members if row["verdict"].startswith("FAIL")]
        lines.append({"key": key, "pins": len(members), "compared": len(compared), "worst": worst,
                      "failed": len(failed), "first_failed": failed[0] if failed else None})
    return lines


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    line = lambda row: " ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def readme(path, verdict, groups, margin, references, copies, seconds):
    lines = ["Model timing", "============", "",
             f"Verdict: {verdict}.", "",
             "The partition enters the top's sign-off timing as its Liberty model, and the block leaves as "
             "its own. Each model is held against timing that sees the gates behind it. At a partition pin "
             "the top's timing with the partition models is compared with flat timing of every level's "
             "netlist and parasitics, where the slack of a hierarchical pin is the worst slack of the "
             "loads it leads to. At a port of the block the top's hand-off model, timed in a wrapper with "
             "the hand-off budgets, is compared with the top's own timing. Setup is judged at SS and hold "
             "at FF, with the corner derates of each corner.", "",
             f"A pin fails where the model's slack is more than {margin:g} ps larger than the reference's, "
             "or where the model has no path that the reference times. A model that is pessimistic passes. "
             "An asynchronous port, bounded by set_max_delay -ignore_clock_latency, is listed in pins.tsv "
             "and not judged, because a model folds the clock latency into its checks and cannot carry "
             "such a bound.",
             "",
             "Flat timing takes the port budgets from the same register clock pins as the top with the "
             "partition models, so that the two differ only in the partition. Its own choice, nearest the "
             "whole hierarchy's mean arrival, is shown beside them. The wrapper's port delays are the "
             "hand-off budgets moved by the clock arrival at those pins, because the model folds the "
             "block's clock latency into its arcs.", ""]
    rows = []
    for group in groups:
        worst = group["worst"]
        shown = ["-", "-", "-", "-"] if worst is None else \
            [f"{worst['difference']:+.1f}", f"``{worst['pin']}``", number(worst["model"]), number(worst["reference"])]
        rows.append([*group["key"], group["compared"], group["failed"], *shown])
    lines += table(["part", "mode", "corner", "check", "compared", "failed", "worst ps", "at", "model ps",
                    "reference ps"], rows)
    lines += ["The reference pins of the port budgets, with their early and late clock arrival in ps, are "
              "the following.", ""]
    rows = []
    for (corner, mode, clock), (ours, flats) in sorted(references.items()):
        rows.append([corner, mode, clock, f"``{ours[0]}``", f"{number(ours[1])}, {number(ours[2])}",
                     "-" if flats is None else f"``{flats[0]}``",
                     "-" if flats is None else f"{number(flats[1])}, {number(flats[2])}"])
    lines += table(["corner", "mode", "clock", "top with partition models", "arrival", "flat timing's own",
                    "arrival"], rows)
    lines += [f"The partition has {copies} instances. The sessions took {seconds:.0f} s in all. "
              "Every pin and port is listed in ``pins.tsv``.", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="timing with the Liberty models against timing without them")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True, help="master of the hardened block")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--spef", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=FILE",
                        help="final layout, for the nets that have no wire")
    parser.add_argument("--liberty", nargs=2, action="append", required=True, metavar=("CORNER", "FILE"))
    parser.add_argument("--block-model", action="append", default=[], metavar="CORNER=LIB")
    parser.add_argument("--top-model", action="append", default=[], metavar="CORNER=LIB")
    parser.add_argument("--mode", action="append", required=True, metavar="MODE=SDC")
    parser.add_argument("--handoff-sdc", action="append", default=[], metavar="MODE=SDC",
                        help="the block's hand-off constraints of the mode")
    parser.add_argument("--derates", default=str(HERE.parent / "constraints" / "corner_derates.tcl"))
    parser.add_argument("--margin", type=float, default=3.0, help="ps the model may be optimistic")
    parser.add_argument("--asynchronous", action="append", default=[], metavar="PORT",
                        help="a port bounded by set_max_delay -ignore_clock_latency, which a model cannot carry; "
                             "reported, not judged")
    parser.add_argument("--timer", default=os.environ.get("CHECKS_TIMER"), help="default $CHECKS_TIMER")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session")
    parser.add_argument("--build", required=True)
    args = parser.parse_args()

    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    started = time.time()
    try:
        if not args.timer:
            raise CheckError("no timer command: give --timer or set CHECKS_TIMER")
        levels = [args.top, args.block]
        netlists = pairs(args.netlist, "netlist")
        spefs = pairs(args.spef, "spef")
        defs = pairs(args.defs, "def")
        for level in levels:
            for what, files in (("netlist", netlists), ("SPEF", spefs), ("DEF", defs)):
                if level not in files:
                    raise CheckError(f"{level} needs its {what}")
                files[level] = need(files[level], f"{what} of {level}")
        libs = {}
        for corner, path in args.liberty:
            libs.setdefault(corner, []).append(need(path, f"Liberty of {corner}"))
        block_models = pairs(args.block_model, "block-model")
        top_models = pairs(args.top_model, "top-model")
        for corner in ROLES:
            if corner not in libs:
                raise CheckError(f"Liberty is needed for the corner {corner}")
            block_models[corner] = need(block_models.get(corner, ""), f"model of {args.block} at {corner}")
            top_models[corner] = need(top_models.get(corner, ""), f"model of {args.top} at {corner}")
        modes = {mode: need(sdc, f"constraints of mode {mode}") for mode, sdc in pairs(args.mode, "mode").items()}
        handoff = pairs(args.handoff_sdc, "handoff-sdc")
        for mode in modes:
            handoff[mode] = need(handoff.get(mode, ""), f"hand-off constraints of mode {mode}")
        derates = need(args.derates, "corner derates")

        directions = directions_of(libs["ss"])
        one_pin = {}
        for level in levels:
            path = build / f"{level}_one_pin.spef"
            one_pin[level] = str(path) if one_pin_spef(level, defs[level], directions, path) else ""
        wrapper = build / f"{args.top}_wrapper.v"
        wrapper_netlist(module_ports(netlists[args.top], args.top), args.top, wrapper)

        jobs = [(corner, mode) for mode in modes for corner in ROLES]
        top_timing = {"MODEL_NETLISTS": netlists[args.top], "MODEL_TOP": args.top,
                      "MODEL_TOP_SPEF": spefs[args.top], "MODEL_TOP_ONE_PIN_SPEF": one_pin[args.top]}
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            macro = dict(zip(jobs, pool.map(lambda job: session(
                args, "macro", *job, top_timing | {"MODEL_LIBS": " ".join(libs[job[0]] + [block_models[job[0]]]),
                                                   "MODEL_SDC": modes[job[1]]}, build), jobs)))

            def later(kind, corner, mode):
                references = macro[(corner, mode)]["references"]
                if kind == "flat":
                    chosen = " ".join(f"{{{clock}}} {{{value[0]}}}" for clock, value in references.items() if value)
                    return session(args, "flat", corner, mode, top_timing | {
                        "MODEL_LIBS": " ".join(libs[corner]), "MODEL_SDC": modes[mode],
                        "MODEL_NETLISTS": f"{netlists[args.top]} {netlists[args.block]}",
                        "MODEL_BLOCK_SPEF": spefs[args.block], "MODEL_BLOCK_ONE_PIN_SPEF": one_pin[args.block],
                        "MODEL_REFERENCES": chosen}, build)
                sdc = build / f"wrapper_{corner}_{mode}.sdc"
                sdc.write_text(wrapper_sdc(Path(handoff[mode]).read_text(), references, derates))
                return session(args, "wrapper", corner, mode, {
                    "MODEL_LIBS": " ".join(libs[corner] + [top_models[corner]]), "MODEL_NETLISTS": str(wrapper),
                    "MODEL_TOP": f"{args.top}_wrapper", "MODEL_SDC": str(sdc)}, build)

            later_jobs = [(kind, *job) for job in jobs for kind in ("flat", "wrapper")]
            results = dict(zip(later_jobs, pool.map(lambda job: later(*job), later_jobs)))

        rows = []
        references = {}
        copies = None
        for corner, mode in jobs:
            ours, flat = macro[(corner, mode)], results[("flat", corner, mode)]
            if ours["instances"] != flat["instances"] or not ours["instances"]:
                raise CheckError(f"{corner} {mode}: the partition instances differ between the two timings")
            copies = len(ours["instances"])
            flat_annotation(flat, corner, mode)
            chosen = {clock: value for clock, value in ours["references"].items() if value}
            if flat["budgets"] is None or set(flat["referred"]) != set(chosen) or \
                    any(flat["referred"][clock][0] != chosen[clock][0] for clock in chosen):
                raise CheckError(f"flat {corner} {mode}: the port budgets were not moved to the top's references")
            for clock, value in chosen.items():
                references[(corner, mode, clock)] = (value, flat["references"].get(clock))
            rows += pin_rows(mode, corner, ours, flat, args.margin)
            rows += port_rows(mode, corner, ours, results[("wrapper", corner, mode)], args.margin,
                              set(args.asynchronous))
    except CheckError as error:
        print(f"model_timing: FAIL: {error}")
        (build / "README.rst").write_text(f"Model timing\n============\n\nVerdict: FAIL: {error}.\n")
        return 1

    seconds = time.time() - started
    groups = summary(rows)
    with open(build / "pins.tsv", "w") as stream:
        stream.write("part\tmode\tcorner\tcheck\tpin\tdirection\tmodel_ps\treference_ps\tdifference_ps\tverdict\n")
        for row in rows:
            stream.write("\t".join([row["part"], row["mode"], row["corner"], row["check"], row["pin"],
                                    row["direction"], number(row["model"]), number(row["reference"]),
                                    number(row["difference"]), row["verdict"]]) + "\n")
    faults = []
    for group in groups:
        part, mode, corner, check = group["key"]
        worst = group["worst"]
        shown = "no pin compared" if worst is None else \
            f"worst {worst['difference']:+.1f} ps at {worst['pin']} (model {number(worst['model'])}, " \
            f"reference {number(worst['reference'])})"
        print(f"model_timing: {part} {mode} {corner} {check}: {group['compared']} compared, "
              f"{group['failed']} failed, {shown}")
        if group["failed"]:
            first = group["first_failed"]
            faults.append(f"{part} {mode} {corner} {check}: {group['failed']} pins, {first['pin']} "
                          f"({first['verdict']}, model {number(first['model'])}, "
                          f"reference {number(first['reference'])})")
        if worst is None:
            faults.append(f"{part} {mode} {corner} {check}: no pin compared")
    verdict = "FAIL: " + "; ".join(faults) if faults else "PASS"
    readme(build / "README.rst", verdict, groups, args.margin, references, copies, seconds)
    (build / "result.json").write_text(json.dumps({"verdict": verdict, "margin_ps": args.margin,
                                                   "seconds": round(seconds, 1), "groups": [
        {"part": group["key"][0], "mode": group["key"][1], "corner": group["key"][2], "check": group["key"][3],
         "compared": group["compared"], "failed": group["failed"], "worst": group["worst"]}
        for group in groups]}, indent=1) + "\n")
    print(f"model_timing: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

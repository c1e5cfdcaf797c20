#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from pending_items import PendingError, read_pending

HERE = Path(__file__).resolve().parent
ROLES = {"ss": "slow", "ff": "fast"}


class CheckError(Exception):
    pass


def pairs(entries, what):
    result = {}
    for entry in entries:
        if "=" not in entry:
            raise CheckError(f"--{what} {entry}: expected NAME=VALUE")
        name, value = entry.split("=", 1)
        result[name] = value
    return result


def need(path, what):
    if not Path(path).is_file():
        raise CheckError(f"missing {what}: {path}")
    return str(Path(path).resolve())


def run_timer(timer, script, environment, log, timeout):
    command = shlex.split(timer) + [str(script)]
    try:
        with open(log, "w") as stream:
            done = subprocess.run(command, env=os.environ | environment, stdout=stream,
                                  stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{log.name}: no end within {timeout} s")
    if done.returncode != 0:
        raise CheckError(f"the timer ended with {done.returncode}; see {log}")
    return Path(log).read_text()


# a level's netlist and estimated SPEF, both from its placed database in one
# session, so that their net names agree
def estimate(args, level, odb, build):
    netlist = build / f"{level}_placed.v"
    spef = build / f"{level}_estimated.spef"
    environment = {"ODB": odb, "NETLIST": str(netlist), "ESTIMATED_SPEF": str(spef),
                   "RC_SCRIPT": need(args.rc_script, "RC script"), "LIBS": " ".join(args.corner_libs["ss"])}
    run_timer(args.timer, HERE / "flat_timing_export.tcl", environment, build / f"{level}_estimated.log",
              args.timeout)
    return need(netlist, f"placed netlist of {level}"), need(spef, f"estimated SPEF of {level}")


# pin directions of the cells, from the Liberty of one corner
def directions_of(libraries):
    token = re.compile(r'\b(cell|pin|direction)\s*(?:\(\s*"?([^")\s]+)"?\s*\)|:\s*"?(\w+))')
    found = {}
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as stream:
            text = stream.read()
        cell = pin = None
        for match in token.finditer(text):
            kind, name, value = match.groups()
            if kind == "cell":
                cell, pin = name, None
            elif kind == "pin":
                pin = name
            elif value and cell and pin:
                found.setdefault((cell, pin), value)
    return found


# nets of a DEF with exactly one cell pin and no wire
def one_pin_nets(path):
    masters = {}
    nets = []
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            words = " ".join(statement).split()
            statement = []
            if section == "components" and len(words) > 2 and words[0] == "-":
                masters[words[1]] = words[2]
            elif section == "nets" and len(words) > 1 and words[0] == "-":
                head = words[:words.index("+")] if "+" in words else words[:-1]
                pins = [(head[index + 1], head[index + 2]) for index, word in enumerate(head)
                        if word == "(" and index + 3 < len(head) and head[index + 3] == ")"]
                wired = any(word in ("ROUTED", "FIXED", "COVER", "NOSHIELD") for word in words[len(head):])
                if len(pins) == 1 and pins[0][0] not in ("PIN", "*") and not wired:
                    nets.append((words[1], pins[0][0], pins[0][1]))
    if not masters:
        raise CheckError(f"{path}: no components")
    return [(net, component, masters.get(component), pin) for net, component, pin in nets]


# DEF escapes only what it must, while SPEF escapes every character that is
# not part of a name, the hierarchy or a bus bit, as the extractor does
def spef_name(name):
    written = []
    escaped = False
    for char in name:
        if escaped:
            written.append("\\" + char)
            escaped = False
        elif char == "\\":
            escaped = True
        elif char.isalnum() or char in "_[]/":
            written.append(char)
        else:
            written.append("\\" + char)
    return "".join(written)


# the parasitics leave out a net that has no wire, and its driver then counts
# as unannotated. Each one-pin net driven by a cell output gets a net of no
# capacitance here, which the timer reads after the level's own SPEF.
def one_pin_spef(level, def_path, directions, path):
    lines = ['*SPEF "ieee 1481-1999"', f'*DESIGN "{level}"', '*DATE ""', '*VENDOR ""',
             '*PROGRAM "flat_timing.py"', '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
             "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF",
             "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY"]
    count = 0
    for net, component, master, pin in one_pin_nets(def_path):
        if directions.get((master, pin)) != "output":
            continue
        node = f"{spef_name(component)}:{pin}"
        lines += ["", f"*D_NET {spef_name(net)} 0", "*CONN", f"*I {node} O", "*CAP", f"1 {node} 0", "*END"]
        count += 1
    Path(path).write_text("\n".join(lines) + "\n")
    return count


def figures_of(text, clocks):
    figures = {}
    for name, pattern in (("setup_wns_ps", r"^worst slack max (\S+)"),
                          ("hold_wns_ps", r"^worst slack min (\S+)"),
                          ("block_copies", r"^flat: block_copies (\d+)"),
                          ("unannotated_drivers", r"^Found (\d+) unannotated drivers"),
                          ("partly_annotated_drivers", r"^Found (\d+) partially unannotated drivers"),
                          ("block_to_top_setup_ps", r"^flat: block_to_top max (\S+) "),
                          ("block_to_top_hold_ps", r"^flat: block_to_top min (\S+) ")):
        match = re.search(pattern, text, re.M)
        if match:
            try:
                figures[name] = float(match.group(1))
            except ValueError:
                raise CheckError(f"cannot read {name} from '{match.group(0)}'")
    for line in text.splitlines():
        if "unannotated drivers" in line and not re.match(r"Found \d+ (partially )?unannotated drivers\.$", line):
            raise CheckError(f"cannot read the annotation line '{line}'")
    if clocks == "propagated":
        for block in re.finditer(r"^Clock \S+\n(.*?)^-+\n\s*(-?[\d.]+) (setup|hold) skew", text, re.M | re.S):
            parts = {label: float(value) for value, label in
                     re.findall(r"^\s*(-?[\d.]+) (source latency|target latency|clock uncertainty|CRPR)",
                                block.group(1), re.M)}
            if len(parts) == 4:
                figures[f"{block.group(3)}_skew_ps"] = abs(float(block.group(2)) - parts["clock uncertainty"])
        arrivals = {}
        for kind in ("sink", "macro"):
            count = re.search(rf"^flat: {kind}s (\d+)$", text, re.M)
            early = re.search(rf"^flat: {kind}_early (\S+) ", text, re.M)
            late = re.search(rf"^flat: {kind}_late (\S+) ", text, re.M)
            if count:
                figures[f"{kind}s"] = int(count.group(1))
            if early and late:
                arrivals[kind] = (float(early.group(1)), float(late.group(1)))
        if "sink" in arrivals:
            early, late = arrivals["sink"]
            figures["sink_skew_ps"] = late - early
            if "macro" in arrivals:
                early = min(early, arrivals["macro"][0])
                late = max(late, arrivals["macro"][1])
            if "macro" in arrivals or figures.get("macros") == 0:
                figures["sink_skew_with_macros_ps"] = late - early
    return figures


def unannotated_of(text):
    return [match.groups() for match in re.finditer(r"^flat: unannotated (\S+) (\S+)$", text, re.M)]


def session(args, corner, mode, sdc, netlists, spefs, one_pin, build):
    environment = {
        "FLAT_LIBS": " ".join(args.corner_libs[corner]),
        "FLAT_NETLISTS": " ".join(netlists),
        "FLAT_TOP": args.top,
        "FLAT_SDC": sdc,
        "FLAT_CLOCKS": args.clocks,
        "FLAT_CLOCK": args.skew_clock,
        "FLAT_TOP_SPEF": spefs[args.top],
        "FLAT_BLOCK": args.block,
        "FLAT_BLOCK_SPEF": spefs[args.block],
        "FLAT_TOP_ONE_PIN_SPEF": one_pin[args.top],
        "FLAT_BLOCK_ONE_PIN_SPEF": one_pin[args.block],
        "SIGNOFF_ROLE": ROLES[corner],
    }
    started = time.time()
    text = run_timer(args.timer, HERE / "flat_timing.tcl", environment, build / f"{corner}_{mode}.log",
                     args.timeout)
    figures = figures_of(text, args.clocks)
    listed = unannotated_of(text)
    figures["listed_drivers"] = len(listed)
    figures["open_drivers"] = sum(1 for _, net in listed if net == "-")
    # a warning that names a SPEF means that it does not fit the netlist
    spef_names = [Path(path).name for path in [spefs[args.top], spefs[args.block], *one_pin.values()] if path]
    figures["spef_warnings"] = sum(1 for line in text.splitlines()
                                   if "warning" in line.lower() and any(name in line for name in spef_names))
    figures["seconds"] = round(time.time() - started, 1)
    return corner, mode, figures, listed


def readme(path, verdict, estimated, clocks, rows, limit, macro_sinks, one_pin_counts, open_pins):
    parasitics = "estimated from the placement" if estimated else "extracted"
    skew = "measured on the built clock trees" if clocks == "propagated" else \
        "not measured, because the clocks are ideal"
    rule = "====== ====== ========= ========= ========= ========= ========= ======"
    lines = ["Flat timing", "===========", "",
             f"Verdict: {verdict}.", "",
             f"Parasitics are {parasitics}, and the core-clock skew is {skew}. "
             "The judged skew is the spread of the clock's arrival over the flip-flops of every level, "
             "the latest late arrival less the earliest early one, derates included and no common path "
             "credited, so it bounds the skew of any pair. The same spread is judged again with the "
             f"clock pins of the macros among the sinks ({macro_sinks} expected), because the SRAMs launch "
             "and capture paths to and from the flip-flops. Clock gates are no sinks. Both spreads have "
             f"the limit of {limit:g} ps. The path skew is the timer's largest skew between "
             "registers joined by a path, with CRPR and less the uncertainty, and counts the clock gates' "
             "enable checks too. It is reported, not judged.", "",
             "The parasitics hold no net that has no wire. The one-pin nets of the layouts "
             f"({', '.join(f'{count} of {level}' for level, count in one_pin_counts.items())}) "
             "each take a net of no capacitance, so that their drivers count as annotated. "
             "Any other driver without parasitics fails the check, except a pin on no net at all, "
             f"which cannot carry parasitics. There are {len(open_pins)} such pins"
             + (":" if open_pins else "."), ""]
    if open_pins:
        lines += [f"- ``{pin}``" for pin in open_pins] + [""]
    lines += [rule,
             "corner mode   setup ps  hold ps   skew ps   w. macros path skew copies",
             rule]
    for row in rows:
        figures = row["figures"]
        value = lambda name: f"{figures[name]:.1f}" if name in figures else "-"
        path_skew = max((figures[name] for name in ("setup_skew_ps", "hold_skew_ps") if name in figures),
                        default=None)
        lines.append(f"{row['corner']:<6} {row['mode']:<6} {value('setup_wns_ps'):<9} {value('hold_wns_ps'):<9} "
                     f"{value('sink_skew_ps'):<9} {value('sink_skew_with_macros_ps'):<9} "
                     f"{(f'{path_skew:.1f}' if path_skew is not None else '-'):<9} "
                     f"{figures.get('block_copies', 0):.0f}")
    lines += [rule, "", "The worst paths from the partitions into the top, in ps:", "",
              "====== ====== ========= =========", "corner mode   setup ps  hold ps",
              "====== ====== ========= ========="]
    for row in rows:
        figures = row["figures"]
        value = lambda name: f"{figures[name]:.1f}" if name in figures else "-"
        lines.append(f"{row['corner']:<6} {row['mode']:<6} {value('block_to_top_setup_ps'):<9} "
                     f"{value('block_to_top_hold_ps')}")
    lines += ["====== ====== ========= =========", ""]
    Path(path).write_text("\n".join(lines))



def main():
    parser = argparse.ArgumentParser(description="timing of the whole hierarchy at SS and FF in both modes")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True, help="master of the hardened block")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--spef", action="append", default=[], metavar="LEVEL=FILE", help="extracted parasitics")
    parser.add_argument("--placement", action="append", default=[], metavar="LEVEL=ODB",
                        help="placed database, from which the netlist is written and the parasitics estimated")
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=FILE",
                        help="layout of the same stage, for the nets that have no wire")
    parser.add_argument("--rc-script", help="layer resistance and capacitance for the estimate")
    parser.add_argument("--liberty", nargs=2, action="append", required=True, metavar=("CORNER", "FILE"))
    parser.add_argument("--mode", action="append", required=True, metavar="MODE=SDC")
    parser.add_argument("--clocks", choices=["propagated", "ideal"], default="propagated")
    parser.add_argument("--skew-clock", default="core_clk")
    parser.add_argument("--skew-limit", type=float, default=120.0, help="ps")
    parser.add_argument("--macro-sinks", type=int, default=0,
                        help="clock pins of macros that the skew clock reaches, judged with the flip-flops")
    parser.add_argument("--estimated", action="store_true",
                        help="accept estimated parasitics or ideal clocks as a qualified pass")
    parser.add_argument("--timer", default=os.environ.get("CHECKS_TIMER"), help="default $CHECKS_TIMER")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session")
    parser.add_argument("--build", required=True)
    parser.add_argument("--pending", default="signoff/pending",
                        help="open items; a slack miss listed as check_flat_timing/CORNER_MODE/FIGURE stays open")
    args = parser.parse_args()

    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    try:
        if not args.timer:
            raise CheckError("no timer command: give --timer or set CHECKS_TIMER")
        levels = [args.top, args.block]
        netlists = pairs(args.netlist, "netlist")
        spefs = pairs(args.spef, "spef")
        placements = pairs(args.placement, "placement")
        modes = pairs(args.mode, "mode")
        args.corner_libs = {}
        for corner, path in args.liberty:
            args.corner_libs.setdefault(corner, []).append(need(path, f"Liberty of {corner}"))
        if set(args.corner_libs) != set(ROLES):
            raise CheckError(f"Liberty is needed for the corners {', '.join(ROLES)}")
        for level in levels:
            if level in placements:
                if level in netlists or level in spefs:
                    raise CheckError(f"{level}: a placement brings its own netlist and parasitics")
            elif level not in netlists or level not in spefs:
                raise CheckError(f"{level} needs a netlist and extracted parasitics, or a placement")
            else:
                netlists[level] = need(netlists[level], f"netlist of {level}")
                spefs[level] = need(spefs[level], f"SPEF of {level}")
        modes = {mode: need(sdc, f"constraints of mode {mode}") for mode, sdc in modes.items()}
        defs = pairs(args.defs, "def")
        for level in levels:
            if level not in defs:
                raise CheckError(f"{level} needs its DEF")
            defs[level] = need(defs[level], f"DEF of {level}")

        estimated = bool(placements)
        for level, odb in placements.items():
            netlists[level], spefs[level] = estimate(args, level, need(odb, f"placement of {level}"), build)

        directions = directions_of(args.corner_libs["ss"])
        one_pin = {}
        one_pin_counts = {}
        for level in levels:
            path = build / f"{level}_one_pin.spef"
            one_pin_counts[level] = one_pin_spef(level, defs[level], directions, path)
            one_pin[level] = str(path) if one_pin_counts[level] else ""

        jobs = [(corner, mode, sdc) for corner in ROLES for mode, sdc in modes.items()]
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            results = list(pool.map(lambda job: session(args, *job, [netlists[level] for level in levels],
                                                          spefs, one_pin, build), jobs))
    except CheckError as error:
        print(f"flat_timing: FAIL: {error}")
        return 1

    try:
        pending = read_pending(Path(args.pending), "check_flat_timing/")
    except (PendingError, OSError) as error:
        print(f"flat_timing: FAIL: {error}")
        return 1
    rows = []
    faults = []
    open_items = []
    open_pins = set()
    for corner, mode, figures, listed in results:
        rows.append({"corner": corner, "mode": mode, "figures": figures})
        wanted = ["setup_wns_ps", "hold_wns_ps", "block_copies", "unannotated_drivers", "partly_annotated_drivers",
                  "block_to_top_setup_ps", "block_to_top_hold_ps"]
        if args.clocks == "propagated":
            wanted += ["sink_skew_ps", "sink_skew_with_macros_ps", "setup_skew_ps", "hold_skew_ps"]
        for name in wanted:
            if name not in figures:
                faults.append(f"{corner} {mode}: no {name} in the log")
        if figures.get("spef_warnings", 0) or figures.get("partly_annotated_drivers", 0):
            faults.append(f"{corner} {mode}: the parasitics do not fit the netlists")
        if figures.get("listed_drivers") != figures.get("unannotated_drivers", 0):
            faults.append(f"{corner} {mode}: {figures.get('unannotated_drivers', 0):.0f} unannotated drivers "
                          f"reported, {figures['listed_drivers']} listed")
        unknown = [pin for pin, net in listed if net == "?"]
        if unknown:
            faults.append(f"{corner} {mode}: the timer cannot find the unannotated driver {unknown[0]}")
        bare = [pin for pin, net in listed if net not in ("-", "?")]
        if bare:
            faults.append(f"{corner} {mode}: {len(bare)} drivers on nets without parasitics, "
                          f"{bare[0]} the first")
        open_pins.update(pin for pin, net in listed if net == "-")
        if figures.get("block_copies", 0) < 1:
            faults.append(f"{corner} {mode}: no instance of {args.block} took its parasitics")
        for name in ("setup_wns_ps", "hold_wns_ps"):
            item = f"check_flat_timing/{corner}_{mode}/{name}"
            missed = figures.get(name, 0) < 0
            if missed and item in pending:
                open_items.append(f"{corner} {mode}: {name} {figures[name]:.1f} ({item}: {pending[item]})")
            elif missed:
                faults.append(f"{corner} {mode}: {name} {figures[name]:.1f}")
            elif item in pending:
                faults.append(f"{item} is listed in {args.pending} but passes: {name} {figures.get(name, 0):.1f}")
        for name in ("sink_skew_ps", "sink_skew_with_macros_ps"):
            item = f"check_flat_timing/{corner}_{mode}/{name}"
            missed = figures.get(name, 0) > args.skew_limit
            if missed and item in pending:
                open_items.append(f"{corner} {mode}: {name} {figures[name]:.1f} over {args.skew_limit:g} "
                                  f"({item}: {pending[item]})")
            elif missed:
                faults.append(f"{corner} {mode}: {name} {figures[name]:.1f} over {args.skew_limit:g}")
            elif item in pending:
                faults.append(f"{item} is listed in {args.pending} but passes: {name} {figures.get(name, 0):.1f}")
        if args.clocks == "propagated" and figures.get("macros") != args.macro_sinks:
            faults.append(f"{corner} {mode}: {figures.get('macros', 'no')} macro clock pins among the sinks of "
                          f"{args.skew_clock}, {args.macro_sinks} expected")
        shown = ", ".join(f"{name} {value:g}" for name, value in figures.items())
        print(f"flat_timing: {corner} {mode}: {shown}")

    qualified = []
    if estimated:
        qualified.append("parasitics estimated from the placement")
    if args.clocks == "ideal":
        qualified.append("ideal clocks, skew not measured")
    if faults:
        verdict = "FAIL: " + "; ".join(faults)
    elif qualified and not args.estimated:
        verdict = "FAIL: no pass on " + " and ".join(qualified) + " without --estimated"
    elif qualified:
        verdict = "PASS as an estimate (" + ", ".join(qualified) + ")"
    else:
        verdict = "PASS"
    if verdict.startswith("PASS") and open_pins:
        verdict += f", with {len(open_pins)} driver pins on no net and so without parasitics"
    for line in open_items:
        print(f"flat_timing: OPEN: {line}")
    if verdict.startswith("PASS") and open_items:
        verdict += f", but for {len(open_items)} open items of {args.pending}"
    readme(build / "README.rst", verdict, estimated, args.clocks, rows, args.skew_limit, args.macro_sinks,
           one_pin_counts, sorted(open_pins))
    (build / "result.json").write_text(json.dumps({"verdict": verdict, "estimated": estimated,
                                                   "clocks": args.clocks, "one_pin_nets": one_pin_counts,
                                                   "open_pins": sorted(open_pins), "rows": rows},
                                                  indent=1) + "\n")
    print(f"flat_timing: {verdict}")
    return 0 if verdict.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())

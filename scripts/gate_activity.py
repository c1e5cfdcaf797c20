#!/usr/bin/env python3
import argparse
import concurrent.futures
import difflib
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

BX_CYCLES = 36
FRAME_PAIRS = 32
FRAME_WORDS = 8
WRITE_ENTRIES = 3
WORD_SLICES = 4
WINDOW_READS = 8
PARTITIONS = 6
LINKS_PER_PARTITION = 8
LINKS = PARTITIONS * LINKS_PER_PARTITION

ACTIVITY_LINE = re.compile(r"^GATE_ACTIVITY (\S+) (\d+) (\d+)$")
PARTITION_PATH = re.compile(r"\.g_group\[(\d+)\]\.u_group\.")


# each bank type's instance pattern, gate count, level and loads a BX (None for once an orbit)
def bank_types():
    lane = r"\.g_lane\[\d+\]\.u_lane"
    return [
        ("write-stage entry", lane + r"\.u_buffer\.g_entry\[\d+\]\.u_gate$", LINKS * WRITE_ENTRIES, "partition",
         FRAME_WORDS / WRITE_ENTRIES),
        ("sram write data", lane + r"\.u_buffer\.u_wdata_gate$", LINKS, "partition", FRAME_WORDS),
        ("gearbox slice", lane + r"\.u_gearbox\.g_slice\[\d+\]\.u_gate$", LINKS * WORD_SLICES, "partition",
         FRAME_PAIRS / WORD_SLICES),
        ("frame start", lane + r"\.u_check\.u_first_gate$", LINKS, "partition", 1),
        ("frame crc low", lane + r"\.u_check\.u_crc_low_gate$", LINKS, "partition", 1),
        ("frame check step", lane + r"\.u_check\.g_step\[\d+\]\.u_gate$", LINKS * 4, "partition", 1),
        ("masked read", lane + r"\.u_buffer\.u_read_gate$", LINKS, "partition", WINDOW_READS + 1),
        ("partition output", r"\.u_group\.g_word\[\d+\]\.u_gate$", LINKS, "partition", WINDOW_READS + 1),
        ("out data", r"\.u_out_stage\.g_link\[\d+\]\.u_gate$", LINKS, "top", WINDOW_READS + 1),
        ("out bunch", r"\.u_out_stage\.u_bunch_gate$", 1, "top", WINDOW_READS + 1),
        ("error count", r"\.u_error_acct\.g_lane\[\d+\]\.u_lane\.u_count_gate$", LINKS, "top", None),
        ("error history", r"\.u_error_acct\.g_lane\[\d+\]\.u_lane\.u_history_gate$", LINKS, "top", None),
    ]


class ActivityError(Exception):
    pass


# a run passes by the bench's own rule, when its last line other than the
# simulator's closing lines is BENCH PASS
def judge(text, status, trailer, assertion):
    lines = [line for line in text.splitlines() if line.strip()]
    failures = []
    for index, line in enumerate(lines):
        if line.startswith("BENCH FAIL") or assertion.search(line):
            # an indented line after a message continues it, such as its scope
            following = lines[index + 1] if index + 1 < len(lines) else ""
            failures.append(line + (" " + following.strip() if following[:1].isspace() else ""))
    if failures:
        return "caught", failures
    kept = [line for line in lines if not trailer.match(line) and not line.startswith("GATE_ACTIVITY")]
    last = kept[-1] if kept else "(no output)"
    if status == 0 and last == "BENCH PASS":
        return "pass", []
    if status is None:
        return "broken", ["time-out"]
    return "broken", [f"last line: {last}" if status == 0 else f"exit {status}, last line: {last}"]


def run_one(name, command, log, timeout):
    started = time.time()
    with log.open("w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
        except OSError as error:
            stream.write(f"cannot start the simulator: {error}\n")
            status = -1
    return name, status, time.time() - started


def command_bench(args):
    trailer = re.compile(args.trailer)
    assertion = re.compile(args.assertion)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    runs = [(name, shlex.split(command)) for name, command in args.run]
    if not runs:
        raise ActivityError("no runs given")
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run_one, name, command, out / f"{name}.log", args.timeout) for name, command in runs]
        for job in concurrent.futures.as_completed(jobs):
            name, status, seconds = job.result()
            results[name] = (status, seconds)

    counts = {"pass": 0, "caught": 0, "broken": 0}
    for name, _ in runs:
        status, seconds = results[name]
        verdict, reasons = judge((out / f"{name}.log").read_text(errors="replace"), status, trailer, assertion)
        counts[verdict] += 1
        print(f"{args.label}: {name:<20} {verdict:<6} {seconds:7.1f} s  {reasons[0] if reasons else ''}".rstrip())
        for reason in reasons[1:3]:
            print(f"{args.label}: {'':<20} {'':<6} {'':9}  {reason}")
    summary = (f"{len(runs)} runs, {counts['pass']} passed, {counts['caught']} failed the bench, "
               f"{counts['broken']} broken")
    if counts["broken"]:
        ok = False
    elif args.expect == "pass":
        ok = counts["pass"] == len(runs)
    else:
        ok = counts["caught"] > 0
    expectation = "every run passes" if args.expect == "pass" else "the bench fails"
    print(f"{args.label}: {summary}; expected: {expectation}: {'pass' if ok else 'FAIL'}")
    return 0 if ok else 1


# each widened enable's file, the anchors that lead to its instance in order,
# and the expression that replaces its connection
WIDENINGS = {
    "out_link0": ("out_stage.sv", ["begin : g_link", "clock_gate u_gate ("], "k == 0 ? 1'b1 : {old}"),
    "wdata": ("elastic_buf.sv", ["clock_gate u_wdata_gate ("], "1'b1"),
}

# enables widened where the net is made, as sign-off's mutant 24 of release
# 1.5 does: the file, the line and the line that replaces it
NET_WIDENINGS = {
    "out_load": ("out_stage.sv", "assign out_load = valid_early || out_valid || core_reset;",
                 "assign out_load = 1'b1 || core_reset;"),
}
ENABLE_PIN = re.compile(r"\.enable\s*\(([^()]*)\)")


def widen(text, anchors, expression):
    position = 0
    for anchor in anchors:
        if text.count(anchor, position) != 1:
            raise ActivityError(f"anchor {anchor!r} found {text.count(anchor, position)} times, not once")
        position = text.index(anchor, position)
    end = text.find(");", position)
    pin = ENABLE_PIN.search(text, position, end) if end > 0 else None
    if not pin:
        raise ActivityError(f"no enable connection in the instance at {anchors[-1]!r}")
    old = pin.group(1).strip()
    new = expression.format(old=old)
    if new == old:
        raise ActivityError(f"the enable is already {old}")
    return text[:pin.start(1)] + new + text[pin.end(1):]


def command_copy(args):
    source = Path(args.rtl)
    target = Path(args.out)
    files = sorted(source.glob("*.sv"))
    if not files:
        raise ActivityError(f"no RTL in {source}")
    if target.resolve() == source.resolve():
        raise ActivityError(f"the copy would replace {source} itself")
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for path in files:
        shutil.copy2(path, target / path.name)
    if not args.widen:
        print(f"copy: {len(files)} files from {source} to {target}, unedited")
        return 0

    if args.widen in NET_WIDENINGS:
        name, line, replacement = NET_WIDENINGS[args.widen]
        before = (source / name).read_text()
        if before.count(line) != 1:
            raise ActivityError(f"{name}: the line {line!r} is found {before.count(line)} times, not once")
        after = before.replace(line, replacement)
    else:
        name, anchors, expression = WIDENINGS[args.widen]
        before = (source / name).read_text()
        after = widen(before, anchors, expression)
    (target / name).write_text(after)

    # the copy is read back, so an edit that did not land fails here
    original = before.splitlines()
    written = (target / name).read_text().splitlines()
    changes = [(old, new) for old, new in zip(original, written) if old != new]
    if len(original) != len(written) or len(changes) != 1 or "1'b1" not in changes[0][1]:
        raise ActivityError(f"{name}: expected one changed line with the enable tied to 1, found {changes}")
    (target.parent / "widen.diff").write_text(
        "\n".join(difflib.unified_diff(original, written, f"rtl/{name}", f"{target}/{name}", lineterm=""))
        + "\n")
    print(f"copy: {args.widen}: {name}: {changes[0][0].strip()}  ->  {changes[0][1].strip()}")
    return 0


def read_activity(text):
    gates = {}
    for line in text.splitlines():
        if not line.startswith("GATE_ACTIVITY"):
            continue
        match = ACTIVITY_LINE.match(line)
        if not match:
            raise ActivityError(f"unreadable activity line: {line}")
        name, opened, total = match.group(1), int(match.group(2)), int(match.group(3))
        if name in gates:
            raise ActivityError(f"gate {name} reported twice")
        if opened > total:
            raise ActivityError(f"gate {name} open on {opened} of {total} cycles")
        gates[name] = (opened, total)
    if not gates:
        raise ActivityError("the log holds no gate activity lines")
    return gates


def classify(gates):
    types = bank_types()
    rows = []
    for name, (opened, total) in sorted(gates.items()):
        found = [bank for bank in types if re.search(bank[1], name)]
        if len(found) != 1:
            raise ActivityError(f"gate {name} matches {len(found)} bank types")
        partition = PARTITION_PATH.search(name)
        level = "partition" if partition else "top"
        if level != found[0][3]:
            raise ActivityError(f"gate {name} of bank {found[0][0]} lies in the {level}")
        rows.append((name, found[0][0], partition.group(1) if partition else "top", opened, total))
    return types, rows


def check_counts(types, rows):
    problems = []
    for bank, _, expected, _, _ in types:
        count = sum(1 for row in rows if row[1] == bank)
        if count != expected:
            problems.append(f"{bank}: {count} gates, expected {expected}")
    per_partition = sum(bank[2] for bank in types if bank[3] == "partition") // PARTITIONS
    for index in range(PARTITIONS):
        count = sum(1 for row in rows if row[2] == str(index))
        if count != per_partition:
            problems.append(f"partition {index}: {count} gates, expected {per_partition}")
    extra = sorted({row[2] for row in rows} - {str(index) for index in range(PARTITIONS)} - {"top"})
    if extra:
        problems.append(f"gates in unknown partitions {', '.join(extra)}")
    top = sum(1 for row in rows if row[2] == "top")
    expected_top = sum(bank[2] for bank in types if bank[3] == "top")
    if top != expected_top:
        problems.append(f"top: {top} gates, expected {expected_top}")
    totals = sorted({row[4] for row in rows})
    if len(totals) != 1 or totals[0] == 0:
        problems.append(f"the gates counted different or empty runs: {totals[:4]} cycles")
    if problems:
        raise ActivityError("; ".join(problems))
    return per_partition, top, totals[0]


def command_report(args):
    log = Path(args.log)
    if not log.is_file():
        raise ActivityError(f"no log {log}")
    text = log.read_text(errors="replace")
    verdict, reasons = judge(text, 0, re.compile(args.trailer), re.compile(args.assertion))
    if verdict != "pass":
        raise ActivityError(f"the run did not pass: {reasons[0] if reasons else verdict}")
    types, rows = classify(read_activity(text))
    per_partition, top, cycles = check_counts(types, rows)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with (out / "gates.tsv").open("w") as stream:
        stream.write("gate\tbank\tpartition\topen_cycles\ttotal_cycles\topen_share\n")
        for name, bank, partition, opened, total in rows:
            stream.write(f"{name}\t{bank}\t{partition}\t{opened}\t{total}\t{opened / total:.6f}\n")

    table = []
    for bank, _, count, level, loads in types:
        shares = [row[3] / row[4] for row in rows if row[1] == bank]
        stated = (loads if loads is not None else 1 / args.orbit_bx) / BX_CYCLES
        mean = sum(shares) / len(shares)
        table.append((bank, level, count, stated, mean, min(shares), max(shares), mean / stated))
    with (out / "banks.tsv").open("w") as stream:
        stream.write("bank\tlevel\tgates\tstated_share\tmean_share\tmin_share\tmax_share\tmean_over_stated\n")
        for bank, level, count, stated, mean, low, high, ratio in table:
            stream.write(f"{bank}\t{level}\t{count}\t{stated:.6f}\t{mean:.6f}\t{low:.6f}\t{high:.6f}\t{ratio:.4f}\n")

    print(f"{'bank':<18} {'level':<9} {'gates':>5} {'stated':>8} {'mean':>8} {'min':>8} {'max':>8} {'ratio':>6}")
    for bank, level, count, stated, mean, low, high, ratio in table:
        print(f"{bank:<18} {level:<9} {count:>5} {stated:>8.2%} {mean:>8.2%} {low:>8.2%} {high:>8.2%} {ratio:>6.3f}")
    print(f"gate_activity: {len(rows)} gates ({per_partition} a partition, {top} in the top) over {cycles} cycles "
          f"after the core reset, stated shares with orbits of {args.orbit_bx} BX; {out / 'gates.tsv'}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="clock gate activity of a bench run, and bench runs of widened gates")
    commands = parser.add_subparsers(dest="step", required=True)

    report = commands.add_parser("report", help="open shares by bank type from a run's log")
    report.add_argument("log")
    report.add_argument("--out", required=True, help="folder for banks.tsv and gates.tsv")
    report.add_argument("--orbit-bx", type=int, default=3564, help="orbit length of the run, in BX")
    report.add_argument("--trailer", required=True, help="pattern of the simulator's closing lines")
    report.add_argument("--assertion", required=True, help="pattern of the simulator's failed assertion")

    bench = commands.add_parser("bench", help="bench runs, judged after the bench's rule")
    bench.add_argument("--run", nargs=2, action="append", default=[], metavar=("NAME", "COMMAND"),
                       help="a run and its simulator command")
    bench.add_argument("--out", required=True, help="folder for the runs' logs")
    bench.add_argument("--expect", choices=["pass", "fail"], required=True)
    bench.add_argument("--label", default="bench")
    bench.add_argument("--jobs", type=int, default=4)
    bench.add_argument("--timeout", type=int, default=1800, help="seconds a run")
    bench.add_argument("--trailer", required=True, help="pattern of the simulators' closing lines")
    bench.add_argument("--assertion", required=True, help="pattern of the simulators' failed assertion")

    copy = commands.add_parser("copy", help="copy of the RTL, with one gate's enable tied to 1")
    copy.add_argument("--rtl", required=True)
    copy.add_argument("--out", required=True)
    copy.add_argument("--widen", choices=sorted(WIDENINGS) + sorted(NET_WIDENINGS))

    args = parser.parse_args()
    handler = {"report": command_report, "bench": command_bench, "copy": command_copy}[args.step]
    try:
        return handler(args)
    except (ActivityError, OSError, re.error) as error:
        print(f"gate_activity: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

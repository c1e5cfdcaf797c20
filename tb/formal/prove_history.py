#!/usr/bin/env python3
"""Prove that the error lane, whose history has no reset, gives the same
counts, totals and threshold flags as its form with the history cleared by
core reset (history_miter against error_lane_cleared).

The proof runs in sby with abc pdr on the lane's gated history clock
(multiclock, the kit's clock gate as the project models it), from a free
start state with core reset at the first edge and every input free after it.
Each control case runs a copy of the lane with its last entry (with and
without its hold in reset), its count of written entries or the polarity of
its leaving entry changed, and must end in a counterexample.
"""
import argparse
import pathlib
import sys

from sby_run import check_names, run_cases

ROOT = pathlib.Path(__file__).resolve().parents[2]
FORMAL = ROOT / "tb" / "formal"

LAST_ENTRY = ("assign entry_last[k] = entry_before_last[k]"
              " & {COUNT_BITS{last_written && !lane_reset_q}};")
LEAVING = "assign leaving[k] = (HISTORY_ORBITS % 2 == 0) ? ~history_q"

# name: (edits to rtl/error_lane.sv, equal); a control is checked at the outputs alone
CASES = {
    "history_equal": ([], True),
    "history_unwritten": ([(LAST_ENTRY, LAST_ENTRY.replace("last_written && ", ""))], False),
    "history_early": ([("written_q == $bits(written_q)'(HISTORY_ORBITS - 1)",
                        "written_q == $bits(written_q)'(HISTORY_ORBITS - 2)")], False),
    "history_polarity": ([(LEAVING, LEAVING.replace("~", ""))], False),
    "history_in_reset": ([(LAST_ENTRY, LAST_ENTRY.replace(" && !lane_reset_q", ""))], False),
}

CONTROLS = {"history_equal": ["history_unwritten", "history_early", "history_polarity", "history_in_reset"]}


def write_case(name, edits, equal, out):
    lane = ROOT / "rtl" / "error_lane.sv"
    if edits:
        text = lane.read_text()
        for old, new in edits:
            if text.count(old) != 1:
                sys.exit(f"{name}: the text to change is not found once in rtl/error_lane.sv")
            text = text.replace(old, new)
        (out / "src").mkdir(parents=True, exist_ok=True)
        lane = out / "src" / "error_lane.sv"
        lane.write_text(text)
    files = [ROOT / "rtl" / "lsync_pkg.sv", ROOT / "rtl" / "clock_gate.sv",
             ROOT / "tb" / "models" / "ICGx1_ASAP7_75t_L.sv", FORMAL / "error_lane_cleared.sv",
             lane, FORMAL / "history_miter.sv"]
    sby_file = out / f"{name}.sby"
    sby_file.write_text(f"""[options]
mode prove
multiclock on
aigsmt z3

[engines]
abc pdr

[script]
read_slang --top history_miter {"" if equal else "-D OUTPUTS_ONLY "}{" ".join(f.name for f in files)}
prep -top history_miter

[files]
{chr(10).join(str(f) for f in files)}
""")
    return sby_file


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "formal" / "history"))
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--budget", type=int, help="seconds for the whole run")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    check_names(args.cases, CASES)
    runs = []
    for name in args.cases:
        edits, equal = CASES[name]
        out = pathlib.Path(args.out).resolve() / name
        out.mkdir(parents=True, exist_ok=True)
        runs.append((name, write_case(name, edits, equal, out), equal))
    missed = run_cases(runs, args.jobs, args.timeout, args.budget)
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()

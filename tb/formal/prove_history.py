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
import os
import pathlib
import signal
import subprocess
import sys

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
    (out / f"{name}.sby").write_text(f"""[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top history_miter {"" if equal else "-D OUTPUTS_ONLY "}{" ".join(f.name for f in files)}
prep -top history_miter

[files]
{chr(10).join(str(f) for f in files)}
""")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "formal" / "history"))
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    failed = 0
    for name in args.cases:
        edits, equal = CASES[name]
        out = pathlib.Path(args.out) / name
        out.mkdir(parents=True, exist_ok=True)
        write_case(name, edits, equal, out)
        run = subprocess.Popen(["sby", "-f", "-d", str(out / "work"), str(out / f"{name}.sby")],
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, process_group=0)
        try:
            output = run.communicate(timeout=args.timeout)[0]
            lines = output.strip().splitlines()
            status = lines[-1].split("] ", 1)[-1] if lines else "no output"
        except subprocess.TimeoutExpired:
            # the engines run in their own processes, which would outlive sby
            os.killpg(run.pid, signal.SIGKILL)
            output = run.communicate()[0]
            status = f"time-out after {args.timeout} s"
        (out / "sby.log").write_text(output)
        good = ("DONE (PASS" in status) if equal else ("DONE (FAIL" in status)
        failed += not good
        print(f"{name:18s} expected {'equal' if equal else 'different':9s} {'ok  ' if good else 'MISS'} {status}")
    print(f"{len(args.cases) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

import os
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

DONE = re.compile(r"\] DONE \((\w+), rc=(\d+)\)$")
EXIT_CODES = {"PASS": 0, "FAIL": 2}


def read_status(output, returncode):
    """Return (status, text): status is PASS or FAIL, or None when the run
    gave no answer that can be trusted."""
    lines = output.strip().splitlines()
    if not lines:
        return None, f"no output, exit {returncode}"
    last = lines[-1].strip()
    match = DONE.search(last)
    if not match:
        return None, f"unparsed last line: {last[-80:]}"
    status, code = match.group(1), int(match.group(2))
    text = f"DONE ({status}, rc={code})"
    if status not in EXIT_CODES:
        return None, text
    if code != EXIT_CODES[status] or returncode != code:
        return None, f"{text} but exit {returncode}"
    return status, text


def run_sby(sby_file, work, timeout):
    if timeout <= 0:
        return None, "not started, the time budget is spent", ""
    if shutil.which("sby") is None:
        return None, "sby not found", ""
    try:
        run = subprocess.Popen(["sby", "-f", "-d", str(work), str(sby_file)], stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, process_group=0)
    except OSError as error:
        return None, f"sby did not start: {error}", ""
    try:
        output = run.communicate(timeout=timeout)[0]
    except subprocess.TimeoutExpired:
        # sby ends its engines on SIGTERM; each runs in a process group of
        # its own, so killing sby's group alone would leave them running
        run.terminate()
        try:
            output = run.communicate(timeout=20)[0]
        except subprocess.TimeoutExpired:
            os.killpg(run.pid, signal.SIGKILL)
            output = run.communicate()[0]
        return None, f"time-out after {timeout:.0f} s", output
    status, text = read_status(output, run.returncode)
    return status, text, output


def run_cases(cases, jobs=1, timeout=900, budget=None):
    """Run (name, sby file, equal) cases; an equal case must end in PASS and
    a control in FAIL, a counterexample. Return the number missed."""
    start = time.monotonic()
    deadline = start + budget if budget else None
    width = max(len(case[0]) for case in cases) + 2

    def one(case):
        name, sby_file, equal = case
        began = time.monotonic()
        limit = timeout if deadline is None else min(timeout, deadline - began)
        status, text, output = run_sby(sby_file, sby_file.parent / "work", limit)
        (sby_file.parent / "sby.log").write_text(output)
        good = status == ("PASS" if equal else "FAIL")
        seconds = time.monotonic() - began
        print(f"{name:{width}s} expected {'equal' if equal else 'different':9s} {'ok  ' if good else 'MISS'} "
              f"{text:24s} {seconds:6.1f} s", flush=True)
        return good

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(one, cases))
    missed = results.count(False)
    print(f"{len(cases) - missed} as expected, {missed} missed, {time.monotonic() - start:.0f} s on {jobs} "
          f"{'job' if jobs == 1 else 'jobs'}", flush=True)
    return missed


def check_names(names, known):
    unknown = [name for name in names if name not in known]
    if unknown:
        sys.exit(f"unknown case: {' '.join(unknown)}")

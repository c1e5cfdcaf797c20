#!/usr/bin/env python3
"""List the registers whose next state differs between two netlists of one
design whose registers have the same names, each register taken as a cut."""

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys

# Yosys reads the cells' functions from Liberty. Every wire is made private
# but a register's D and QN and a macro's outputs, so that only those are
# matched by name; each D is then proved from matched signals alone.
SCRIPT = """{libraries}
hierarchy -check
read_verilog {base}
hierarchy -check
rename {top} base
read_verilog {changed}
hierarchy -check
rename {top} changed
flatten base changed
{macros}
rename -hide base/w:* {keep_base} %d
rename -hide changed/w:* {keep_changed} %d
opt_clean base changed
equiv_make base changed equiv
hierarchy -top equiv
equiv_simple -seq 0
equiv_status
"""


def fail(message):
    print(f"register_changes: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[], help="Liberty of the standard cells")
    parser.add_argument("--macro-lib", action="append", default=[], help="Liberty of a macro, read as a black box")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    for path in [args.base, args.changed] + args.lib + args.macro_lib:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)

    # the Liberty files as plain text, since Yosys does not unpack them
    libraries = []
    for index, path in enumerate(args.lib + args.macro_lib):
        plain = os.path.join(args.work, f"lib{index}.lib")
        with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as source, open(plain, "w") as target:
            target.write(source.read())
        libraries.append(("read_liberty -lib " if path in args.macro_lib else "read_liberty -ignore_miss_func ") + plain)

    macros = []
    for path in args.macro_lib:
        with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as stream:
            macros += re.findall(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", stream.read(), re.M)
    macro_rename = "\n".join(f"rename -wire base/t:{name} changed/t:{name}" for name in macros)
    keep = {}
    for module in ("base", "changed"):
        patterns = [f"{module}/w:*$_*.D", f"{module}/w:*$_*.QN"] + [f"{module}/w:*{name}*" for name in macros]
        keep[module] = " ".join(patterns) + " %u" * (len(patterns) - 1)

    script = os.path.join(args.work, "compare.ys")
    with open(script, "w") as stream:
        stream.write(SCRIPT.format(libraries="\n".join(libraries), base=os.path.abspath(args.base),
                                   changed=os.path.abspath(args.changed), top=args.top, macros=macro_rename,
                                   keep_base=keep["base"], keep_changed=keep["changed"]))
    log = os.path.join(args.work, "compare.log")
    try:
        status = subprocess.run(["yosys", "-q", "-l", log, script], stdout=subprocess.DEVNULL,
                                stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR="/tmp"),
                                timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"Yosys still running after {args.timeout} s")
    if status != 0:
        fail(f"Yosys exit {status}, see {log}")

    with open(log) as stream:
        text = stream.read()
    status_at = text.rfind("Executing EQUIV_STATUS pass")
    if status_at < 0:
        fail(f"no equivalence status in {log}")
    text = text[status_at:]
    summary = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    if not summary:
        fail(f"unread equivalence status in {log}")
    unproven = re.findall(r"Unproven \$equiv \S+ \\(\S+)_gold \\(\S+)_gate", text)
    if len(unproven) != int(summary.group(2)):
        fail(f"{summary.group(2)} unproven points counted, {len(unproven)} read")
    registers = sorted({re.sub(r"\$[^.]*\.D$", "", name) for name, _ in unproven if name.endswith(".D")})

    with open(args.out, "w") as stream:
        for name in registers:
            stream.write(name + "\n")
    for name in registers:
        print(f"register_changes: next state differs: {name}")
    print(f"register_changes: {len(registers)} registers' next states differ")


if __name__ == "__main__":
    main()

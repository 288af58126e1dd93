#!/usr/bin/env python3
"""Generate, compile and run one Murphi model with rumur, and judge the result."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys


def fail(message):
    print(f"MODEL FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", type=pathlib.Path)
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seconds", type=int, default=300)
    parser.add_argument("--invert", help="rule switch to invert; the run must then find this error")
    parser.add_argument("--expect", help="text of the error that the inverted run must report")
    args = parser.parse_args()

    if shutil.which("rumur") is None:
        fail("rumur is not installed (apt package rumur)")
    if shutil.which("cc") is None:
        fail("no C compiler (cc) on PATH")

    # MODEL SOURCE
    source = args.model.read_text()
    name = args.model.stem
    if args.invert:
        pattern = re.compile(rf"^(\s*{args.invert}\s*:\s*)true;", re.MULTILINE)
        source, count = pattern.subn(r"\1false;", source)
        if count != 1:
            fail(f"{name}: switch {args.invert} not found")
        name = f"{name}-{args.invert.lower()}"
    args.build.mkdir(parents=True, exist_ok=True)
    model_file = args.build / f"{name}.m"
    model_file.write_text(source)

    # GENERATE AND COMPILE
    c_file = args.build / f"{name}.c"
    binary = args.build / name
    log_file = args.build / f"{name}.log"
    subprocess.run(["rumur", "--threads", str(args.threads), "--colour", "off",
                    "--output", str(c_file), str(model_file)], check=True)
    subprocess.run(["cc", "-O2", "-mcx16", "-pthread", "-o", str(binary), str(c_file)], check=True)

    # RUN
    with log_file.open("w") as log:
        try:
            result = subprocess.run([str(binary)], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.seconds)
        except subprocess.TimeoutExpired:
            fail(f"{name}: no verdict within {args.seconds} s (log {log_file})")
    text = log_file.read_text()
    states = re.search(r"^\s*(\d+) states, (\d+) rules fired in (\d+)s", text, re.MULTILINE)
    summary = f"{states.group(1)} states in {states.group(3)} s" if states else "no state count"

    if not args.invert:
        if result.returncode != 0 or "No error found." not in text or not states:
            fail(f"{name}: {summary}, see {log_file}")
        uncovered = re.findall(r"cover .*? not hit|cover property .*? never", text)
        if uncovered:
            fail(f"{name}: cover property not reached: {uncovered}")
        print(f"MODEL PASS {name}: {summary}")
        return

    if result.returncode == 0 or "error(s) found" not in text:
        fail(f"{name}: inverted rule found no error, see {log_file}")
    if args.expect and args.expect not in text:
        fail(f"{name}: error found but not '{args.expect}', see {log_file}")
    print(f"MODEL PASS {name}: counterexample found as expected ({summary})")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Make goals side by side"""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path


def report_end(name, code, seconds, processor, log, options):
    timing = f"{seconds:.0f} s ({processor:.0f} s of processor time)"
    if code == 0:
        print(f"{options.prefix}: {name} passed in {timing}")
        if options.summary:
            pattern = re.compile(options.summary)
            for line in log.read_text(errors="replace").splitlines():
                if pattern.search(line):
                    print(f"  {line[:300]}")
        return True

    print(f"{options.prefix}: {name} FAILED with exit {code} after {timing}; the end of {log}:")
    for line in log.read_text(errors="replace").splitlines()[-options.tail:]:
        print(f"  | {line[:300]}")
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--make", default="make")
    parser.add_argument("--logs", required=True, help="folder for one log a part")
    parser.add_argument("--prefix", default="ci")
    parser.add_argument("--summary", help="pattern of the lines of a passed part's log to print")
    parser.add_argument("--tail", type=int, default=60, help="lines to print of a failed part's log")
    parser.add_argument("parts", nargs="+", help="a goal and its variables, as one argument a part")
    options = parser.parse_args()

    logs = Path(options.logs)
    logs.mkdir(parents=True, exist_ok=True)

    # Start every part serial inside, with its output in a log of its own
    running = {}
    for part in options.parts:
        words = part.split()
        log = logs / f"{words[0]}.log"
        with open(log, "w") as stream:
            process = subprocess.Popen([*options.make.split(), "--no-print-directory", "-j1", *words],
                                       stdin=subprocess.DEVNULL, stdout=stream, stderr=subprocess.STDOUT)
        running[process.pid] = (process, words[0], log, time.monotonic())
        print(f"{options.prefix}: started {part}, log in {log}", flush=True)

    # Report each part as it ends, with its own processor time from the kernel
    failed = []
    while running:
        pid, status, usage = os.wait4(-1, 0)
        if pid not in running:
            continue
        process, name, log, start = running.pop(pid)
        process.returncode = os.waitstatus_to_exitcode(status)
        processor = usage.ru_utime + usage.ru_stime
        if not report_end(name, process.returncode, time.monotonic() - start, processor, log, options):
            failed.append(name)
        sys.stdout.flush()

    if failed:
        print(f"{options.prefix}: failed: {' '.join(failed)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

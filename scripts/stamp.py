#!/usr/bin/env python3
"""Stage stamps by content"""

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def digest(files, values):
    total = hashlib.sha256()
    for path in sorted(set(files)):
        total.update(path.encode() + b"\0")
        try:
            total.update(Path(path).read_bytes())
        except FileNotFoundError:
            sys.exit(f"stamp: input {path} is missing")
        total.update(b"\0")
    for value in values:
        total.update(b"value\0" + value.encode() + b"\0")
    return total.hexdigest()


def run(command, log):
    if not log:
        return subprocess.run(command).returncode

    # Copy the output to the log as it comes
    Path(log).parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as copy:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            sys.stdout.write(line)
            copy.write(line)
        return process.wait()


def main():
    if "--" not in sys.argv:
        sys.exit("stamp: no command after --")
    split = sys.argv.index("--")
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--file", action="append", default=[])
    parser.add_argument("--value", action="append", default=[])
    parser.add_argument("--log")
    options = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    stamp = Path(options.stamp)
    wanted = digest(options.file, options.value)
    if stamp.exists() and stamp.read_text().strip() == wanted:
        print(f"stamp: {stamp.name} is up to date ({wanted[:12]})")
        return 0

    print(f"stamp: running {stamp.name} ({wanted[:12]})", flush=True)
    stamp.unlink(missing_ok=True)
    returncode = run(command, options.log)
    if returncode != 0:
        print(f"stamp: {stamp.name} failed with exit code {returncode}")
        return returncode
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

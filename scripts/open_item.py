#!/usr/bin/env python3
"""Open item lookup"""

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("key", help="a key without a colon, as the project's own checks use")
    parser.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args()

    # Refuse keys of the sign-off command, which judges its own rows
    if ":" in options.key:
        sys.exit(f"open_item: {options.key} is a sign-off key, not one of the project's own")

    # Find the row and print its reason, or fail
    for line in Path(options.pending).read_text().splitlines():
        words = line.split(None, 1)
        if words and not line.lstrip().startswith("#") and words[0] == options.key:
            reason = words[1].strip() if len(words) > 1 else ""
            if len(reason.split()) < 3:
                sys.exit(f"open_item: {options.key} has no reason in {options.pending}")
            print(f"open_item: OPEN {options.key}: {reason}")
            return
    sys.exit(f"open_item: FAIL {options.key} failed and is not listed in {options.pending}")


if __name__ == "__main__":
    main()

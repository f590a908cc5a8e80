"""Shared parts of the target checks"""

import re
import subprocess
import sys
from pathlib import Path

OPEN_ITEM = Path(__file__).with_name("open_item.py")

# Physical-only cells of the kit, by master name
PHYSICAL_KINDS = [
    ("filler", r"FILLER\w*"),
    ("tap", r"TAPCELL\w*"),
    ("decap", r"DECAP\w*"),
]


def physical_kind(master):
    """filler, tap or decap, or None for a cell that does logic work."""
    return next((kind for kind, pattern in PHYSICAL_KINDS if re.fullmatch(pattern, master)), None)


def need(key, paths):
    """Stop with an error when an input is missing, so that the check never passes unread."""
    missing = [str(path) for path in paths if not Path(path).is_file()]
    for path in missing:
        print(f"{key}: ERROR {path} is missing")
    if missing:
        sys.exit(2)


def finish(key, misses, pending, errors=()):
    """Print the verdict, and let a miss pass only as an open item listed under the key.

    An input that cannot be judged fails whatever the open items say.
    """
    for text in errors:
        print(f"{key}: ERROR {text}")
    for text in misses:
        print(f"{key}: MISS {text}")
    if errors:
        print(f"{key}: fails, because not every input could be judged")
        return 2
    if not misses:
        print(f"{key}: passes")
        return 0
    count = f"{len(misses)} miss" if len(misses) == 1 else f"{len(misses)} misses"
    print(f"{key}: {count}, looking for an open item in {pending}")
    sys.stdout.flush()
    return subprocess.run([sys.executable, str(OPEN_ITEM), key, "--pending", str(pending)]).returncode

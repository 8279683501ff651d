#!/usr/bin/env python3
"""Content stamp for make"""

import hashlib
import sys
from pathlib import Path

SCRIPTS = {".tcl", ".sdc", ".py", ".mk"}


def content(path):
    data = path.read_bytes()
    # Leave comments and blank lines out of scripts, so a reworded comment reruns no stage
    if path.suffix in SCRIPTS:
        lines = data.decode().splitlines()
        data = "\n".join(line for line in lines if line.strip() and not line.lstrip().startswith("#")).encode()
    return data


def main():
    stamp = Path(sys.argv[1])
    lines = []
    for name in sys.argv[2:]:
        path = Path(name)
        if not path.is_file():
            raise SystemExit(f"stamp: {name} is missing")
        digest = hashlib.sha256(content(path)).hexdigest()
        lines.append(f"{digest}  {name}\n")
    text = "".join(lines)

    # Touch the stamp only when some input changed, so make reruns a stage on content, not dates
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()

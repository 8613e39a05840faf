#!/usr/bin/env python3
"""Content stamp of a build stage."""
import hashlib
import sys
from pathlib import Path


def main():
    stamp = Path(sys.argv[1])
    digest = hashlib.sha256()
    for name in sys.argv[2:]:
        path = Path(name)
        digest.update(name.encode())
        digest.update(path.read_bytes())
    text = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()

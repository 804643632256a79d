#!/usr/bin/env python3
"""Write a content hash of a build step's inputs, touching the file only when the hash changes.

A make target that depends on the stamp is then rebuilt when the contents of its
inputs or its settings change, not when a file is merely touched.
"""

import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stamp", help="stamp file to write")
    parser.add_argument("inputs", nargs="*", help="files whose contents count (folders count by every file below)")
    parser.add_argument("--text", action="append", default=[], help="a setting that counts too")
    args = parser.parse_intermixed_args()

    total = hashlib.sha256()
    for text in args.text:
        total.update(b"text\0" + text.encode() + b"\0")
    for name in args.inputs:
        path = Path(name)
        files = sorted(item for item in path.rglob("*") if item.is_file()) if path.is_dir() else [path]
        for item in files:
            if not item.is_file():
                sys.exit(f"stamp: missing input {item}")
            total.update(b"file\0" + str(item).encode() + b"\0" + item.read_bytes())

    stamp = Path(args.stamp)
    line = total.hexdigest() + "\n"
    if not stamp.is_file() or stamp.read_text() != line:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(line)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import hashlib
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    paths = sys.argv[1:]
    if not paths:
        print("usage: release_sums.py FILE...", file=sys.stderr)
        sys.exit(2)
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        print(f"ERROR: no file {', '.join(missing)}", file=sys.stderr)
        sys.exit(1)
    width = max(len(os.path.basename(path)) for path in paths)
    print(f"{'file':{width}s}  {'bytes':>13s}  sha256")
    for path in paths:
        print(f"{os.path.basename(path):{width}s}  {os.path.getsize(path):13,d}  {sha256(path)}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Compare rebuilt final DEFs with a release's checksums")
    parser.add_argument("checksums", help="lines of SHA-256 and path, as sha256sum writes them")
    parser.add_argument("--root", default=".", help="folder that the paths count from")
    arguments = parser.parse_args()

    entries = []
    with open(arguments.checksums) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            found = re.fullmatch(r"([0-9a-f]{64})  (\S+)\n?", line)
            if not found:
                sys.exit(f"FAIL  {arguments.checksums}:{number}: not a checksum line: {line.strip()}")
            entries.append(found.groups())
    if not entries:
        sys.exit(f"FAIL  {arguments.checksums} lists no file")

    failed = 0
    for expected, path in entries:
        full = os.path.join(arguments.root, path)
        if not os.path.isfile(full):
            print(f"FAIL  {path}: missing")
            failed += 1
            continue
        digest = hashlib.sha256()
        with open(full, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        if digest.hexdigest() == expected:
            print(f"PASS  {path}: {expected[:16]}...")
        else:
            print(f"FAIL  {path}: {digest.hexdigest()[:16]}... against the release's {expected[:16]}...")
            failed += 1
    if failed:
        sys.exit(f"FAIL  {failed} of {len(entries)} DEFs differ from {arguments.checksums}")
    print(f"PASS  {len(entries)} DEFs equal {arguments.checksums}")


if __name__ == "__main__":
    main()

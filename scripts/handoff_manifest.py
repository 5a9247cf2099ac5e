#!/usr/bin/env python3
"""Checks the hand-off folder against its list of views and writes the manifest."""

import argparse
import hashlib
import os
import subprocess
import sys

LEVELS = ("htb_top", "htb_port")


def expected(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}_synth.v", f"{level}_final.v"]
    names += [f"{level}_{corner}.lib" for corner in ("slow", "typical", "fast")]
    names += [f"{level}_{corner}.spef" for corner in ("SS", "TT", "FF")]
    names += [f"{level}_{mode}.sdc" for mode in ("func", "shift")]
    return [os.path.join(level, name) for name in names]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    args = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                           check=True).stdout.strip()
    if dirty:
        commit += " (with uncommitted changes)"

    rows = []
    missing = []
    for level in LEVELS:
        for name in expected(level):
            path = os.path.join(args.folder, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                missing.append(name)
                continue
            rows.append((name, os.path.getsize(path), digest(path)))

    with open(os.path.join(args.folder, "manifest.txt"), "w") as manifest:
        manifest.write(f"commit {commit}\n")
        for name, size, sha in rows:
            manifest.write(f"{name}\t{size}\t{sha}\n")
        for name in missing:
            manifest.write(f"{name}\tmissing\n")

    for name, size, _ in rows:
        print(f"handoff: {name} {size} bytes")
    if missing:
        for name in missing:
            print(f"handoff: {name} missing or empty")
        sys.exit(f"handoff: {len(missing)} of {len(missing) + len(rows)} views missing")
    print(f"handoff: {len(rows)} views from {commit}")


if __name__ == "__main__":
    main()

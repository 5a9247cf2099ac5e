#!/usr/bin/env python3
"""Print the RTL files under a top module, packages first."""

import argparse
import os
import re
import sys


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("folder")
    args = parser.parse_args()

    modules = {}
    packages = {}
    words = {}
    for name in sorted(os.listdir(args.folder)):
        if not name.endswith(".sv"):
            continue
        path = os.path.abspath(os.path.join(args.folder, name))
        with open(path) as source:
            text = strip_comments(source.read())
        for module in re.findall(r"^\s*module\s+(\w+)", text, flags=re.M):
            modules[module] = path
        for package in re.findall(r"^\s*package\s+(\w+)", text, flags=re.M):
            packages[package] = path
        words[path] = set(re.findall(r"\b\w+\b", text))

    if args.top not in modules:
        sys.exit(f"rtl_files: no module {args.top} in {args.folder}")

    needed = []
    pending = [modules[args.top]]
    while pending:
        path = pending.pop()
        if path in needed:
            continue
        needed.append(path)
        for module, other in modules.items():
            if other != path and module in words[path]:
                pending.append(other)

    used_packages = sorted({packages[p] for path in needed for p in packages if p in words[path]})
    print(" ".join(used_packages + sorted(p for p in needed if p not in used_packages)))


if __name__ == "__main__":
    main()

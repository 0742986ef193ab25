#!/usr/bin/env python3
"""Copies the design's RTL and bench, applies a revision's patches to the copies and writes the copy's design.json."""

import argparse
import json
import os
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--patch", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    bench = design.get("bench") or {}
    sources = list(design["files"]) + list(bench.get("files") or []) + list(bench.get("data") or [])
    if not args.patch:
        sys.exit("revision sources: no patch given")

    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    for source in sources:
        if os.path.isabs(source) or source.startswith(".."):
            sys.exit(f"revision sources: {source} lies outside the project")
        target = os.path.join(args.out, source)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)

    # every patched file must be one of the copies, and every hunk must apply
    for patch in args.patch:
        touched = []
        for line in open(patch):
            if line.startswith("+++ "):
                name = line[4:].split("\t")[0].strip()
                if not name.startswith("b/"):
                    sys.exit(f"revision sources: {patch}: '{line.strip()}' names no file under b/")
                touched.append(name[2:])
        if not touched:
            sys.exit(f"revision sources: {patch} changes no file")
        for name in touched:
            if name not in sources:
                sys.exit(f"revision sources: {patch} changes {name}, which design.json does not list")
        result = subprocess.run(["patch", "--strip=1", "--batch", "--forward", "--no-backup-if-mismatch",
                                 "--reject-file=-", "--directory", args.out, "--input", os.path.abspath(patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"revision sources: {patch} does not apply:\n{result.stdout}{result.stderr}")
        print(f"revision sources: {patch} applied to {', '.join(touched)}")

    def moved(paths):
        return [os.path.join(args.out, path) for path in paths]

    design["files"] = moved(design["files"])
    design["inc"] = moved(design.get("inc") or [])
    if bench:
        bench["files"] = moved(bench.get("files") or [])
        bench["inc"] = moved(bench.get("inc") or [])
        bench["data"] = moved(bench.get("data") or [])
    with open(os.path.join(args.out, "design.json"), "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main()

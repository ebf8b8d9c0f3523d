#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import hashlib
import os
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def git(*arguments):
    result = subprocess.run(["git", "-C", REPOSITORY, *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff_manifest: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="name of the layout run, written as given")
    parser.add_argument("--layout", default="the frozen layout", help="which layout the files hold, written as given")
    parser.add_argument("--output", required=True, help="manifest file, written beside the listed files")
    parser.add_argument("files", nargs="+", help="files of the hand-off")
    arguments = parser.parse_args()
    folder = os.path.dirname(os.path.abspath(arguments.output))

    # Refuse a missing or empty file, and a file of the folder left off the list
    problems = []
    for path in arguments.files:
        if not os.path.isfile(path):
            problems.append(f"{path} is missing")
        elif os.path.getsize(path) == 0:
            problems.append(f"{path} is empty")
        elif os.path.dirname(os.path.abspath(path)) != folder:
            problems.append(f"{path} is not in {folder}")
    listed = {os.path.basename(path) for path in arguments.files} | {os.path.basename(arguments.output)}
    for name in sorted(set(os.listdir(folder)) - listed):
        problems.append(f"{os.path.join(folder, name)} is in the folder but not listed")
    if problems:
        for problem in problems:
            print(f"handoff_manifest: {problem}")
        print(f"handoff_manifest: FAIL on {len(problems)} files")
        return 1

    # Name the commit and the state of the tree
    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    untracked = sum(1 for line in changes if line.startswith("??"))
    if changes:
        tree = f"not clean, {len(changes) - untracked} changed and {untracked} untracked paths"
    else:
        tree = "clean"
    if not arguments.run:
        print("handoff_manifest: no layout run was named")

    # Write one line a file
    rows = []
    for path in arguments.files:
        print(f"handoff_manifest: checksum of {path}")
        rows.append((os.path.basename(path), str(os.path.getsize(path)), checksum(path)))
    name_width = max(len(row[0]) for row in rows + [("file",)])
    size_width = max(len(row[1]) for row in rows + [("", "bytes")])
    lines = [
        "Hand-off of wcb",
        f"commit: {commit}",
        f"tree: {tree}",
        f"layout: {arguments.layout}",
        f"layout run: {arguments.run}",
        "",
        f"{'file':<{name_width}}  {'bytes':>{size_width}}  sha256",
    ]
    lines += [f"{name:<{name_width}}  {size:>{size_width}}  {digest}" for name, size, digest in rows]
    with open(arguments.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(rows)} files at commit {commit[:12]}, tree {tree}, layout run {arguments.run}")
    print(f"handoff_manifest: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

RELEASE = "c45c757"
SUFFIX = "_release"


def fail(message):
    print(f"LOCKSTEP FAIL {message}")
    sys.exit(1)


def git_show(commit, path):
    try:
        result = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True, text=True)
    except FileNotFoundError:
        fail("git is not installed")
    if result.returncode != 0:
        fail(f"git show {commit}:{path}: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for the renamed files and files.f")
    parser.add_argument("--commit", default=RELEASE)
    args = parser.parse_args()

    # RELEASE SOURCES
    try:
        check = subprocess.run(["git", "rev-parse", "--verify", "--quiet", f"{args.commit}^{{commit}}"],
                               capture_output=True, text=True)
    except FileNotFoundError:
        fail("git is not installed")
    if check.returncode != 0:
        fail(f"commit {args.commit} is not in this repository")
    paths = json.loads(git_show(args.commit, "design.json"))["files"]
    sources = {path: git_show(args.commit, path) for path in paths}

    # RENAME
    modules = set()
    for text in sources.values():
        modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE))
    if not modules:
        fail(f"no modules in the RTL of {args.commit}")
    pattern = re.compile(r"\b(" + "|".join(sorted(modules, key=len, reverse=True)) + r")\b")

    os.makedirs(args.out, exist_ok=True)
    written = []
    for path, text in sources.items():
        target = os.path.join(os.path.abspath(args.out), os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(pattern.sub(lambda match: match.group(1) + SUFFIX, text))
        written.append(target)
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("\n".join(written) + "\n")
    print(f"{len(written)} files of {args.commit}, {len(modules)} modules renamed with {SUFFIX}, in {args.out}")


if __name__ == "__main__":
    main()

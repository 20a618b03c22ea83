#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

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
    parser.add_argument("--patch", help="patch for patch -p1 applied to the release's RTL before renaming")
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

    # PATCH
    # Every hunk must apply exactly, or the comparison would be with some other design.
    if args.patch:
        with tempfile.TemporaryDirectory() as folder:
            for path, text in sources.items():
                os.makedirs(os.path.join(folder, os.path.dirname(path)), exist_ok=True)
                with open(os.path.join(folder, path), "w") as handle:
                    handle.write(text)
            try:
                with open(args.patch) as handle:
                    result = subprocess.run(["patch", "-p1", "--batch", "--fuzz=0", "--no-backup-if-mismatch", "-d", folder],
                                            stdin=handle, capture_output=True, text=True)
            except FileNotFoundError as error:
                fail(f"cannot apply {args.patch}: {error}")
            if result.returncode != 0:
                fail(f"{args.patch} does not apply to {args.commit}: {result.stdout.strip()} {result.stderr.strip()}")
            for path in sources:
                with open(os.path.join(folder, path)) as handle:
                    sources[path] = handle.read()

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
    patched = f" with {args.patch}" if args.patch else ""
    print(f"{len(written)} files of {args.commit}{patched}, {len(modules)} modules renamed with {SUFFIX}, in {args.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Hand-off manifest

import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

# Stage whose stamp identifies each database file
STAMPS = [
    (r"/12_final\.(odb|v|def|spef)$", "12_final.stamp"),
    (r"/final\.def$", "12_final.stamp"),
    (r"/final\.gds$", "13_gds.stamp"),
    (r"/views/", "14_views.stamp"),
]


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff_manifest: FAIL: git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def origin(source, build):
    """Describe a source file by its path in the build, its stage hash and its time."""
    paths = source.split(" + ")
    first = paths[0]
    text = " + ".join(os.path.relpath(path, build) if path.startswith(build) else path for path in paths)
    for pattern, stamp in STAMPS:
        if re.search(pattern, first):
            stamp_path = os.path.join(os.path.dirname(first).removesuffix("/views"), stamp)
            if os.path.isfile(stamp_path):
                text += f", stage {open(stamp_path).read().strip()[:12]}"
            break
    if os.path.exists(first):
        written = datetime.datetime.fromtimestamp(os.path.getmtime(first), datetime.timezone.utc)
        text += f", written {written:%Y-%m-%d %H:%M} UTC"
    return text


def sdc_result(handoff, name):
    log = os.path.join(handoff, "logs", os.path.basename(name).removesuffix(".sdc") + ".check.log")
    if not os.path.isfile(log):
        return "not read back"
    text = open(log).read()
    unconstrained = re.search(r"unconstrained endpoints: (\d+)", text)
    if "handoff_sdc_check: PASS" in text and unconstrained:
        return f"read back alone: same port slacks, {unconstrained.group(1)} unconstrained endpoints"
    return "read back alone: FAIL"


def main():
    parser = argparse.ArgumentParser(description="list the hand-off files with their sources")
    parser.add_argument("handoff")
    parser.add_argument("sources")
    parser.add_argument("--run", default="", help="name of the run that made the databases")
    parser.add_argument("--build", required=True)
    arguments = parser.parse_args()

    # Commit and state of the tree
    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    state = "clean" if not changed else f"not clean ({len(changed)} changed files)"

    rows = []
    for line in open(arguments.sources):
        if not line.strip():
            continue
        name, source = line.rstrip("\n").split("\t")
        path = os.path.join(arguments.handoff, name)
        if not os.path.isfile(path):
            sys.exit(f"handoff_manifest: FAIL: {name} is listed but missing")
        note = origin(source, os.path.abspath(arguments.build) + "/")
        if name.endswith(".sdc"):
            note += "; " + sdc_result(arguments.handoff, name)
        rows.append((name, os.path.getsize(path), digest(path)[:16], note))

    manifest = os.path.join(arguments.handoff, "MANIFEST.txt")
    with open(manifest, "w") as handle:
        handle.write("Ibar-SplitSeq hand-off\n\n")
        handle.write(f"Commit {commit}, tree {state}.\n")
        handle.write(f"Databases of the run: {arguments.run or 'not named'}.\n")
        handle.write("Written by scripts/handoff_manifest.py.\n\n")
        handle.write("The SPEF files of the three corners hold one extraction, because the kit has one set\n")
        handle.write("of extraction rules. Liberty and SDC files differ by corner.\n\n")
        width = max(len(row[0]) for row in rows)
        handle.write(f"{'file':<{width}}  {'bytes':>12}  {'sha256':<16}  source\n")
        for name, size, short, note in rows:
            handle.write(f"{name:<{width}}  {size:>12}  {short:<16}  {note}\n")
    print(f"handoff_manifest: {len(rows)} files listed in {manifest}, commit {commit[:12]} ({state})")


if __name__ == "__main__":
    main()

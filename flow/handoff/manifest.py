#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"FAIL git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def digest(path):
    hasher = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--run", required=True, help="name of the run that made the views, such as 018")
    parser.add_argument("--product", required=True, help="design of the specification, or the derivative's name")
    parser.add_argument("--signoff", nargs=2, required=True, metavar=("NAME", "FOLDER"), help="the level's sign-off run")
    parser.add_argument("--stamps", required=True, type=Path, help="record of the stamp check, which must have passed")
    parser.add_argument("--revision", nargs="+", metavar=("NAME", "PATCH"), help="ECO revision and its patches")
    parser.add_argument("--frozen", type=Path, help="the frozen level's database, which the ECO started from")
    parser.add_argument("--start", nargs=2, metavar=("REVISION", "DATABASE"),
                        help="the revision and database that a later ECO started from, in place of --frozen")
    arguments = parser.parse_args()

    # Take the commit from the stamp check
    # The check writes its record only when every stamp of the layout agrees
    # with the checkout, so the commit is the one whose inputs built it.
    if not arguments.stamps.is_file():
        sys.exit(f"FAIL {arguments.stamps} is missing, so the layout's stamps were not checked")
    record = dict(line.split("\t", 1) for line in arguments.stamps.read_text().splitlines() if "\t" in line)
    for key in ("commit", "stamped inputs", "stamps"):
        if key not in record:
            sys.exit(f"FAIL {arguments.stamps} has no {key} line")
    commit = git("rev-parse", "HEAD").strip()
    if record["commit"] != commit:
        sys.exit(f"FAIL {arguments.stamps} was written at commit {record['commit'][:12]}, the checkout is at {commit[:12]}")
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    state = "clean" if not changes else f"modified ({len(changes)} paths differ from the commit)"
    report = Path(arguments.signoff[1]) / "report.json"
    if not report.is_file():
        sys.exit(f"FAIL {report} is missing")

    # Name the ECO's patches and its start
    revision = []
    if arguments.frozen and arguments.start:
        sys.exit("FAIL give --frozen or --start, not both")
    start = Path(arguments.start[1]) if arguments.start else arguments.frozen
    if bool(arguments.revision) != bool(start):
        sys.exit("FAIL an ECO revision needs both --revision and its start (--frozen or --start)")
    if arguments.revision:
        name, *patches = arguments.revision
        if not patches:
            sys.exit(f"FAIL revision {name} names no patch")
        for needed in [Path(patch) for patch in patches] + [start]:
            if not needed.is_file():
                sys.exit(f"FAIL {needed} is missing")
        revision = [f"# revision\t{name}\t" + "\t".join(f"{patch} {digest(Path(patch))}" for patch in patches)]
        if arguments.frozen:
            revision.append(f"# frozen start\t{start} {digest(start)}")
        else:
            revision.append(f"# start\t{arguments.start[0]}\t{start} {digest(start)}")

    # Hash every file but the manifest
    manifest = arguments.folder / "manifest.tsv"
    files = sorted(path for path in arguments.folder.rglob("*") if path.is_file() and path != manifest)
    if not files:
        sys.exit(f"FAIL {arguments.folder} holds no file")
    lines = [f"# design\t{arguments.folder.name}", f"# product\t{arguments.product}",
             f"# signoff\t{arguments.signoff[0]}\t{arguments.signoff[1]}\treport.json {digest(report)}",
             *revision, f"# run\t{arguments.run}", f"# commit\t{commit}", f"# stamped inputs\t{record['stamped inputs']}",
             f"# stamps\t{record['stamps']}", f"# tree\t{state}", "file\tbytes\tsha256"]
    for path in files:
        print(f"hashing {path}")
        lines.append(f"{path.relative_to(arguments.folder)}\t{path.stat().st_size}\t{digest(path)}")
    manifest.write_text("\n".join(lines) + "\n")
    started = f"revision {arguments.revision[0]} from {start}, " if arguments.revision else ""
    print(f"{manifest}: {len(files)} files, {arguments.product}, sign-off {arguments.signoff[0]}, {started}run {arguments.run}, "
          f"commit {commit[:12]}, stamped inputs {record['stamped inputs']}, tree {state}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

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
    arguments = parser.parse_args()

    # Record the source
    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    state = "clean" if not changes else f"modified ({len(changes)} paths differ from the commit)"

    # Hash every file but the manifest
    manifest = arguments.folder / "manifest.tsv"
    files = sorted(path for path in arguments.folder.rglob("*") if path.is_file() and path != manifest)
    if not files:
        sys.exit(f"FAIL {arguments.folder} holds no file")
    lines = [f"# design\t{arguments.folder.name}", f"# run\t{arguments.run}", f"# commit\t{commit}",
             f"# tree\t{state}", "file\tbytes\tsha256"]
    for path in files:
        print(f"hashing {path}")
        lines.append(f"{path.relative_to(arguments.folder)}\t{path.stat().st_size}\t{digest(path)}")
    manifest.write_text("\n".join(lines) + "\n")
    print(f"{manifest}: {len(files)} files, run {arguments.run}, commit {commit[:12]}, tree {state}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

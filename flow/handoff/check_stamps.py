#!/usr/bin/env python3
"""Layout stamps against the checkout"""

import argparse
import glob
import hashlib
import re
import shlex
import subprocess
import sys
from pathlib import Path

# One stamp command of the Makefile, as make -n prints it
# Each make writes the new stamp under a name of its own and renames it.
PLAN = re.compile(r'^\{ echo "(.*) threads=(\S+)"; sha256sum (.*); \} > (\S+?)(?:\.\$\$)?\.new(?: && .*)?$')


def fail(message):
    sys.exit(f"FAIL {message}")


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def digest(path):
    hasher = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# Expand the file list as the shell does for sha256sum
def expand(words):
    files = []
    for word in shlex.split(words):
        matches = sorted(glob.glob(word)) if any(char in word for char in "*?[") else []
        files += matches or [word]
    return files


def read_plan(path):
    stamps = []
    for line in path.read_text().splitlines():
        if match := PLAN.match(line.strip()):
            versions, _, words, stamp = match.groups()
            stamps.append((Path(stamp), versions, expand(words)))
    if not stamps:
        fail(f"{path} names no stamp")
    return stamps


def read_stamp(path):
    lines = path.read_text().splitlines()
    header = re.match(r"^(.*) threads=(\S+)$", lines[0]) if lines else None
    if not header:
        fail(f"{path} has no line of tool versions and threads")
    hashes = []
    for number, line in enumerate(lines[1:], 2):
        found = re.match(r"^([0-9a-f]{64}) [ *](.+)$", line)
        if not found:
            fail(f"{path}:{number} is not a sha256sum line: {line!r}")
        hashes.append((found.group(2), found.group(1)))
    return header.group(1), header.group(2), hashes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("plan", type=Path, help="the stamp commands of the layout, from make -n")
    parser.add_argument("--build", required=True, help="build folder of the product, whose files are built")
    parser.add_argument("--record", required=True, type=Path, help="summary for the manifests")
    arguments = parser.parse_args()

    # Remove the last record first, so that a failed check leaves none for the manifests
    arguments.record.unlink(missing_ok=True)
    build = arguments.build.rstrip("/") + "/"
    tracked = set(git("ls-files", "-z").split("\0"))
    plan = read_plan(arguments.plan)
    failures = []
    committed = {}
    built = 0
    threads = set()
    print(f"stamps: {len(plan)} layout stages, built files under {build}")

    for stamp, versions, expected in plan:
        if not stamp.is_file():
            failures.append(f"{stamp}: missing, so the stage was not built by this flow")
            continue
        stamp_versions, stamp_threads, hashes = read_stamp(stamp)
        threads.add(stamp_threads)

        # Compare the tools and the list of inputs with what make would stamp now
        if stamp_versions != versions:
            failures.append(f"{stamp}: built with '{stamp_versions}', the installed tools are '{versions}'")
        listed = [name for name, _ in hashes]
        if listed != expected:
            extra = sorted(set(listed) - set(expected))
            missing = sorted(set(expected) - set(listed))
            failures.append(f"{stamp}: lists other inputs than the Makefile"
                            + (f", not {' '.join(missing)}" if missing else "")
                            + (f", and also {' '.join(extra)}" if extra else ""))

        # Hash every input: built files against the chain, the rest against the checkout
        for name, recorded in hashes:
            path = Path(name)
            inside = name.startswith(build)
            if not inside and name not in tracked:
                failures.append(f"{stamp}: {name} is neither built nor a committed file")
                continue
            if not path.is_file():
                failures.append(f"{stamp}: {name} is missing")
                continue
            if digest(path) != recorded:
                where = "the built file differs from the one that the stage read" if inside \
                    else "the checked-out file differs from the one that built the layout"
                failures.append(f"{stamp}: {name}: {where} (stamp {recorded[:12]}, now {digest(path)[:12]})")
            if inside:
                built += 1
            else:
                committed[name] = recorded
        print(f"  {stamp}: {len(hashes)} inputs")

    for message in failures:
        print(f"FAIL {message}")
    if failures:
        print(f"stamps: FAIL, {len(failures)} differences between the layout's stamps and the checkout; "
              f"no manifest is written")
        return 1

    # Record the commit whose inputs built the layout
    commit = git("rev-parse", "HEAD").strip()
    changed = sorted({line[3:] for line in git("status", "--porcelain", "--", *committed).splitlines() if line.strip()})
    state = "as committed" if not changed else f"{len(changed)} with uncommitted changes: {' '.join(changed)}"
    lines = [f"commit\t{commit}",
             f"stamped inputs\t{len(committed)} committed files, {state}",
             f"stamps\t{len(plan)} stages, {built} built inputs as the next stage read them",
             f"layout threads\t{' '.join(sorted(threads))}"]
    arguments.record.parent.mkdir(parents=True, exist_ok=True)
    arguments.record.write_text("\n".join(lines) + "\n")
    print(f"stamps: PASS, {len(plan)} stages, {len(committed)} committed inputs {state} at commit {commit[:12]}, "
          f"{built} built inputs unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())

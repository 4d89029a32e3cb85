#!/usr/bin/env python3
"""Sign-off inputs against an earlier run"""

import argparse
import hashlib
import json
import sys
from pathlib import Path

GDS_DATED = {0x01, 0x05}


def gds_without_dates(data):
    """The stream with the dates of the library and of every cell set to zero."""
    out = bytearray(data)
    offset = 0
    while offset + 4 <= len(out):
        length = int.from_bytes(out[offset:offset + 2], "big")
        if length < 4:
            break
        if out[offset + 2] in GDS_DATED:
            out[offset + 4:offset + length] = bytes(length - 4)
        offset += length
    if offset != len(out) and any(out[offset:]):
        raise ValueError("stream ends inside a record")
    return bytes(out)


def digest(data):
    return hashlib.sha256(data).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, type=Path, help="report.json of the earlier run")
    parser.add_argument("--earlier", type=Path, help="the earlier run's project root, for its GDS files")
    args = parser.parse_args()

    inputs = json.loads(args.report.read_text())["inputs"]
    if not inputs:
        sys.exit(f"FAIL {args.report} lists no inputs")
    differ = 0
    for name, earlier_hash in sorted(inputs.items()):
        path = Path(name)
        if not path.is_file():
            print(f"FAIL {name}: missing here")
            differ += 1
            continue
        data = path.read_bytes()
        if digest(data) == earlier_hash:
            print(f"same {name}")
            continue
        earlier = args.earlier / name if args.earlier else None
        if path.suffix == ".gds" and earlier and earlier.is_file():
            earlier_data = earlier.read_bytes()
            if digest(earlier_data) != earlier_hash:
                print(f"FAIL {name}: the earlier file is not the one that run read")
                differ += 1
            elif gds_without_dates(data) == gds_without_dates(earlier_data):
                print(f"same {name}, apart from its dates")
            else:
                print(f"FAIL {name}: differs beyond its dates")
                differ += 1
            continue
        print(f"FAIL {name}: differs")
        differ += 1

    if differ:
        print(f"SIGN-OFF INPUTS DIFFER: {differ} of {len(inputs)}")
        sys.exit(1)
    print(f"SIGN-OFF INPUTS SAME: {len(inputs)} of {len(inputs)}")


if __name__ == "__main__":
    main()

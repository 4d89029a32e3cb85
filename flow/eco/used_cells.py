#!/usr/bin/env python3
# Cells that a metal-only patch uses or frees

import json
import sys

patch = json.load(open(sys.argv[1]))
names = list(patch["spare_gates"]) + list(patch.get("start_gates", {}))
names += [entry["renamed"] for entry in patch["spare_flops"].values()]
names += patch["freed"]
if not names:
    raise SystemExit("the patch uses and frees no cell")
for name in names:
    print(name)

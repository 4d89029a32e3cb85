#!/usr/bin/env python3
"""Before-and-after table of the ECO revision against the frozen design

Reads the four sign-off reports of one build (frozen and revision, engine
and top), the flat timing reports of both tops and both levels' routed
netlists, and writes a reStructuredText table. Every figure must be found:
a missing report, figure, rail or unparsed line stops the script.
"""
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from slvt_share import count  # noqa: E402

FLAT = re.compile(r"^(\w+)\s+(ss|ff)\s+setup WNS\s+(-?[\d.]+) ps\s+hold WNS\s+(-?[\d.]+) ps\s*$")
DROP = re.compile(r"^(-?[\d.]+) %")
ENGINE_COPIES = 8


def fail(text):
    raise SystemExit("before_after: FAIL, " + text)


def report(path):
    if not os.path.isfile(path):
        fail("%s is missing" % path)
    with open(path) as handle:
        data = json.load(handle)
    if data.get("verdict") != "PASS":
        fail("%s says %s, not PASS" % (path, data.get("verdict")))
    return data


def figure(data, name, path):
    if name not in data["figures"]:
        fail("%s has no figure %s" % (path, name))
    return float(data["figures"][name])


def drops(data, path):
    # Drop of each rail, in percent of its supply
    rails = {}
    for item in data["checks"].get("ir", {}).get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        match = DROP.match(item["text"])
        if not match:
            fail("unparsed IR item in %s: %s" % (path, item["text"]))
        rails[item["name"][5:]] = float(match.group(1))
    if not rails:
        fail("%s has no IR drop items" % path)
    return rails


def flat(folder):
    # Worst setup over the modes at SS and worst hold over the modes at FF, in ps
    worst = {}
    for corner, kind in (("ss", "setup"), ("ff", "hold")):
        path = os.path.join(folder, "flat_timing.%s.rpt" % corner)
        if not os.path.isfile(path):
            fail("%s is missing" % path)
        values = []
        with open(path) as handle:
            for line in handle:
                if not line.strip():
                    continue
                match = FLAT.match(line)
                if not match or match.group(2) != corner:
                    fail("unparsed line in %s: %s" % (path, line.rstrip()))
                values.append(float(match.group(3) if kind == "setup" else match.group(4)))
        if len(values) != 3:
            fail("%s holds %d modes, not 3" % (path, len(values)))
        worst[kind] = min(values)
    return worst


def slvt(engine_netlist, top_netlist):
    shares = {}
    design = {"R": 0, "L": 0, "SL": 0}
    for name, path, copies in (("engine", engine_netlist, ENGINE_COPIES), ("top", top_netlist, 1)):
        if not os.path.isfile(path):
            fail("%s is missing" % path)
        flavours = count(path)
        total = sum(flavours.values())
        if not total:
            fail("no standard cells in %s" % path)
        shares[name] = 100.0 * flavours["SL"] / total
        for flavour in design:
            design[flavour] += flavours[flavour] * copies
    shares["whole"] = 100.0 * design["SL"] / sum(design.values())
    return shares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="the build folder of the run")
    parser.add_argument("--run", required=True, help="the run's number, for the table's title")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    build = args.build

    paths = {
        ("engine", "frozen"): os.path.join(build, "signoff/doa_engine/report.json"),
        ("engine", "eco"): os.path.join(build, "signoff/doa_engine-eco1/report.json"),
        ("top", "frozen"): os.path.join(build, "signoff/doa_top/report.json"),
        ("top", "eco"): os.path.join(build, "signoff/doa_top-eco1/report.json"),
    }
    data = {key: report(path) for key, path in paths.items()}
    flats = {"frozen": flat(os.path.join(build, "top")), "eco": flat(os.path.join(build, "eco1/top"))}
    shares = {"frozen": slvt(os.path.join(build, "engine_be/final.v"), os.path.join(build, "top/final.v")),
              "eco": slvt(os.path.join(build, "eco1/engine_be/final.v"), os.path.join(build, "eco1/top/final.v"))}

    rows = []

    def level_row(label, level, name, scale, form):
        values = [figure(data[(level, side)], name, paths[(level, side)]) * scale for side in ("frozen", "eco")]
        change = form if "+" in form else form.replace("%", "%+", 1)
        rows.append((label, form % values[0], form % values[1], change % (values[1] - values[0])))

    for level in ("engine", "top"):
        level_row("%s setup slack, sign-off (ps)" % level, level, "setup_slack_ns", 1000.0, "%+.1f")
        level_row("%s hold slack, sign-off (ps)" % level, level, "hold_slack_ns", 1000.0, "%+.1f")
    for kind, corner in (("setup", "SS"), ("hold", "FF")):
        values = [flats[side][kind] for side in ("frozen", "eco")]
        rows.append(("flat %s slack, worst mode at %s (ps)" % (kind, corner),
                     "%+.1f" % values[0], "%+.1f" % values[1], "%+.1f" % (values[1] - values[0])))
    for level in ("engine", "top"):
        frozen = drops(data[(level, "frozen")], paths[(level, "frozen")])
        eco = drops(data[(level, "eco")], paths[(level, "eco")])
        if sorted(frozen) != sorted(eco):
            fail("the %s's rails differ: %s against %s" % (level, sorted(frozen), sorted(eco)))
        for rail in sorted(frozen):
            rows.append(("%s IR drop, %s (%% of supply)" % (level, rail), "%.3f" % frozen[rail], "%.3f" % eco[rail],
                         "%+.3f" % (eco[rail] - frozen[rail])))
    for level in ("engine", "top"):
        level_row("%s power (mW)" % level, level, "power_mw", 1.0, "%.2f")
    for name in ("engine", "top", "whole"):
        values = [shares[side][name] for side in ("frozen", "eco")]
        rows.append(("SLVT share, %s (%%)" % ("whole design" if name == "whole" else name),
                     "%.2f" % values[0], "%.2f" % values[1], "%+.2f" % (values[1] - values[0])))
    for level in ("engine", "top"):
        level_row("%s placed cells" % level, level, "placed_cells", 1.0, "%.0f")
        level_row("%s registers (synthesis)" % level, level, "registers", 1.0, "%.0f")
        level_row("%s cell area (um2)" % level, level, "cell_area_um2", 1.0, "%.1f")
        level_row("%s wire length (um)" % level, level, "wire_length_um", 1.0, "%.0f")
    for level in ("engine", "top"):
        for name in ("cells_added", "cells_removed", "cells_moved", "cells_resized", "nets_rerouted"):
            value = figure(data[(level, "eco")], name, paths[(level, "eco")])
            rows.append(("%s %s" % (level, name.replace("_", " ")), "", "%.0f" % value, ""))

    lines = [
        ".. Generated by flow/eco/before_after.py from run %s's build (make eco-before-after); do not edit." % args.run,
        "",
        ".. list-table:: Run %s: the ECO revision against the frozen design of the same build" % args.run,
        "   :header-rows: 1",
        "",
        "   * - figure",
        "     - frozen",
        "     - revision eco1",
        "     - change",
    ]
    for row in rows:
        lines.append("   * - " + row[0])
        for cell in row[1:]:
            lines.append("     - " + cell if cell else "     -")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("before_after: %d rows written to %s" % (len(rows), args.out))


if __name__ == "__main__":
    main()

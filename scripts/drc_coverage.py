#!/usr/bin/env python3
"""Share of a die's DRC windows that one or more sign-off runs checked."""

import argparse
import glob
import json
import os
import re
import sys

import klayout.db as db

DIE_LAYER = (235, 0)


def fail(message):
    print(f"FAIL drc coverage: {message}")
    sys.exit(1)


def layout_hashes(report):
    return {path: digest for path, digest in report.get("inputs", {}).items() if path.endswith(".gds")}


def window_total(report, run):
    notes = report["checks"]["drc"].get("notes", [])
    for note in notes:
        found = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if found:
            return int(found.group(1)), int(found.group(2))
    fail(f"{run}/report.json has no note on the windows that the deck ran on")


def fingerprint(path):
    # Cells and wires that touch a window come whole, so a window's layout is known by the
    # box and shape count of each layer. The same window drawn by two runs gives the same
    # print, and two windows that no layer tells apart count once.
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    prints = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty() or (info.layer, info.datatype) == DIE_LAYER:
            continue
        box = region.bbox()
        prints.append((info.layer, info.datatype, region.count(), box.left, box.bottom, box.right, box.top))
    return tuple(sorted(prints))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, help="a sign-off output folder with drc/")
    parser.add_argument("--label", required=True)
    parser.add_argument("--min-pct", type=float, default=50.0)
    arguments = parser.parse_args()

    covered = set()
    empty = 0
    total = None
    layouts = None
    for run in arguments.run:
        with open(os.path.join(run, "report.json")) as stream:
            report = json.load(stream)
        hashes = layout_hashes(report)
        if not hashes:
            fail(f"{run}/report.json names no GDS among its inputs")
        if layouts is not None and hashes != layouts:
            fail(f"{run} checked other layouts than the runs before it")
        layouts = hashes
        if report["checks"].get("drc", {}).get("status") != "pass":
            fail(f"{run} did not pass its DRC check")
        drawn, windows = window_total(report, run)
        if total is not None and windows != total:
            fail(f"{run} counts {windows} windows on the die, another run {total}")
        total = windows
        paths = glob.glob(os.path.join(run, "drc", "window*.gds"))
        if len(paths) != drawn:
            fail(f"{run}/drc holds {len(paths)} window layouts, its report says {drawn}")
        for path in paths:
            found = fingerprint(path)
            if found:
                covered.add(found)
            else:
                empty += 1
        print(f"  {run}: {drawn} windows drawn, {len(covered)} distinct so far")

    share = 100.0 * len(covered) / total
    verdict = "PASS" if share >= arguments.min_pct else "FAIL"
    print(f"{verdict} drc coverage {arguments.label}: {len(covered)} of {total} windows ({share:.1f}%, "
          f"at least {arguments.min_pct:.0f}%) over {len(arguments.run)} runs, {empty} empty windows not counted")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()

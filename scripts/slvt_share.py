#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import netlist

MOST_PCT = 28.0
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells, per level and in total")
    parser.add_argument("--netlist", action="append", required=True, help="one netlist a level, blocks first")
    parser.add_argument("--most", type=float, default=MOST_PCT, help="largest share in percent")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    try:
        modules = netlist.read(args.netlist)
    except netlist.NetlistError as error:
        sys.exit(f"FAIL SLVT share ({args.label}): {error}")

    # Standard cells by flavour; taps, fill and decap cells have no logic and are left out
    levels = {}
    faults = []
    for name, module in modules.items():
        own = collections.Counter()
        whole = collections.Counter()
        spares = 0
        for instance, (cell, pins) in module.instances.items():
            if cell in levels:
                whole.update(levels[cell]["all"])
                continue
            kind = netlist.kind_of(cell)
            if kind in ("macro", "physical"):
                continue
            if netlist.is_spare(instance):
                spares += 1
                continue
            match = FLAVOUR.search(cell)
            if not match:
                faults.append(f"{name}: cell {cell} of no known flavour")
                continue
            own[match.group(1)] += 1
        whole.update(own)
        levels[name] = {"own": own, "all": whole, "spares": spares}

    figures = []
    rows = [(name, level["own"], level["spares"]) for name, level in levels.items()]
    rows.append(("total", levels[list(levels)[-1]]["all"], 0))
    for name, counts, spares in rows:
        cells = sum(counts.values())
        if cells == 0:
            faults.append(f"{name} has no standard cells")
            continue
        share = 100.0 * counts["SL"] / cells
        left_out = f", {spares} spare cells left out" if spares else ""
        figures.append(f"{name} {share:.1f}% ({counts['SL']} of {cells}{left_out})")
        if share > args.most:
            faults.append(f"{name} {share:.1f}%")
    for fault in sorted(set(faults))[:20]:
        print(f"  {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict} SLVT share ({args.label}, at most {args.most:.0f}% of the function's cells; spare "
          f"cells are left out by name): {', '.join(figures)}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import sys

import netlist

LEAST_PCT = 92.0


def gated_flops(design):
    """Flops and blocks whose clock pin a clock gate's GCLK reaches through buffers, inverters and gates."""
    instances = design.module.instances
    frontier = [design.pin_net(name, "GCLK") for name, (cell, pins) in instances.items()
                if netlist.kind_of(cell) == "clock gate"]
    visited = set()
    flops = set()
    blocks = set()
    while frontier:
        net = frontier.pop()
        if net is None or net in visited:
            continue
        visited.add(net)
        for name, pin in design.loads.get(net, []):
            cell = instances[name][0]
            kind = netlist.kind_of(cell)
            if kind in ("buffer", "inverter") and pin == "A":
                frontier.append(design.pin_net(name, "Y"))
            elif kind == "clock gate" and pin == "CLK":
                frontier.append(design.pin_net(name, "GCLK"))
            elif kind in ("flop", "scan flop") and pin == "CLK":
                flops.add(name)
            elif cell in design.library and pin == "clk":
                blocks.add(name)
    return flops, blocks


def spare_flops(design):
    return sum(1 for name, (cell, pins) in design.module.instances.items()
               if netlist.kind_of(cell) in ("flop", "scan flop") and netlist.is_spare(name))


def level_counts(design, levels):
    """Returns (flops, gated) of a level with its blocks, each block counted once an instance."""
    instances = design.module.instances
    flops, blocks = gated_flops(design)
    total = sum(1 for name, (cell, pins) in instances.items()
                if netlist.kind_of(cell) in ("flop", "scan flop") and not netlist.is_spare(name))
    own = (total, len(flops - {name for name in flops if netlist.is_spare(name)}))
    gated = len(flops)
    for name, (cell, pins) in instances.items():
        if cell in levels:
            block_total, block_gated = levels[cell]["all"]
            total += block_total
            gated += block_total if name in blocks else block_gated
    return own, (total, gated)


def main():
    parser = argparse.ArgumentParser(description="Share of flops behind clock gates, per level and in total")
    parser.add_argument("--netlist", action="append", required=True, help="one netlist a level, blocks first")
    parser.add_argument("--least", type=float, default=LEAST_PCT, help="smallest share in percent")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    levels = {}
    try:
        modules = netlist.read(args.netlist)
        for name, module in modules.items():
            design = netlist.Design(module, modules)
            own, whole = level_counts(design, levels)
            levels[name] = {"own": own, "all": whole, "spares": spare_flops(design)}
    except netlist.NetlistError as error:
        sys.exit(f"FAIL clock gating ({args.label}): {error}")

    faults = []
    figures = []
    top = list(levels)[-1]
    for name, counts in levels.items():
        total, gated = counts["own"]
        if total == 0:
            faults.append(f"{name} has no flops")
            continue
        share = 100.0 * gated / total
        spares = f", {counts['spares']} spare flops left out" if counts["spares"] else ""
        figures.append(f"{name} {share:.1f}% ({gated} of {total}{spares})")
        if share < args.least:
            faults.append(f"{name} {share:.1f}%")
    total, gated = levels[top]["all"]
    if total:
        share = 100.0 * gated / total
        figures.append(f"total {share:.1f}% ({gated} of {total})")
        if share < args.least:
            faults.append(f"total {share:.1f}%")
    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict} clock gating ({args.label}, at least {args.least:.0f}% of the function's flops; spare "
          f"flops, clocks tied off, are left out by name): {', '.join(figures)}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()

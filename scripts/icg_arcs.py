#!/usr/bin/env python3
"""Write a copy of a Liberty library whose clock gates time their clock arc unconditionally.

The kit's integrated clock gates give the arc from CLK to GCLK a 'when' condition on ENA and
SE. With SE held at 1 by case analysis (shift mode), the timer passes no clock edge through
such an arc, and every register behind the gate goes untimed. This copy drops the condition
from the timing arcs of cells that declare clock_gating_integrated_cell and changes nothing
else (power arcs keep theirs). It fails if the library holds clock gates but no arc was
changed, or if an arc keeps a condition.

    icg_arcs.py IN.lib OUT.lib
"""
import re
import sys


def opens(condition):
    """True if the condition holds whenever the gate is open, by ENA or by SE alone."""
    expression = condition.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    for ena, se in ((True, False), (False, True), (True, True)):
        if not eval(expression, {}, {"ENA": ena, "SE": se}):
            return False
    return True


def strip(lines):
    """Return the lines without the when conditions of clock-gate timing arcs, and the count."""
    out = []
    depth = 0
    cell_depth = None       # depth inside the current cell group
    gate = False            # the current cell is an integrated clock gate
    timing_depth = None     # depth of the current timing group
    pin_depth = None        # depth of the current pin group
    gate_out = False        # the current pin is the gate's clock output
    cell_lines = []
    removed = 0
    gates = 0

    def flush():
        nonlocal removed, gates
        if gate:
            gates += 1
        out.extend(cell_lines)

    for line in lines:
        text = line.split("/*")[0]
        opened = text.count("{")
        closed = text.count("}")
        if cell_depth is None and re.match(r"\s*cell\s*\(", text):
            cell_depth = depth
            gate = False
            cell_lines = []
        if cell_depth is not None:
            if re.match(r"\s*clock_gating_integrated_cell\s*:", text):
                gate = True
            if re.match(r"\s*pin\s*\(", text):
                pin_depth = depth
                gate_out = False
            if pin_depth is not None and re.match(r"\s*clock_gate_out_pin\s*:\s*true", text):
                gate_out = True
            if re.match(r"\s*timing\s*\(\s*\)", text):
                timing_depth = depth
            when = re.match(r'\s*when\s*:\s*"([^"]*)"', text)
            drop = gate_out and timing_depth is not None and when and opens(when.group(1))
            if drop:
                cell_lines.append(("when", line))
            else:
                cell_lines.append(("line", line))
        else:
            out.append(line)
        depth += opened - closed
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = None
        if pin_depth is not None and depth <= pin_depth:
            pin_depth = None
            gate_out = False
        if cell_depth is not None and depth <= cell_depth:
            # End of the cell: drop the conditions only if it is a clock gate.
            kept = []
            for kind, text_line in cell_lines:
                if kind == "when" and gate:
                    removed += 1
                    continue
                kept.append(text_line)
            cell_lines = kept
            flush()
            cell_depth = None
            gate = False
    if cell_depth is not None:
        raise SystemExit("FAIL icg_arcs: library ends inside a cell")
    return out, removed, gates


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    with open(sys.argv[1]) as stream:
        lines = stream.readlines()
    out, removed, gates = strip(lines)
    if gates and removed == 0:
        raise SystemExit(f"FAIL icg_arcs: {sys.argv[1]} has {gates} clock gates and no conditional arc")
    # Check: no timing arc of a clock gate keeps a condition.
    _, left, _ = strip(out)
    if left:
        raise SystemExit(f"FAIL icg_arcs: {left} conditions left in {sys.argv[2]}")
    with open(sys.argv[2], "w") as stream:
        stream.writelines(out)
    print(f"icg_arcs: {sys.argv[2]}: {gates} clock gates, {removed} arc conditions dropped")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

import netlist

LONGEST = 300            # a chain holds fewer flops than this
SPREAD = 1.10            # longest over shortest
EXTRA_CYCLES = 64        # compared cycles beyond the longest chain
PERIOD_NS = 10.0         # shift clock, 100 MHz


class ChainError(Exception):
    pass


# CHAIN TRACE
# From a net, through buffers and inverters, to the scan inputs and ports that it reaches.
def reach(design, net, outputs):
    frontier = [(net, 0)]
    ends = []
    while frontier:
        net, inversions = frontier.pop()
        if outputs.get(net, "").startswith("scan_out["):
            ends.append(("port", outputs[net], None, inversions))
        for instance, pin in design.loads.get(net, []):
            cell = design.module.instances[instance][0]
            kind = netlist.kind_of(cell)
            if kind in ("buffer", "inverter") and pin == "A":
                frontier.append((design.pin_net(instance, "Y"), inversions + (kind == "inverter")))
            elif kind == "scan flop" and pin == "SI":
                ends.append(("flop", instance, None, inversions))
            elif cell in design.library and re.fullmatch(r"scan_in\[\d+\]", pin):
                ends.append(("block", instance, pin, inversions))
    return ends


def trace(design, blocks, black_boxes):
    """Returns {scan_in bit: chain} with length, inversion parity, output and the blocks entered."""
    outputs = {design.net(bit): bit for bit in design.port_bits("output")}
    chains = {}
    seen = set()
    for start in design.port_bits("input"):
        if not start.startswith("scan_in["):
            continue
        net = design.net(start)
        chain = {"length": 0, "inversions": 0, "blocks": [], "out": None}
        while chain["out"] is None:
            ends = reach(design, net, outputs)
            if len(ends) != 1:
                where = ", ".join(f"{end[1]}{'/' + end[2] if end[2] else ''}" for end in ends) or "nothing"
                raise ChainError(f"chain from {start} reaches {where} after {chain['length']} flops")
            kind, name, pin, inversions = ends[0]
            chain["inversions"] += inversions
            if kind == "port":
                chain["out"] = name
            elif kind == "flop":
                if name in seen:
                    raise ChainError(f"chain from {start} meets {name} a second time")
                seen.add(name)
                chain["length"] += 1
                chain["inversions"] += 1
                net = design.pin_net(name, "QN")
            else:
                cell = design.module.instances[name][0]
                out_pin = pin.replace("scan_in", "scan_out")
                chain["blocks"].append(f"{name}/{pin}")
                if cell in black_boxes:
                    chain["black_box"] = True
                else:
                    inner = blocks[cell][pin]
                    chain["length"] += inner["length"]
                    chain["inversions"] += inner["inversions"]
                    out_pin = inner["out"]
                net = design.pin_net(name, out_pin)
        chains[start] = chain
    flops = [name for name, (cell, pins) in design.module.instances.items()
             if netlist.kind_of(cell) == "scan flop"]
    return chains, len(flops), len(seen)


def plain_flops(design):
    """Returns (spare flops, other flops without scan) of a module. Spare flops are in no
    chain by design; any other flop without scan is a fault."""
    spares = []
    others = []
    for name, (cell, pins) in design.module.instances.items():
        if netlist.kind_of(cell) == "flop":
            (spares if netlist.is_spare(name) else others).append(name)
    return spares, others


def trace_all(paths, top, black_boxes):
    modules = netlist.read(paths)
    if top not in modules:
        raise ChainError(f"no module {top} in the netlists")
    blocks = {}
    for name, module in modules.items():
        if name != top and name not in black_boxes:
            inner, _, _ = trace(netlist.Design(module, modules), {}, ())
            blocks[name] = inner
    design = netlist.Design(modules[top], modules)
    chains, flops, stitched = trace(design, blocks, black_boxes)
    return design, modules, chains, flops, stitched


# BENCH
def bit_index(bit):
    return int(re.search(r"\[(\d+)\]$", bit).group(1))


def write_bench(design, chains, holds, clock, path):
    simulated = [start for start, chain in chains.items() if not chain.get("black_box")]
    cycles = max([chains[start]["length"] for start in simulated] + [0]) + EXTRA_CYCLES
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    connections = []
    for name in design.module.port_order:
        direction, bits = design.module.ports[name]
        width = f"[{bit_index(bits[0])}:{bit_index(bits[-1])}] " if name in design.module.vectors else ""
        lines.append(f"  logic {width}{name};")
        connections.append(f"    .{name}({name})")
    lines += ["", f"  {design.module.name} dut (", ",\n".join(connections), "  );", ""]
    lines += [f"  localparam int CHAINS = {len(simulated)};",
              f"  localparam int CYCLES = {cycles};",
              "  localparam int SCAN_IN [CHAINS] = '{" + ", ".join(str(bit_index(s)) for s in simulated) + "};",
              "  localparam int SCAN_OUT [CHAINS] = '{"
              + ", ".join(str(bit_index(chains[s]["out"])) for s in simulated) + "};", ""]
    lines += ["  bit   sent [CHAINS][CYCLES];", "  logic seen [CHAINS][CYCLES];",
              "  bit [31:0] state [CHAINS];", ""]
    lines.append("  initial begin")
    for name in design.module.port_order:
        direction = design.module.ports[name][0]
        if direction == "input" and name != clock:
            lines.append(f"    {name} = '{holds.get(name, '0')};")
    lines += [f"    {clock} = 1'b0;",
              "    for (int c = 0; c < CHAINS; c++)",
              "      state[c] = 32'h9E3779B9 ^ (32'(c + 1) * 32'h85EBCA6B);",
              "    for (int t = 0; t < CYCLES; t++) begin",
              "      for (int c = 0; c < CHAINS; c++) begin",
              "        seen[c][t] = scan_out[SCAN_OUT[c]];",
              "        state[c] ^= state[c] << 13;",
              "        state[c] ^= state[c] >> 17;",
              "        state[c] ^= state[c] << 5;",
              "        sent[c][t] = state[c][0];",
              "        scan_in[SCAN_IN[c]] = sent[c][t];",
              "      end",
              f"      #{PERIOD_NS / 2} {clock} = 1'b1;",
              f"      #{PERIOD_NS / 2} {clock} = 1'b0;",
              "    end", "",
              "    // The delay at which each output repeats its input, upright or inverted",
              "    for (int c = 0; c < CHAINS; c++) begin",
              "      int found;",
              "      bit inverted;",
              "      found = -1;",
              "      for (int d = 1; d <= CYCLES - 32 && found < 0; d++) begin",
              "        bit match;",
              "        match = 1'b1;",
              "        inverted = seen[c][d] ^ sent[c][0];",
              "        for (int t = d; t < CYCLES && match; t++)",
              "          if (seen[c][t] !== (sent[c][t - d] ^ inverted))",
              "            match = 1'b0;",
              "        if (match)",
              "          found = d;",
              "      end",
              "      if (found < 0)",
              "        $display(\"CHAIN scan_in[%0d] scan_out[%0d] length none\", SCAN_IN[c], SCAN_OUT[c]);",
              "      else",
              "        $display(\"CHAIN scan_in[%0d] scan_out[%0d] length %0d inverted %0d\", SCAN_IN[c], SCAN_OUT[c],"
              " found, inverted);",
              "    end",
              "    $display(\"SHIFT DONE %0d chains %0d cycles\", CHAINS, CYCLES);",
              "    $finish;",
              "  end", "", "endmodule", ""]
    pathlib.Path(path).write_text("\n".join(lines))
    return simulated, cycles


def write_black_box(module, path):
    ports = []
    for name in module.port_order:
        direction, bits = module.ports[name]
        width = f"[{bit_index(bits[0])}:{bit_index(bits[-1])}] " if name in module.vectors else ""
        ports.append(f"  {direction} {width}{name}")
    pathlib.Path(path).write_text(f"module {module.name} (\n" + ",\n".join(ports) + "\n);\nendmodule\n")


def prepare(args):
    holds = dict(hold.split("=") for hold in args.hold)
    black_boxes = set(args.black_box)
    try:
        design, modules, chains, flops, stitched = trace_all(args.netlist, args.top, black_boxes)
    except (netlist.NetlistError, ChainError) as error:
        sys.exit(f"FAIL scan shift {args.top}: {error}")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in black_boxes:
        if name not in modules:
            sys.exit(f"FAIL scan shift {args.top}: no module {name} to make a black box of")
        write_black_box(modules[name], out / f"{name}_black_box.v")
    simulated, cycles = write_bench(design, chains, holds, args.clock, out / "scan_shift_tb.sv")
    spares, others = plain_flops(design)
    expected = {"top": args.top, "flops": flops, "stitched": stitched, "cycles": cycles, "chains": chains,
                "black_boxes": sorted(black_boxes), "spare_flops": len(spares), "plain_flops": sorted(others)}
    (out / "chains.json").write_text(json.dumps(expected, indent=1))
    print(f"scan shift {args.top}: {len(chains)} chains traced, {len(simulated)} to simulate for {cycles} cycles")


# JUDGE
def judge(args):
    name = f"scan shift {args.label}"
    try:
        expected = json.loads(pathlib.Path(args.chains).read_text())
        log = pathlib.Path(args.log).read_text()
    except OSError as error:
        sys.exit(f"FAIL {name}: cannot read {error.filename}")
    faults = []
    if args.status != 0:
        faults.append(f"the simulator exited with {args.status}")
    if not re.search(r"^SHIFT DONE", log, re.M):
        faults.append("the simulation did not finish its shift")
    measured = {}
    for match in re.finditer(r"^CHAIN (scan_in\[\d+\]) (scan_out\[\d+\]) length (\S+)(?: inverted (\d))?", log, re.M):
        measured[match.group(1)] = (match.group(2), match.group(3), match.group(4))
    lengths = []
    through_boxes = 0
    for start, chain in sorted(expected["chains"].items(), key=lambda item: bit_index(item[0])):
        if chain.get("black_box"):
            through_boxes += 1
            continue
        if start not in measured:
            faults.append(f"{start}: no result from the simulation")
            continue
        out, length, inverted = measured[start]
        if length == "none":
            faults.append(f"{start}: the pattern never came out of {out}")
            continue
        lengths.append(int(length))
        if out != chain["out"]:
            faults.append(f"{start}: simulated at {out}, traced to {chain['out']}")
        if int(length) != chain["length"]:
            faults.append(f"{start}: pattern out after {length} cycles, the chain holds {chain['length']} flops")
        if int(inverted) != chain["inversions"] % 2:
            faults.append(f"{start}: output {'inverted' if int(inverted) else 'upright'}, the netlist gives "
                          f"{chain['inversions']} inversions")
    if expected["stitched"] != expected["flops"]:
        faults.append(f"{expected['flops'] - expected['stitched']} of {expected['flops']} scan flops are on no chain")
    for flop in expected["plain_flops"][:10]:
        faults.append(f"{flop} is a flop without scan and not a spare")
    if not lengths:
        faults.append("no chain was simulated")
    else:
        if max(lengths) >= LONGEST:
            faults.append(f"longest chain {max(lengths)} flops, limit under {LONGEST}")
        if max(lengths) > SPREAD * min(lengths):
            faults.append(f"chains from {min(lengths)} to {max(lengths)} flops, more than {SPREAD - 1:.0%} apart")
    for fault in faults[:30]:
        print(f"  {fault}")
    if lengths:
        figure = (f"{len(lengths)} chains simulated, {min(lengths)} to {max(lengths)} flops "
                  f"(spread {100.0 * (max(lengths) / min(lengths) - 1):.1f}%)")
    else:
        figure = "no chain simulated"
    if through_boxes:
        figure += f", {through_boxes} chains through black boxes not simulated"
    if expected["spare_flops"]:
        figure += (f", {expected['spare_flops']} spare flops of {expected['top']} left out (clock tied off, "
                   f"in no chain by design)")
    if args.lengths and lengths:
        print(f"  lengths: {' '.join(str(length) for length in lengths)}")
    print(f"{'FAIL' if faults else 'PASS'} {name}: {figure}")
    sys.exit(1 if faults else 0)


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stitched netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench", help="trace the chains and write the shift testbench")
    bench.add_argument("--netlist", action="append", required=True)
    bench.add_argument("--top", required=True)
    bench.add_argument("--black-box", action="append", default=[], help="module left empty in the simulation")
    bench.add_argument("--clock", default="clk")
    bench.add_argument("--hold", action="append", default=["scan_en=1", "test_mode=1"],
                       help="input held at a value, PORT=VALUE; other inputs are held at 0")
    bench.add_argument("--out", required=True)
    check = commands.add_parser("judge", help="compare the simulation with the traced chains")
    check.add_argument("--chains", required=True)
    check.add_argument("--log", required=True)
    check.add_argument("--label", required=True)
    check.add_argument("--lengths", action="store_true", help="print every chain length")
    check.add_argument("--status", type=int, default=0, help="the simulator's exit code")
    args = parser.parse_args()
    prepare(args) if args.command == "bench" else judge(args)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import math
import sys


def read_figures(path):
    """Worst slacks and the slack of every endpoint, as written by model_timing.tcl."""
    figures = {}
    endpoints = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if len(words) == 4 and words[0] == "endpoint":
                endpoints[words[1]] = tuple(math.inf if word == "INF" else float(word) for word in words[2:4])
            elif len(words) == 2 and words[0] != "endpoint":
                figures[words[0]] = words[1]
            else:
                raise ValueError(f"line {number} not understood: {line.strip()[:80]!r}")
    return figures, endpoints


def worst_common(model, flat, kind):
    """The worst slack of each side over the endpoints that both time."""
    column = 0 if kind == "setup" else 1
    slacks = [(model[name][column], flat[name][column]) for name in model.keys() & flat.keys()]
    slacks = [pair for pair in slacks if not any(math.isinf(slack) for slack in pair)]
    if not slacks:
        return None
    return min(pair[0] for pair in slacks), min(pair[1] for pair in slacks)


def worst_difference(model, flat, kind):
    """The largest difference, model less flat, over the endpoints that both time, with its endpoint."""
    column = 0 if kind == "setup" else 1
    worst = (0.0, None)
    count = 0
    for name in model.keys() & flat.keys():
        model_slack, flat_slack = model[name][column], flat[name][column]
        if math.isinf(model_slack) or math.isinf(flat_slack):
            continue
        count += 1
        difference = model_slack - flat_slack
        if abs(difference) > abs(worst[0]):
            worst = (difference, name)
    return worst, count


def main():
    parser = argparse.ArgumentParser(description="Timing on a block's timing model against flat timing")
    parser.add_argument("--label", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference allowed, in ps")
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("MODEL", "FLAT", "WRITTEN"),
                        help="the figures of one mode and corner: on the model, flat, and those of the session "
                             "that wrote the constraints")
    args = parser.parse_args()
    name = f"model against flat timing ({args.label})"

    faults = []
    rows = []
    for model_path, flat_path, written_path in args.pair:
        try:
            model_figures, model_endpoints = read_figures(model_path)
            flat_figures, flat_endpoints = read_figures(flat_path)
            written_figures, _ = read_figures(written_path)
            corner, mode = model_figures["corner"], model_figures["mode"]
            if (flat_figures["corner"], flat_figures["mode"]) != (corner, mode):
                raise ValueError(f"{flat_path} is not {mode} at {corner}")
            if written_figures["mode"] != mode:
                raise ValueError(f"{written_path} is not {mode}")
            if not model_endpoints or not flat_endpoints:
                raise ValueError("no endpoints")
        except (OSError, ValueError, KeyError, IndexError) as error:
            faults.append(f"{model_path}: no figures ({error})")
            continue

        # The written constraints, read on the model, must give the slack of the session that
        # wrote them from the level's own files. Its figures are rounded to 0.1 ps.
        for kind in ("setup", "hold"):
            written = float(written_figures[f"{kind}_worst_ps"])
            read = float(model_figures[f"constraints_{kind}_worst_ps"])
            if abs(read - written) > 0.051:
                faults.append(f"{kind} worst slack in {mode} at {corner}: {read:.2f} ps on the written constraints, "
                              f"{written:.1f} ps where they were written")

        # Endpoints that some check times, on each side
        timed = [sum(1 for slacks in endpoints.values() if not all(math.isinf(slack) for slack in slacks))
                 for endpoints in (model_endpoints, flat_endpoints)]
        row = [mode, corner, f"{timed[0]}/{timed[1]}"]
        counts = []
        for kind in ("setup", "hold"):
            # Flat timing also times the unit's own registers, which the model hides and the
            # unit's own sign-off judges, so the worst slacks are compared on common endpoints.
            flat_worst = float(flat_figures[f"{kind}_worst_ps"])
            (endpoint_difference, endpoint), count = worst_difference(model_endpoints, flat_endpoints, kind)
            counts.append(count)
            common = worst_common(model_endpoints, flat_endpoints, kind)
            if common is None:
                row += ["-", f"{flat_worst:.1f}", "-", "-", "-"]
            else:
                difference = common[0] - common[1]
                row += [f"{common[0]:.1f}", f"{common[1]:.1f}", f"{flat_worst:.1f}", f"{difference:+.1f}",
                        f"{endpoint_difference:+.1f}"]
                if abs(difference) > args.tolerance:
                    faults.append(f"{kind} worst slack over common endpoints in {mode} at {corner}: "
                                  f"{common[0]:.1f} ps on the model, {common[1]:.1f} ps flat")
            if count == 0:
                faults.append(f"{kind} in {mode} at {corner}: no endpoint that both sides time")
            elif abs(endpoint_difference) > args.tolerance:
                faults.append(f"{kind} slack of {endpoint} in {mode} at {corner}: {endpoint_difference:+.1f} ps "
                              f"on the model against flat ({count} common endpoints)")
        row.append(f"{counts[0]}/{counts[1]}")
        rows.append(row)

    # TABLE
    header = ["mode", "corner", "timed model/flat", "setup model", "setup flat", "flat all", "difference",
              "worst endpoint", "hold model", "hold flat", "flat all", "difference", "worst endpoint",
              "common setup/hold"]
    widths = [max(len(header[column]), *(len(row[column]) for row in rows)) for column in range(len(header))] \
        if rows else [len(title) for title in header]
    print("  " + "  ".join(title.rjust(width) for title, width in zip(header, widths)))
    for row in rows:
        print("  " + "  ".join(value.rjust(width) for value, width in zip(row, widths)))
    for fault in faults[:20]:
        print(f"  {fault}")
    if len(faults) > 20:
        print(f"  and {len(faults) - 20} more")
    print(f"{'FAIL' if faults else 'PASS'} {name}: {len(rows)} modes and corners, slack in ps, "
          f"model less flat within {args.tolerance:.1f} ps")
    sys.exit(1 if faults or not rows else 0)


if __name__ == "__main__":
    main()

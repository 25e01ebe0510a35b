#!/usr/bin/env python3
import argparse
import pathlib
import sys

# Setup is closed at the slow corner, hold at both
JUDGED = {"ss": ("setup", "hold"), "ff": ("hold",)}


def main():
    parser = argparse.ArgumentParser(description="Flat timing of every corner and mode against zero slack")
    parser.add_argument("--label", required=True)
    parser.add_argument("figures", nargs="+", help="one figures file for each corner and mode")
    args = parser.parse_args()
    name = f"flat timing ({args.label})"

    faults = []
    rows = []
    timed = {}
    for path in args.figures:
        try:
            figures = dict(line.split(None, 1) for line in pathlib.Path(path).read_text().splitlines())
            corner = figures["corner"]
            checks = {kind: float(figures[f"{kind}_worst_ps"]) for kind in JUDGED[corner]}
        except (OSError, ValueError, KeyError) as error:
            faults.append(f"{path}: no figures ({error})")
            continue
        try:
            timed[(corner, figures["mode"])] = int(figures["timed_endpoints"])
        except (KeyError, ValueError) as error:
            faults.append(f"{path}: no count of timed endpoints ({error})")
        for kind, slack in checks.items():
            rows.append(f"{kind} {corner} {figures['mode']} {slack:+.1f}")
            if slack < 0.0:
                failing = figures[f"{kind}_failing_endpoints"]
                faults.append(f"{kind} at {corner} in {figures['mode']}: worst {slack:.1f} ps, "
                              f"TNS {float(figures[f'{kind}_tns_ps']):.1f} ps, {failing} endpoints")
    # A mode that times far fewer endpoints than func at its corner has lost clocks.
    for (corner, mode), count in sorted(timed.items()):
        reference = timed.get((corner, "func"))
        if reference is None:
            faults.append(f"{mode} at {corner}: no func run to compare its {count} timed endpoints with")
        elif count < 0.9 * reference:
            faults.append(f"{mode} at {corner}: {count} endpoints timed, against {reference} in func")
    counts = ", ".join(f"{corner} {mode} {count}" for (corner, mode), count in sorted(timed.items()))
    for fault in faults:
        print(f"  {fault}")
    print(f"  timed endpoints: {counts}")
    print(f"{'FAIL' if faults else 'PASS'} {name}: worst slack in ps, {', '.join(rows)}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()

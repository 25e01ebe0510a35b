#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import pathlib
import re
import subprocess
import sys

import klayout.db as db

# WHAT EACH VIEW LEAVES OUT
# Keyed by the kind of file, then by level where the levels differ.
LEFT_OUT = {
    "gds": {
        "vector_unit": "The SRAMs (fakeram_256x64, fakeregfile_64x64) are empty cells, since the kit has no layout "
                       "for them. Pins are on datatype 251 and labels on datatype 2; no metal fill.",
        "vector_cluster": "The four vector_unit instances hold the unit's routed GDS. The kernel buffers "
                          "(fakeram7_256x256) and the units' SRAMs are empty cells, since the kit has no layout "
                          "for them. Pins are on datatype 251 and labels on datatype 2; no metal fill.",
    },
    "v": "Scan chains stitched, as routed, with the clock tree, repair and hold buffers. Taps and fillers are left "
         "out. The SRAMs, and at the cluster the units, are instances without a body in this file.",
    "spef": "Extracted from the filled layout with the kit's one set of rules, so the three corners' files hold the "
            "same values. The cluster's file stops at the units' pins and the SRAMs' pins.",
    "lef": "Every layer that the level uses is an obstruction over the whole outline, so nothing routes over it. "
           "No antenna data on the pins. SYMMETRY X Y, since the level is placed mirrored.",
    "lib func": "The flow's timing view of the level at this corner, with the mode added to its file and library "
                "names and nothing else changed. Written in func mode (scan_en and test_mode held at 0), from "
                "constraints without driving cells, one corner a session. Exceptions with -through or -to are left "
                "out of the model. The SRAM views that it rests on are typical only and carry a 10% derate, so "
                "timing through an SRAM is an estimate.",
    "lib test": "Written by the package in this mode (test_mode at 1, scan_en at 1 in shift and 0 in capture) on the "
                "routed level and this corner's parasitics, from constraints without driving cells, one corner a "
                "session. The kit's clock gates are read from copies whose clock arc has no condition on ENA and SE. "
                "Exceptions with -through or -to are left out of the model. The SRAM views that it rests on are "
                "typical only and carry a 10% derate, so timing through an SRAM is an estimate.",
    "sdc": "The level's constraints as read in that mode and corner on the routed layout with the clock tree "
           "propagated. Port delays count from the reference pin, the register nearest the mean clock arrival.",
}

STEP_OF = {"gds": "GDS stream", "v": "final", "lef": "views at ss", "spef": "views", "lib func": "views, renamed",
           "lib test": "timing model", "sdc": "constraints"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.rstrip()


def run_of(path, level, build, work):
    """The kind of file, its mode, the flow's file it copies, the log of the session that made it and the key
    of the layout stage that it comes from. A package session reads the final layout, so its key is that of
    the final stage."""
    name = path.name
    final = build / "final"
    views = build / "views"
    logs = build / "logs"
    if name == f"{level}.gds":
        return "gds", "-", final / name, logs / "gds.log", build / "final.key"
    if name == f"{level}.v":
        return "v", "-", final / name, logs / "final.log", build / "final.key"
    if name == f"{level}.lef":
        return "lef", "-", views / name, logs / "views_ss.log", build / "views.key"
    match = re.fullmatch(rf"{level}_(ss|ff|tt)\.spef", name)
    if match:
        corner = match.group(1)
        return "spef", "-", final / name, logs / f"views_{corner}.log", build / "views.key"
    match = re.fullmatch(rf"{level}_func_(ss|ff|tt)\.lib", name)
    if match:
        corner = match.group(1)
        return "lib func", "func", views / f"{level}_{corner}.lib", logs / f"views_{corner}.log", \
            build / "views.key"
    match = re.fullmatch(rf"{level}_(shift|capture)_(ss|ff|tt)\.lib", name)
    if match:
        return "lib test", match.group(1), None, work / "models" / f"{path.stem}.log", build / "final.key"
    match = re.fullmatch(rf"{level}_(func|shift|capture)_(ss|ff|tt)\.sdc", name)
    if match:
        return "sdc", match.group(1), None, work / "sdc" / f"{path.stem}.log", build / "final.key"
    return None, None, None, None, None


def session_faults(path, level, build, log):
    """Why a package session's file does not rest on the level's layout in its build folder: its log names
    another DEF, or the DEF or the corner's parasitics are newer than the session."""
    corner = path.stem.rsplit("_", 1)[1]
    inputs = [build / "final" / f"{level}.def", build / "final" / f"{level}_{corner}.spef"]
    read = re.findall(r"Reading DEF file: (\S+)", log.read_text(errors="replace"))
    if [pathlib.Path(name).resolve() for name in read] != [inputs[0].resolve()]:
        return [f"{path}: its session read the DEF {', '.join(read) or 'of no file'}, not {inputs[0]}"]
    faults = []
    for source in inputs:
        if not source.is_file():
            faults.append(f"{path}: no {source}")
        elif source.stat().st_mtime > log.stat().st_mtime:
            faults.append(f"{path}: {source} is newer than its session")
    return faults


def same_file(path, source):
    """True if the package's file is the flow's. A func model may differ in its library name alone, which
    carries the mode as its file name does."""
    if not source.is_file():
        return False
    if not path.name.endswith(".lib") or path.name == source.name:
        return sha256(source) == sha256(path)
    text = source.read_bytes()
    old = f"library ({source.stem}) {{".encode()
    new = f"library ({path.stem}) {{".encode()
    return text.count(old) == 1 and text.replace(old, new) == path.read_bytes()


def main():
    parser = argparse.ArgumentParser(description="Checksums and origin of every file in the hand-off package")
    parser.add_argument("--package", required=True, type=pathlib.Path)
    parser.add_argument("--work", required=True, type=pathlib.Path, help="folder of the package's own sessions")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--level-build", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="the build folder of a level's files")
    parser.add_argument("--origin", action="append", default=[], metavar="LEVEL=TEXT",
                        help="the release, or the ECO and its release, that a level's files are")
    parser.add_argument("--patch", action="append", default=[], metavar="LEVEL=FILE",
                        help="a patch that the level's build applies to the committed sources")
    parser.add_argument("--block", action="append", default=[], metavar="LEVEL=BLOCK=COUNT",
                        help="a hardened block that a level's GDS must place COUNT times")
    parser.add_argument("--allow-changes", action="store_true", help="build even where the sources differ from the commit")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    builds = dict(entry.split("=", 1) for entry in args.level_build)
    origins = dict(entry.split("=", 1) for entry in args.origin)
    patches = {}
    for entry in args.patch:
        level, patch = entry.split("=", 1)
        patches.setdefault(level, []).append(patch)
    for level in args.levels:
        if level not in builds or not origins.get(level):
            parser.error(f"no --level-build or --origin for {level}")

    # SOURCES
    # A patch that git does not track is a local change too, since the level's build reads it.
    commit = git("rev-parse", "HEAD")
    # The run records in runs/ are no input of any build: a release run renews
    # runs/signoff.csv (sign-off's --record) before the package is made.
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()
               if not line[3:].startswith("runs/")]
    all_patches = sorted({patch for level in patches for patch in patches[level]})
    if all_patches:
        changed += [line[3:] for line in git("status", "--porcelain", "--untracked-files=all", "--",
                                             *all_patches).splitlines() if line.startswith("??")]
    faults = [f"{level}: no patch {patch}" for level in patches for patch in patches[level]
              if not pathlib.Path(patch).is_file()]
    if changed and not args.allow_changes:
        faults.append(f"the sources differ from commit {commit[:12]} in {', '.join(changed)}")

    # FILES
    rows = []
    for level in args.levels:
        build = pathlib.Path(builds[level])
        for path in sorted((args.package / level).iterdir()):
            kind, mode, source, log, key = run_of(path, level, build, args.work)
            if kind is None:
                faults.append(f"{path} is no file of the package")
                continue
            if source is not None and not same_file(path, source):
                faults.append(f"{path} differs from {source}")
            if not log.is_file():
                faults.append(f"{path}: no log {log}")
                continue
            if source is None:
                faults += session_faults(path, level, build, log)
            made = datetime.datetime.fromtimestamp(log.stat().st_mtime, datetime.timezone.utc)
            stage_key = key.read_text().strip()[:16] if key is not None and key.is_file() else "-"
            notes = LEFT_OUT[kind]
            rows.append((path.relative_to(args.package), mode, path.stat().st_size, sha256(path),
                         STEP_OF[kind], log, made.strftime("%Y-%m-%d %H:%M:%S UTC"), stage_key,
                         notes[level] if isinstance(notes, dict) else notes))

    # HARDENED BLOCKS IN THE GDS
    placements = []
    for entry in args.block:
        level, block, count = entry.split("=")
        layout = db.Layout()
        layout.read(str(args.package / level / f"{level}.gds"))
        top = layout.cell(level)
        found = [instance.dcplx_trans.to_s() for instance in top.each_inst()
                 if layout.cell(instance.cell_index).name == block] if top is not None else []
        if len(found) != int(count) or not layout.has_cell(block) or layout.cell(block).is_empty():
            faults.append(f"{level}.gds places {block} {len(found)} times, not {count}, or the cell is empty")
        placements.append(f"{level}.gds places {block} {len(found)} times (um): {'; '.join(found)}")

    if faults:
        for fault in faults:
            print(f"  {fault}")
        args.out.unlink(missing_ok=True)
        print(f"FAIL hand-off manifest: {len(faults)} faults, no manifest written")
        sys.exit(1)

    with args.out.open("w") as stream:
        stream.write("Pipit-VCL hand-off package\n\n")
        stream.write(f"commit {commit}\n")
        stream.write(f"sources {'with local changes to ' + ', '.join(changed) if changed else 'as committed'}\n")
        stream.write(f"written {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M:%S UTC')}\n")
        for level in args.levels:
            applied = f", with {', '.join(patches[level])} applied" if level in patches else ""
            stream.write(f"{level} {origins[level]}, built in {builds[level]}{applied}\n")
        for line in placements:
            stream.write(f"{line}\n")
        stream.write("\nfile\tmode\tbytes\tsha256\tstep\tlog\tmade\tstage key\tleaves out\n")
        for row in rows:
            stream.write("\t".join(str(value) for value in row) + "\n")
    print(f"PASS hand-off manifest: {len(rows)} files, commit {commit[:12]}"
          f"{' with local changes' if changed else ''}, written to {args.out}")


if __name__ == "__main__":
    main()

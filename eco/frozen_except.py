#!/usr/bin/env python3
"""Writes the [frozen] exceptions of an ECO's sign-off configuration.

The exceptions are the cells that the ECO's edit step lists as removed, with
their causes, and the new registers that it hangs on the clock tree. The
instance lists of the start and the ECO's final database must show exactly
these differences apart from filler cells, which the frozen check does not
count: a removed cell that the edit step did not list, or a listed one that
is still there, stops the script. Instance lists are written by
eco/cell_names.tcl. Names are written as the sign-off command prints them,
without the database's escapes.
"""
import argparse
import shlex
import sys

CAUSES = {
    "cone": "the cells of the replaced cones",
    "link": "the link buffers of the chain tails that the scan step moves",
}


def read_lines(path, fields):
    rows = []
    with open(path) as listing:
        for line in listing:
            if line.startswith("#") or not line.strip():
                continue
            words = shlex.split(line.replace("{", '"').replace("}", '"'))
            if len(words) not in fields:
                sys.exit(f"{path}: cannot read line: {line.rstrip()}")
            rows.append(words)
    if not rows:
        sys.exit(f"{path}: empty list")
    return rows


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="the ECO's name, e.g. eco1")
    parser.add_argument("--edit", required=True, help="cell list of the ECO's edit step")
    parser.add_argument("--start", required=True, help="instance list of the start database")
    parser.add_argument("--final", required=True, help="instance list of the ECO's final database")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = {row[0]: row[1:] for row in read_lines(args.start, {3})}
    final = {row[0]: row[1:] for row in read_lines(args.final, {3})}
    removed = {}
    added = {}
    for row in read_lines(args.edit, {3, 4}):
        if row[0] == "removed" and len(row) == 4 and row[3] in CAUSES:
            removed[row[1]] = row[3]
        elif row[0] == "added" and len(row) == 3:
            added[row[1]] = row[2]
        else:
            sys.exit(f"{args.edit}: cannot read entry: {' '.join(row)}")

    gone = {name for name in start if name not in final and start[name][1] != "CORE_SPACER"}
    problems = [f"removed but not listed by the edit step: {name} ({start[name][0]})" for name in sorted(gone - set(removed))]
    problems += [f"listed as removed but still in the final database or not in the start: {name}"
                 for name in sorted(set(removed) - gone)]
    registers = sorted(name for name, master in added.items() if master.startswith("SDFH"))
    problems += [f"new register missing from the final database: {name}" for name in registers if name not in final]
    if problems:
        sys.exit("\n".join(problems))

    counts = {cause: sum(1 for value in removed.values() if value == cause) for cause in CAUSES}
    parts = [f"{CAUSES[cause]} ({count})" for cause, count in counts.items() if count]
    title = "ECO " + args.name.removeprefix("eco")
    reason = f"{title} removes " + " and ".join(parts) if parts else f"{title} removes no cell"
    if registers:
        reason += f", and hangs its new registers ({len(registers)}) on clock-tree leaves"
    with open(args.out, "w") as out:
        out.write(f"# Exceptions of the frozen table of {title}, written by eco/frozen_except.py (make {args.name}_except)\n")
        out.write("# from the edit step's cell list, checked against the instance lists of the start and the final database.\n")
        out.write("[frozen]\n")
        out.write(f'reason = "{reason}"\n')
        out.write("except = [\n")
        for name in sorted(unescape(name) for name in removed) + [unescape(name) for name in registers]:
            out.write(f'    "{name}",\n')
        out.write("]\n")
    print(reason)


if __name__ == "__main__":
    main()

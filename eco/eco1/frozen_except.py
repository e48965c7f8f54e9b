#!/usr/bin/env python3
"""Writes the [frozen] exceptions of ECO 1's sign-off configuration.

The start cells that ECO 1 removes (the replaced cones) and the new registers
that it hangs on the clock tree are the only differences that the frozen
table allows. Filler cells are left out: the frozen check does not count
them, and lists an exception that matches no change as a fault. They are found by
comparing the instance lists of the start and the ECO's final database, as
eco/eco1/cell_names.tcl writes them. Names are written as the sign-off command
prints them, without the database's escapes.
"""
import argparse
import shlex


def read_cells(path):
    cells = {}
    with open(path) as listing:
        for line in listing:
            words = shlex.split(line.replace("{", '"').replace("}", '"'))
            if len(words) != 3:
                raise SystemExit(f"{path}: cannot read line: {line.rstrip()}")
            cells[words[0]] = (words[1], words[2])
    return cells


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="cell list of the start database")
    parser.add_argument("--final", required=True, help="cell list of the ECO's final database")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = read_cells(args.start)
    final = read_cells(args.final)
    if not start or not final:
        raise SystemExit("an empty cell list")
    removed_logic = sorted(unescape(n) for n in start if n not in final and start[n][1] != "CORE_SPACER")
    registers = sorted(unescape(n) for n in final if n not in start and final[n][0].startswith("SDFH"))

    with open(args.out, "w") as out:
        out.write("# Exceptions of ECO 1's frozen table, written by eco/eco1/frozen_except.py (make eco1_except)\n")
        out.write("# from the instance lists of release 1.3's final database and ECO 1's.\n")
        out.write("[frozen]\n")
        out.write(f'reason = "ECO 1 removes the cells of the replaced cones ({len(removed_logic)}) and hangs its '
                  f'new registers ({len(registers)}) on clock-tree leaves"\n')
        out.write("except = [\n")
        for name in removed_logic + registers:
            out.write(f'    "{name}",\n')
        out.write("]\n")
    print(f"{len(removed_logic)} cells removed, {len(registers)} new registers")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Writes the [frozen] exceptions of ECO 1's sign-off configuration.

The start cells that ECO 1 removes (the replaced cones and the filler cells
under new cells) and the new registers on the clock tree are the only
differences that the frozen table allows. Their names come from the ECO's own
lists in its report folder: eco1_cells.txt (eco/eco1/eco1_edit.tcl) and
eco1_fillers_lost.txt (eco/eco1/eco1_route.tcl). Names are written as the
sign-off command prints them, without the database's escapes.
"""
import argparse
import shlex


def tcl_words(line):
    # The lists hold Tcl words: names in braces where they carry escapes
    words = []
    for token in shlex.split(line.replace("{", '"').replace("}", '"'), posix=True):
        words.append(token)
    return words


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--fillers", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    removed = []
    registers = []
    with open(args.cells) as cells:
        for line in cells:
            if line.startswith("#") or not line.strip():
                continue
            kind, name, master = tcl_words(line)[:3]
            if kind == "removed":
                removed.append(unescape(name))
            elif kind == "added" and master.startswith("SDFH"):
                registers.append(unescape(name))
    fillers = []
    with open(args.fillers) as lost:
        for line in lost:
            if line.startswith("#") or not line.strip():
                continue
            fillers.append(unescape(tcl_words(line)[0]))

    names = sorted(set(removed)) + sorted(set(fillers)) + sorted(set(registers))
    with open(args.out, "w") as out:
        out.write("# Exceptions of ECO 1's frozen table, written by eco/eco1/frozen_except.py from the\n")
        out.write("# ECO's cell lists; regenerate with make eco1_except after a change of the ECO.\n")
        out.write("[frozen]\n")
        out.write('reason = "the ECO removes the cells of the replaced cones (%d) and the filler cells under its new cells (%d), '
                  'and hangs its new registers (%d) on clock-tree leaves"\n' % (len(set(removed)), len(set(fillers)), len(set(registers))))
        out.write("except = [\n")
        for name in names:
            out.write('    "%s",\n' % name)
        out.write("]\n")


if __name__ == "__main__":
    main()

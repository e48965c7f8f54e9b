#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile

TOP = "andrias_lpm"
PORT_LINE = re.compile(r"^(input|output|inout) \[(-?\d+):(-?\d+)\] (\S+)$")


# Yosys lists the ports of one module, one a line: direction [msb:lsb] name
def port_list(commands, label):
    with tempfile.TemporaryDirectory() as work:
        listing = os.path.join(work, "ports.txt")
        script = f"{commands}; tee -q -o {listing} portlist {TOP}"
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.isfile(listing):
            print(f"FAIL  {label:8} yosys could not list the ports")
            print(result.stdout[-2000:] + result.stderr[-2000:])
            sys.exit(1)
        ports = {}
        for line in open(listing):
            line = line.strip()
            if not line or line == f"module {TOP}":
                continue
            match = PORT_LINE.match(line)
            if not match:
                print(f"FAIL  {label:8} unparsed line: {line}")
                sys.exit(1)
            direction, msb, lsb, name = match.groups()
            ports[name] = (direction, int(msb), int(lsb))
    if not ports:
        print(f"FAIL  {label:8} no ports found")
        sys.exit(1)
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--liberty", action="append", required=True, help="a view of cells that the RTL instantiates")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    for path in [*args.liberty, *args.netlists]:
        if not os.path.isfile(path):
            print(f"FAIL  input    {path} is missing")
            return 1
    sources = sorted(glob.glob(os.path.join(args.rtl, "*.sv")))
    package = [path for path in sources if os.path.basename(path) == "lpm_pkg.sv"]
    if not package or not any(os.path.basename(path) == f"{TOP}.sv" for path in sources):
        print(f"FAIL  rtl      no package or top in {args.rtl}")
        return 1
    sources = package + [path for path in sources if path not in package]

    liberty = " ".join(args.liberty)
    rtl = port_list(f"read_liberty -lib {liberty}; read_slang {' '.join(sources)} --top {TOP}", "rtl")
    print(f"rtl: {len(rtl)} ports, {sum(abs(msb - lsb) + 1 for _, msb, lsb in rtl.values())} bits")

    failures = 0
    for netlist in args.netlists:
        found = port_list(f"read_verilog {netlist}", netlist)
        errors = []
        for name in sorted(set(rtl) | set(found)):
            if name not in found:
                errors.append(f"{name} missing")
            elif name not in rtl:
                errors.append(f"{name} not in the RTL")
            elif found[name] != rtl[name]:
                direction, msb, lsb = found[name]
                errors.append(f"{name} is {direction} [{msb}:{lsb}], RTL {rtl[name][0]} [{rtl[name][1]}:{rtl[name][2]}]")
        verdict = "PASS" if not errors else "FAIL"
        detail = f"{len(found)} ports match the RTL" if not errors else ", ".join(errors[:10])
        print(f"{verdict}  ports    {os.path.basename(netlist)}: {detail}")
        failures += bool(errors)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Writes hand-off views with known faults from good ones: views_faults.py KIND GOOD BAD
import re
import sys


# LEF: key_ready moved to the north edge, scan_en turned into an output,
# VSS dropped and the M3 obstruction taken out
def lef_faults(text):
    text, moved = re.subn(r"(PIN key_ready\n.*?LAYER )M4 ;\n\s*RECT [^;]*;",
                          r"\1M5 ;\n      RECT 200.016 244.66 200.04 245.16 ;", text, flags=re.S)
    text, turned = re.subn(r"(PIN scan_en\n\s*DIRECTION )INPUT", r"\1OUTPUT", text)
    text, dropped = re.subn(r"  PIN VSS\n.*?  END VSS\n", "", text, flags=re.S)
    text, cleared = re.subn(r"    LAYER M3 ;\n(      RECT [^\n]*\n)+", "", text)
    if not (moved and turned and dropped and cleared):
        sys.exit("views_faults: the LEF lacks a pin or layer that the faults change")
    return text


# Netlist: irq declared as an input and scan_en left out
def netlist_faults(text):
    text, turned = re.subn(r"^(\s*)output irq;", r"\1input irq;", text, flags=re.M)
    text, dropped = re.subn(r"^\s*input scan_en;\n", "", text, flags=re.M)
    text, unlisted = re.subn(r"(module andrias_lpm\s*\([^;]*?)\bscan_en,\s*", r"\1", text, flags=re.S)
    if not (turned and dropped and unlisted):
        sys.exit("views_faults: the netlist lacks a port that the faults change")
    return text


# Liberty: the setup of key_vrf[3] 40 ps too small and the clock-to-output
# arc of result_hit gone
def group_end(text, start):
    depth = 0
    for at in range(text.index("{", start), len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return at + 1
    sys.exit("views_faults: unbalanced Liberty group")


def liberty_faults(text):
    pin = text.index('pin("key_vrf[3]")')
    setup = text.index("timing_type : setup_rising;", pin)
    end = group_end(text, text.rindex("timing()", pin, setup))
    group = re.sub(r'values\("([-0-9.]+)"\)', lambda match: f'values("{float(match.group(1)) - 40.0:.5f}")',
                   text[setup:end])
    text = text[:setup] + group + text[end:]
    pin = text.index('pin("result_hit")')
    start = text.index("timing()", pin)
    end = group_end(text, start)
    return text[:start] + text[end:]


KINDS = {"lef": lef_faults, "netlist": netlist_faults, "liberty": liberty_faults}

if __name__ == "__main__":
    kind, good, bad = sys.argv[1:4]
    with open(good) as handle:
        text = handle.read()
    with open(bad, "w") as handle:
        handle.write(KINDS[kind](text))

import argparse
import os
import re
import sys

DAMAGES = ("scan-in-to-data", "scan-enable-high", "tile-scan-in-from-logic", "lockup-to-logic", "liberty-reads-scan-in")
LOGIC_PREFIXES = ("NAND", "NOR", "AND", "OR", "XOR", "XNOR", "AO", "OA")
LATCH_PREFIXES = ("DLL", "DHL")

parser = argparse.ArgumentParser()
parser.add_argument("damage", choices=DAMAGES)
parser.add_argument("sources", nargs="+", help="a netlist, or the Liberty files")
parser.add_argument("--target", required=True, help="damaged netlist, or the folder of damaged Liberty files")
parser.add_argument("--flop", type=int, default=1000, help="index of the scan flop in netlist order")
arguments = parser.parse_args()


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def scan_flop(text):
    flops = list(re.finditer(r"^\s*SDF\w+\s+(\S+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL))
    if arguments.flop >= len(flops):
        sys.exit(f"netlist has {len(flops)} scan flops")
    return flops[arguments.flop]


def rewire(text, instance, pin, net):
    # The pin list is the match's last group. The replacement is a function, so an escaped name keeps its backslash
    last = instance.lastindex
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({net})", instance.group(last))
    if count != 1:
        sys.exit(f"{instance.group(last - 1)} has no pin {pin}")
    return text[:instance.start(last)] + body + text[instance.end(last):]


def first_gate(text, prefixes, pin):
    gates = re.finditer(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL)
    return next((gate for gate in gates if gate.group(1).startswith(prefixes) and re.search(r"\." + pin + r"\(", gate.group(3))), None)


# LIBERTY
# Every next state that names SI also takes SI in while SE is low
if arguments.damage == "liberty-reads-scan-in":
    os.makedirs(arguments.target, exist_ok=True)
    damaged = 0
    paths = []
    for path in arguments.sources:
        if path.endswith(".gz") or "next_state" not in read(path):
            paths.append(path)
            continue
        text, count = re.subn(r'next_state\s*:\s*"([^"]*\bSI\b[^"]*)"', r'next_state : "(\1) ^ (SI * !SE)"', read(path))
        if count == 0:
            paths.append(path)
            continue
        copy = os.path.join(arguments.target, os.path.basename(path))
        write(copy, text)
        paths.append(copy)
        damaged += count
    if damaged == 0:
        sys.exit("no next_state names SI")
    print(f"{damaged} next states take SI with SE low", file=sys.stderr)
    print(" ".join(paths))
    sys.exit(0)

if len(arguments.sources) != 1:
    sys.exit("one netlist")
text = read(arguments.sources[0])

# TILE NETLIST
# A scan flop's functional input joined to scan_in[0], or its scan enable tied high
if arguments.damage == "scan-in-to-data":
    flop = scan_flop(text)
    text = rewire(text, flop, "D", "scan_in[0]")
    print(f"{flop.group(1)}: D joined to scan_in[0]")
elif arguments.damage == "scan-enable-high":
    flop = scan_flop(text)
    text = rewire(text, flop, "SE", "1'b1")
    print(f"{flop.group(1)}: SE tied high")

# TOP NETLIST
# The first lockup latch's output also drives the first input of a logic gate
elif arguments.damage == "lockup-to-logic":
    latch = first_gate(text, LATCH_PREFIXES, "Q")
    if latch is None:
        sys.exit("netlist has no latch")
    net = re.search(r"\.Q\(([^()]*)\)", latch.group(3)).group(1)
    logic = first_gate(text, LOGIC_PREFIXES, "Y")
    if logic is None:
        sys.exit("netlist has no logic gate")
    pin = re.search(r"\.(\w+)\(", logic.group(3)).group(1)
    text = rewire(text, logic, pin, net)
    print(f"{latch.group(2)}: Q also drives {logic.group(1)} {logic.group(2)}/{pin}")

# The first tile's scan_in[0] taken from the output of a logic gate
else:
    logic = first_gate(text, LOGIC_PREFIXES, "Y")
    if logic is None:
        sys.exit("netlist has no logic gate")
    net = re.search(r"\.Y\(([^()]*)\)", logic.group(3)).group(1).strip()
    tile = re.search(r"^\s*jmm_tile\s+(\S+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL)
    if tile is None:
        sys.exit("netlist has no tile")
    pins = re.search(r"\.scan_in\(\{(.*?)\}\)", tile.group(2), re.DOTALL)
    if pins is None:
        sys.exit(f"{tile.group(1)} has no scan_in concatenation")
    bits = pins.group(1).split(",")
    bits[-1] = f"\n    {net} "
    start = tile.start(2) + pins.start(1)
    end = tile.start(2) + pins.end(1)
    text = text[:start] + ",".join(bits) + text[end:]
    print(f"{tile.group(1)}: scan_in[0] from {logic.group(1)} {logic.group(2)}")

write(arguments.target, text)

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--pin", choices=("SE", "SI"), required=True)
parser.add_argument("--flop", type=int, default=1000, help="index of the scan flop in netlist order")
arguments = parser.parse_args()

with open(arguments.source) as handle:
    text = handle.read()

# Tie one pin of one scan flop low: SE makes it capture functional data, SI cuts the chain
flops = list(re.finditer(r"^\s*SDF\w+\s+(\S+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL))
if arguments.flop >= len(flops):
    sys.exit(f"netlist has {len(flops)} scan flops")
flop = flops[arguments.flop]
body, count = re.subn(r"\." + arguments.pin + r"\([^()]*\)", "." + arguments.pin + "(1'b0)", flop.group(2))
if count != 1:
    sys.exit(f"{flop.group(1)} has no pin {arguments.pin}")
with open(arguments.target, "w") as handle:
    handle.write(text[:flop.start(2)] + body + text[flop.end(2):])
print(f"{flop.group(1)}: {arguments.pin} tied low")

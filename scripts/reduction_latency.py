import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

NAME = "reduction_latency"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BLOCK_MODELS = ["rtl/jmm_tile.sv", "tb/models/fakeram7_64x256.sv", "tb/models/fakeram_256x128.sv", "tb/models/fakeregfile_32x46.sv"]
KIT_SUFFIX = re.compile(r"^(\w+_ASAP7_75t_)(R|L|SL)$")
NON_DATA_PINS = ("CLK", "SI", "SE")
SOURCE_BLOCK = "jmm_tile"
SOURCE_PIN = "psum_data"
SINK_PORT = "res_data"

# Required figure: the specification, section Pipeline, fixes 8 cycles from the tile's
# partial-sum register to the result port, and the requirements allow no more
REQUIRED_CYCLES = 8
MAXIMUM_STAGES = 32


def fail(message):
    print(f"CHECK {NAME} jmm_top FAIL {message}")
    sys.exit(1)


def kit_directions(flow_home):
    directory = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    if not os.path.isdir(directory):
        fail(f"missing cell models {directory}")
    paths = [os.path.join(directory, name) for name in sorted(os.listdir(directory)) if re.match(r"asap7sc7p5t_\w+_RVT_\w+\.v$", name)]
    return netlist.cell_directions(paths)


# REGISTER GRAPH
# Each net bit is a node. A combinational cell joins its inputs to its outputs at no cost, a
# register joins its data pins to its output at one stage, and clock and scan pins join nothing.
def build_graph(module, kit, blocks):
    edges = {}
    sources = []
    registers = 0
    for cell, instance, pins in module.instances:
        if cell in blocks:
            if cell == SOURCE_BLOCK:
                sources.extend(bit for bit in pins.get(SOURCE_PIN, []) if not bit.startswith("'"))
            continue
        match = KIT_SUFFIX.match(cell)
        directions = kit.get(match.group(1) + "R") if match else None
        if directions is None:
            raise netlist.NetlistError(f"unknown cell {cell} ({instance})")
        sequential = "CLK" in directions
        if cell.startswith("ICG"):
            continue
        # A scan lockup latch counts as a stage. It feeds only SI pins, which join nothing.
        if sequential and not cell.startswith(("DFF", "SDF", "DLL", "DHL")):
            raise netlist.NetlistError(f"{cell} ({instance}) is neither a flip-flop, a latch nor a clock gate")
        registers += sequential
        outputs = [bit for pin, bits in pins.items() if directions.get(pin) == "output" for bit in bits]
        inputs = [bit for pin, bits in pins.items() if directions.get(pin) == "input" and pin not in NON_DATA_PINS for bit in bits]
        for source in inputs:
            for target in outputs:
                edges.setdefault(source, []).append((target, 1 if sequential else 0))
    for left, right in module.assigns:
        for target, source in zip(left, right):
            edges.setdefault(source, []).append((target, 0))
    return edges, sources, registers


def stage_counts(edges, sources):
    counts = {}
    pending = [(source, 0) for source in sources]
    while pending:
        net, stages = pending.pop()
        if stages > MAXIMUM_STAGES:
            raise netlist.NetlistError(f"a loop of registers lies on a path from {SOURCE_PIN} (at {net})")
        reached = counts.setdefault(net, set())
        if stages in reached:
            continue
        reached.add(stages)
        for target, cost in edges.get(net, []):
            pending.append((target, stages + cost))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/jmm_top/results/asap7/jmm_top/base/1_2_yosys.v")
    arguments = parser.parse_args()

    # INPUTS
    os.chdir(ROOT)
    if not os.path.isfile(arguments.netlist):
        fail(f"missing netlist {arguments.netlist}")
    for path in BLOCK_MODELS:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    try:
        modules = netlist.read_modules(arguments.netlist)
        if "jmm_top" not in modules:
            fail(f"{arguments.netlist} has no module jmm_top")
        top = modules["jmm_top"]
        blocks = netlist.cell_directions(BLOCK_MODELS)
        kit = kit_directions(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
        edges, sources, registers = build_graph(top, kit, blocks)
        if not sources:
            fail(f"no {SOURCE_BLOCK} {SOURCE_PIN} pins in {arguments.netlist}")
        counts = stage_counts(edges, sources)
    except netlist.NetlistError as error:
        fail(str(error))

    # PATHS TO THE PORT
    sinks = top.bits(SINK_PORT)
    if len(sinks) <= 1:
        fail(f"jmm_top has no bus {SINK_PORT}")
    unreached = [bit for bit in sinks if bit not in counts]
    figures = sorted(set().union(*(counts[bit] for bit in sinks if bit in counts)))
    if not figures:
        fail(f"no path from {SOURCE_PIN} to {SINK_PORT}")
    shortest = figures[0]
    longest = figures[-1]
    print(f"{len(sources)} {SOURCE_PIN} pins of {SOURCE_BLOCK}, {registers} registers, {len(sinks) - len(unreached)} of {len(sinks)} {SINK_PORT} bits reached")
    print(f"register stages on paths to {SINK_PORT}: {', '.join(str(figure) for figure in figures)}")
    print(f"FIGURE reduction_latency_cycles {longest}")
    summary = f"cycles {longest} shortest {shortest} res_data_bits {len(sinks) - len(unreached)}/{len(sinks)}"
    if unreached:
        fail(f"{summary} {len(unreached)} bits have no path from {SOURCE_PIN}, e.g. {unreached[0]}")
    if shortest != REQUIRED_CYCLES or longest != REQUIRED_CYCLES:
        fail(f"{summary} required {REQUIRED_CYCLES} on every path")
    print(f"CHECK {NAME} jmm_top PASS {summary}")


main()

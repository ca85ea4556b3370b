import argparse
import os
import random
import re
import shutil
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

NAME = "scan_shift"
CELL_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
PASSING_PREFIXES = ("BUF", "HB")
INVERTING_PREFIXES = ("INV", "CKINV")
LATCH_PREFIXES = ("DLL", "DHL")
SETTLE_CYCLES = 128
PERIOD_NS = 10
FUNCTIONAL_PERIOD_NS = 1
RISE_WINDOW_NS = 10  # ten 1 ns cycles from a rising launching edge
FALL_WINDOW_NS = 4.5  # five 1 ns cycles from a falling one, launched by a lockup latch
FLOP_DELAY_NS = 0.02
FAULTS = ("fast-clock", "scan-enable-outside-test-mode")


def fail(level, message):
    print(f"CHECK {NAME} {level} FAIL {message}")
    sys.exit(1)


# CELL MODELS
# The kit's models are written for RVT; each flavour used gets a renamed copy. Register and
# latch outputs get a small delay, so that a zero-delay clock tree, whose buffers only add
# delta cycles, never lets a register see the data that its neighbour took on the same edge.
def read_kit_models(directory):
    sources = {}
    primitives = []
    for file_name in sorted(os.listdir(directory)):
        if not re.match(r"asap7sc7p5t_\w+_RVT_\w+\.v$", file_name):
            continue
        with open(os.path.join(directory, file_name)) as handle:
            text = handle.read()
        primitives.extend(re.findall(r"^primitive\b.*?^endprimitive", text, re.MULTILINE | re.DOTALL))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.MULTILINE | re.DOTALL):
            sources[match.group(1)] = match.group(0)
    return sources, primitives


def write_cell_models(cells, kit_directory, path):
    sources, primitives = read_kit_models(kit_directory)
    if not sources or not primitives:
        raise netlist.NetlistError(f"no ASAP7 RVT cell models in {kit_directory}")
    lines = ["`timescale 1ns/1ps", "`celldefine"]
    names = set()
    for primitive in primitives:
        name = re.match(r"primitive\s+(\w+)", primitive).group(1)
        if name not in names:
            names.add(name)
            lines.append(primitive)
    missing = []
    for cell in sorted(cells):
        match = CELL_SUFFIX.match(cell)
        if match is None or match.group(1) not in sources:
            missing.append(cell)
            continue
        text = sources[match.group(1)].replace("_ASAP7_75t_R", "_ASAP7_75t_" + match.group(2), 1)
        text = re.sub(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", rf"\1buf #({FLOP_DELAY_NS}) (\2, \3);", text, flags=re.MULTILINE)
        lines.append(text)
    if missing:
        raise netlist.NetlistError("no kit model for " + ", ".join(missing))
    lines.append("`endcelldefine")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# CHAIN TRACE
class Level:
    def __init__(self, module, directions):
        self.module = module
        self.directions = directions
        self.loads = {}
        self.drivers = {}
        for cell, instance, pins in module.instances:
            cell_pins = directions.get(cell)
            if cell_pins is None:
                raise netlist.NetlistError(f"no pin directions for cell {cell} of {instance}")
            for pin, bits in pins.items():
                if pin not in cell_pins:
                    raise netlist.NetlistError(f"{cell} has no pin {pin} ({instance})")
                for offset, bit in enumerate(bits):
                    entry = (instance, cell, pin, len(bits) - 1 - offset)
                    if cell_pins[pin] == "output":
                        self.drivers.setdefault(bit, []).append(entry)
                    else:
                        self.loads.setdefault(bit, []).append(entry)
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.loads.setdefault(source, []).append(("assign", "assign", target, 0))
        self.pins = {instance: pins for _, instance, pins in module.instances}
        self.outputs = set(module.port_bits("output"))

    def pin_bit(self, instance, pin, bit):
        bits = self.pins[instance].get(pin, [])
        if not bits:
            return None
        return bits[len(bits) - 1 - bit]

    def next_stops(self, net):
        # Walk buffers, inverters and lockup latches to the next scan input or output port
        stops = []
        latches = 0
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.outputs and current.startswith("scan_out["):
                stops.append(("port", current, None, inversions, latches))
            for instance, cell, pin, bit in self.loads.get(current, []):
                if instance == "assign":
                    pending.append((pin, inversions))
                elif pin == "SI":
                    stops.append(("flop", instance, cell, inversions, latches))
                elif pin.startswith("scan_in") and not CELL_SUFFIX.match(cell):
                    stops.append(("block", instance, (cell, bit), inversions, latches))
                elif cell.startswith(PASSING_PREFIXES) and pin == "A":
                    pending.append((self.pin_bit(instance, "Y", 0), inversions))
                elif cell.startswith(INVERTING_PREFIXES) and pin == "A":
                    pending.append((self.pin_bit(instance, "Y", 0), inversions + 1))
                elif cell.startswith(LATCH_PREFIXES) and pin == "D":
                    latches += 1
                    pending.append((self.pin_bit(instance, "Q", 0), inversions))
        return [stop for stop in stops if stop[1] is not None]


def trace_chain(levels, name, chain):
    level = levels[name]
    start = level.module.bits("scan_in")
    port_in = f"scan_in[{chain}]"
    net = port_in if port_in in start else None
    if net is None:
        raise netlist.NetlistError(f"{name} has no port {port_in}")
    length = 0
    inversions = 0
    lockups = 0
    visited = set()
    while True:
        stops = level.next_stops(net)
        if len(stops) != 1:
            found = ", ".join(f"{kind} {where}" for kind, where, *_ in stops) or "nothing"
            raise netlist.NetlistError(f"{name} chain {chain}: after {length} flops net {net} reaches {found}")
        kind, where, detail, stop_inversions, stop_latches = stops[0]
        inversions += stop_inversions
        lockups += stop_latches
        if kind == "port":
            if where != f"scan_out[{chain}]":
                raise netlist.NetlistError(f"{name} chain {chain} ends at {where}")
            return length, inversions % 2, lockups, visited
        if kind == "block":
            cell, bit = detail
            inner_length, inner_inversion, inner_lockups, inner_flops = trace_chain(levels, cell, bit)
            length += inner_length
            inversions += inner_inversion
            lockups += inner_lockups
            visited.update(f"{where}/{flop}" for flop in inner_flops)
            net = level.pin_bit(where, "scan_out", bit)
        else:
            if where in visited:
                raise netlist.NetlistError(f"{name} chain {chain} loops at {where}")
            visited.add(where)
            length += 1
            inversions += 1
            net = level.pin_bit(where, "QN", 0)
        if net is None:
            raise netlist.NetlistError(f"{name} chain {chain}: output of {where} is open")


def scan_flops(levels, name):
    count = 0
    for cell, instance, pins in levels[name].module.instances:
        if "SI" in levels[name].directions.get(cell, {}):
            count += 1
        elif cell in levels:
            count += scan_flops(levels, cell)
    return count


# HARNESS
def tile_scan_inputs(levels, name):
    # The flow's multicycle paths end at the tiles' scan_in pins: the level's own port, or each tile's pins in the top
    if name == "jmm_tile":
        return [("scan_in", "scan_in", 1)]
    watched = []
    for cell, instance, pins in levels[name].module.instances:
        if cell in levels and "scan_in" in pins:
            label = instance.lstrip("\\")
            watched.append((f"{label}/scan_in", f"u_dut.{instance} .scan_in", 0))
    return watched


def write_harness(path, module, lengths, inversions, seed, watched, period, fault):
    chains = len(lengths)
    cycles = max(lengths) + SETTLE_CYCLES
    generator = random.Random(seed)
    patterns = ["".join(generator.choice("01") for _ in range(cycles)) for _ in range(chains)]
    connections = []
    for port in module.ports:
        direction = module.direction[port]
        if port in ("scan_in", "scan_out", "clk", "scan_en", "test_mode"):
            value = port
        elif port in ("rst_n", "presetn"):
            value = "1'b1"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    first_enable = "scan_en" if fault == "scan-enable-outside-test-mode" else "test_mode"
    second_enable = "test_mode" if fault == "scan-enable-outside-test-mode" else "scan_en"
    watchers = []
    for label, reference, from_port in watched:
        watchers += [
            f"  always @({reference}) begin",
            f"    note_input_change(\"{label}\", 1'b{from_port});",
            "  end",
            "",
        ]
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"  localparam int CHAINS = {chains};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam realtime PERIOD = {period:g};",
        f"  localparam realtime RISE_WINDOW = {RISE_WINDOW_NS:g};",
        f"  localparam realtime FALL_WINDOW = {FALL_WINDOW_NS:g};",
        "",
        "  int length [CHAINS];",
        "  logic invert [CHAINS];",
        "  logic [CYCLES-1:0] pattern [CHAINS];",
        "  logic clk = 1'b0;",
        "  logic test_mode = 1'b0;",
        "  logic scan_en = 1'b0;",
        "  logic [CHAINS-1:0] scan_in = '0;",
        "  wire [CHAINS-1:0] scan_out;",
        "  int errors [CHAINS];",
        "  int unknowns [CHAINS];",
        "  int first_error [CHAINS];",
        "",
        "  always #(PERIOD / 2) clk = ~clk;",
        "",
        f"  {module.name} u_dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // TEST MODE ONLY",
        "  // The flow's multicycle paths from scan_en and to the tiles' scan_in pins rely on both changing only in test mode",
        "  int mode_changes = 0;",
        "  int mode_violations = 0;",
        "  string mode_first = \"none\";",
        "",
        "  task automatic note_mode(input string name);",
        "    mode_changes++;",
        "    if (test_mode !== 1'b1) begin",
        "      mode_violations++;",
        "      if (mode_violations == 1) begin",
        "        mode_first = $sformatf(\"%s at %0.3f ns\", name, $realtime);",
        "      end",
        "    end",
        "  endtask",
        "",
        "  // SHIFT PERIOD",
        "  // Ten 1 ns cycles let the flow capture 10 ns after a rising launching edge, five cycles 4.5 ns after a falling one, and shift must not capture sooner",
        "  realtime last_rise = -1.0;",
        "  realtime last_fall = -1.0;",
        "  realtime enable_deadline = -1.0;",
        "  realtime input_deadline = -1.0;",
        "  string enable_change = \"\";",
        "  string input_change = \"\";",
        "  int period_checks = 0;",
        "  int period_violations = 0;",
        "  string period_first = \"none\";",
        "",
        "  // A port is timed from the rising edge of its input delay, a lockup latch from the falling edge",
        "  function automatic realtime capture_deadline(input bit from_port);",
        "    if (!from_port && last_fall > last_rise) begin",
        "      return last_fall + FALL_WINDOW;",
        "    end",
        "    return last_rise + RISE_WINDOW;",
        "  endfunction",
        "",
        "  task automatic note_input_change(input string name, input bit from_port);",
        "    if (last_rise >= 0.0 && capture_deadline(from_port) > input_deadline) begin",
        "      input_deadline = capture_deadline(from_port);",
        "      input_change = $sformatf(\"%s at %0.3f ns\", name, $realtime);",
        "    end",
        "  endtask",
        "",
        "  task automatic check_capture(input string change, input realtime deadline);",
        "    period_checks++;",
        "    if ($realtime < deadline - 0.001) begin",
        "      period_violations++;",
        "      if (period_violations == 1) begin",
        "        period_first = $sformatf(\"%s captured at %0.3f ns before %0.3f ns\", change, $realtime, deadline);",
        "      end",
        "    end",
        "  endtask",
        "",
        "  always @(scan_en) begin",
        "    if ($realtime > 0.0) begin",
        "      note_mode(\"scan_en\");",
        "    end",
        "    if (last_rise >= 0.0 && enable_deadline < 0.0) begin",
        "      enable_deadline = capture_deadline(1'b1);",
        "      enable_change = $sformatf(\"scan_en at %0.3f ns\", $realtime);",
        "    end",
        "  end",
        "",
        "  always @(scan_in) begin",
        "    if ($realtime > 0.0) begin",
        "      note_mode(\"scan_in\");",
        "    end",
        "  end",
        "",
    ] + watchers + [
        "  always @(posedge clk) begin",
        "    if (enable_deadline >= 0.0) begin",
        "      check_capture(enable_change, enable_deadline);",
        "    end",
        "    if (input_deadline >= 0.0 && scan_en === 1'b1) begin",
        "      check_capture(input_change, input_deadline);",
        "    end",
        "    enable_deadline = -1.0;",
        "    input_deadline = -1.0;",
        "    last_rise = $realtime;",
        "  end",
        "",
        "  always @(negedge clk) begin",
        "    last_fall = $realtime;",
        "  end",
        "",
        "  // SHIFT",
        f"  // {first_enable} rises a cycle before {second_enable}. scan_in changes at the falling edge and scan_out is read",
        "  // just before the rising edge. After the shift scan_en falls for one capture edge.",
        "  initial begin",
    ] + [
        f"    length[{chain}] = {lengths[chain]};\n    invert[{chain}] = 1'b{inversions[chain]};\n    pattern[{chain}] = {cycles}'b{patterns[chain][::-1]};"
        for chain in range(chains)
    ] + [
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      errors[chain] = 0;",
        "      unknowns[chain] = 0;",
        "      first_error[chain] = -1;",
        "    end",
        "    #(PERIOD);",
        f"    {first_enable} = 1'b1;",
        "    #(PERIOD);",
        f"    {second_enable} = 1'b1;",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        scan_in[chain] = pattern[chain][cycle];",
        "      end",
        "      #(PERIOD * 0.4);",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= length[chain]) begin",
        "          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin",
        "            unknowns[chain]++;",
        "          end",
        "          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ invert[chain])) begin",
        "            errors[chain]++;",
        "            if (first_error[chain] < 0) begin",
        "              first_error[chain] = cycle;",
        "            end",
        "          end",
        "        end",
        "      end",
        "      #(PERIOD * 0.6);",
        "    end",
        "    scan_en = 1'b0;",
        "    #(PERIOD);",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"CHAIN %0d length %0d inverted %0d checked %0d errors %0d unknown %0d first_error_cycle %0d\",",
        "               chain, length[chain], invert[chain], CYCLES - length[chain], errors[chain], unknowns[chain], first_error[chain]);",
        "    end",
        "    $display(\"ASSERT test_mode_only checked %0d violations %0d first %s\", mode_changes, mode_violations, mode_first);",
        "    $display(\"ASSERT shift_period checked %0d violations %0d first %s\", period_checks, period_violations, period_first);",
        "    $display(\"SHIFT DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run(command, timeout, log_path):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block-netlist", action="append", default=[], help="netlist of a hardened block, e.g. jmm_tile")
    parser.add_argument("--macro-model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault", choices=FAULTS, help="damaged stimulus for the fault targets")
    arguments = parser.parse_args()
    level = arguments.level

    # INPUTS
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit_models = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    for path in [arguments.netlist] + arguments.block_netlist + arguments.macro_model:
        if not os.path.isfile(path):
            fail(level, f"missing file {path}")
    if not os.path.isdir(kit_models):
        fail(level, f"missing cell models {kit_models}")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(level, f"missing tool {tool}")
    os.makedirs(arguments.work, exist_ok=True)

    # NETLISTS
    try:
        modules = {}
        for path in [arguments.netlist] + arguments.block_netlist:
            modules.update(netlist.read_modules(path))
        if level not in modules:
            fail(level, f"{arguments.netlist} has no module {level}")
        cells = set()
        for module in modules.values():
            cells.update(cell for cell, _, _ in module.instances if cell not in modules)
        macro_directions = netlist.cell_directions(arguments.macro_model)
        kit_cells = {cell for cell in cells if cell not in macro_directions}
        cell_file = os.path.join(arguments.work, "asap7_cells.v")
        write_cell_models(kit_cells, kit_models, cell_file)
        directions = netlist.cell_directions([cell_file])
        directions.update(macro_directions)
        for module in modules.values():
            directions[module.name] = {port: module.direction[port] for port in module.ports}
        levels = {name: Level(module, directions) for name, module in modules.items()}

        # CHAINS
        chain_count = len(modules[level].bits("scan_in"))
        if chain_count == 0 or len(modules[level].bits("scan_out")) != chain_count:
            fail(level, "scan_in and scan_out differ in width")
        lengths = []
        inversions = []
        lockups = 0
        stitched = set()
        for chain in range(chain_count):
            length, inversion, chain_lockups, flops = trace_chain(levels, level, chain)
            print(f"chain {chain}: {length} flops, {chain_lockups} lockup latches, {'inverting' if inversion else 'non-inverting'}")
            lengths.append(length)
            inversions.append(inversion)
            lockups += chain_lockups
            stitched.update(flops)
        total = scan_flops(levels, level)
        if len(stitched) != total:
            fail(level, f"{total - len(stitched)} of {total} scan flops are on no chain")
    except netlist.NetlistError as error:
        fail(level, str(error))

    # SIMULATION
    harness = os.path.join(arguments.work, "scan_shift_tb.sv")
    watched = tile_scan_inputs(levels, level)
    if not watched:
        fail(level, "no tile scan_in pins to watch")
    period = FUNCTIONAL_PERIOD_NS if arguments.fault == "fast-clock" else PERIOD_NS
    write_harness(harness, modules[level], lengths, inversions, arguments.seed, watched, period, arguments.fault)
    binary = os.path.join(arguments.work, "scan_shift.vvp")
    sources = [harness, cell_file] + arguments.macro_model + arguments.block_netlist + [arguments.netlist]
    compile_log = os.path.join(arguments.work, "compile.log")
    status = run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb"] + sources, arguments.timeout, compile_log)
    if status != 0:
        fail(level, f"iverilog failed or timed out, see {compile_log}")
    simulation_log = os.path.join(arguments.work, "simulation.log")
    status = run(["vvp", "-n", binary], arguments.timeout, simulation_log)
    if status is None:
        fail(level, f"simulation timed out after {arguments.timeout} s, see {simulation_log}")

    # RESULT
    with open(simulation_log) as handle:
        output = handle.read()
    results = re.findall(r"^CHAIN (\d+) length (\d+) inverted (\d) checked (\d+) errors (\d+) unknown (\d+) first_error_cycle (-?\d+)$", output, re.MULTILINE)
    if status != 0 or "SHIFT DONE" not in output or len(results) != chain_count:
        fail(level, f"simulation did not finish, see {simulation_log}")
    broken = []
    for chain, length, inverted, checked, errors, unknowns, first in results:
        print(f"chain {chain}: shifted {checked} bits after {length} cycles, {errors} wrong, {unknowns} unknown")
        if int(errors) or int(unknowns):
            broken.append(f"chain {chain} {errors} wrong from cycle {first}")

    # EXCEPTION ASSERTIONS
    assertions = dict((name, (int(checked), int(violations), first)) for name, checked, violations, first
                      in re.findall(r"^ASSERT (\w+) checked (\d+) violations (\d+) first (.*)$", output, re.MULTILINE))
    descriptions = {
        "test_mode_only": "scan_en and scan_in changes with test_mode low",
        "shift_period": "captures of a scan_en or tile scan_in change inside the multicycle window",
    }
    for name, description in descriptions.items():
        if name not in assertions:
            fail(level, f"no result of assertion {name}, see {simulation_log}")
        checked, violations, first = assertions[name]
        print(f"assertion {name}: {checked} checked, {violations} {description}")
        if checked == 0:
            broken.append(f"{name} checked nothing")
        elif violations:
            broken.append(f"{name} {violations} of {checked} {description}, first {first}")
    flops = sum(lengths)
    if broken:
        fail(level, f"chains {chain_count} flops {flops} " + ", ".join(broken))
    counts = " ".join(f"{name} {assertions[name][0]}" for name in descriptions)
    print(f"CHECK {NAME} {level} PASS chains {chain_count} flops {flops} lockups {lockups} {counts}")


main()

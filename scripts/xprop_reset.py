import argparse
import json
import os
import re
import shutil
import subprocess
import sys

NAME = "xprop_reset"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HARNESS = os.path.join(ROOT, "scripts", "xprop_reset_tb.sv")
MODELS = ["tb/models/fakeram7_64x256.sv", "tb/models/fakeram_256x128.sv", "tb/models/fakeregfile_32x46.sv"]
CELLS = ["tb/cells/AO22x1_ASAP7_75t_L.sv", "tb/cells/ICGx1_ASAP7_75t_L.sv", "tb/cells/INVx1_ASAP7_75t_L.sv"]
CONTROL_OUTPUTS = ["op_tready", "wt_tready", "desc_tready", "res_valid", "res_eos", "res_last", "apb_pready", "apb_pslverr"]

# Minimum reset lengths from the specification, section Clocks, resets and test
RST_NS = 50.0
PRESETN_NS = 40.0

# RUNS
# Start times and the pclk phase vary, so each reset also ends alone
RUNS = [
    ("together", 0.0, 0.0, 3.3),
    ("apb_last", 0.0, 25.0, 7.1),
    ("core_last", 30.0, 0.0, 0.45),
]


def fail(message):
    print(f"CHECK {NAME} jmm_top FAIL {message}")
    sys.exit(1)


def run(command, timeout, log_path):
    with open(log_path, "w") as log:
        try:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT).returncode
        except subprocess.TimeoutExpired:
            return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", NAME))
    parser.add_argument("--rtl-dir", default="rtl", help="folder of the RTL files named in design.json")
    parser.add_argument("--source", choices=("elaborated", "rtl"), default="rtl")
    parser.add_argument("--rst-ns", type=float, default=RST_NS)
    parser.add_argument("--presetn-ns", type=float, default=PRESETN_NS)
    parser.add_argument("--cycles", type=int, default=500)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    # INPUTS
    try:
        with open(os.path.join(ROOT, "design.json")) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read design.json: {error}")
    files = [os.path.join(arguments.rtl_dir, os.path.relpath(path, "rtl")) for path in design["files"]]
    for path in files + MODELS + CELLS + [HARNESS]:
        if not os.path.isfile(os.path.join(ROOT, path)):
            fail(f"missing file {path}")
    tools = ["iverilog", "vvp"] + (["yosys"] if arguments.source == "elaborated" else [])
    for tool in tools:
        if shutil.which(tool) is None:
            fail(f"missing tool {tool}")
    os.makedirs(arguments.work, exist_ok=True)

    # ELABORATION
    # Icarus cannot read some of the RTL's SystemVerilog (member-named assignment patterns,
    # members of unpacked arrays of structures), so by default the synthesis front end
    # elaborates it and writes plain Verilog. Only processes are converted, nothing is
    # optimised, and a condition that is X then gives X instead of taking the else branch.
    sources = files + MODELS + CELLS
    if arguments.source == "elaborated":
        elaborated = os.path.join(arguments.work, "jmm_top_elaborated.v")
        script = f"read_slang {' '.join(sources)} --top jmm_top; proc; opt_clean; write_verilog -noattr {elaborated}"
        status = run(["yosys", "-q", "-p", script], arguments.timeout, os.path.join(arguments.work, "yosys.log"))
        if status != 0:
            fail(f"yosys could not elaborate the RTL, see {arguments.work}/yosys.log")
        sources = [elaborated]
    binary = os.path.join(arguments.work, "xprop_reset.vvp")
    compile_log = os.path.join(arguments.work, "compile.log")
    status = run(["iverilog", "-g2012", "-o", binary, "-s", "xprop_reset_tb", HARNESS] + sources, arguments.timeout, compile_log)
    if status != 0:
        with open(compile_log) as handle:
            first = next((line.strip() for line in handle if "error" in line or "sorry" in line or "assert" in line), "no message")
        fail(f"iverilog cannot compile the design: {first}")

    # SIMULATION
    worst = 0
    failing = []
    for name, rst_start, presetn_start, phase in RUNS:
        log_path = os.path.join(arguments.work, f"{name}.log")
        plusargs = [
            f"+rst_start_ns={rst_start}", f"+rst_length_ns={arguments.rst_ns}",
            f"+presetn_start_ns={presetn_start}", f"+presetn_length_ns={arguments.presetn_ns}",
            f"+pclk_phase_ns={phase}", f"+check_cycles={arguments.cycles}",
        ]
        status = run(["vvp", "-n", binary] + plusargs, arguments.timeout, log_path)
        if status is None:
            fail(f"run {name} timed out after {arguments.timeout} s")
        with open(log_path) as handle:
            output = handle.read()
        summary = re.search(r"^XPROP release_ns ([\d.]+) cycles (\d+) outputs (\d+) failing (\d+)$", output, re.MULTILINE)
        outputs = re.findall(r"^OUTPUT (\w+) unknown (\d+) first_ns (-?[\d.]+)$", output, re.MULTILINE)
        if status != 0 or summary is None or [port for port, _, _ in outputs] != CONTROL_OUTPUTS:
            fail(f"run {name} did not finish, see {log_path}")
        for port, count, first in outputs:
            if int(count):
                failing.append(f"{name}:{port} X/Z in {count} cycles from {first} ns")
        worst = max(worst, int(summary.group(4)))
        print(f"run {name}: reset ends {summary.group(1)} ns, {summary.group(2)} cycles checked, {summary.group(4)} of {len(CONTROL_OUTPUTS)} outputs unknown")

    # RESULT
    figures = f"rst_ns {arguments.rst_ns:g} presetn_ns {arguments.presetn_ns:g} runs {len(RUNS)} cycles {arguments.cycles} outputs {len(CONTROL_OUTPUTS)}"
    if failing:
        fail(f"{figures} unknown " + "; ".join(failing))
    print(f"CHECK {NAME} jmm_top PASS {figures} unknown 0")


main()

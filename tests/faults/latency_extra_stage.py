import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--port", default="res_data[0]")
arguments = parser.parse_args()

with open(arguments.source) as handle:
    text = handle.read()

# One more register in front of the port: its driver now feeds a flip-flop and an inverter
driver = re.compile(r"\.(Y|QN?)\(\s*" + re.escape(arguments.port) + r"\s*\)")
if len(driver.findall(text)) != 1:
    sys.exit(f"{arguments.port} has no single cell driver")
text = driver.sub(lambda match: f".{match.group(1)}(fault_stage_d)", text)
stage = """  wire fault_stage_d;
  wire fault_stage_qn;
  DFFHQNx1_ASAP7_75t_L fault_stage (.CLK(clk), .D(fault_stage_d), .QN(fault_stage_qn));
  INVx1_ASAP7_75t_L fault_stage_inverter (.A(fault_stage_qn), .Y(%s));
endmodule""" % arguments.port
position = text.index("endmodule", text.index("module jmm_top"))
text = text[:position] + stage + text[position + len("endmodule"):]
with open(arguments.target, "w") as handle:
    handle.write(text)
print(f"{arguments.port}: one register stage added")

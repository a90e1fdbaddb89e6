import os
import re
import subprocess
import sys
import tempfile

# Proves one synthesized module instance equal to its RTL module with Yosys.
# Usage: module_equiv.py NETLIST INSTANCE RTL_MODULE [PARAMETER=VALUE ...]
netlist, instance, rtl_module = sys.argv[1:4]
parameters = sys.argv[4:]
root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
depth = 8

# NETLIST MODULES
text = open(netlist).read()
modules = {}
for match in re.finditer(r"^module (\S+) \(.*?^endmodule", text, re.S | re.M):
    modules[match.group(1)] = match.group(0)
top_name = f"\\{rtl_module}$dbf.{instance}"
if top_name not in modules:
    print(f"module equiv: FAIL, no module {top_name} in {netlist}")
    sys.exit(1)
children = [name for name in modules if name.startswith(f"\\dbf_clock_gate$dbf.{instance}.")]

# FLOPS AS REGISTERS
# Each flop becomes a behavioural register of its own name. The netlist keeps the RTL's
# register names on the nets behind the flops' inverted outputs, and Yosys pairs those
# with the RTL's registers. Any other sequential cell stops the check.
flops = 0


def register(match):
    global flops
    pins = dict(re.findall(r"\.(\w+)\(([^()]*?)\s*\)", match.group(2)))
    state = f"flop_state_{flops}"
    flops += 1
    return (f"reg {state} ;\n  always @(posedge {pins['CLK']} ) {state} <= {pins['D']} ;\n"
            f"  assign {pins['QN']} = ~{state} ;\n")


gate = []
for name in [top_name] + children:
    body = re.sub(r"DFFHQNx1_ASAP7_75t_[LRS]+\s+(\\\S+)\s*\((.*?)\);\n", register, modules[name], flags=re.S)
    leftover = re.findall(r"^\s*((?:DFF|SDF|DLL|DHL|ASYNC)\w*)\s", body, re.M)
    if leftover:
        print(f"module equiv: FAIL, sequential cells that the check does not model: {sorted(set(leftover))}")
        sys.exit(1)
    gate.append(body)
gate_text = "\n".join(gate).replace(top_name + " ", "gate_top ")

# YOSYS
# The clock gate is the same plain gate on both sides, so every register steps in every
# cycle of the proof and the gates' enables are compared as nets. The induction depth
# exceeds the pipeline depth of these modules.
libraries = []
for vt in ("LVT", "RVT", "SLVT"):
    for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
        libraries.append(f"{flow_home}/platforms/asap7/lib/NLDM/asap7sc7p5t_{group}_{vt}_TT_nldm_{date}.lib.gz")
rtl_files = [f"{root}/rtl/dbf_pkg.sv", f"{root}/rtl/{rtl_module}.sv", f"{root}/rtl/dbf_clock_gate.sv"]
with tempfile.TemporaryDirectory() as work:
    with open(f"{work}/gate.v", "w") as handle:
        handle.write(gate_text)
    with open(f"{work}/icg.v", "w") as handle:
        handle.write("module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);\n"
                     "  assign GCLK = CLK & (ENA | SE);\nendmodule\n")
    settings = " ".join(f"-G {parameter}" for parameter in parameters)
    script = f"""
read_slang {' '.join(rtl_files)} {work}/icg.v --top {rtl_module} --no-implicit-memories {settings}
proc; memory; flatten; delete t:$check t:$print; opt_clean; splitnets -format []
rename {rtl_module} gold
design -stash gold
read_liberty -ignore_miss_func {' '.join(libraries)}
read_verilog {work}/icg.v {work}/gate.v
hierarchy -top gate_top
proc; memory; flatten; delete t:$check t:$print; opt_clean; splitnets -format []
rename gate_top gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_struct
equiv_induct -seq {depth}
equiv_status
"""
    with open(f"{work}/equiv.ys", "w") as handle:
        handle.write(script)
    result = subprocess.run(["yosys", "-q", "-l", f"{work}/equiv.log", f"{work}/equiv.ys"],
                            capture_output=True, text=True)
    log = open(f"{work}/equiv.log").read() if os.path.exists(f"{work}/equiv.log") else ""
    if os.environ.get("EQUIV_KEEP"):
        subprocess.run(["cp", "-r", work, os.environ["EQUIV_KEEP"]])

status = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", log)
if result.returncode != 0 or not status:
    print(f"module equiv: FAIL, {instance}: Yosys stopped")
    print("\n".join(log.splitlines()[-15:]) or result.stderr[-2000:])
    sys.exit(1)
proven, unproven = int(status.group(1)), int(status.group(2))
if unproven or "Equivalence successfully proven" not in log:
    print(f"module equiv: FAIL, {instance}: {unproven} of {proven + unproven} points unproven")
    for line in re.findall(r"Unproven \$equiv \S+ (\S+)", log)[:10]:
        print(f"  unproven {line}")
    sys.exit(1)
print(f"module equiv: {instance} ({rtl_module}) equals its RTL, {proven} points, {flops} registers")

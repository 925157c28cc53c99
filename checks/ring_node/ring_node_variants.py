import argparse
import json
import os
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--node", required=True)
parser.add_argument("--support", required=True, nargs="+")
parser.add_argument("--liberty", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--yosys", default="yosys")
arguments = parser.parse_args()

TOP = "arq_ring_node"
NETLIST_TOP = "arq_ring_node_variants"
DELAY_CELL = "ring_node_delay"
RING_CLOCK = "ring_clk"
# The handshake and response registers that every node has; a netlist without one of them on
# ring_clk is refused, so that a renamed register cannot drop out of the check unseen.
REQUIRED = ["holding", "request", "response_ready", "response_local", "emitting", "emit_index", "out_data", "out_frame"]

for path in [arguments.node, arguments.liberty] + arguments.support:
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"ring node variants: {path} is missing or empty")
os.makedirs(arguments.out, exist_ok=True)


def run_yosys(name, commands):
    script = os.path.join(arguments.out, f"{name}.ys")
    log = os.path.join(arguments.out, f"{name}.log")
    with open(script, "w") as file:
        file.write("\n".join(commands) + "\n")
    result = subprocess.run([arguments.yosys, "-q", "-l", log, "-s", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        print(result.stdout)
        sys.exit(f"ring node variants: yosys failed on {script}, see {log}")


# GENERIC NETLIST
# proc leaves one $dff or $adff per register with its enable as a multiplexer in front of D, so D
# below is the whole next-state path. The flops are named after their register before flattening
# and are left unmapped, so that each keeps its name. The kit's Liberty leaves the clock-gate cell a
# black box, which the simulator takes from the kit's model.
node_json = os.path.join(arguments.out, "node.json")
sources = " ".join(arguments.support + [arguments.node])
run_yosys("synth", [
    f"read_liberty -lib {arguments.liberty}",
    f"read_verilog {sources}",
    f"hierarchy -check -top {TOP}",
    "proc",
    "rename -wire -suffix _reg t:$dff t:$adff",
    "flatten",
    "opt_expr",
    "opt_clean",
    "techmap t:$dff t:$adff %u %n",
    "opt_expr",
    "opt_clean",
    "check -assert",
    f"write_json {node_json}",
])

with open(node_json) as file:
    design = json.load(file)
module = design["modules"].get(TOP)
if module is None:
    sys.exit(f"ring node variants: {node_json} has no module {TOP}")
ring_clock_bits = module["ports"].get(RING_CLOCK, {}).get("bits")
if not ring_clock_bits:
    sys.exit(f"ring node variants: {TOP} has no port {RING_CLOCK}")

# RING CLOCK FLOPS
flops = []
registers = []
next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
for cell_name, cell in sorted(module["cells"].items()):
    if cell["type"] not in ("$dff", "$adff"):
        continue
    if cell["connections"]["CLK"] != ring_clock_bits:
        continue
    if not cell_name.endswith("_reg") or cell_name.startswith("$"):
        sys.exit(f"ring node variants: flop {cell_name} is not named after a register")
    register = cell_name[:-len("_reg")]
    net = module["netnames"].get(register)
    width = len(cell["connections"]["Q"])
    if net is None or net["bits"] != cell["connections"]["Q"]:
        sys.exit(f"ring node variants: flop {cell_name} does not drive the whole of {register}")
    offset = net.get("offset", 0)
    first = len(flops)
    for index in range(width):
        name = register if width == 1 else f"{register}[{offset + index}]"
        flops.append(name)
        mask_bit = next_bit
        late_bit = next_bit + 1
        next_bit += 2
        module["cells"][f"delay_{len(flops) - 1}"] = {
            "hide_name": 0,
            "type": DELAY_CELL,
            "parameters": {},
            "attributes": {},
            "port_directions": {"d": "input", "late": "input", "q": "output"},
            "connections": {"d": [cell["connections"]["D"][index]], "late": [mask_bit], "q": [late_bit]},
        }
        cell["connections"]["D"][index] = late_bit
    registers.append((register, first, width))

missing = [name for name in REQUIRED if name not in [register for register, first, width in registers]]
if missing:
    sys.exit(f"ring node variants: no {RING_CLOCK} register named {' '.join(missing)}")

# Mask bit n selects the late D of flop n.
flop_count = len(flops)
mask_bits = [module["cells"][f"delay_{index}"]["connections"]["late"][0] for index in range(flop_count)]
late_bits = [module["cells"][f"delay_{index}"]["connections"]["q"][0] for index in range(flop_count)]
module["ports"]["delay_mask"] = {"direction": "input", "bits": mask_bits}
module["netnames"]["delay_mask"] = {"hide_name": 0, "bits": mask_bits, "attributes": {}}
module["netnames"]["late_d"] = {"hide_name": 0, "bits": late_bits, "attributes": {}}

variants_json = os.path.join(arguments.out, "variants.json")
with open(variants_json, "w") as file:
    json.dump({"creator": design.get("creator", ""), "modules": {NETLIST_TOP: module}}, file)

netlist = os.path.join(arguments.out, "netlist.v")
run_yosys("write", [
    f"read_json {variants_json}",
    f"write_verilog -noattr {netlist}",
])

# VARIANT TABLE
# Variant 0 has no late flop. Each register with several bits is made late as a whole, then bit by bit.
variants = [("zero delay", 0)]
for register, first, width in registers:
    whole = ((1 << width) - 1) << first
    variants.append((register, whole))
    if width > 1:
        for index in range(width):
            variants.append((flops[first + index], 1 << (first + index)))

with open(os.path.join(arguments.out, "variants.vh"), "w") as file:
    file.write(f"localparam integer FLOP_COUNT = {flop_count};\n")
    file.write(f"localparam integer VARIANT_COUNT = {len(variants)};\n\n")
    file.write("function automatic [FLOP_COUNT-1:0] variant_mask(input integer index);\n")
    file.write("    case (index)\n")
    for index, (name, mask) in enumerate(variants):
        file.write(f"        {index}: variant_mask = {flop_count}'h{mask:x};\n")
    file.write(f"        default: variant_mask = {{FLOP_COUNT{{1'bx}}}};\n")
    file.write("    endcase\n")
    file.write("endfunction\n\n")
    file.write("function automatic string variant_name(input integer index);\n")
    file.write("    case (index)\n")
    for index, (name, mask) in enumerate(variants):
        file.write(f"        {index}: variant_name = \"{name}\";\n")
    file.write("        default: variant_name = \"none\";\n")
    file.write("    endcase\n")
    file.write("endfunction\n")

with open(os.path.join(arguments.out, "flops.txt"), "w") as file:
    for index, name in enumerate(flops):
        file.write(f"flop {index} {name}\n")

print(f"{flop_count} {RING_CLOCK} flops in {len(registers)} registers, {len(variants)} variants")
for register, first, width in registers:
    print(f"register {register} {width}")

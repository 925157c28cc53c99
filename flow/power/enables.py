"""Registers of the RTL by clock gate and load enable, and each ungated group's load fraction."""
import collections
import json
import re
import sys

design, run_activity, window_activity, synth_netlist = sys.argv[1:5]


def module(name):
    slice_name, _, rest = name.partition(".")
    if slice_name.startswith("u_slice") and rest:
        return slice_name + "." + module(rest)
    parts = name.split(".")
    if len(parts) == 1:
        return "(top level)"
    if len(parts) > 2 and parts[1].startswith("u_") and not parts[1].endswith(("_gate", "_sync")):
        parts = parts[:2]
    else:
        parts = parts[:1]
    return re.sub(r"\[\d+\]", "[*]", ".".join(parts))


def duties(path):
    values = {}
    for line in open(path):
        match = re.match(r"set \{::power_activity\((.*)\)\} \{(\S+) (\S+)\}$", line)
        if match:
            values[match.group(1)] = float(match.group(3))
    return values


top = json.load(open(design))["modules"]["arq_top"]
names = {}
for name, net in sorted(top["netnames"].items(), key=lambda item: (item[1]["hide_name"], -item[0].count("."), len(item[0]))):
    name = name.replace("\\", "")
    for index, bit in enumerate(net["bits"]):
        label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
        names.setdefault(bit, []).append(label)


def register_name(cell_name, bit):
    # A flattened cell's name holds its instance path; its own wire is the one below that path.
    path = cell_name.replace("\\", "").replace("$flatten", "", 1).rpartition(".$")[0]
    for label in names[bit]:
        if label.startswith(path + "."):
            return label
    return names[bit][0]

gated_clocks = {cell["connections"]["GCLK"][0] for cell in top["cells"].values() if cell["type"] == "sg13g2_slgcp_1"}

# REGISTERS
counts = collections.defaultdict(collections.Counter)
groups = collections.defaultdict(lambda: {"bits": 0, "registers": set()})
for cell_name, cell in top["cells"].items():
    if not re.match(r"\$_?(a?dffe?|aldffe?|dffsre?|dlatch)", cell["type"]):
        continue
    ports = cell["connections"]
    width = len(ports["Q"])
    register = re.sub(r"\[\d+\]$", "", register_name(cell_name, ports["Q"][0]))
    gated = ports["CLK"][0] in gated_clocks if "CLK" in ports else False
    enable = ports.get("EN")
    kind = ("gated" if gated else "ungated") + (", enable" if enable else ", no enable")
    counts[module(register)][kind] += width
    if not gated:
        key = (names[enable[0]][0], int(cell["parameters"]["EN_POLARITY"], 2)) if enable else (None, 1)
        groups[(module(register), key)]["bits"] += width
        groups[(module(register), key)]["registers"].add(register)

print("RTL_BITS\tmodule\tgated, enable\tgated, no enable\tungated, enable\tungated, no enable")
for name in sorted(counts):
    row = counts[name]
    print(f"RTL_BITS\t{name}\t" + "\t".join(str(row[k]) for k in ("gated, enable", "gated, no enable", "ungated, enable", "ungated, no enable")))

# SYNTHESIS NETLIST
text = open(synth_netlist).read()
cells = re.findall(r"^\s*(sg13g2_\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S | re.M)
synth_gated = {re.search(r"\.GCLK\((\S+?)\)", body).group(1) for kind, name, body in cells if kind == "sg13g2_slgcp_1"}
synth = collections.defaultdict(collections.Counter)
for kind, name, body in cells:
    if re.match(r"sg13g2_(s?df|dl[hl])", kind):
        clock = re.search(r"\.CLK\((\S+?)\)", body).group(1)
        suffix = "enable" if "$_DFFE_" in name or "$_SDFFE_" in name or "$_SDFFCE_" in name else "no enable"
        synth[module(name.lstrip("\\").split("$")[0])][("gated" if clock in synth_gated else "ungated") + ", " + suffix] += 1
print("SYNTH_FLOPS\tmodule\tgated, enable\tgated, no enable\tungated, enable\tungated, no enable")
for name in sorted(synth):
    row = synth[name]
    print(f"SYNTH_FLOPS\t{name}\t" + "\t".join(str(row[k]) for k in ("gated, enable", "gated, no enable", "ungated, enable", "ungated, no enable")))

# LOAD FRACTIONS
run = duties(run_activity)
window = duties(window_activity)
print("GROUP\tmodule\tenable\tbits\trun\twindow\tregisters")
for (name, (enable, polarity)), group in sorted(groups.items(), key=lambda item: -item[1]["bits"]):
    if enable is None:
        fractions = (1.0, 1.0)
    else:
        if enable not in run or enable not in window:
            sys.exit(f"enables: no activity for {enable}")
        fractions = tuple(value if polarity else 1.0 - value for value in (run[enable], window[enable]))
    registers = " ".join(sorted(group["registers"]))
    print(f"GROUP\t{name}\t{enable or '(none)'}\t{group['bits']}\t{fractions[0]:.4f}\t{fractions[1]:.4f}\t{registers}")

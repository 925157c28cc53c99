"""Net activity of one scope of a SAIF file, as a Tcl array of {transitions per second, duty}."""
import re
import sys

saif, scope, out = sys.argv[1:4]
path = scope.split("/")
unit = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
net_line = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")

stack = []
in_net = False
counts = {}
scale = duration = None
for line in open(saif):
    text = line.strip()
    if text.startswith("(TIMESCALE"):
        number, name = re.match(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text).groups()
        scale = int(number) * unit[name]
    elif text.startswith("(DURATION"):
        duration = int(re.match(r"\(DURATION\s+(\d+)\)", text).group(1))
    elif text.startswith("(INSTANCE"):
        stack.append(text.split()[1])
    elif text == "(NET":
        in_net = True
    elif text == ")":
        if in_net:
            in_net = False
        elif stack:
            stack.pop()
    elif in_net and stack == path:
        match = net_line.match(text)
        if not match:
            sys.exit(f"saif_activity: unparsed line: {text}")
        counts[match.group(1).replace("\\", "")] = [int(value) for value in match.groups()[1:]]

if scale is None or duration is None or not counts:
    sys.exit(f"saif_activity: no timescale, duration or nets for {scope} in {saif}")
seconds = duration * scale
with open(out, "w") as tcl:
    tcl.write(f"set ::power_duration_s {seconds:.9g}\n")
    for name, (low, high, unknown, toggles) in sorted(counts.items()):
        duty = high / (low + high) if low + high else 0.0
        tcl.write(f"set {{::power_activity({name})}} {{{toggles / seconds:.6g} {duty:.6g}}}\n")
print(f"{len(counts)} nets in {scope}, {seconds * 1e6:.3f} us")

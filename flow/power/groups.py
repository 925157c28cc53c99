"""Power of one level by group, RTL module and cell type, from flow/power/power.tcl's table."""
import collections
import csv
import sys

table, label = sys.argv[1:3]


def module(name):
    parts = name.split(".")
    if len(parts) == 1:
        return "(top level)"
    if len(parts) > 2 and parts[1].startswith("u_") and not parts[1].endswith(("_gate", "_sync")):
        return ".".join(parts[:2])
    return parts[0]


rows = list(csv.DictReader(open(table), delimiter="\t"))
power = {row["instance"]: float(row["total_w"]) * 1e3 for row in rows}
cells = {row["instance"]: row["cell"] for row in rows}
classes = {row["instance"]: row["class"] for row in rows}

# A tree cell's power is shared out among the modules of the registers, macros and slices below it.
drives = collections.defaultdict(set)
loads = collections.defaultdict(set)
for line in open(table + ".tree"):
    net, inst, master, pin = line.replace("\\", "").rstrip("\n").split("\t")
    if pin == "drives":
        drives[inst].add(net)
    else:
        loads[net].add(inst)

below = {}


def sinks(inst):
    if inst not in below:
        below[inst] = collections.Counter()
        for net in drives.get(inst, ()):
            for load in loads.get(net, ()):
                if classes.get(load) == "clock" and load != inst:
                    below[inst].update(sinks(load))
                elif classes.get(load) in ("register", "sram"):
                    below[inst][module(load)] += 1
                elif classes.get(load) == "slice":
                    below[inst][load] += 1
    return below[inst]


sys.setrecursionlimit(20000)
share = collections.defaultdict(collections.Counter)
for inst, kind in classes.items():
    if kind != "clock":
        continue
    found = sinks(inst) if module(inst) == "(top level)" else {module(inst): 1}
    weight = sum(found.values())
    for name, number in found.items():
        share[name][inst] = power[inst] * number / weight
    if not weight:
        share["(no register below)"][inst] = power[inst]

total = sum(power.values())
print(f"{label}: {total:.2f} mW, {len(rows)} instances")
group = collections.Counter()
count = collections.Counter()
for inst, kind in classes.items():
    group[kind] += power[inst]
    count[kind] += 1
for kind in ("clock", "register", "logic", "sram", "slice"):
    if count[kind]:
        print(f"GROUP\t{kind}\t{count[kind]}\t{group[kind]:.3f}\t{100 * group[kind] / total:.1f}")

for name, parts in sorted(share.items(), key=lambda item: -sum(item[1].values())):
    value = sum(parts.values())
    print(f"CLOCK_BY_MODULE\t{name}\t{len(parts)}\t{value:.3f}\t{100 * value / group['clock']:.1f}")
for kind, title, key in (("register", "MODULE", module), ("clock", "CELL", cells.get), ("register", "CELL", cells.get)):
    sums = collections.Counter()
    numbers = collections.Counter()
    for inst in classes:
        if classes[inst] == kind:
            sums[key(inst)] += power[inst]
            numbers[key(inst)] += 1
    for name, value in sums.most_common():
        print(f"{kind.upper()}_BY_{title}\t{name}\t{numbers[name]}\t{value:.3f}\t{100 * value / group[kind]:.1f}")

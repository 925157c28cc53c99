"""Counts the violations in a report of the strict antenna deck, rule by rule, and fails on any."""

import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_KEYS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_KEYS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
RATIO_KEYS = {f"Ant.{rule}_{metal}": key for metal, key in zip(METALS, METAL_KEYS) for rule in "be"}
RATIO_KEYS.update({f"Ant.{rule}_{via}": key for via, key in zip(VIAS, VIA_KEYS) for rule in "df"})
RULES = (["Ant.a", "Ant.c"] + [f"Ant.{rule}_{metal}" for metal in METALS for rule in "be"]
         + [f"Ant.{rule}_{via}" for via in VIAS for rule in "df"] + ["Ant.g", "Ant.h", "Ant.i"])


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: antenna_report.py LEVEL REPORT.lyrdb OUTPUT")
    level, report, output = sys.argv[1:]
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"antenna_report.py: cannot read {report}: {error}")

    # A rule that the report does not list did not run.
    categories = root.find("categories")
    listed = [category.findtext("name") for category in categories.findall("category")] if categories is not None else []
    missing = [rule for rule in RULES if rule not in listed]
    unknown = [name for name in listed if name not in RULES]

    # VIOLATIONS
    # Each item is one gate, with the net's ratios as values; the worst cumulative ratio is kept.
    counts = {rule: 0 for rule in RULES}
    worst = {}
    items = root.find("items")
    for item in items.findall("item") if items is not None else []:
        rule = item.findtext("category", "").strip("'")
        if rule not in counts:
            unknown.append(rule)
            continue
        counts[rule] += 1
        for value in item.iter("value"):
            if rule in RATIO_KEYS and value.text and value.text.startswith(f"[#{RATIO_KEYS[rule]}]"):
                ratio = float(value.text.rsplit(" ", 1)[1])
                worst[rule] = max(worst.get(rule, 0.0), ratio)

    total = sum(counts.values())
    lines = [f"{level} strict antenna, {len(RULES) - len(missing)} of {len(RULES)} rules run"]
    for rule in RULES:
        if rule in missing:
            lines.append(f"rule {rule} NOT RUN")
        elif counts[rule]:
            ratio = f" worst ratio {worst[rule]:.1f}" if rule in worst else ""
            lines.append(f"rule {rule} gates {counts[rule]}{ratio}")
    for name in sorted(set(unknown)):
        lines.append(f"unknown rule {name}")
    verdict = "PASS" if total == 0 and not missing and not unknown else "FAIL"
    lines.append(f"antenna violations {total}")
    lines.append(f"ANTENNA {verdict}")
    with open(output, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()

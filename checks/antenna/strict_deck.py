"""Writes a run-time copy of the kit's antenna deck in which a driver's diffusion protects a gate only from the layer that joins it."""

import re
import sys

# The kit's deck credits a net with a diode when any layer up to TopMetal2 joins it to diffusion, and
# then holds it to the ratio with a diode (20,000). Charge collects layer by layer, so each layer's
# ratio is taken here over the net as joined up to that layer, and is zero once that net reaches more
# than 0.16 um2 of diffusion. Every net is then held to the ratio without a diode.
EDITS = [
    ("layer ratio with the diffusion joined so far",
     r"\{ var => eval\(layer\.to_s\) \},\n(\s*)\"put\('#\{ratio_name\}', area\(#\{var\}\) / area\)\"",
     "{ 'd' => diode, var => eval(layer.to_s) },\n\\1\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
    ("no net counts as protected",
     r"\"put\('has_diode', area\(d\) > 0\.16 \? 1 : 0\)\"",
     "\"put('has_diode', 0)\""),
    ("rule values from the kit's folder",
     r"^(\s*)script_dir = File\.expand_path\(File\.dirname\(__FILE__\)\)$",
     None),
]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: strict_deck.py KIT_DECK OUTPUT")
    kit_deck, output = sys.argv[1:]
    with open(kit_deck) as channel:
        text = channel.read()

    # The copy runs from the build folder, so the deck's own folder is written in for its rule values.
    folder = kit_deck.rsplit("/", 1)[0]
    for name, pattern, replacement in EDITS:
        if replacement is None:
            replacement = f"\\1script_dir = '{folder}'"
        text, count = re.subn(pattern, replacement, text, flags=re.MULTILINE)
        if count != 1:
            sys.exit(f"strict_deck.py: '{name}' matched {count} times in {kit_deck}, expected once")

    with open(output, "w") as channel:
        channel.write(text)


if __name__ == "__main__":
    main()

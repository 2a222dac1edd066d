# ------------------------------------------------------------------
# abstract_layers.py  Abstract blocked to one layer, shapes above it
# ------------------------------------------------------------------

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("blocked", type=Path, help="abstract with every layer in use blocked")
parser.add_argument("shapes", type=Path, help="abstract with the shapes themselves")
parser.add_argument("top_layer", help="highest routing layer blocked over the die, such as M7")
parser.add_argument("output", type=Path)
arguments = parser.parse_args()

top = int(arguments.top_layer[1:])


def above(layer):
    match = re.fullmatch(r"[MV](\d+)", layer)
    return bool(match) and int(match.group(1)) >= top + (layer[0] == "M")


def obstructions(text):
    """Layer sections of the OBS block, in order: [(layer, [RECT lines])]."""
    block = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    sections = []
    for line in block.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            sections.append((words[1], []))
        elif words[:1] == ["RECT"]:
            sections[-1][1].append(" ".join(words))
    return block, sections


blocked = arguments.blocked.read_text()
shapes = arguments.shapes.read_text()

# Pin shapes, which the shapes abstract repeats as obstructions
pin_shapes = set()
for pin in re.finditer(r"^  PIN (\S+)\n(.*?)\n  END \1$", shapes, re.S | re.M):
    layer = None
    for line in pin.group(2).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            pin_shapes.add((layer, " ".join(words)))

# Below and at the top layer the die stays blocked. Above it the supply
# straps stand as obstructions shape by shape, and the pins as pins.
block, blocked_sections = obstructions(blocked)
_, shape_sections = obstructions(shapes)
kept = [(layer, rects) for layer, rects in blocked_sections if not above(layer)]
for layer, rects in shape_sections:
    if above(layer):
        rects = [rect for rect in rects if (layer, rect) not in pin_shapes]
        if rects:
            kept.append((layer, rects))

lines = ["", "  OBS"]
for layer, rects in kept:
    lines.append(f"    LAYER {layer} ;")
    lines.extend(f"     {rect}" for rect in rects)
lines.append("  END")
arguments.output.write_text(blocked[:block.start()] + "\n".join(lines) + "\n" + blocked[block.end():])

summary = ", ".join(f"{layer} {'die' if not above(layer) else len(rects)}" for layer, rects in kept
                    if re.fullmatch(r"M\d+", layer))
print(f"abstract {arguments.output.name}: obstructions {summary}")

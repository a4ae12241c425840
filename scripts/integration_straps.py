import argparse
import sys
from collections import defaultdict
from pathlib import Path

import odb

LAYERS = ("M9", "M8", "M7")
# A strap that spans at least this share of the core in its own direction counts as a block strap, even
# where SRAMs or the keep-out break it. Shorter ones are listed apart.
FULL_SHARE = 0.75


def fail(message):
    print(f"integration_straps: {message}", file=sys.stderr)
    sys.exit(1)


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def spread(values):
    low = min(values)
    high = max(values)
    return number(low) if high - low < 0.0015 else f"{number(low)} to {number(high)}"


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()
if not Path(args.odb).is_file():
    fail(f"{args.odb} is missing")

database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    fail(f"{args.odb} holds no block")
block = chip.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_extent = {"vertical": core.dy() / dbu, "horizontal": core.dx() / dbu}

# STRAP SEGMENTS BY CENTRE LINE
rails = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") and net.isSpecial():
        rails[net.getSigType()] = rails.get(net.getSigType(), []) + [net]
for kind in ("POWER", "GROUND"):
    if len(rails.get(kind, [])) != 1:
        fail(f"expected one special {kind.lower()} net, found {len(rails.get(kind, []))}")

straps = defaultdict(list)
for kind in ("POWER", "GROUND"):
    net = rails[kind][0]
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer().getName() not in LAYERS:
                continue
            vertical = box.getDY() > box.getDX()
            direction = "vertical" if vertical else "horizontal"
            width = min(box.getDX(), box.getDY())
            centre = (box.xMin() + box.xMax()) // 2 if vertical else (box.yMin() + box.yMax()) // 2
            low, high = (box.yMin(), box.yMax()) if vertical else (box.xMin(), box.xMax())
            straps[(box.getTechLayer().getName(), net.getName(), direction, width, centre)].append((low, high))

# GROUPS OF ONE LAYER, RAIL, DIRECTION, WIDTH AND REACH
groups = defaultdict(list)
for (layer, rail, direction, width, centre), segments in straps.items():
    low = min(low for low, _ in segments) / dbu
    high = max(high for _, high in segments) / dbu
    reach = "block" if high - low >= FULL_SHARE * core_extent[direction] else "local"
    groups[(layer, direction, reach, width, rail)].append((centre / dbu, width / dbu, low, high))
for layer in LAYERS:
    for kind in ("POWER", "GROUND"):
        rail = rails[kind][0].getName()
        if not any(key[0] == layer and key[2] == "block" and key[4] == rail for key in groups):
            fail(f"{args.odb}: no {rail} strap across the block on {layer}")

rows = []
order = {layer: index for index, layer in enumerate(LAYERS)}
for key in sorted(groups, key=lambda key: (order[key[0]], key[1], key[2], -key[3], key[4])):
    layer, direction, reach, width, rail = key
    members = sorted(groups[key])
    centres = [centre for centre, _, _, _ in members]
    steps = [second - first for first, second in zip(centres, centres[1:])]
    pitch = spread(steps) if steps else "single"
    others = [strap for other, items in groups.items() for strap in items
              if other[:3] == key[:3] and other[4] != rail]
    gaps = []
    for centre, size, low, high in members:
        beside = [abs(centre - other) - (size + other_size) / 2
                  for other, other_size, other_low, other_high in others if other_low < high and low < other_high]
        if beside:
            gaps.append(min(beside))
    rows.append((layer, rail, direction, "across the block" if reach == "block" else "local",
                 str(len(members)), number(width / dbu), pitch,
                 spread(centres), spread([high - low for _, _, low, high in members]),
                 spread(gaps) if gaps else "none"))

lines = [f".. Supply straps on {', '.join(LAYERS)} of {args.odb}: layer, rail, direction, reach, straps, width, "
         f"pitch, centres, span and gap to the other rail (um) (scripts/integration_tables.sh)"]
lines += ["   " + ", ".join(f'"{field}"' for field in row) for row in rows]
Path(args.out).write_text("\n".join(lines) + "\n")
print(f"integration_straps: {args.out}, {len(rows)} rows")

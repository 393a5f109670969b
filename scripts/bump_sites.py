# Bump sites of the top level

import math
import re
import struct
import sys
import zlib
from pathlib import Path

import odb

RAILS = ("VDD_AO", "VDD_SW", "VSS")
SOURCE_LAYER = "M9"
SOURCE_STEP = 2.0
COLOURS = {
    "die": (250, 250, 250),
    "strip": (214, 228, 245),
    "partition": (247, 214, 208),
    "macro": (160, 160, 160),
    "VDD_AO": (31, 90, 180),
    "VDD_SW": (200, 40, 30),
    "VSS": (40, 40, 40),
}
SCALE = 2


def settings(path):
    """Numbers of the flow settings, so that the outline and the bumps share one source."""
    found = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set (\w+) ([-\d.]+)\s*$", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


def grid(first, limit, pitch):
    lines = []
    value = first
    while value <= limit + 1e-6:
        lines.append(round(value, 3))
        value += pitch
    return lines


def write_png(path, width, height, shapes):
    """Rectangles and discs, painted in order, into an RGB image with y upward."""
    pixels = [bytearray(COLOURS["die"] * width) for _ in range(height)]
    for kind, colour, box in shapes:
        x0, y0, x1, y1 = (int(round(v * SCALE)) for v in box)
        for row in range(max(0, y0), min(height, y1 + 1)):
            line = pixels[height - 1 - row]
            for column in range(max(0, x0), min(width, x1 + 1)):
                if kind == "disc":
                    dx = column - (x0 + x1) / 2
                    dy = row - (y0 + y1) / 2
                    if dx * dx + dy * dy > ((x1 - x0) / 2) ** 2:
                        continue
                line[3 * column:3 * column + 3] = bytes(colour)
    raw = b"".join(b"\x00" + bytes(line) for line in pixels)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def main(db_path, toml_path, png_path):
    flow = settings(Path(__file__).resolve().parent.parent / "flow/kitimat_rse/settings.tcl")
    pitch = flow["bump_pitch"]
    pad = flow["bump_pad"]
    reach = flow["bump_edge_reach"]

    # Read the floorplan
    print(f"bump sites: reading {db_path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = die.xMax() / dbu
    height = die.yMax() / dbu

    def box(inst):
        bbox = inst.getBBox()
        return (bbox.xMin() / dbu, bbox.yMin() / dbu, bbox.xMax() / dbu, bbox.yMax() / dbu)

    partitions = sorted(box(inst) for inst in block.getInsts() if inst.getMaster().getName() == "rse_bank")
    macros = [box(inst) for inst in block.getInsts()
              if inst.getMaster().isBlock() and inst.getMaster().getName() != "rse_bank"]
    if len(partitions) != 4:
        sys.exit(f"bump sites: expected 4 partitions, found {len(partitions)}")
    strip_low = max(part[3] for part in partitions)
    print(f"bump sites: die {width:.3f} x {height:.3f} um, strip from y = {strip_low:.3f} um")

    # Lay out both grids
    # The supply grid starts half a pad from the south-west corner and the
    # ground grid one edge reach from it, so each grid mirrors the other about
    # the die centre. A supply site whose pad centre lies below the strip, over
    # the partitions or a channel beside them, is VDD_SW.
    supply = [(x, y) for x in grid(pad / 2, width - pad / 2, pitch) for y in grid(pad / 2, height - pad / 2, pitch)]
    ground = [(x, y) for x in grid(reach, width - pad / 2, pitch) for y in grid(reach, height - pad / 2, pitch)]
    sites = {"VDD_AO": [], "VDD_SW": [], "VSS": ground}
    for x, y in supply:
        sites["VDD_SW" if y < strip_low else "VDD_AO"].append((x, y))

    # Check the edge rule, the partitions' share and the pad spacing
    failures = []
    regions = {
        "VDD_AO": (0.0, strip_low, height),
        "VDD_SW": (0.0, 0.0, strip_low),
        "VSS": (0.0, 0.0, height),
    }
    for rail, (_, low, high) in regions.items():
        here = sites[rail]
        edges = {
            "west": [x for x, y in here if x <= reach],
            "east": [x for x, y in here if x >= width - reach],
        }
        if low <= 0.0:
            edges["south"] = [y for x, y in here if y <= reach]
        if high >= height:
            edges["north"] = [y for x, y in here if y >= height - reach]
        for edge, found in edges.items():
            if not found:
                failures.append(f"{rail} has no bump within {reach} um of the {edge} edge")
    for index, (x0, y0, x1, y1) in enumerate(partitions):
        count = sum(1 for x, y in sites["VDD_SW"] if x0 <= x <= x1 and y0 <= y <= y1)
        print(f"bump sites: partition {index} has {count} VDD_SW bumps")
        if count < 2:
            failures.append(f"partition {index} has {count} VDD_SW bumps")
    closest = min(math.dist(a, b) for a in supply for b in ground)
    print(f"bump sites: closest supply and ground bumps {closest:.2f} um apart")
    if closest < pad:
        failures.append(f"supply and ground pads {closest:.2f} um apart overlap")

    # Feed each bump at points along its own rail's straps under the pad
    straps = {rail: [] for rail in RAILS}
    for rail in RAILS:
        net = block.findNet(rail)
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() == SOURCE_LAYER:
                    straps[rail].append((shape.xMin() / dbu, shape.yMin() / dbu, shape.xMax() / dbu, shape.yMax() / dbu))
    sources = {rail: [] for rail in RAILS}
    for rail in RAILS:
        for x, y in sites[rail]:
            under = [s for s in straps[rail] if s[0] < x + pad / 2 and s[2] > x - pad / 2 and s[1] <= y <= s[3]]
            if not under:
                failures.append(f"{rail} bump at ({x}, {y}) has no {SOURCE_LAYER} strap under its pad")
            for x0, y0, x1, y1 in under:
                centre = round((x0 + x1) / 2, 3)
                for offset in grid(-pad / 2 + SOURCE_STEP / 2, pad / 2, SOURCE_STEP):
                    if y0 <= y + offset <= y1:
                        sources[rail].append((centre, round(y + offset, 3)))

    for failure in failures:
        print(f"bump sites: FAIL {failure}")
    if failures:
        sys.exit(1)

    # Write the sign-off sources
    lines = [
        "# Bump sites of kitimat_rse: written by scripts/bump_sites.py from the floorplan",
        f"# Die {width:.3f} x {height:.3f} um. Bumps on a {pitch:g} um grid per rail with {pad:g} um pads,",
        f"# the supply grid from ({pad / 2:g}, {pad / 2:g}) um and the ground grid from ({reach:g}, {reach:g}) um.",
    ]
    for rail in RAILS:
        lines.append(f"# {rail}: {len(sites[rail])} bumps at " + " ".join(f"({x:g}, {y:g})" for x, y in sites[rail]))
    lines.append("")
    lines.append("[power]")
    for rail in RAILS:
        lines.append(f"sources.{rail} = [")
        lines.extend(f'  ["{SOURCE_LAYER}", {x:.3f}, {y:.3f}],' for x, y in sources[rail])
        lines.append("]")
    Path(toml_path).write_text("\n".join(lines) + "\n")
    for rail in RAILS:
        print(f"bump sites: {rail} {len(sites[rail])} bumps, {len(sources[rail])} source points")
    print(f"bump sites: wrote {toml_path}")

    # Draw the bump map
    shapes = [("box", COLOURS["strip"], (0, strip_low, width, height))]
    shapes += [("box", COLOURS["partition"], part) for part in partitions]
    shapes += [("box", COLOURS["macro"], macro) for macro in macros]
    for rail in RAILS:
        for x, y in sites[rail]:
            shapes.append(("disc", COLOURS[rail], (x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2)))
    write_png(png_path, int(round(width * SCALE)), int(round(height * SCALE)), shapes)
    print(f"bump sites: drew {png_path}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: openroad -python -exit -no_init scripts/bump_sites.py DB TOML PNG")
    main(*sys.argv[1:])

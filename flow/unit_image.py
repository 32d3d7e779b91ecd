import argparse
import collections
import struct
import zlib

import numpy
import odb
from openroad import Tech

# UNITS AND COLOURS
UNITS = [
    ("core.list", "list unit", (214, 39, 40)),
    ("core.stage_store", "stage store", (31, 119, 180)),
    ("core.fg_array", "f/g PE array", (44, 160, 44)),
    ("core.control", "schedule control", (255, 127, 14)),
    ("core.psum", "partial sums", (148, 103, 189)),
    ("core.bit_store", "decoded bits", (140, 86, 75)),
    ("core.fork_trace", "fork trace", (227, 119, 194)),
    ("core.out_phase", "output phase", (188, 189, 34)),
    ("smallblock", "small-block decoder", (23, 190, 207)),
    ("hadamard", "small-block decoder", (23, 190, 207)),
    ("llr_in", "LLR input", (255, 187, 120)),
    ("dec_out", "output", (152, 223, 138)),
    ("ring", "ring interface", (120, 120, 120)),
    ("core", "core registers", (255, 152, 150)),
]
OTHER = (200, 200, 200)
MACRO = (90, 90, 90)
CLOCK = (0, 0, 0)
BACKGROUND = (255, 255, 255)


def unit_of(name):
    for prefix, label, colour in UNITS:
        if name.startswith(prefix):
            return label, colour
    return None


def assign_units(block):
    # Named registers and macros keep their unit. Every other cell takes the unit of the nearest named cell that
    # it drives, found by a breadth-first search backwards from the named cells. Clock nets and the scan tie net
    # are not followed.
    units = {}
    queue = collections.deque()
    for inst in block.getInsts():
        found = unit_of(inst.getName())
        if found:
            units[inst.getName()] = found
            queue.append(inst)
    while queue:
        inst = queue.popleft()
        found = units[inst.getName()]
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if not iterm.isInputSignal() or net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                continue
            if net.getITermCount() > 1000:
                continue
            for driver in net.getITerms():
                if driver.isOutputSignal() and driver.getInst().getName() not in units:
                    units[driver.getInst().getName()] = found
                    queue.append(driver.getInst())
    return units


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("image")
    parser.add_argument("--pixels-per-um", type=float, default=6.0)
    arguments = parser.parse_args()

    tech = Tech()
    database = tech.getDB()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    scale = arguments.pixels_per_um / dbu
    die = block.getDieArea()
    width, height = int(die.dx() * scale) + 1, int(die.dy() * scale) + 1
    image = numpy.full((height, width, 3), BACKGROUND, dtype=numpy.uint8)
    units = assign_units(block)

    def paint(box, colour, outline=None):
        left, right = int(box.xMin() * scale), max(int(box.xMax() * scale), int(box.xMin() * scale) + 1)
        bottom, top = int(box.yMin() * scale), max(int(box.yMax() * scale), int(box.yMin() * scale) + 1)
        rows = slice(height - top, height - bottom)
        image[rows, left:right] = colour
        if outline:
            image[height - top, left:right] = outline
            image[height - bottom - 1, left:right] = outline
            image[rows, left] = outline
            image[rows, right - 1] = outline

    # CELLS, THEN MACROS
    counts = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        if master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if master.getName().startswith(("BUF", "INV")) and inst.getName().startswith("clk"):
            colour, label = CLOCK, "clock tree"
        else:
            label, colour = units.get(inst.getName(), ("other", OTHER))
        counts[label] += 1
        paint(inst.getBBox(), colour)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            paint(inst.getBBox(), MACRO, outline=(0, 0, 0))
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (0, 0, 0)

    write_png(arguments.image, image)
    for label, count in counts.most_common():
        print(f"unit_image: {label:22s} {count:7d} cells")
    print(f"unit_image: wrote {arguments.image} ({width} x {height})")


main()

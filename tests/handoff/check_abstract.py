import argparse
import sys

import odb

ROUTING = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
ABOVE = {"V7", "M8", "V8", "M9", "V9", "Pad"}


def main():
    parser = argparse.ArgumentParser(description="Check an abstract LEF against the block's database.")
    parser.add_argument("database")
    parser.add_argument("tech_lef")
    parser.add_argument("lef")
    args = parser.parse_args()

    failures = []
    text = open(args.lef).read()
    for word in ABOVE:
        if f"LAYER {word} ;" in text:
            failures.append(f"the LEF names layer {word}")

    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    block = database.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    abstract = odb.dbDatabase.create()
    odb.read_lef(abstract, args.tech_lef)
    library = odb.read_lef(abstract, args.lef)
    masters = {master.getName(): master for master in library.getMasters()} if library else {}
    if "pdec" not in masters:
        print("FAIL abstract: the LEF has no macro pdec")
        sys.exit(1)
    master = masters["pdec"]

    # OUTLINE
    size = (master.getWidth() / abstract.getTech().getDbUnitsPerMicron(),
            master.getHeight() / abstract.getTech().getDbUnitsPerMicron())
    outline = (die.dx() / unit, die.dy() / unit)
    if abs(size[0] - outline[0]) > 1e-3 or abs(size[1] - outline[1]) > 1e-3:
        failures.append(f"size {size[0]:.3f} x {size[1]:.3f} um, database {outline[0]:.3f} x {outline[1]:.3f} um")

    # PINS
    def layers_of_term(term):
        return sorted({box.getTechLayer().getName() for pin in term.getBPins() for box in pin.getBoxes()})

    def layers_of_mterm(mterm):
        return sorted({box.getTechLayer().getName() for pin in mterm.getMPins() for box in pin.getGeometry()})

    def edges(boxes, x_low, y_low, x_high, y_high):
        found = set()
        for box in boxes:
            if box.xMin() <= x_low:
                found.add("west")
            if box.xMax() >= x_high:
                found.add("east")
            if box.yMin() <= y_low:
                found.add("south")
            if box.yMax() >= y_high:
                found.add("north")
        return found

    terms = {term.getName(): term for term in block.getBTerms()}
    mterms = {mterm.getName(): mterm for mterm in master.getMTerms()}
    for name in sorted(set(terms) - set(mterms)):
        failures.append(f"pin {name} is missing from the LEF")
    for name in sorted(set(mterms) - set(terms)):
        failures.append(f"pin {name} is not in the database")
    scale = abstract.getTech().getDbUnitsPerMicron() / unit
    for name in sorted(set(terms) & set(mterms)):
        term, mterm = terms[name], mterms[name]
        if layers_of_term(term) != layers_of_mterm(mterm):
            failures.append(f"pin {name} on {layers_of_term(term)} in the database, {layers_of_mterm(mterm)} in the LEF")
        if term.getSigType() not in ("POWER", "GROUND"):
            placed = edges([box for pin in term.getBPins() for box in pin.getBoxes()],
                           die.xMin(), die.yMin(), die.xMax(), die.yMax())
            drawn = edges([box for pin in mterm.getMPins() for box in pin.getGeometry()],
                          0, 0, master.getWidth(), master.getHeight())
            if placed != drawn:
                failures.append(f"pin {name} on edge {sorted(placed)} in the database, {sorted(drawn)} in the LEF")
        if str(term.getIoType()) != str(mterm.getIoType()):
            failures.append(f"pin {name} is {term.getIoType()} in the database, {mterm.getIoType()} in the LEF")

    # OBSTRUCTIONS
    blocked = {}
    for box in master.getObstructions():
        blocked.setdefault(box.getTechLayer().getName(), []).append(box)
    routing = sorted(layer for layer in blocked if layer.startswith("M"))
    if routing != ROUTING:
        failures.append(f"obstructions on {routing}, expected {ROUTING}")
    for layer in ROUTING:
        boxes = blocked.get(layer, [])
        if boxes and not any(box.xMin() <= 0 and box.yMin() <= 0 and box.xMax() >= master.getWidth()
                             and box.yMax() >= master.getHeight() for box in boxes):
            failures.append(f"the obstruction on {layer} does not cover the whole outline")

    supplies = sorted(name for name, term in terms.items() if term.getSigType() in ("POWER", "GROUND"))
    for failure in failures:
        print(f"FAIL abstract: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS abstract: {size[0]:.3f} x {size[1]:.3f} um, {len(mterms)} pins with the database's layers and "
          f"edges (supplies {', '.join(supplies)}), M1 to M7 blocked over the whole outline, nothing above M7")


if __name__ == "__main__":
    main()

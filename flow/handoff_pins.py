import argparse
import csv
import re
from collections import OrderedDict

import odb

EDGES = ("north", "east", "south", "west", "core")


def edge_of(box, die):
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description="Write every pin shape to a CSV file, and the integration "
                                     "note's pin table, one row for each bus or single port, to an RST file.")
    parser.add_argument("database")
    parser.add_argument("csv")
    parser.add_argument("rst")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    block = database.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    rows = []
    for term in block.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                # supply straps run over the whole core rather than from an edge
                supply = term.getSigType() in ("POWER", "GROUND")
                rows.append({
                    "pin": term.getName(),
                    "direction": term.getIoType().lower(),
                    "use": term.getSigType().lower(),
                    "layer": box.getTechLayer().getName(),
                    "edge": "core" if supply else edge_of(box, die),
                    "x_um": f"{(box.xMin() + box.xMax()) / 2 / unit:.3f}",
                    "y_um": f"{(box.yMin() + box.yMax()) / 2 / unit:.3f}",
                    "run": "north to south" if box.getDY() > box.getDX() else "east to west",
                })
    with open(args.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(sorted(rows, key=lambda row: (row["pin"], row["layer"], row["x_um"], row["y_um"])))

    # GROUPS
    # A bus becomes one row. The position is the span along its edge, in um from the die's south-west corner.
    groups = OrderedDict()
    for row in rows:
        match = re.match(r"^(\w+)\[(\d+)\]$", row["pin"])
        name = match.group(1) if match else row["pin"]
        key = (name, row["edge"], row["layer"], row["direction"])
        group = groups.setdefault(key, {"bits": set(), "along": [], "shapes": 0, "use": row["use"], "run": set()})
        group["run"].add(row["run"])
        if match:
            group["bits"].add(int(match.group(2)))
        along = float(row["x_um"]) if row["edge"] in ("north", "south", "core") else float(row["y_um"])
        group["along"].append(along)
        group["shapes"] += 1

    lines = [".. list-table::", "   :header-rows: 1", "", "   * - Edge", "     - Layer", "     - Pins",
             "     - Direction", "     - Span (um)"]
    ordered = sorted(groups.items(), key=lambda item: (EDGES.index(item[0][1]), item[0][2], item[0][0]))
    for (name, edge, layer, direction), group in ordered:
        if group["bits"]:
            label = f"``{name}[{max(group['bits'])}:{min(group['bits'])}]``"
        else:
            label = f"``{name}``"
        if group["use"] in ("power", "ground"):
            label += f", {group['shapes']} straps, {' and '.join(sorted(group['run']))}"
        span = f"{min(group['along']):.1f} to {max(group['along']):.1f}"
        lines += [f"   * - {edge}", f"     - {layer}", f"     - {label}", f"     - {direction}", f"     - {span}"]
    with open(args.rst, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pins: {len({row['pin'] for row in rows})} pins, {len(rows)} shapes, {len(groups)} rows in {args.rst}")


if __name__ == "__main__":
    main()

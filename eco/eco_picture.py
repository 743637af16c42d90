# ---------------------------------------------------------------------------
# eco_picture.py : final layout with the ECO's new cells ringed
# ---------------------------------------------------------------------------

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "flow"))

import klayout.db as db
import picture

# Black, since red is the event intake's colour and the new cells lie near it
NEW_COLOUR = "#000000"
WIDTH = 2400

# A ring's diameter as a share of the die's width, about 9 um or 45 pixels,
# since a cell is only one to five pixels wide in the picture
RING_SHARE = 0.02


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_picture.py DUMP PICTURE PREFIX")
    source, target, prefix = sys.argv[1:4]
    dump = picture.Dump(source)
    new_cells = {index for index, cell in dump.cells.items()
                 if cell.kind == "core" and cell.name.startswith(prefix)}
    if not new_cells:
        sys.exit("eco_picture: no cell of %s begins with %s" % (dump.database, prefix))

    # Placement by unit, as the flow's final picture draws it
    units = picture.assign_units(dump)
    title = "tgen placement by unit, %s, %d new cells (%s) ringed" % (dump.database, len(new_cells), prefix)
    drawing = picture.Picture(dump.die, title)
    drawing.style("#000000", fill=False).insert(dump.die)
    shapes = {}
    for unit, colour, legend in picture.UNIT_STYLES:
        shapes[unit] = drawing.style(colour, legend=legend)
    for unit, colour, legend in picture.UNIT_STYLES[5:7]:
        shapes["macro " + unit] = drawing.style(colour, fill=False, width=3)
    for index, cell in dump.cells.items():
        if cell.kind == "block":
            shapes["macro " + picture.macro_unit(cell.name)].insert(cell.box)
        elif cell.kind == "core" and index not in new_cells:
            shapes[units[index]].insert(cell.box)

    # New cells last, filled and ringed
    filled = drawing.style(NEW_COLOUR, legend="new cells")
    rings = drawing.style(NEW_COLOUR, fill=False, width=4)
    radius = RING_SHARE * dump.die.width() / 2
    for index in sorted(new_cells):
        box = dump.cells[index].box
        filled.insert(box)
        centre = box.center()
        circle = db.DBox(centre.x - radius, centre.y - radius, centre.x + radius, centre.y + radius)
        rings.insert(db.DPolygon.ellipse(circle, 32))
    masters = sorted({dump.cells[index].master for index in new_cells})
    drawing.notes.append("Each of the %d new cells is filled black and ringed %.0f um across (%d masters)."
                         % (len(new_cells), 2 * radius, len(masters)))
    drawing.save(target, WIDTH)
    print("eco_picture: %d cells of %s marked, %d masters" % (len(new_cells), prefix, len(masters)))


if __name__ == "__main__":
    main()

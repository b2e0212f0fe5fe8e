# Read a handed-off GDS back in KLayout:
# klayout -b -r handoff_read_gds.py -rd gds=FILE -rd top=NAME -rd readback=FILE [-rd blocks="NAME=GDS ..."]

import os

import klayout.db as db


def contents(layout, cell):
    """Own shapes on each layer and placed children of a cell."""
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = {}
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index).name
        children[child] = children.get(child, 0) + instance.size()
    return shapes, children


name = os.path.basename(gds)
with open(readback, "a") as summary:
    def record(text):
        summary.write(f"{top} gds: {text}\n")
        summary.flush()
        print(text)

    try:
        layout = db.Layout()
        layout.read(gds)
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [top]:
            raise RuntimeError(f"top cells {tops}, not {top}")
        cell = layout.top_cell()
        box = cell.dbbox()
        if box.empty() or layout.cells() < 2:
            raise RuntimeError("empty layout")
        shapes, children = contents(layout, cell)
        placed = ", ".join(f"{count} {child}" for child, count in sorted(children.items())
                           if child.startswith(("rld_", "RM_IHPSG13")))
        record(f"{name}: top cell {top}, bbox ({box.left:.3f}, {box.bottom:.3f}) to "
               f"({box.right:.3f}, {box.top:.3f}) um, {layout.cells()} cells, "
               f"{layout.layers()} layers, top places {placed}")

        # A block inside must be the block handed off on its own.
        for item in globals().get("blocks", "").split():
            block, path = item.split("=", 1)
            alone = db.Layout()
            alone.read(path)
            inside = layout.cell(block)
            if inside is None:
                raise RuntimeError(f"no cell {block}")
            if contents(layout, inside) != contents(alone, alone.top_cell()):
                raise RuntimeError(f"cell {block} differs from {os.path.basename(path)} in its own shapes or children")
            record(f"cell {block} has the shapes and children of {os.path.basename(path)}")
    except Exception as fault:
        record(f"FAILED: {name}: {fault}")
        raise SystemExit(1)

#!/usr/bin/env python3
"""Drawing-grid check of a merged GDS, cell by cell.

Every shape is checked in the coordinates of its own cell, and every
placement for an on-grid displacement, a right-angle rotation and unit
magnification, so that the whole layout is on the grid exactly when both
hold. Shapes inside the kit's SRAM macros are counted apart: the kit draws
some of them off the grid, and they are reported, not judged.

usage: gds_grid.py LAYOUT.gds [GRID_NM]
"""

import sys

import klayout.db as db

KIT_MACRO_PREFIX = "RM_IHPSG13_"
TEXT_DATATYPE = 25


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    path = sys.argv[1]
    grid = int(sys.argv[2]) if len(sys.argv) == 3 else 5

    layout = db.Layout()
    layout.read(path)
    if abs(layout.dbu - 0.001) > 1e-9:
        raise SystemExit(f"{path}: database unit {layout.dbu} um, expected 0.001")

    kit_cells = set()
    for cell in layout.each_cell():
        if cell.name.startswith(KIT_MACRO_PREFIX):
            kit_cells.add(cell.cell_index())
            kit_cells.update(cell.called_cells())

    own_shapes = kit_shapes = 0
    own_off = {}
    kit_off = {}
    placements_off = []
    first = None
    for cell in layout.each_cell():
        in_kit = cell.cell_index() in kit_cells
        for layer_index in layout.layer_indexes():
            info = layout.get_info(layer_index)
            if info.datatype == TEXT_DATATYPE:
                continue
            for shape in cell.shapes(layer_index).each():
                if shape.is_text():
                    continue
                polygon = shape.polygon
                if polygon is None:
                    continue
                points = list(polygon.each_point_hull())
                for hole in range(polygon.holes()):
                    points.extend(polygon.each_point_hole(hole))
                off = any(point.x % grid or point.y % grid for point in points)
                key = f"{info.layer}/{info.datatype}"
                if in_kit:
                    kit_shapes += 1
                    if off:
                        kit_off[key] = kit_off.get(key, 0) + 1
                else:
                    own_shapes += 1
                    if off:
                        own_off[key] = own_off.get(key, 0) + 1
                        if first is None:
                            first = f"{cell.name} layer {key} at {polygon.bbox()}"
        for instance in cell.each_inst():
            trans = instance.cplx_trans
            vectors = [trans.disp]
            if instance.is_regular_array():
                vectors += [instance.a, instance.b]
            good = (abs(trans.mag - 1.0) < 1e-12 and not trans.is_complex()
                    and all(vector.x % grid == 0 and vector.y % grid == 0 for vector in vectors))
            if not good:
                placements_off.append(f"{instance.cell.name} in {cell.name} at {trans}")

    print(f"{path}: {layout.cells()} cells, grid {grid} nm")
    print(f"own shapes {own_shapes}, off grid {sum(own_off.values())} {own_off}")
    print(f"kit SRAM shapes {kit_shapes}, off grid {sum(kit_off.values())} {kit_off}")
    print(f"placements off grid {len(placements_off)}")
    for entry in placements_off[:10]:
        print(f"  {entry}")
    if first:
        print(f"first own shape off grid: {first}")
    if own_off or placements_off:
        print("GRID FAIL")
        return 1
    print("GRID PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

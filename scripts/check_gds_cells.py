# Cells of a merged GDS against the files they came from:
# klayout -zz -r check_gds_cells.py -rd gds=FILE -rd refs="FILE..."

import os
import sys

import pya


def read(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"{path}: no such file")
    layout = pya.Layout()
    layout.read(path)
    if layout.cells() == 0:
        raise RuntimeError(f"{path}: no cells")
    return layout


def contents(layout, cell):
    """Own shapes by layer and datatype, and placed instances, of one cell."""
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            key = f"{info.layer}/{info.datatype}"
            shapes[key] = shapes.get(key, 0) + count
    instances = sum(instance.size() for instance in cell.each_inst())
    return shapes, instances


def differences(merged, reference):
    shapes, instances = merged
    reference_shapes, reference_instances = reference
    layers = [f"{key}: {shapes.get(key, 0)}, reference {reference_shapes.get(key, 0)}"
              for key in sorted(set(shapes) | set(reference_shapes))
              if shapes.get(key, 0) != reference_shapes.get(key, 0)]
    if not layers and instances == reference_instances:
        return None
    return "; ".join([f"{sum(shapes.values())} shapes, reference {sum(reference_shapes.values())}",
                      f"{instances} instances, reference {reference_instances}"] + layers)


def main():
    gds_file = globals().get("gds", "")
    reference_files = globals().get("refs", "").split()
    name = os.path.basename(gds_file)
    if not gds_file or not reference_files:
        print("gds cells: FAILED, -rd gds=... and -rd refs=... are both needed")
        return 1

    try:
        layout = read(gds_file)
    except Exception as fault:
        print(f"gds cells: {gds_file}: FAILED, {fault}")
        return 1

    compared = set()
    mismatched = set()
    mismatches = 0
    faults = 0
    for path in reference_files:
        try:
            reference = read(path)
        except Exception as fault:
            print(f"FAILED {fault}")
            faults += 1
            continue
        shared = 0
        for reference_cell in reference.each_cell():
            cell = layout.cell(reference_cell.name)
            if cell is None:
                continue
            shared += 1
            compared.add(cell.name)
            found = differences(contents(layout, cell), contents(reference, reference_cell))
            if found:
                mismatches += 1
                mismatched.add(cell.name)
                print(f"MISMATCH {cell.name} against {os.path.basename(path)}: {found}")
        print(f"{os.path.basename(path)}: {shared} cells compared")

        # A reference that shares no cell checks nothing.
        if shared == 0:
            print(f"FAILED {path}: none of its cells is in {name}")
            faults += 1

    status = "passed" if mismatches == 0 and faults == 0 else "FAILED"
    print(f"gds cells: {gds_file}: {len(compared)} cells compared, {mismatches} mismatches "
          f"in {len(mismatched)} cells, {faults} unreadable or unused references, {status}")
    return 0 if status == "passed" else 1


sys.exit(main())

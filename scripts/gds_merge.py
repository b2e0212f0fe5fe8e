# GDS of a routed level from its DEF and the GDS of its cells, each cell drawn once:
# klayout -zz -r gds_merge.py -rd design=NAME -rd def=FILE -rd tech=LYT -rd gds="FILE..."
#   -rd out=FILE [-rd layer_map=FILE] [-rd allow_empty=REGEX]

import os
import re
import sys

import pya


class MergeError(Exception):
    pass


def argument(name, default=None):
    value = globals().get(name, default)
    if value is None:
        raise MergeError(f"-rd {name}=... is missing")
    return value


def layer_index(layout, info):
    index = layout.find_layer(info.layer, info.datatype)
    if index is None:
        index = layout.insert_layer(pya.LayerInfo(info.layer, info.datatype))
    return index


def flat_drawing(layout, cell):
    """Polygons and texts of a cell and everything below it, by layer and datatype."""
    drawing = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = pya.Region(pya.RecursiveShapeIterator(layout, cell, index))

        # Text alignment is left out, since the kit's SRAM files carry the
        # same labels with and without it.
        labels = pya.RecursiveShapeIterator(layout, cell, index)
        labels.shape_flags = pya.Shapes.STexts
        texts = []
        while not labels.at_end():
            text = labels.shape().text.transformed(labels.trans())
            texts.append((text.string, str(text.trans), text.size))
            labels.next()

        if not region.is_empty() or texts:
            key = (info.layer, info.datatype)
            previous = drawing.get(key, (pya.Region(), []))
            drawing[key] = (previous[0] + region, sorted(previous[1] + texts))
    return drawing


def same_drawing(layout_a, cell_a, layout_b, cell_b):
    drawing_a = flat_drawing(layout_a, cell_a)
    drawing_b = flat_drawing(layout_b, cell_b)
    if drawing_a.keys() != drawing_b.keys():
        return False
    for key, (region, texts) in drawing_a.items():
        other_region, other_texts = drawing_b[key]
        if texts != other_texts or not (region ^ other_region).is_empty():
            return False
    return True


class Merge:
    def __init__(self, layout, placeholders):
        self.layout = layout
        self.placeholders = placeholders
        self.errors = []

    def read(self, path):
        source = pya.Layout()
        source.read(path)
        if source.dbu != self.layout.dbu:
            raise MergeError(f"{path}: database unit {source.dbu} um, not {self.layout.dbu} um")
        self.source = source
        self.taken = {}
        self.drawn = set()
        self.layers = {index: layer_index(self.layout, source.get_info(index))
                       for index in source.layer_indexes()}
        for name in sorted(self.placeholders):
            cell = source.cell(name)
            if name in self.placeholders and cell is not None:
                self.take(cell.cell_index())

        # A cell that is drawn already is never read again, but the file's
        # cell of that name must be the same drawing, or the merged layout
        # would hold another file's version of it. The comparison waits until
        # the file is copied, since every change to the layout makes the next
        # one walk the whole hierarchy again.
        compared = 0
        for source_cell in source.each_cell():
            target = self.layout.cell(source_cell.name)
            if target is None or source_cell.cell_index() in self.drawn:
                continue
            compared += 1
            if not same_drawing(source, source_cell, self.layout, target):
                self.errors.append(f"cell {source_cell.name} of {path} differs from the cell of that name already merged")
        print(f"{os.path.basename(path)}: {len(self.drawn)} cells drawn, "
              f"{compared} already drawn and compared")

    def take(self, source_index):
        """Index of the cell in the merged layout that stands for a source cell."""
        if source_index in self.taken:
            return self.taken[source_index]
        source_cell = self.source.cell(source_index)
        name = source_cell.name
        target = self.layout.cell(name)
        if target is not None and name not in self.placeholders:
            self.taken[source_index] = target.cell_index()
            return target.cell_index()

        if target is None:
            target = self.layout.cell(self.layout.add_cell(name))
        self.placeholders.discard(name)
        self.taken[source_index] = target.cell_index()
        self.drawn.add(source_index)

        for index, merged_index in self.layers.items():
            if not source_cell.shapes(index).is_empty():
                target.shapes(merged_index).insert(source_cell.shapes(index))
        for instance in source_cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = self.take(array.cell_index)
            if instance.has_prop_id():
                target.insert(array, pya.Layout.properties_id(instance.properties()))
            else:
                target.insert(array)
        return target.cell_index()


def merge():
    design = argument("design")
    def_file = argument("def")
    tech_file = argument("tech")
    gds_files = argument("gds").split()
    out_file = argument("out")
    layer_map = argument("layer_map", "")
    allow_empty = argument("allow_empty", "")

    # A failed merge leaves no GDS behind that could pass for its result.
    if os.path.exists(out_file):
        os.remove(out_file)
    missing = [path for path in [def_file, tech_file, layer_map] + gds_files if path and not os.path.isfile(path)]
    if missing:
        raise MergeError("missing input " + " ".join(missing))
    if not gds_files:
        raise MergeError("no GDS files to merge")

    # routed DEF
    technology = pya.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    if layer_map:
        options.lefdef_config.map_file = layer_map
    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.cell(design)
    if top is None:
        raise MergeError(f"{def_file} has no cell {design}")

    # The DEF reader draws every macro from its LEF view. Those cells are
    # emptied and wait for their GDS. Vias and fill belong to the DEF.
    placeholders = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
            continue
        cell.clear()
        placeholders.add(cell.name)
    print(f"{os.path.basename(def_file)}: {layout.cells()} cells, {len(placeholders)} macros from LEF")

    merge = Merge(layout, placeholders)
    for path in gds_files:
        merge.read(path)

    # Only the top's own tree is written.
    keep = set(top.called_cells()) | {top.cell_index()}
    unused = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in keep]
    layout.delete_cells(unused)

    allowed = re.compile(allow_empty) if allow_empty else None
    for cell in layout.each_cell():
        if not cell.is_empty():
            continue
        if allowed is not None and allowed.match(cell.name):
            print(f"empty cell {cell.name} allowed")
        else:
            merge.errors.append(f"cell {cell.name} has no drawing")

    for error in merge.errors:
        print("ERROR " + error)
    if merge.errors:
        raise MergeError(f"{len(merge.errors)} errors, {out_file} not written")

    # Without dates in the records, the same inputs give the same bytes.
    save = pya.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(out_file, save)
    print(f"gds_merge: {out_file}: {layout.cells()} cells, top {design}")


# KLayout ends with status 0 on a SystemExit that carries a message, so every
# failure leaves through an explicit status of 1.
try:
    merge()
except Exception as fault:
    print(f"gds_merge: FAILED, {fault}")
    sys.exit(1)

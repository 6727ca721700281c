import os
import sys

import klayout.db as db


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


# Distinct shapes by layer, and instances. Where two merged layouts share a
# cell, the stream step writes it with the shapes of both (the kit's two
# memories carry RSC_IHPSG13_CDLYX1 with its boundary on different layers),
# so a cell of the final GDS may hold more than one source gives it.
def content(layout, cell):
    shapes = set()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        shapes.update((info.layer, info.datatype, str(shape)) for shape in cell.shapes(layer).each())
    instances = {(layout.cell(instance.cell_index).name, str(instance.cplx_trans),
                  str(instance.a), str(instance.b), instance.na, instance.nb) for instance in cell.each_inst()}
    return shapes, instances


# MERGED LAYOUTS
# Every shape and instance of each cell of a layout that the stream step
# merges in must stand in the same cell of the final GDS. A cell left as a
# name only would give an empty memory or partition.
final_path, top_name = sys.argv[1], sys.argv[2]
final = load(final_path)
tops = [cell.name for cell in final.top_cells()]
if tops != [top_name]:
    sys.exit(f"gds: {final_path} has top cells {tops}, not {top_name}")

faults = []
for source_path in sys.argv[3:]:
    source = load(source_path)
    source_name = os.path.basename(source_path)
    earlier = len(faults)
    for cell in source.each_cell():
        merged = final.cell(cell.name)
        if merged is None:
            faults.append(f"{cell.name} is missing")
        else:
            merged_shapes, merged_instances = content(final, merged)
            shapes, instances = content(source, cell)
            lost_shapes = len(shapes - merged_shapes)
            lost_instances = len(instances - merged_instances)
            if lost_shapes or lost_instances:
                faults.append(f"{cell.name} lacks {lost_shapes} shapes and {lost_instances} instances of {source_name}")
    lacking = len(faults) - earlier
    print(f"gds: {os.path.basename(final_path)} holds the {source.cells()} cells of {source_name}"
          f"{f', {lacking} of them in part' if lacking else ''}")

for fault in faults[:20]:
    print(f"gds: {fault}")
sys.exit(1 if faults else 0)

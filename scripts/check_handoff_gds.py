import os
import sys

import pya

failures = 0


def verdict(rule, ok, message):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {rule}: {message}")
    if not ok:
        failures += 1


def load(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        print(f"FAIL gds: {path} is missing or empty")
        sys.exit(1)
    layout = pya.Layout()
    layout.read(path)
    return layout


def own_shapes(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            key = shape.text.string if shape.is_text() else str(shape.polygon)
            shapes.setdefault((info.layer, info.datatype), []).append(key)
    return {layer: sorted(keys) for layer, keys in shapes.items()}


def children(cell):
    counts = {}
    for inst in cell.each_inst():
        counts[inst.cell.name] = counts.get(inst.cell.name, 0) + inst.size()
    return counts


# LAYOUTS
arguments = globals()
top_file = arguments.get("top", "")
partition_file = arguments.get("partition", "")
if not top_file or not partition_file:
    print("FAIL gds: usage klayout -zz -r check_handoff_gds.py -rd top=GDS -rd partition=GDS")
    sys.exit(1)
top = load(top_file)
partition = load(partition_file)

# TOP CELLS
top_names = [cell.name for cell in top.top_cells()]
partition_names = [cell.name for cell in partition.top_cells()]
verdict("top_cell", top_names == ["cachalot_eir"], f"{os.path.basename(top_file)} has top cells {top_names}")
verdict("partition_cell", partition_names == ["lookup_partition"],
        f"{os.path.basename(partition_file)} has top cells {partition_names}")
own = partition.cell("lookup_partition")
if own is None or own.is_empty():
    verdict("partition_content", False, "the partition's own GDS holds no lookup_partition with content")
    sys.exit(1)

# PARTITIONS IN THE TOP
merged = top.cell("lookup_partition")
top_cell = top.cell("cachalot_eir")
if merged is None or top_cell is None:
    verdict("merged", False, f"the top's GDS holds {'no' if top_cell is None else 'a'} cachalot_eir and "
            f"{'no' if merged is None else 'a'} lookup_partition")
    sys.exit(1)
placed = children(top_cell).get("lookup_partition", 0)
verdict("instances", placed == 8, f"{placed} instances of lookup_partition in cachalot_eir (8 expected)")
verdict("outline", merged.dbbox() == own.dbbox(),
        f"lookup_partition is {merged.dbbox()} in the top and {own.dbbox()} alone")

# SAME PARTITION AS HANDED OFF
# The merge defines the cells that both levels use (vias and standard cells) once from each level, so those cells
# hold every shape twice in the top's GDS. They are compared by their distinct shapes, and the count is noted.
own_children = children(own)
verdict("partition_instances", children(merged) == own_children,
        f"{sum(own_children.values())} instances of {len(own_children)} cells inside lookup_partition")
expected = own_shapes(partition, own)
found = own_shapes(top, merged)
verdict("partition_shapes", found == expected, f"{sum(len(shapes) for shapes in found.values())} shapes of "
        f"lookup_partition itself in the top, {sum(len(shapes) for shapes in expected.values())} in its own GDS")
differing = []
doubled = 0
for name in own_children:
    if top.cell(name) is None:
        differing.append(name)
        continue
    merged_shapes = own_shapes(top, top.cell(name))
    own_cell_shapes = own_shapes(partition, partition.cell(name))
    if {key: set(shapes) for key, shapes in merged_shapes.items()} != \
            {key: set(shapes) for key, shapes in own_cell_shapes.items()}:
        differing.append(name)
    elif merged_shapes != own_cell_shapes:
        doubled += 1
verdict("leaf_cells", not differing, f"{len(differing)} of {len(own_children)} cells under lookup_partition differ"
        + (f", first {differing[0]}" if differing else ""))
print(f"NOTE leaf_cells: {doubled} cells under lookup_partition hold their shapes more than once in the top's GDS")

if failures:
    print(f"check_handoff_gds: {failures} failed")
    sys.exit(1)
print("check_handoff_gds: passed")

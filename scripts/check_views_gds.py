#!/usr/bin/env python3
"""GDS checks of a hand-off level, run with KLayout's Python module.

usage: check_views_gds.py LEVEL GDS LEF TOP_METAL [BLOCK BLOCK_LEF COUNT]
"""
import re
import sys

import klayout.db as db

# ASAP7 drawing layers
METALS = {1: 19, 2: 20, 3: 30, 4: 40, 5: 50, 6: 60, 7: 70, 8: 80, 9: 90}
VIAS = {1: 21, 2: 25, 3: 35, 4: 45, 5: 55, 6: 65, 7: 75, 8: 85}
# The kit ships the register file with no layout.
EMPTY_ALLOWED = re.compile(r"^fakeregfile_")


def result(ok, rule, detail):
    print(f"{'PASS' if ok else 'FAIL'} {rule}: {detail}")
    return 0 if ok else 1


def lef_size(path, name):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO\s+" + re.escape(name) + r"\b(.*?)^END\s+" + re.escape(name), text, re.M | re.S)
    size = macro and re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
    if not size:
        raise ValueError(f"no SIZE of {name} in {path}")
    return float(size.group(1)), float(size.group(2))


def layer_shapes(layout, cell, number, recursive):
    index = layout.find_layer(number, 0)
    if index is None:
        return 0
    if not recursive:
        return cell.shapes(index).size()
    return sum(1 for _ in cell.begin_shapes_rec(index))


def main():
    level, gds, lef, top_metal = sys.argv[1:5]
    top_metal = int(top_metal)
    failed = 0

    layout = db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    failed += result(tops == [level], f"gds_top/{level}", f"top cells {tops}, {layout.cells()} cells")
    top = layout.cell(level)
    if top is None:
        return failed + 1

    width, height = lef_size(lef, level)
    box = top.dbbox()
    same = abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3 \
        and abs(box.width() - width) < 1e-3 and abs(box.height() - height) < 1e-3
    failed += result(same, f"gds_outline/{level}", f"bounding box {box}, LEF size {width} x {height}")

    # ROUTING
    # Vias come as cells of their own (VIA_*). A layer file that misses the technology
    # LEF loses them with only a warning, so each cut layer must show up in them.
    metals = {m: layer_shapes(layout, top, METALS[m], False) for m in range(1, top_metal + 1)}
    via_cells = {inst.cell_index for inst in top.each_inst() if inst.cell.name.startswith("VIA_")}
    vias = {v: sum(layer_shapes(layout, layout.cell(index), VIAS[v], True) for index in via_cells)
            for v in range(1, top_metal)}
    failed += result(all(metals.values()) and all(vias.values()), f"gds_routing/{level}",
                     f"own shapes on M1 to M{top_metal} {list(metals.values())}, "
                     f"{len(via_cells)} via cells with V1 to V{top_metal - 1} {list(vias.values())}")

    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    unexpected = [name for name in empty if not EMPTY_ALLOWED.match(name)]
    failed += result(not unexpected, f"gds_empty_cells/{level}",
                     f"empty cells {empty}, of which not the kit's stand-ins {unexpected}")

    # PARTITIONS
    if len(sys.argv) > 5:
        block, block_lef, count = sys.argv[5], sys.argv[6], int(sys.argv[7])
        cell = layout.cell(block)
        if cell is None:
            return failed + result(False, f"gds_block/{level}", f"no cell {block}")
        block_width, block_height = lef_size(block_lef, block)
        metal_shapes = [layer_shapes(layout, cell, METALS[m], True) for m in range(1, 7)]
        block_box = cell.dbbox()
        failed += result(all(metal_shapes) and abs(block_box.width() - block_width) < 1e-3
                         and abs(block_box.height() - block_height) < 1e-3, f"gds_block/{level}",
                         f"{block} {block_box}, LEF size {block_width} x {block_height}, "
                         f"shapes on M1 to M6 through its hierarchy {metal_shapes}")
        placed = [inst.dbbox() for inst in top.each_inst() if inst.cell.name == block]
        inside = [b for b in placed if box.contains(b.p1) and box.contains(b.p2) and b.area() > 0]
        overlaps = sum(1 for i, a in enumerate(placed) for b in placed[i + 1:] if a.overlaps(b))
        failed += result(len(placed) == count and len(inside) == count and not overlaps,
                         f"gds_block_instances/{level}",
                         f"{len(placed)} instances of {block} (expected {count}), {len(inside)} inside the die, "
                         f"{overlaps} overlapping: " + " ".join(f"({b.left:.3f},{b.bottom:.3f})" for b in placed))
    return failed


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:  # a file that KLayout can't read counts as a failure
        print(f"FAIL gds_session: can't run: {error}")
        status = 1
    print(f"DONE {status}")
    sys.exit(1 if status else 0)

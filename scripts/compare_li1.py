#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

# Every via from li1 to met1 carries its own li1 pad, so li1 is compared as
# merged geometry over the whole hierarchy: a pad inside a cell's pin changes
# nothing, and one that reaches past the pin is a difference.
LI1 = [(67, 20), (67, 16), (67, 5)]

# A change in metal adds contacts on the pins it reaches, so mcon is only
# reported.
MCON = [(67, 44)]

BASE_LAYERS = {
    "nwell": [(64, 20), (64, 16), (64, 5)],
    "dnwell": [(64, 18)],
    "pwell": [(64, 44)],
    "diff": [(65, 20), (65, 16), (65, 5)],
    "tap": [(65, 44)],
    "poly": [(66, 20), (66, 16), (66, 5)],
    "licon": [(66, 44)],
    "npc": [(95, 20)],
    "nsdm": [(93, 44)],
    "psdm": [(94, 20)],
    "lvtn": [(125, 44)],
    "hvtp": [(78, 44)],
    "hvi": [(75, 20)],
}
TILE_UM = 200.0
THREADS = 4


def fail(message):
    sys.exit(f"compare_li1: FAIL ({message})")


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def shapes(layout, top, layers):
    indexes = [layout.find_layer(number, datatype) for number, datatype in layers]
    indexes = [index for index in indexes if index is not None]
    if not indexes:
        return None
    return db.RecursiveShapeIterator(layout, top, indexes)


# merged XOR of a group of layers, tile by tile; None where neither file has it
def xor(base, changed, layers):
    base_shapes = shapes(*base, layers)
    changed_shapes = shapes(*changed, layers)
    if base_shapes is None and changed_shapes is None:
        return None
    blank = db.Layout()
    blank_shapes = db.RecursiveShapeIterator(blank, blank.create_cell("blank"), blank.layer(1, 0))
    result = db.Region()
    processor = db.TilingProcessor()
    processor.dbu = base[0].dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = THREADS
    processor.input("base", base_shapes if base_shapes is not None else blank_shapes)
    processor.input("changed", changed_shapes if changed_shapes is not None else blank_shapes)
    processor.output("difference", result)
    processor.queue("_output(difference, base ^ changed, true)")
    processor.execute("base layers")
    result.merge()
    return result


def compare(base_path, changed_path):
    base = read(base_path)
    changed = read(changed_path)
    if base[1].name != changed[1].name:
        fail(f"top cells {base[1].name} and {changed[1].name} differ")
    if abs(base[0].dbu - changed[0].dbu) > 1e-9:
        fail("database units differ")
    dbu = base[0].dbu
    if shapes(*base, LI1) is None or shapes(*changed, LI1) is None:
        fail("no li1 in one of the files")

    differ = []
    groups = [("li1", LI1, True), ("mcon", MCON, False)]
    groups += [(name, layers, True) for name, layers in BASE_LAYERS.items()]
    for name, layers, binding in groups:
        numbers = " ".join(f"{number}/{datatype}" for number, datatype in layers)
        result = xor(base, changed, layers)
        if result is None:
            print(f"{name:6s} {numbers:20s} in neither file")
            continue
        count = result.count()
        area = result.area() * dbu * dbu
        print(f"{name:6s} {numbers:20s} {count:6d} differences {area:10.4f} um2"
              + ("" if binding else " (reported only)"))
        if count and binding:
            differ.append(name)
            for polygon in list(result.each())[:5]:
                box = polygon.bbox()
                print(f"       ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) ({box.right * dbu:.3f}, {box.top * dbu:.3f})")

    if differ:
        fail(f"{', '.join(differ)} of {changed_path} differ from {base_path}")
    print("compare_li1: PASS (li1 and the layers below it are unchanged)")


# Copy of a layout with the li1 pad of one placed via moved off its pin. The
# via is flattened, and its pad goes to the nearest place that is not all
# covered by li1 already.
def move_pad(changed_path, out_path):
    layout, top = read(changed_path)
    via = layout.cell("VIA_L1M1_PR")
    li1 = layout.find_layer(67, 20)
    if via is None or li1 is None:
        fail(f"no VIA_L1M1_PR with li1 in {changed_path}")
    instance = next((inst for inst in top.each_inst() if inst.cell_index == via.cell_index()), None)
    if instance is None:
        fail(f"no VIA_L1M1_PR placed in {top.name}")
    pad = via.bbox_per_layer(li1).transformed(instance.trans)
    around = pad.enlarged(2 * pad.width() + 1000, 2 * pad.height() + 1000)
    near = db.Region(db.RecursiveShapeIterator(layout, top, li1, around, False))
    step = pad.height() + int(round(0.17 / layout.dbu))
    moves = [(0, step), (0, -step), (step, 0), (-step, 0), (0, 2 * step), (0, -2 * step)]
    target = next((pad.moved(dx, dy) for dx, dy in moves
                   if not (db.Region(pad.moved(dx, dy)) - near).is_empty()), None)
    if target is None:
        fail(f"no free place near the pad at ({pad.left * layout.dbu:.3f}, {pad.bottom * layout.dbu:.3f})")
    instance.flatten()
    flat = top.shapes(li1)
    shape = next((item for item in flat.each_overlapping(pad) if item.bbox() == pad), None)
    if shape is None:
        fail("the flattened pad was not found")
    flat.erase(shape)
    flat.insert(target)
    layout.write(out_path)
    print(f"compare_li1: pad at ({pad.left * layout.dbu:.3f}, {pad.bottom * layout.dbu:.3f})"
          f" moved to ({target.left * layout.dbu:.3f}, {target.bottom * layout.dbu:.3f}) in {out_path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--move-pad", action="store_true",
                        help="write a copy of FIRST with one via pad moved off its pin to SECOND")
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()
    if arguments.move_pad:
        move_pad(arguments.first, arguments.second)
    else:
        compare(arguments.first, arguments.second)


if __name__ == "__main__":
    main()

# Streams and views for the partition match check
import hashlib
import os
import sys

import klayout.db as db

out = sys.argv[1]
os.makedirs(out, exist_ok=True)
METAL1 = (8, 0)
METAL2 = (10, 0)


def leaf(layout, name, boxes):
    cell = layout.create_cell(name)
    for layer, box in boxes:
        cell.shapes(layout.layer(*layer)).insert(db.Box(*box))
    return cell


def place(parent, child, x, y):
    parent.insert(db.CellInstArray(child.cell_index(), db.Trans(x, y)))


def add_macro(layout, name, leaf_boxes):
    macro = layout.create_cell(name)
    place(macro, leaf(layout, "bitcell", leaf_boxes), 0, 0)
    return macro


def add_block(layout, extra_box=False):
    block = layout.create_cell("block")
    gate = leaf(layout, "gate", [(METAL1, (0, 0, 480, 3780))])
    for column in range(4):
        place(block, gate, 480 * column, 0)
    block.shapes(layout.layer(*METAL2)).insert(db.Box(0, 0, 200, 20000))
    if extra_box:
        block.shapes(layout.layer(*METAL2)).insert(db.Box(1000, 0, 1200, 20000))
    return block


def write(layout, name):
    layout.write(os.path.join(out, name + ".gds"))
    print("make_cases: wrote %s.gds" % name)


# Two macros give their leaf cells one name with different contents.
first_leaf = [(METAL1, (0, 0, 1000, 1000))]
second_leaf = [(METAL1, (0, 0, 1000, 1000)), (METAL2, (0, 0, 100, 1000))]
for name, boxes in (("macro_a", first_leaf), ("macro_b", second_leaf)):
    layout = db.Layout()
    add_macro(layout, name, boxes)
    write(layout, name)

layout = db.Layout()
add_block(layout)
write(layout, "block")

# A top that holds the block and macro_a as streamed
layout = db.Layout()
top = layout.create_cell("top")
place(top, add_block(layout), 0, 0)
place(top, add_macro(layout, "macro_a", first_leaf), 50000, 0)
write(layout, "top_good")

# A top whose block differs by one wire
layout = db.Layout()
top = layout.create_cell("top")
place(top, add_block(layout, extra_box=True), 0, 0)
place(top, add_macro(layout, "macro_a", first_leaf), 50000, 0)
write(layout, "top_changed_block")

# A top whose macro_a leaf took macro_b's shapes too, as a plain read of both
# macros' streams into one layout gives
layout = db.Layout()
top = layout.create_cell("top")
place(top, add_block(layout), 0, 0)
place(top, add_macro(layout, "macro_a", first_leaf + second_leaf), 50000, 0)
write(layout, "top_merged_leaf")

# views, and checksums of them as a top would record them
views = {"block.lef": "MACRO block\nEND block\n", "block_slow.lib": "library (block_slow) { }\n"}
for name, text in views.items():
    with open(os.path.join(out, name), "w") as view:
        view.write(text)
with open(os.path.join(out, "views_good.sha256"), "w") as manifest:
    for name, text in views.items():
        manifest.write("%s  build/block/views/%s\n" % (hashlib.sha256(text.encode()).hexdigest(), name))
with open(os.path.join(out, "views_stale.sha256"), "w") as manifest:
    for name, text in views.items():
        if name.endswith(".lib"):
            text = text.replace("{ }", "{ time_unit : \"1ns\" ; }")
        manifest.write("%s  build/block/views/%s\n" % (hashlib.sha256(text.encode()).hexdigest(), name))
print("make_cases: wrote the views and their checksums")

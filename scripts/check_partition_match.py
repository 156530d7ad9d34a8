# Macros inside a stream against their own streams
import argparse
import hashlib
import os
import re
import sys

import klayout.db as db


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_manifest(path):
    recorded = {}
    with open(path) as manifest:
        for number, line in enumerate(manifest, 1):
            match = re.fullmatch(r"([0-9a-f]{64}) [ *](\S+)\n?", line)
            if not match:
                failures.append("%s line %d is not a checksum line" % (path, number))
                continue
            recorded[os.path.basename(match.group(2))] = match.group(1)
    return recorded


def read_stream(path):
    if path not in layouts:
        print("partition_match: reading %s" % path, flush=True)
        layouts[path] = db.Layout()
        layouts[path].read(path)
    return layouts[path]


def cell_tree(cell):
    # Copy a cell's tree into a layout of its own, keeping only the layers that it
    # draws on, since a stream carries the layers of every cell in it.
    layout = db.Layout()
    layout.dbu = cell.layout().dbu
    layout.create_cell(cell.name).copy_tree(cell)
    for layer in list(layout.layer_indexes()):
        if all(each.shapes(layer).is_empty() for each in layout.each_cell()):
            layout.delete_layer(layer)
    return layout


def compare_cells(cell, reference):
    counts = {}
    trees = [cell_tree(cell), cell_tree(reference)]

    def counter(kind):
        return lambda *arguments: counts.__setitem__(kind, counts.get(kind, 0) + 1)

    difference = db.LayoutDiff()
    for event, kind in (
            ("cell_in_a_only", "cells only in the stream"),
            ("cell_in_b_only", "cells only in the reference"),
            ("instance_in_a_only", "instances only in the stream"),
            ("instance_in_b_only", "instances only in the reference"),
            ("polygon_in_a_only", "polygons only in the stream"),
            ("polygon_in_b_only", "polygons only in the reference"),
            ("box_in_a_only", "boxes only in the stream"),
            ("box_in_b_only", "boxes only in the reference"),
            ("path_in_a_only", "paths only in the stream"),
            ("path_in_b_only", "paths only in the reference"),
            ("text_in_a_only", "texts only in the stream"),
            ("text_in_b_only", "texts only in the reference"),
            ("layer_in_a_only", "layers only in the stream"),
            ("layer_in_b_only", "layers only in the reference"),
            ("layer_name_differs", "layer names that differ"),
            ("bbox_differs", "cell outlines that differ"),
            ("per_layer_bbox_differs", "layer outlines that differ"),
            ("dbu_differs", "database units that differ")):
        getattr(difference, "on_" + event).add(counter(kind))

    # Map cells by their content, since the stream may rename a macro's leaf cells.
    flags = db.LayoutDiff.Verbose | db.LayoutDiff.SmartCellMapping
    if difference.compare(trees[0].cell(cell.name), trees[1].cell(reference.name), flags):
        return None
    return ", ".join("%d %s" % (number, kind) for kind, number in sorted(counts.items())) or "no detail reported"


parser = argparse.ArgumentParser()
parser.add_argument("--stream", required=True)
parser.add_argument("--reference", nargs="+", required=True, metavar="CELL=GDS",
                    help="a cell of the stream and the stream whose cell of that name it must equal")
parser.add_argument("--manifest", help="checksums of the partition views that the stream was built on")
parser.add_argument("--views", nargs="+", default=[], help="the partition's own final views")
args = parser.parse_args()
failures = []
layouts = {}

# compare the recorded views with the partition's own
if bool(args.manifest) != bool(args.views):
    failures.append("--manifest and --views go together")
elif args.manifest:
    print("partition_match: views in %s" % args.manifest, flush=True)
    try:
        recorded = read_manifest(args.manifest)
    except OSError as error:
        failures.append("cannot read %s (%s)" % (args.manifest, error.strerror))
        recorded = {}
    if not recorded:
        failures.append("%s lists no view" % args.manifest)
    for view in args.views:
        name = os.path.basename(view)
        if not os.path.isfile(view):
            failures.append("no view %s" % view)
        elif name not in recorded:
            failures.append("%s records no %s" % (args.manifest, name))
        elif recorded[name] != sha256(view):
            failures.append("%s differs from the view that %s records" % (view, args.manifest))
        else:
            print("ok   %s" % view, flush=True)
    for name in sorted(set(recorded) - {os.path.basename(view) for view in args.views}):
        failures.append("%s records %s, which is not among the views" % (args.manifest, name))

# compare each macro's cell tree with its own stream
if not os.path.isfile(args.stream):
    failures.append("no stream %s" % args.stream)
else:
    stream = read_stream(args.stream)
    for pair in args.reference:
        name, separator, path = pair.partition("=")
        if not separator or not name or not path:
            failures.append("reference %s is not CELL=GDS" % pair)
            continue
        if not os.path.isfile(path):
            failures.append("no stream %s" % path)
            continue
        reference = read_stream(path)
        if stream.cell(name) is None or reference.cell(name) is None:
            failures.append("no cell %s in %s" % (name, args.stream if stream.cell(name) is None else path))
            continue
        print("partition_match: comparing %s" % name, flush=True)
        detail = compare_cells(stream.cell(name), reference.cell(name))
        if detail:
            failures.append("%s in %s differs from %s (%s)" % (name, args.stream, path, detail))
        else:
            print("ok   %s in %s equals %s" % (name, args.stream, path), flush=True)

for failure in failures:
    print("FAIL %s" % failure)
if failures:
    print("partition_match: %d failures" % len(failures))
    sys.exit(1)
print("partition_match: every macro and view matches its own")

# GDS layers changed between two layouts

import argparse
import collections
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

DEF_PURPOSES = {"NET": "drawing", "SPNET": "drawing", "VIA": "drawing", "PIN": "pin", "LEFPIN": "pin",
                "FILL": "fill", "LEFOBS": "obstruction", "ALL": "outline"}
PURPOSE_ORDER = ["drawing", "pin", "fill", "obstruction", "label", "outline"]
SCRATCH_CELL = "diff_gds_layers_instances"


def fail(message):
    print(f"MASKS FAIL: {message}", flush=True)
    sys.exit(2)


def say(message):
    print(f"masks: {message}", flush=True)


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def map_names(map_file):
    """Layer name and purpose of each layer and datatype that the DEF-to-GDS map writes."""
    purposes = collections.defaultdict(set)
    names = {}
    with open(map_file) as lines:
        for line in lines:
            words = line.split()
            if len(words) != 4 or not (words[2].isdigit() and words[3].isdigit()):
                continue
            number = (int(words[2]), int(words[3]))
            if words[0] == "NAME":
                names.setdefault(number, words[1].split("/")[0])
                purposes[number].add("label")
            else:
                names.setdefault(number, words[0])
                purposes[number].update(DEF_PURPOSES.get(purpose, purpose.lower()) for purpose in words[1].split(","))
    return {number: (name, min(purposes[number], key=lambda purpose: PURPOSE_ORDER.index(purpose)
                               if purpose in PURPOSE_ORDER else len(PURPOSE_ORDER)))
            for number, name in names.items()}


def property_names(properties_file):
    """Layer name and purpose of each layer and datatype in the kit's layer properties."""
    names = {}
    for properties in ElementTree.parse(properties_file).getroot().iter("properties"):
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", properties.findtext("source") or "")
        name = properties.findtext("name") or ""
        if match and name:
            layer, _, purpose = name.strip().partition(".")
            names.setdefault((int(match.group(1)), int(match.group(2))), (layer, purpose or "drawing"))
    return names


def read_layout(role, path, top_name):
    say(f"reading {role} {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    say(f"{role}: {layout.cells()} cells, {top.child_instances()} instances in {top_name}")
    return layout, top


def instance_key(layout, instance):
    array = instance.cell_inst.dup()
    array.cell_index = 0
    return layout.cell_name(instance.cell_index) + " " + str(array)


def layer_indexes(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def own_region(cell, index):
    return db.Region() if index is None else db.Region(cell.shapes(index))


def text_keys(iterator):
    iterator.shape_flags = db.Shapes.STexts
    keys = collections.Counter()
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        keys[(text.string, str(text.trans))] += 1
        iterator.next()
    return keys


def own_texts(cell, index):
    if index is None:
        return collections.Counter()
    return collections.Counter((shape.text.string, str(shape.text.trans))
                               for shape in cell.shapes(index).each(db.Shapes.STexts))


def cell_differs(layout_a, cell_a, indexes_a, layout_b, cell_b, indexes_b, numbers):
    """Whether two cells differ in their own shapes, labels or instances."""
    if collections.Counter(instance_key(layout_a, instance) for instance in cell_a.each_inst()) != \
            collections.Counter(instance_key(layout_b, instance) for instance in cell_b.each_inst()):
        return True
    for number in numbers:
        index_a = indexes_a.get(number)
        index_b = indexes_b.get(number)
        if not (own_region(cell_a, index_a) ^ own_region(cell_b, index_b)).is_empty():
            return True
        if own_texts(cell_a, index_a) != own_texts(cell_b, index_b):
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--properties", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--held", nargs="+")
    args = parser.parse_args()
    start = time.time()

    # Name the layers from the map, then from the kit's layer properties
    # The map names only the DEF layers (metals, vias, labels and the outline), so the front-end layers of the
    # cells and memories take their names from the layer properties.
    try:
        names_map = map_names(args.map)
        names_properties = property_names(args.properties)
    except (OSError, ElementTree.ParseError, ValueError) as error:
        fail(f"cannot read the layer names: {error}")
    if not names_map:
        fail(f"{args.map} names no layer")
    say(f"{len(names_map)} layers named in {args.map}, {len(names_properties)} in {args.properties}")
    known = {name for name, _ in names_map.values()} | {name for name, _ in names_properties.values()}
    unknown = [name for name in args.held or [] if name not in known]
    if unknown:
        fail(f"held layer {' '.join(unknown)} is named in neither {args.map} nor {args.properties}")

    # Read both layouts
    base, base_top = read_layout("base", args.base, args.top)
    changed, changed_top = read_layout("changed", args.changed, args.top)
    base_indexes = layer_indexes(base)
    changed_indexes = layer_indexes(changed)
    numbers = sorted(set(base_indexes) | set(changed_indexes))

    # Order the layers as the map and the layer properties list them
    order = {}
    for rank, number in enumerate(list(names_map) + list(names_properties)):
        order.setdefault(number, rank)
    unnamed = [f"{layer}/{datatype}" for layer, datatype in numbers if (layer, datatype) not in order]
    if unnamed:
        fail(f"no name for layer {' '.join(unnamed)} in {args.map} or {args.properties}")
    numbers.sort(key=lambda number: order[number])
    say(f"{len(numbers)} layers in either layout")

    # Compare every cell below the top by name and content
    say("comparing the cells below the top")
    cells_a = {base.cell_name(index) for index in base_top.called_cells()}
    cells_b = {changed.cell_name(index) for index in changed_top.called_cells()}
    own_differs = cells_a ^ cells_b
    for name in sorted(cells_a & cells_b):
        if cell_differs(base, base.cell(name), base_indexes, changed, changed.cell(name), changed_indexes, numbers):
            own_differs.add(name)

    # Spread a difference up to every cell that places the differing one
    children = collections.defaultdict(set)
    for layout, names in ((base, cells_a), (changed, cells_b)):
        for name in names:
            cell = layout.cell(name)
            children[name].update(layout.cell_name(index) for index in cell.each_child_cell())
    differs = {}

    def differs_below(name):
        if name not in differs:
            differs[name] = name in own_differs or any(differs_below(child) for child in children[name])
        return differs[name]

    differing_cells = sorted(name for name in cells_a | cells_b if differs_below(name))
    say(f"{plural(len(cells_a | cells_b) - len(differing_cells), 'cell')} identical, {len(differing_cells)} differ"
        + (f" ({', '.join(differing_cells[:5])}{', ...' if len(differing_cells) > 5 else ''})"
           if differing_cells else ""))

    # Compare the top's instances by cell and transformation
    say(f"comparing the instances of {args.top}")
    sides = [{"layout": base, "top": base_top, "indexes": base_indexes},
             {"layout": changed, "top": changed_top, "indexes": changed_indexes}]
    for side in sides:
        side["keys"] = [instance_key(side["layout"], instance) for instance in side["top"].each_inst()]
    counts = [collections.Counter(side["keys"]) for side in sides]

    # Gather the differing instances of each layout in a cell of their own
    for side, only in zip(sides, (counts[0] - counts[1], counts[1] - counts[0])):
        layout = side["layout"]
        arrays = []
        for instance, key in zip(side["top"].each_inst(), side["keys"]):
            if differs.get(layout.cell_name(instance.cell_index)):
                arrays.append(instance.cell_inst.dup())
            elif only[key] > 0:
                only[key] -= 1
                arrays.append(instance.cell_inst.dup())
        side["scratch"] = layout.create_cell(SCRATCH_CELL)
        for array in arrays:
            side["scratch"].insert(array)
        layout.update()
        side["differing"] = len(arrays)
        side["kinds"] = len({array.cell_index for array in arrays})
    if sides[0]["differing"] or sides[1]["differing"]:
        say(f"{plural(sides[0]['differing'], 'instance')} of {plural(sides[0]['kinds'], 'cell')} in the base and "
            f"{sides[1]['differing']} of {plural(sides[1]['kinds'], 'cell')} in the changed layout have no equal "
            "in the other, so their layers are compared flat where they lie")
    else:
        say(f"the hierarchy is identical, so only the shapes of {args.top} are compared")

    # Compare each layer
    # A held name matches a layer that either the map or the layer properties call so.
    changed_names = []
    held = []
    for number in numbers:
        name, purpose = names_map.get(number) or names_properties[number]
        label = f"{name:<11} {purpose:<11} {f'{number[0]}/{number[1]}':<7}"
        flat = False
        for side in sides:
            index = side["indexes"].get(number)
            side["index"] = index
            side["region"] = own_region(side["top"], index)
            side["texts"] = own_texts(side["top"], index)
            if index is not None and not side["scratch"].bbox(index).empty():
                flat = True
                side["region"] += db.Region(side["scratch"].begin_shapes_rec(index))
                side["texts"] += text_keys(side["scratch"].begin_shapes_rec(index))

        # Find where the top's shapes and the differing instances disagree
        # Instances that are equal in both layouts can still cover such a place, so the full layers are
        # flattened there alone and compared again.
        candidate = sides[0]["region"] ^ sides[1]["region"]
        difference = db.Region()
        if not candidate.is_empty():
            window = db.Region([polygon.bbox() for polygon in candidate.each()])
            window.merge()
            flats = [db.Region() if side["index"] is None else
                     db.Region(db.RecursiveShapeIterator(side["layout"], side["top"], side["index"], window, False))
                     & candidate for side in sides]
            difference = flats[0] ^ flats[1]
            difference.merge()
        texts = [side["texts"] for side in sides]
        texts_differ = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())

        # Report the layer
        if difference.is_empty() and not texts_differ:
            say(f"{label} unchanged")
            continue
        parts = []
        if not difference.is_empty():
            area = difference.area() * base.dbu * base.dbu
            parts.append(f"{area:.3f} um2 in {plural(difference.count(), 'shape')}")
        if texts_differ:
            parts.append(plural(texts_differ, "label"))
        say(f"{label} differs, {', '.join(parts)}{' (flat where instances differ)' if flat else ''}")
        if name not in changed_names:
            changed_names.append(name)
        aliases = {name, names_properties.get(number, (name,))[0]}
        if name not in held and aliases & set(args.held or []):
            held.append(name)

    # List the masks that differ
    say(f"layers that differ: {' '.join(changed_names)}" if changed_names else "no layer differs")
    say(f"compared {len(numbers)} layers in {time.time() - start:.0f} s")
    if args.held is None:
        return 0
    if held:
        print(f"MASKS FAIL: {' '.join(held)} differ", flush=True)
        return 1
    print(f"MASKS PASS: {' '.join(args.held)} unchanged", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())

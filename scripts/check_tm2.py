# TopMetal2 spacing check

import os
import sys

import klayout.db as db

SPACING_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0
PURPOSES = {"NET": "drawing", "PIN": "pin", "FILL": "fill"}


def topmetal2_layers(map_file):
    """Layer and datatype of each TopMetal2 purpose that carries metal, from the kit's layer map."""
    found = {}
    with open(map_file) as lines:
        for line in lines:
            words = line.split()
            if len(words) != 4 or words[0] != "TopMetal2":
                continue
            for purpose in words[1].split(","):
                if purpose in PURPOSES:
                    found[purpose] = (int(words[2]), int(words[3]))
    return found


def main():
    gds = os.environ["TM2_GDS"]
    map_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map")

    # Find the layer in the kit's map
    layers = topmetal2_layers(map_file)
    if "NET" not in layers:
        print(f"TM2 FAIL: no TopMetal2 drawing layer in {map_file}")
        return 1
    print("tm2: TopMetal2 is " + ", ".join(f"{layer}/{datatype} ({PURPOSES[purpose]})"
                                           for purpose, (layer, datatype) in sorted(layers.items())))

    # Read the layout
    if not os.path.isfile(gds):
        print(f"TM2 FAIL: {gds} does not exist")
        return 1
    print(f"tm2: reading {gds}")
    layout = db.Layout()
    layout.read(gds)
    dbu = layout.dbu
    tops = layout.top_cells()
    print(f"tm2: {len(tops)} top cells, {layout.cells()} cells")

    violations = 0
    for top in tops:
        # Merge every TopMetal2 purpose into one metal region
        metal = db.Region()
        counts = []
        for purpose, (layer, datatype) in sorted(layers.items()):
            index = layout.find_layer(layer, datatype)
            shapes = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
            counts.append(f"{shapes.count()} {PURPOSES[purpose]}")
            metal += shapes
        metal.merge()
        print(f"tm2: {top.name}: {', '.join(counts)} shapes, {metal.count()} merged polygons")
        if metal.is_empty():
            continue

        # Keep the parts of the metal wider than the rule's width
        half = int(round(WIDE_UM / 2 / dbu))
        wide = metal.sized(-half).sized(half) & metal
        print(f"tm2: {top.name}: {wide.count()} polygons wider than {WIDE_UM:g} um")

        # Measure the space between wide metal and any metal along a parallel run longer than the rule's
        # Shielding is off, because the wide parts lie on top of the metal that they are measured against.
        # Each pair is then found from both sides, so it is counted once.
        pairs = metal.separation_check(wide, int(round(SPACING_UM / dbu)), metrics=db.Metrics.Projection,
                                       min_projection=int(round(RUN_UM / dbu)) + 1, shielded=False)
        seen = set()
        for pair in pairs.each():
            edges = tuple(sorted(str(edge if edge.p1 < edge.p2 else edge.swapped_points())
                                 for edge in (pair.first, pair.second)))
            if edges in seen:
                continue
            seen.add(edges)
            box = pair.bbox()
            print(f"tm2: {top.name}: TM2.bR FAIL, {pair.distance() * dbu:.2f} um apart over a run of "
                  f"{max(box.width(), box.height()) * dbu:.2f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f})")
        violations += len(seen)

    if violations:
        pairs_text = "1 TopMetal2 pair" if violations == 1 else f"{violations} TopMetal2 pairs"
        print(f"TM2 FAIL: {pairs_text} closer than {SPACING_UM:g} um with one wider than "
              f"{WIDE_UM:g} um over more than {RUN_UM:g} um")
        return 1
    print(f"TM2 PASS: no TopMetal2 pair closer than {SPACING_UM:g} um with one wider than {WIDE_UM:g} um "
          f"over more than {RUN_UM:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())

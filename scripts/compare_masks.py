# Masks changed between two GDS files

import sys

import pya

# Metal and via layers of the kit's layer map, drawing datatype
mask_layers = [
    ("V0", 18), ("M1", 19), ("V1", 21), ("M2", 20), ("V2", 25), ("M3", 30),
    ("V3", 35), ("M4", 40), ("V4", 45), ("M5", 50), ("V5", 55), ("M6", 60),
    ("V6", 65), ("M7", 70), ("V7", 75), ("M8", 80), ("V8", 85), ("M9", 90),
]


def read_top(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"compare_masks: error: cannot read {path}: {error}")
        sys.exit(1)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"compare_masks: error: {path} has {len(tops)} top cells, expected one")
        sys.exit(1)
    return layout, tops[0]


print(f"compare_masks: {base_gds} against {eco_gds}")
base, base_top = read_top(base_gds)
eco, eco_top = read_top(eco_gds)
if base.dbu != eco.dbu:
    print(f"compare_masks: error: database units differ, {base.dbu} and {eco.dbu}")
    sys.exit(1)

# Compare each layer flat
# The XOR of the merged shapes is empty where the mask is unchanged, however
# the shapes are split or ordered.
lines = [f"masks of {eco_gds} against {base_gds}, drawing datatype", ""]
lines.append(f"{'layer':6} {'gds':>4} {'shapes':>9} {'xor um2':>12}  verdict")
changed = []
for name, number in mask_layers:
    base_index = base.find_layer(number, 0)
    eco_index = eco.find_layer(number, 0)
    if base_index is None and eco_index is None:
        print(f"compare_masks: error: neither file has layer {name} ({number}/0)")
        sys.exit(1)
    base_region = pya.Region(base_top.begin_shapes_rec(base_index)) if base_index is not None else pya.Region()
    eco_region = pya.Region(eco_top.begin_shapes_rec(eco_index)) if eco_index is not None else pya.Region()
    difference = base_region ^ eco_region
    area = difference.area() * base.dbu * base.dbu
    verdict = "changed" if not difference.is_empty() else "unchanged"
    if verdict == "changed":
        changed.append(name)
    lines.append(f"{name:6} {number:>4} {eco_region.count():>9} {area:>12.4f}  {verdict}")
    print(f"compare_masks: {name} {verdict}", flush=True)
lines.append("")
lines.append(f"masks changed: {len(changed)} ({', '.join(changed) if changed else 'none'})")
with open(out_file, "w") as report:
    report.write("\n".join(lines) + "\n")
print(lines[-1])

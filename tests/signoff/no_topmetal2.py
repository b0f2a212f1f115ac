import os
import sys

import klayout.db as db

check = "no_topmetal2"
gds = sys.argv[1] if len(sys.argv) > 1 else os.environ.get("CHECK_GDS", "build/flow/final.gds")
layer_map = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")


def fail(message):
    print(f"FAIL {check}: {message}")
    sys.exit(1)


for path in (gds, layer_map):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing {path}")

# every purpose that the kit's map gives TopMetal2: drawing, pin, fill, obstruction and label
numbers = set()
with open(layer_map) as lines:
    for line in lines:
        fields = line.split()
        if len(fields) >= 4 and fields[0].split("/")[0] == "TopMetal2":
            numbers.add(int(fields[-2]))
if not numbers:
    fail(f"{layer_map} gives no layer for TopMetal2")

layout = db.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{gds} has {len(tops)} top cells")
top = tops[0]

shapes = 0
found = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in numbers:
        continue
    count = 0
    for shape in top.begin_shapes_rec(index).each():
        count += 1
    if count:
        found.append(f"{info.layer}/{info.datatype}: {count}")
    shapes += count

layers = ", ".join(str(number) for number in sorted(numbers))
if shapes:
    fail(f"{shapes} shapes on TopMetal2 (layer {layers}) in {gds}: {'; '.join(found)}")
print(f"PASS {check}: 0 shapes on TopMetal2 (layer {layers}, every datatype) in {gds}, top cell {top.name}")

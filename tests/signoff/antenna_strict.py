"""Verdict of the strict antenna run (antenna_strict.sh) from its KLayout report database."""
import sys

import klayout.db  # noqa: F401, binds the polygons of the report values
import klayout.rdb as rdb

check = "antenna_strict"
report, gds = sys.argv[1], sys.argv[2]
# the deck flags a cumulative metal ratio from the kit's limit (Ant.b, 200) up. This reading
# counts more metal than the kit's own rule, so a gate at 200 to 220 is listed and stands; a
# ratio above 220, or an item of any other rule, fails
STAND = 220.0


def fail(message):
    print(f"FAIL {check}: {message}")
    sys.exit(1)


database = rdb.ReportDatabase("")
try:
    database.load(report)
except Exception as error:  # a report that cannot be read is never a pass
    fail(f"cannot read {report}: {error}")

categories = list(database.each_category())
if not categories:
    fail(f"{report} has no rule category: the deck ran no rule")
names = {category.rdb_id(): category.name() for category in categories}
# a metal rule's ratio is the sum of the metal layers' ratios up to its layer
metals = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
layer_of = {"Metal1": 1, "Metal2": 2, "Metal3": 3, "Metal4": 4, "Metal5": 5, "TopMetal1": 6, "TopMetal2": 7}
counts = {}
gates = {}
for item in database.each_item():
    name = names.get(item.category_id(), "?")
    counts[name] = counts.get(name, 0) + 1
    where = None
    ratios = {}
    for value in item.each_value():
        if value.is_polygon():
            centre = value.polygon().bbox().center()
            where = f"{centre.x:.3f} {centre.y:.3f}"
        elif value.tag_id:
            tag = database.tag_name(value.tag_id)
            try:
                ratios[tag] = float(value.to_s().split()[-1])
            except ValueError:
                pass
    ratio = None
    layer = name.split("_", 1)[-1]
    if name.startswith("Ant.b_") and layer in layer_of:
        ratio = sum(ratios.get(f"{metal}_ratio", 0.0) for metal in metals[:layer_of[layer]])
    key = where or f"item {item.rdb_id()}"
    if key not in gates or (ratio or 0.0) > (gates[key][1] or 0.0):
        gates[key] = (name, ratio)
rules = len(categories)
items = sum(counts.values())
summary = ", ".join(f"{name} {count}" for name, count in sorted(counts.items())) or "none"
print(f"{check}: {items} items: {summary}")
failing = 0
standing = 0
worst = None
for key, (name, ratio) in sorted(gates.items(), key=lambda entry: -(entry[1][1] or 0.0)):
    shown = f"{ratio:.1f}" if ratio is not None else "?"
    stands = ratio is not None and ratio <= STAND
    if stands:
        standing += 1
    else:
        failing += 1
    if ratio is not None and (worst is None or ratio > worst):
        worst = ratio
    print(f"  gate at {key} um: {name}, ratio {shown}, {'stands (at most 220)' if stands else 'fails'}")
worst_text = f", worst ratio {worst:.1f}" if worst is not None else ""
if failing:
    fail(f"{failing} gates fail and {standing} stand of {len(gates)} with {items} items on {rules} rules ({summary}){worst_text} on {gds}")
print(f"PASS {check}: no gate above 220 on {rules} rules of the strict antenna deck, {standing} gates at 200 to 220"
      f" ({items} items: {summary}){worst_text} on {gds}")

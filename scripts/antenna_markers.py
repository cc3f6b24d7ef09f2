# ==============================================================================
# antenna_markers.py    Markers of the strict antenna deck, by rule
# ==============================================================================

import sys

import pya

# Cumulative ratio that each rule's marker carries
RATIO = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1",
    "Via2": "sum_v1_v2",
    "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}

# The copy is stricter than the rule as the kit states it, and the sign-off
# command's closing notes for this kit let a cumulative metal ratio up to
# 220 stand against the limit of 200. Every other marker fails.
STANDING = 220.0

# lyrdb and report are set by -rd
database = pya.ReportDatabase("antenna")
try:
    database.load(lyrdb)  # noqa: F821
except RuntimeError as error:
    print(f"error {error}")
    sys.exit(1)

categories = {category.rdb_id(): category.name() for category in database.each_category()}
missing = [rule for rule in ("Ant.a", "Ant.b_Metal1", "Ant.d_TopVia2", "Ant.i") if rule not in categories.values()]
if missing:
    print(f"error the deck stopped before rule {' '.join(missing)}")
    sys.exit(1)

cells = {cell.rdb_id(): cell.name() for cell in database.each_cell()}
markers = []
for item in database.each_item():
    rule = categories[item.category_id()]
    layer = rule.split("_", 1)[1] if "_" in rule else ""
    ratio = None
    place = None
    for value in item.each_value():
        if value.is_polygon():
            place = value.polygon().bbox().center()
        elif value.tag_id and database.tag_name(value.tag_id) == RATIO.get(layer):
            ratio = value.float()
    if place is None or (layer and ratio is None):
        print(f"error unread marker of {rule} in {cells[item.cell_id()]}")
        sys.exit(1)
    markers.append((rule, ratio, cells[item.cell_id()], place))

standing = [marker for marker in markers if marker[0].startswith("Ant.b_") and marker[1] <= STANDING]
failing = [marker for marker in markers if marker not in standing]

# Rules
with open(report, "w") as handle:  # noqa: F821
    handle.write(f"{'rule':<18} {'markers':>8} {'worst ratio':>12} {'standing':>9}\n")
    for rule in sorted(set(categories.values())):
        found = [marker for marker in markers if marker[0] == rule]
        ratios = [marker[1] for marker in found if marker[1] is not None]
        worst = f"{max(ratios):12.1f}" if ratios else f"{'-':>12}"
        kept = [marker for marker in found if marker in standing]
        if found:
            handle.write(f"{rule:<18} {len(found):8d} {worst} {len(kept):9d}\n")
    handle.write(f"{'total':<18} {len(markers):8d} {'':>12} {len(standing):9d}\n\n")

    # Markers
    for rule, ratio, cell, place in sorted(markers, key=lambda marker: -(marker[1] or 0.0)):
        shown = f"{ratio:8.1f}" if ratio is not None else f"{'-':>8}"
        verdict = "stands" if (rule, ratio, cell, place) in standing else "fails"
        handle.write(f"{rule:<18} {shown} {verdict:<7} {cell:<24} {place.x:10.3f} {place.y:10.3f}\n")

print(f"markers {len(markers)}, {len(standing)} standing, {len(failing)} failing")
sys.exit(1 if failing else 0)

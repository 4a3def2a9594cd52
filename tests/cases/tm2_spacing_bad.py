# Damaged TopMetal2: a 10 um line 3 um beside a wide line for 100 um

import klayout.db as db

widest = max(wide.each(), key=lambda polygon: polygon.bbox().width() * polygon.bbox().height())
box = widest.bbox()
um = round(1 / layout.dbu)
if box.width() >= box.height():
    added = db.Box(box.left + 100 * um, box.top + 3 * um, box.left + 200 * um, box.top + 13 * um)
else:
    added = db.Box(box.right + 3 * um, box.bottom + 100 * um, box.right + 13 * um, box.bottom + 200 * um)
metal.insert(added)
metal.merge()
print(f"damage: TopMetal2 {added} added beside {box}")

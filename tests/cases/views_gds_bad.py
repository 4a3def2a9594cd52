# Damaged layout: a Metal1 square 20 um outside the die

import pya

layout = pya.Layout()
layout.read(source)
top = layout.top_cells()[0]
metal1 = layout.layer(8, 0)
top.shapes(metal1).insert(pya.DBox(-25.0, -25.0, -20.0, -20.0))
layout.write(target)
print(f"added a Metal1 square at (-25, -25) um to {top.name} in {target}")

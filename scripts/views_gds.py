# klayout -zz -rd gds=build/views/genet_fmt.gds -r scripts/views_gds.py
import sys

import klayout.db as db

layout = db.Layout()
try:
    layout.read(gds)  # noqa: F821 (given with -rd)
except RuntimeError as error:
    print(f"ERROR {error}")
    sys.exit(1)

tops = layout.top_cells()
if len(tops) != 1:
    print(f"ERROR {len(tops)} top cells")
    sys.exit(1)

top = tops[0]
box = top.dbbox()
layers = sum(1 for index in layout.layer_indexes() if not top.bbox_per_layer(index).empty())
print(f"GDS {top.name} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} {layers}")

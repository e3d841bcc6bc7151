# GDS of a partition: the final DEF in the kit's layers, with every cell taken from the kit's GDS

import fnmatch
import sys

import klayout.db as db

lefs = lefs.split()
libraries = gds.split()
allowed_empty = empty.split()

# reader settings
# The technology's LEF/DEF options carry the layer map, with pins on datatype 251 and labels on datatype 2.
# The LEF paths are given whole, because the technology file counts its own from the DEF's folder and a
# DEF streamed from elsewhere silently loses its vias.
technology = db.Technology.technology_from_xml(open(lyt).read())
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_layout_files = libraries
# Placement blockages and regions are the layout tool's own, and get no layer in the kit.
config.produce_placement_blockages = False
config.produce_regions = False
# Every macro comes from a GDS file, never from its LEF abstract.
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = db.Layout()
layout.read(source, options)
top = layout.top_cell()

# The memories have no layout in the kit, so their cells stay empty at their places, named as the memory.
# Sign-off takes such a cell as its LEF pins, and the integrator replaces it with the memory's own GDS.
used = {layout.cell(index).name for index in top.called_cells()}
empty_cells = sorted(name for name in used if layout.cell(name).is_empty() and layout.cell(name).child_cells() == 0)
missing = [name for name in empty_cells if not any(fnmatch.fnmatch(name, pattern) for pattern in allowed_empty)]
print(f"gds: {len(used)} cells, empty: {' '.join(empty_cells) or 'none'}")
if missing:
    print(f"gds: no layout for {' '.join(missing)}", file=sys.stderr)
    sys.exit(1)

layout.write(out)
print(f"gds: wrote {out}")

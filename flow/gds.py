import re
import sys

import klayout.db as db


def option(name):
    value = globals().get(name)
    if value is None:
        sys.exit(f"gds: -rd {name}=... is missing")
    return value


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    names.add(found.group(1))
    return names


# SETTINGS
top_name = option("top")
def_file = option("def_file")
gds_file = option("gds_file")
lefs = [line.strip() for line in open(option("lef_list")) if line.strip()]
cell_gds = option("cell_gds").split()
allowed_empty = re.compile(option("allow_empty"))

# DEF WITH THE PLATFORM'S LAYER MAP
# The .lyt names its technology LEF relative to the DEF's folder, so the LEF list is given in full
# here. Without it the signal vias would be dropped with only a warning.
technology = db.Technology()
technology.load(option("lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)

# CELL LAYOUTS
# The LEF views of cells and macros are emptied and filled from the cells' own GDS. Vias made from
# the DEF stay as they are.
macros = lef_macros(lefs)
top = layout.cell(top_name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in macros:
        cell.clear()
for path in cell_gds:
    layout.read(path)

# TOP CELL AND ITS TREE
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)
empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != top_name)
missing = [name for name in empty if not allowed_empty.fullmatch(name)]
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(missing[:20])}")
print(f"gds: {result.cells()} cells, empty by intent: {' '.join(empty) or 'none'}")
result.write(gds_file)
print(f"gds: wrote {gds_file}")

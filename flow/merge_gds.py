# -----------------------------------------------------------------------------
# merge_gds.py
# Routed DEF and cell layouts merged into one GDS
# -----------------------------------------------------------------------------

import re
import sys

import pya

# The technology's own LEF list counts from the DEF's folder, and a DEF read
# from anywhere else loses its vias with only a warning, so every LEF is
# given here by its full path.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"merge_gds: {len(tops)} top cells in {def_file}")
top = tops[0]

# Cells of the libraries, by name
macros = set()
for lef in lef_files.split():
    with open(lef) as source:
        macros.update(re.findall(r"^MACRO\s+(\S+)", source.read(), re.M))

sources = {}
for path in gds_files.split():
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        sources.setdefault(cell.name, (library, cell.cell_index()))

# Each used cell takes its layout in place of the LEF view
used = [layout.cell(index) for index in top.called_cells()]
replaced = 0
empty = []
missing = []
for cell in used:
    if cell.name not in macros:
        continue
    if cell.name in sources:
        library, index = sources[cell.name]
        cell.clear()
        cell.copy_tree(library.cell(index))
        replaced += 1
    elif re.fullmatch(allow_empty, cell.name):
        empty.append(cell.name)
    else:
        missing.append(cell.name)

print(f"merge_gds: {replaced} cells from the libraries' GDS")
print(f"merge_gds: {len(empty)} macros left as their LEF views: {' '.join(sorted(empty))}")
if missing:
    sys.exit(f"merge_gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(out_file, save)
print(f"merge_gds: wrote {out_file}, top cell {top.name}")

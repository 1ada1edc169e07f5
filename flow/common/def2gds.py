# klayout -zz -r def2gds.py -rd layout=IN.def -rd out=OUT.gds -rd lefs="..." -rd gds="..." -rd tech=T.lyt
import os
import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# the technology's own paths count from the DEF's folder, so they are made absolute here
options.lefdef_config.map_file = os.path.join(os.path.dirname(tech), options.lefdef_config.map_file)
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# cells and macros come from their GDS, not from the LEF outlines
layouts = []
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    layouts.append(library)
options.lefdef_config.macro_layouts = layouts
options.lefdef_config.macro_resolution_mode = 2

top = pya.Layout()
top.read(layout, options)
missing = [cell.name for cell in top.each_cell() if cell.is_ghost_cell()]
if missing:
    raise RuntimeError(f"def2gds: no layout for {sorted(missing)[:10]}")
top.write(out)

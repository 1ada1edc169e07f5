# klayout -zz -r def2gds.py -rd def=IN.def -rd out=OUT.gds -rd lefs="..." -rd gds="..." -rd tech=T.lyt
import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# cells and macros come from their GDS, not from the LEF outlines
layouts = []
for path in gds.split():
    layout = pya.Layout()
    layout.read(path)
    layouts.append(layout)
options.lefdef_config.macro_layouts = layouts
options.lefdef_config.macro_resolution_mode = 2

top = pya.Layout()
top.read(def, options)
missing = [cell.name for cell in top.each_cell() if cell.is_ghost_cell()]
if missing:
    raise RuntimeError(f"def2gds: no layout for {sorted(missing)[:10]}")
top.write(out)

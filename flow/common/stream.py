# klayout -zz -r stream.py -rd layout_def=DEF -rd out=GDS -rd tech=LYT -rd lefs="LEF ..." -rd gds="GDS ..."
import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config

# one library of cells from the GDS files in order; a later file's copy of a cell that is already
# there (the library cells inside the tile's GDS) is skipped, so each cell is streamed once
library = pya.Layout()
library_options = pya.LoadLayoutOptions()
library_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for name in gds.split():
    library.read(name, library_options)

# every placed cell, the tile too, is taken from that library; the LEFs give layers, vias and pins
config.lef_files = lefs.split()
config.macro_resolution_mode = 2
config.macro_layouts = [library]
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()

# a cell that no GDS supplied would stream as an empty box, and a copy would stand beside its original;
# vias of the same name in the tile and the top are kept apart, since nothing says they are equal
missing = sorted(cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()
                 and cell.is_empty() and cell.child_cells() == 0)
if missing:
    raise RuntimeError("cells without layout: " + " ".join(missing[:20]))
copies = sorted(cell.name for cell in layout.each_cell()
                if not cell.name.startswith("VIA_") and library.has_cell(cell.name.rpartition("$")[0]))
if copies:
    raise RuntimeError("copies of cells: " + " ".join(copies[:20]))

# without timestamps the same layout streams to the same bytes, so a block's sign-off report still
# matches its GDS after the stream is redone
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print("streamed %s: %d cells, %d instances at the top" % (out, layout.cells(), top.child_instances()))

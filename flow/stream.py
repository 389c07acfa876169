# Stream the final DEF to GDS with the platform's layer map and cell layouts
#
# Run as: klayout -zz -r flow/stream.py -rd platform=DIR -rd def_file=FILE -rd gds_file=FILE -rd top=NAME
import pya

lef_dir = f"{platform}/lef"
lef_files = [f"{lef_dir}/asap7_tech_1x_201209.lef"]
lef_files += [f"{lef_dir}/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
lef_files += [f"{lef_dir}/{macro}.lef" for macro in ("fakeram7_64x256", "fakeram_256x128", "fakeram7_128x64")]
cell_gds = [f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("R", "L", "SL")]

# The technology file names its LEF relative to the flow's folder, so the LEFs are given in full here.
# Otherwise KLayout finds no via definitions and drops the vias with only a warning.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cells as abstracts from the DEF are emptied and filled from the kit's GDS. The fakerams have no
# layout and stay empty.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

empty = [cell.name for cell in result.each_cell() if cell.is_empty()]
unexpected = [name for name in empty if not name.startswith("fakeram")]
print(f"stream: {result.cells()} cells, empty: {', '.join(sorted(empty)) or 'none'}")
if unexpected:
    raise SystemExit(f"stream: cells without a layout: {', '.join(unexpected)}")
# No dates in the records, so that the same layout always streams to the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(gds_file, options)

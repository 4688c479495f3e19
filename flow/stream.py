# GDS of a routed level from its DEF, with the cells' and partitions' own layouts merged in
# klayout -zz -r flow/stream.py -rd def_file=DEF -rd gds=OUT [-rd partitions="GDS ..."]

import glob
import os

import pya

platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
def_path = os.path.abspath(def_file)
out_path = os.path.abspath(gds)
partitions = [os.path.abspath(path) for path in globals().get("partitions", "").split()
              if os.path.abspath(path) != out_path]

# The platform's technology gives the layer map, so pins land on datatype 251 beside the drawn metal
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# LEF paths are given whole, because the technology's own are relative to the flow's folder
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64")]
for partition in partitions:
    lefs += glob.glob(os.path.join(os.path.dirname(partition), "abstract", "*.lef"))
config.lef_files = lefs
config.read_lef_with_def = False

# Cells and partitions come as instances of their own layouts. The SRAMs have none and stay
# empty cells, which sign-off takes as black boxes.
config.macro_layout_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))) + partitions
config.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index())
print(f"stream: top {top.name}, {layout.cells()} cells, empty: {' '.join(empty) or 'none'}")
unexpected = [name for name in empty if not name.startswith("fakeram")]
if unexpected:
    raise RuntimeError(f"cells without a layout: {' '.join(unexpected)}")

layout.write(out_path)
print(f"stream: wrote {out_path}")

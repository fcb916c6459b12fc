"""Streams a routed DEF to GDS with KLayout, cells as instances of the kit's layouts (klayout -zz -r).

Variables (klayout -rd NAME=VALUE): def_file, gds_file, platform, and optional extra_lef (comma-separated
LEF files of hardened blocks) and extra_gds (their GDS files). Macros without a layout stay as the
abstracts that their LEF gives.
"""
import os

import pya

platform = globals()["platform"]
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
config = options.lefdef_config

lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
for flavor in ("R", "L", "SL"):
    lefs.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef"))
for macro in ("fakeram7_64x256", "fakeram_256x64", "fakeregfile_128x64", "fakeram7_256x256"):
    lefs.append(os.path.join(platform, "lef", f"{macro}.lef"))
extra_lef = globals().get("extra_lef", "")
if extra_lef:
    lefs += extra_lef.split(",")
config.lef_files = lefs
config.read_lef_with_def = False

layouts = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in ("R", "L", "SL")]
extra_gds = globals().get("extra_gds", "")
if extra_gds:
    layouts += extra_gds.split(",")
for path in lefs + layouts:
    if not os.path.exists(path):
        raise RuntimeError(f"missing {path}")
config.macro_layout_files = layouts
config.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(globals()["def_file"], options)

# The fakeram macros have no layout of their own, only an abstract; their cells are left empty, as black
# boxes, so that the abstract's pin and obstruction shapes are not taken for drawn metal.
for cell in layout.each_cell():
    if cell.name.startswith("fakeram") or cell.name.startswith("fakeregfile"):
        cell.clear_shapes()
# A hardened block's LEF abstract names no layout of its own, so the reader leaves its cell empty. The cell
# is filled from the block's GDS, whose top cell must have the same name: its shapes, and its instances
# bound to the cells of the same name here, so that the kit's cells are not copied a second time.
for path in [path for path in extra_gds.split(",") if path]:
    block = pya.Layout()
    block.read(path)
    source = block.top_cell()
    target = layout.cell(source.name)
    if target is None:
        raise RuntimeError(f"{path}: the DEF places no cell named {source.name}")
    target.clear()
    for index in block.layer_indexes():
        target.shapes(layout.layer(block.get_info(index))).insert(source.shapes(index))
    bound = {}
    for instance in source.each_inst():
        child = block.cell(instance.cell_index)
        if child.name not in bound:
            mapped = layout.cell(child.name)
            if mapped is None:
                mapped = layout.create_cell(child.name)
                mapped.copy_tree(child)
            bound[child.name] = mapped.cell_index()
        array = instance.cell_inst.dup()
        array.cell_index = bound[child.name]
        target.insert(array)
    print(f"{source.name}: {target.child_instances()} instances of {len(bound)} cells from {path}")
layout.cleanup()

top = layout.top_cell()
print(f"top cell {top.name}, {layout.cells()} cells")
layout.write(globals()["gds_file"])

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
srams = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
partition = "acq_corr"
front_end = "rf_frontend"

# tech with absolute LEF paths
# the kit's layer map is named in full, because relative LEF paths would be taken from the DEF's folder and the
# signal vias lost with only a warning
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                                   os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + \
                                  [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in srams] + \
                                  [os.path.abspath(front_end_lef), os.path.abspath(partition_lef)]
options.lefdef_config.read_lef_with_def = False

# every macro takes its view's geometry, which the front-end macro keeps, since it has no layout of its own
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(design)

# cell views from the kit
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") and cell.name != front_end:
        cell.clear()
layout.read(os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"))
for name in srams:
    layout.read(os.path.join(kit, "sg13g2_sram", "gds", name + ".gds"))

# partition layout
# its cells that the top already holds from the kit are taken as they are, so that no shape is drawn twice, and
# the rest is copied under the partition's own cell
routed = pya.Layout()
routed.read(partition_gds)
mapping = {}


def copy_cell(index):
    if index in mapping:
        return mapping[index]
    source = routed.cell(index)
    existing = layout.cell(source.name)
    if existing is not None and source.name != partition and not existing.is_empty():
        mapping[index] = existing.cell_index()
        return mapping[index]
    target = existing if existing is not None else layout.create_cell(source.name)
    mapping[index] = target.cell_index()
    for layer in routed.layer_indexes():
        target.shapes(layout.layer(routed.get_info(layer))).insert(source.shapes(layer))
    for instance in source.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = copy_cell(instance.cell_index)
        target.insert(array)
    return mapping[index]


if routed.cell(partition) is None:
    sys.exit(f"ERROR {partition_gds} has no cell {partition}")
copy_cell(routed.cell(partition).cell_index())

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

# every cell must have a view, apart from the SRAM bit cell kit's empty placeholders
errors = 0
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
for cell in result.each_cell():
    if cell.is_empty() and not placeholder.match(cell.name):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is not placed under {design}")
        errors += 1
if errors:
    sys.exit(1)

result.write(out_gds)
print(f"wrote {out_gds}")

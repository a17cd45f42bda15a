import math
import os
import re
import sys

stat_path, netlist_path, output_path = sys.argv[1:4]

target_utilization = 0.52
aspect = 1.2
macro_footprint = 8.36 * 33.6
site_width = 0.054
row_pair = 0.54
margin = 1.08

lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")


def cell_areas(path):
    areas = {}
    name = None
    with open(path) as lib:
        for line in lib:
            found = re.match(r"\s*cell\s*\(\s*(\S+?)\s*\)", line)
            if found:
                name = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([0-9.]+)", line)
            if found and name:
                areas[name] = float(found.group(1))
                name = None
    return areas


areas = {}
for vt in ("L", "SL"):
    areas.update(cell_areas(os.path.join(lib_dir, f"asap7sc7p5t_SEQ_{vt}VT_SS_nldm_220123.lib")))
macro_area = cell_areas(os.path.join(lib_dir, "fakeregfile_128x64.lib"))["fakeregfile_128x64"]

text = open(stat_path).read()
chip_area = float(re.search(r"Chip area for module '\\loach_pfe':\s*([0-9.]+)", text).group(1))
counts = {cell: int(count) for count, cell in re.findall(r"^\s+(\d+)\s+\S+\s+(\S+)\s*$", text, re.M)}
cell_count = int(re.search(r"^\s+(\d+)\s+\S+\s+cells\s*$", text, re.M).group(1))
macros = counts.get("fakeregfile_128x64", 0)
if macros != 16:
    sys.exit(f"die_area: expected 16 fakeregfile_128x64 macros in {stat_path}, found {macros}")

# flops of the reset synchronizers stay plain, so they add no scan area
kept = {}
for cell, instance in re.findall(r"^\s+(DFFHQN\S+)\s+\\?(u_(?:core|ring)_reset_sync\.\S+)\s+\(", open(netlist_path).read(), re.M):
    kept[cell] = kept.get(cell, 0) + 1

scan_delta = 0.0
scan_flops = 0
for cell, count in counts.items():
    found = re.match(r"DFFHQN(x\d)_ASAP7_75t_(\w+)$", cell)
    if not found:
        continue
    swapped = count - kept.get(cell, 0)
    twin = f"SDFH{found.group(1)}_ASAP7_75t_{found.group(2)}"
    scan_delta += swapped * (areas[twin] - areas[cell])
    scan_flops += swapped

cell_area = chip_area - macros * macro_area
core_area = (cell_area + scan_delta + macros * macro_footprint) / target_utilization
width = math.sqrt(core_area / aspect)
core_width = round(width / site_width) * site_width
core_height = round(aspect * width / row_pair) * row_pair
die_width = core_width + 2 * margin
die_height = core_height + 2 * margin
utilization = (cell_area + scan_delta + macros * macro_footprint) / (core_width * core_height)

record = f"""synthesized cells          {cell_count}
synthesized cell area      {cell_area:.1f} um2 (without macros)
scan flops                 {scan_flops}
scan area delta            {scan_delta:.1f} um2
macro footprint            {macros} x {macro_footprint:.1f} um2
core area target           {core_area:.1f} um2
core                       {core_width:.3f} x {core_height:.3f} um
die                        {die_width:.3f} x {die_height:.3f} um
utilization at floorplan   {100 * utilization:.2f} %
"""
print(record, end="")
with open(os.path.splitext(output_path)[0] + ".txt", "w") as log:
    log.write(record)
with open(output_path, "w") as out:
    out.write(f"export DIE_AREA  = 0 0 {die_width:.3f} {die_height:.3f}\n")
    out.write(f"export CORE_AREA = {margin:.3f} {margin:.3f} {margin + core_width:.3f} {margin + core_height:.3f}\n")

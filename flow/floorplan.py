# ===========================================================================
# floorplan.py -- nextpnr pre-place regions for the antenna datapaths
# ===========================================================================
# Run by nextpnr-ecp5 --pre-place, which provides ctx.

import re

# Die halves
# The DSP rows hold 28 multipliers left of the centre column gap and 24 right
# of it, so the split is taken from the multiplier sites rather than from x/2.
# The bel iterator only supports a plain for loop, so the sites are listed once.
dsp_column_set = set()
width = height = 0
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    width = max(width, location.x)
    height = max(height, location.y)
    if ctx.getBelType(bel) == "MULT18X18D":
        dsp_column_set.add(location.x)
dsp_columns = sorted(dsp_column_set)
gaps = [(right - left, left, right) for left, right in zip(dsp_columns, dsp_columns[1:])]
_, left_edge, right_edge = max(gaps)
split = (left_edge + right_edge) // 2

ctx.createRectangularRegion("half_left", 0, 0, split, height)
ctx.createRectangularRegion("half_right", split + 1, 0, width, height)

# Antenna units
# Half-band, combiner and predistorter of antennas 0 to 3 go left, 4 to 7
# right. The neighbour bus and the link stay free for the placer.
antenna_unit = re.compile(r"(?:antenna|interpolator)\[(\d)\]")
placed = {"half_left": 0, "half_right": 0}
for name, cell in ctx.cells:
    match = antenna_unit.search(name)
    if not match:
        continue
    region = "half_left" if int(match.group(1)) < 4 else "half_right"
    ctx.constrainCellToRegion(name, region)
    placed[region] += 1

# Marker samplers
# The sample marker leaves the upper-left core PLL as a clock output, which
# nextpnr does not time, so nothing keeps its samplers near the PLL, and full
# run 10 placed them beside DAC B with 6.5 to 6.9 ns of route against the
# 2.03 ns of the crossing table. clk_core and clk_dacb are both global, so
# the two synchronizer stages of both clocks are held in the corner beside
# the PLL, and the edge logic after them stays free to sit by its loads.
ctx.createRectangularRegion("marker_corner", 2, 2, 13, 13)
sampler_cells = 0
for name, cell in ctx.cells:
    if re.search(r"lanes\.(core|dacb)_sampler\.(rise|fall)_(meta|sync)", name):
        ctx.constrainCellToRegion(name, "marker_corner")
        sampler_cells += 1
if sampler_cells != 8:
    raise RuntimeError(f"floorplan: {sampler_cells} marker sampler registers matched instead of 8")

print(f"floorplan: split after column {split}, "
      f"{placed['half_left']} cells left, {placed['half_right']} cells right, "
      f"{sampler_cells} marker sampler cells in the corner")
if not placed["half_left"] or not placed["half_right"]:
    raise RuntimeError("floorplan: no antenna cells matched, hierarchy names changed")

# EBR floorplan: channels 0 and 1 on the right half, everything else on the left
# The LFE5U-85F grid is 127 x 96 tiles (columns 0 to 126, rows 0 to 95 in
# the Trellis tile grid); the Python API gives no grid size
width = 127
height = 96
split = 63

ctx.createRectangularRegion("ebr_left", 0, 0, split - 1, height - 1)
ctx.createRectangularRegion("ebr_right", split, 0, width - 1, height - 1)

counts = {"ebr_left": 0, "ebr_right": 0}
for name, cell in ctx.cells:
    if cell.type != "DP16KD":
        continue
    region = "ebr_right" if name.startswith(("g_chan[0].", "g_chan[1].")) else "ebr_left"
    ctx.constrainCellToRegion(name, region)
    counts[region] += 1

print(f"floorplan: grid {width} x {height}, split at column {split}, "
      f"{counts['ebr_right']} EBR on the right, {counts['ebr_left']} on the left")

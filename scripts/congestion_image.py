# Global-route overflow picture from the router's congestion report, drawn in KLayout:
# klayout -zz -r scripts/congestion_image.py -rd report=REPORT -rd picture=PNG -rd width=W -rd height=H
# With -rd markers=1 the report is the detailed router's violation report, and each
# violation counts one.
import re
import pya

pitch = 2.0
columns = int(float(width) / pitch) + 1
rows = int(float(height) / pitch) + 1
overflow = [0.0] * (columns * rows)

# Each entry gives a grid cell's box and its overflow, horizontal and vertical alike
try:
    markers
except NameError:
    markers = "0"
entry = None
with open(report) as file:
    for line in file:
        match = re.search(r"overflow:(\d+)", line)
        if match:
            entry = int(match.group(1))
            continue
        if markers == "1" and line.startswith("violation type"):
            entry = 1
            continue
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match and entry is not None:
            x0, y0, x1, y1 = [float(value) for value in match.groups()]
            column = min(columns - 1, int((x0 + x1) / 2 / pitch))
            row = min(rows - 1, int((y0 + y1) / 2 / pitch))
            overflow[row * columns + column] += entry
            entry = None

# Grey scale, white at the 98th percentile of the cells that overflow
levels = sorted(value for value in overflow if value > 0)
top = levels[int(0.98 * (len(levels) - 1))] if levels else 1.0
view = pya.LayoutView()
view.create_layout(True)
grid = pya.Image(columns, rows, [min(1.0, value / top) for value in overflow])
grid.pixel_width = pitch
grid.pixel_height = pitch
grid.min_value = 0.0
grid.max_value = 1.0
view.insert_image(grid)
view.zoom_fit()
view.save_image(picture, 3000, 640)
print(("violations" if markers == "1" else "overflow") + " %d in %d of %d cells of %.0f um, white at %d" % (sum(overflow), len(levels), columns * rows, pitch, top))

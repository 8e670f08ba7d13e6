# Rings round the marked cells of a layout picture

import os

import pya

picture = os.environ["PICTURE_FILE"]
lines = [line.split() for line in open(picture + ".marks")]
die_width, die_height = float(lines[0][1]), float(lines[0][2])
marks = [(name, float(x), float(y)) for name, x, y in lines[1:]]
if not marks:
    raise SystemExit(f"no cell to mark in {picture}.marks")

image = pya.QImage(picture)
scale_x = image.width() / die_width
scale_y = image.height() / die_height
painter = pya.QPainter(image)
pen = pya.QPen(pya.QColor(255, 255, 255))
pen.setWidth(3)
painter.setPen(pen)
for name, x, y in marks:
    px = round(x * scale_x)
    py = round(image.height() - y * scale_y)
    painter.drawEllipse(px - 12, py - 12, 24, 24)
painter.end()
image.save(picture)
print(f"Marked {len(marks)} cells in {picture}")

# A floorplan picture of a rajang_pcon layout for the README: cells coloured by unit, macros named, spare
# clusters marked
#
# Run by KLayout with its Qt layer, which draws the text:
#   QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r floorplan_picture.py \
#       -rd def_file=F.def -rd lef_files="A.lef B.lef" -rd out_file=P.png
import re

import pya

WIDTH = 800
MARGIN = 12
LEGEND_WIDTH = 190
# Cells are drawn this many times finer and the picture scaled down, so that each pixel shows the share
# of its area that every unit's cells cover
OVERSAMPLE = 4

UNITS = [
    ("u_frl_rx", "#1f77b4"),
    ("u_frl_fifo", "#17becf"),
    ("u_rs_dec", "#ff7f0e"),
    ("u_deframer", "#d62728"),
    ("u_line_buf", "#9467bd"),
    ("u_packer", "#2ca02c"),
    ("u_dp_fifo", "#bcbd22"),
    ("u_encoder", "#e377c2"),
    ("u_regs", "#8c564b"),
    ("u_clk_rst", "#000000"),
]
TOP_COLOUR = "#a8a8a8"
TOP_LABEL = "clock tree, repair, top"
CORE_BACKGROUND = "#fbfbf8"
MACRO_FILL = "#e4e4e4"
SPARE_COLOUR = "#ffd400"
SPARE_MARK = 7
LEFT_OUT = ("FILLER", "DECAP", "TAPCELL")


# Cell and site sizes in um, from the LEFs
sizes = {}
for lef in lef_files.split():
    macro = None
    with open(lef) as text:
        for line in text:
            fields = line.split()
            if len(fields) >= 2 and fields[0] in ("MACRO", "SITE"):
                macro = fields[1]
            elif macro and len(fields) >= 4 and fields[0] == "SIZE":
                sizes[macro] = (float(fields[1]), float(fields[3]))

# Die, rows and placed components from the DEF
dbu = 1000.0
die = None
row_box = None
cells = []
placement = re.compile(r"^-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
with open(def_file) as text:
    statement = ""
    in_components = False
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) / dbu for n in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("ROW "):
            fields = line.split()
            site = sizes.get(fields[2], (float(fields[11]) / dbu, 0.27))
            x, y = float(fields[3]) / dbu, float(fields[4]) / dbu
            x_end = x + int(fields[7]) * float(fields[11]) / dbu
            y_end = y + site[1]
            if row_box is None:
                row_box = [x, y, x_end, y_end]
            row_box = [min(row_box[0], x), min(row_box[1], y), max(row_box[2], x_end), max(row_box[3], y_end)]
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                match = placement.match(statement.strip())
                statement = ""
                if match:
                    name, master, x, y, orient = match.groups()
                    cells.append((name.replace("\\", ""), master, float(x) / dbu, float(y) / dbu, orient))

if die is None or not cells:
    raise RuntimeError(f"{def_file}: no die area or no placed components")
# Core outline: the bounding box of the rows (the site height of asap7sc7p5t if the LEFs lack the site)
core = tuple(row_box)

# Picture geometry
die_width = die[2] - die[0]
die_height = die[3] - die[1]
scale = (WIDTH - 2 * MARGIN - LEGEND_WIDTH) / die_width
plot_width = int(round(die_width * scale))
plot_height = int(round(die_height * scale))
height = plot_height + 2 * MARGIN


def to_pixels(x, y, factor=1.0):
    return ((x - die[0]) * scale * factor, (die[3] - y) * scale * factor)


def rect(x0, y0, x1, y1, factor=1.0):
    left, top = to_pixels(x0, y1, factor)
    right, bottom = to_pixels(x1, y0, factor)
    return pya.QRectF(left, top, right - left, bottom - top)


def footprint(master, x, y, orient):
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def pen(colour, width, style=pya.Qt.SolidLine):
    line = pya.QPen(pya.QColor(colour))
    line.setWidthF(width)
    line.setStyle(style)
    return line


def short_name(name):
    parts = [part for part in name.split("/") if not part.startswith("g_")]
    return re.sub(r"^u_", "", parts[-1])


unit_colour = dict(UNITS)

# Standard cells, drawn fine and scaled down
fine = pya.QImage(plot_width * OVERSAMPLE, plot_height * OVERSAMPLE, pya.QImage.Format_RGB32)
fine.fill(pya.QColor(CORE_BACKGROUND))
painter = pya.QPainter(fine)
painter.setPen(pya.Qt.NoPen)
macros = []
spare_clusters = {}
for name, master, x, y, orient in cells:
    if master.startswith(LEFT_OUT):
        continue
    box = footprint(master, x, y, orient)
    if master.startswith("fakeram"):
        macros.append((name, box))
        continue
    spare = re.match(r"^spare_(\d+)_(\d+)_", name)
    if spare:
        cluster = spare_clusters.setdefault(spare.groups(), list(box))
        cluster[:] = [min(cluster[0], box[0]), min(cluster[1], box[1]), max(cluster[2], box[2]), max(cluster[3], box[3])]
    colour = unit_colour.get(name.split("/")[0], TOP_COLOUR)
    painter.fillRect(rect(*box, factor=OVERSAMPLE), pya.QColor(colour))
painter.end()
plot = fine.scaled(plot_width, plot_height, pya.Qt.IgnoreAspectRatio, pya.Qt.SmoothTransformation)

image = pya.QImage(WIDTH, height, pya.QImage.Format_RGB32)
image.fill(pya.QColor("#ffffff"))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.translate(MARGIN, MARGIN)

# Outside the core the die is left white
painter.drawImage(pya.QPointF(0, 0), plot)
core_left, core_top = to_pixels(core[0], core[3])
core_right, core_bottom = to_pixels(core[2], core[1])
painter.setPen(pya.Qt.NoPen)
painter.setBrush(pya.QBrush(pya.QColor("#ffffff")))
for band in (pya.QRectF(0, 0, plot_width, core_top),
             pya.QRectF(0, core_bottom, plot_width, plot_height - core_bottom),
             pya.QRectF(0, 0, core_left, plot_height),
             pya.QRectF(core_right, 0, plot_width - core_right, plot_height)):
    painter.drawRect(band)

# Macros, named along their long side
label_font = pya.QFont("DejaVu Sans", 8)
painter.setFont(label_font)
for name, box in macros:
    left, top = to_pixels(box[0], box[3])
    right, bottom = to_pixels(box[2], box[1])
    width, height = right - left, bottom - top
    painter.setPen(pen("#303030", 1.2))
    painter.setBrush(pya.QBrush(pya.QColor(MACRO_FILL)))
    painter.drawRect(pya.QRectF(left, top, width, height))
    painter.save()
    painter.translate(pya.QPointF(left + width / 2, top + height / 2))
    if height > width:
        painter.rotate(-90)
        width, height = height, width
    text_box = pya.QRectF(-width / 2, -height / 2, width, height)
    painter.setPen(pya.QColor("#000000"))
    painter.drawText(text_box, short_name(name), pya.QTextOption(pya.Qt.AlignCenter))
    painter.restore()

# Spare clusters, each marked at least SPARE_MARK pixels wide so that it shows at this scale
painter.setPen(pen("#000000", 1.0))
painter.setBrush(pya.QBrush(pya.QColor(SPARE_COLOUR)))
for box in spare_clusters.values():
    left, top = to_pixels(box[0], box[3])
    right, bottom = to_pixels(box[2], box[1])
    middle_x, middle_y = (left + right) / 2, (top + bottom) / 2
    width, height = max(right - left, SPARE_MARK), max(bottom - top, SPARE_MARK)
    painter.drawRect(pya.QRectF(middle_x - width / 2, middle_y - height / 2, width, height))

# Die and core outlines
painter.setBrush(pya.Qt.NoBrush)
painter.setPen(pen("#707070", 1.0, pya.Qt.DashLine))
painter.drawRect(pya.QRectF(core_left, core_top, core_right - core_left, core_bottom - core_top))
painter.setPen(pen("#000000", 1.5))
painter.drawRect(pya.QRectF(0, 0, plot_width, plot_height))

# Legend
painter.resetTransform()
legend_x = MARGIN + plot_width + 16
row = 17
painter.setFont(pya.QFont("DejaVu Sans", 9))
entries = UNITS + [(TOP_LABEL, TOP_COLOUR)]
for index, (label, colour) in enumerate(entries):
    y = MARGIN + index * row
    painter.setPen(pya.Qt.NoPen)
    painter.setBrush(pya.QBrush(pya.QColor(colour)))
    painter.drawRect(pya.QRectF(legend_x, y + 2, 12, 11))
    painter.setPen(pya.QColor("#000000"))
    painter.drawText(pya.QPointF(legend_x + 18, y + 12), label)
y = MARGIN + len(entries) * row
painter.setPen(pen("#303030", 1.2))
painter.setBrush(pya.QBrush(pya.QColor(MACRO_FILL)))
painter.drawRect(pya.QRectF(legend_x, y + 2, 12, 11))
painter.setPen(pya.QColor("#000000"))
painter.drawText(pya.QPointF(legend_x + 18, y + 12), "SRAM macro")
y += row
painter.setPen(pen("#000000", 1.0))
painter.setBrush(pya.QBrush(pya.QColor(SPARE_COLOUR)))
painter.drawRect(pya.QRectF(legend_x + 2, y + 4, SPARE_MARK, SPARE_MARK))
painter.setPen(pya.QColor("#000000"))
painter.drawText(pya.QPointF(legend_x + 18, y + 12), f"spare cluster ({len(spare_clusters)})")
y += row
painter.setPen(pen("#707070", 1.0, pya.Qt.DashLine))
painter.drawLine(pya.QPointF(legend_x, y + 8), pya.QPointF(legend_x + 12, y + 8))
painter.setPen(pya.QColor("#000000"))
painter.drawText(pya.QPointF(legend_x + 18, y + 12), "core")
y += row + 10
painter.setFont(pya.QFont("DejaVu Sans", 8))
painter.setPen(pya.QColor("#404040"))
painter.drawText(pya.QPointF(legend_x, y + 12), f"die {die_width:.2f} x {die_height:.2f} um")
painter.drawText(pya.QPointF(legend_x, y + 12 + row - 3),
                 f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
painter.drawText(pya.QPointF(legend_x, y + 12 + 2 * (row - 3)), "north up, FRL west, DP east")
painter.end()

# A palette keeps the file small
image = image.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ThresholdDither | pya.Qt.AvoidDither)
if not image.save(out_file, "PNG"):
    raise RuntimeError(f"could not write {out_file}")
print(f"wrote {out_file}: {len(cells)} components, {len(macros)} macros")

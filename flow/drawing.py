import atexit
import os
import re

# Qt draws without a display here, and only through klayout's own bindings,
# which OpenROAD's Python already loads.
os.environ.setdefault("QT_QPA_PLATFORM", "offscreen")

import klayout.QtCore as QtCore
import klayout.QtGui as QtGui
import odb

FONT = "DejaVu Sans"
MARGIN = 16
TITLE_HEIGHT = 34
ROW_HEIGHT = 22

application = QtGui.QGuiApplication.instance() or QtGui.QGuiApplication([])
if FONT not in QtGui.QFontDatabase().families():
    raise SystemExit(f"picture: no font {FONT}, so no label could be read")


def colour(value, alpha=255):
    result = QtGui.QColor(value)
    result.setAlpha(alpha)
    return result


def pen(ink, width):
    result = QtGui.QPen(QtGui.QBrush(ink), width)
    result.setCapStyle(QtCore.Qt.FlatCap)
    result.setJoinStyle(QtCore.Qt.MiterJoin)
    return result


def font(size, bold=False):
    result = QtGui.QFont(FONT)
    result.setPixelSize(size)
    result.setBold(bold)
    return result


def hierarchy(name):
    # an escaped slash belongs to a name, not to the hierarchy
    return [part.replace("\\", "") for part in re.split(r"(?<!\\)/", name)]


def physical(inst):
    master = inst.getMaster()
    return master.isFiller() or master.getType() in ("CORE_WELLTAP", "ENDCAP")


def wire_segments(net):
    segments = []
    if net.getWire() is None:
        return segments
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if not shape.shape.isVia():
                segments.append(shape.shape.getBox())
    return segments


def flylines(net):
    # driver to each load, for a net without a routed wire
    points = []
    for term in net.getITerms():
        found, x, y = term.getAvgXY()
        if not found:
            box = term.getInst().getBBox()
            x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        points.append((term.isOutputSignal(), (x, y)))
    for term in net.getBTerms():
        box = term.getBBox()
        points.append((term.getIoType() == "INPUT", ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)))
    drivers = [point for driver, point in points if driver]
    if not drivers:
        return []
    return [(drivers[0], point) for driver, point in points if not driver]


def title(block, subject):
    run = os.environ.get("PICTURE_RUN")
    source = os.path.basename(os.environ["PICTURE_ODB"])
    return f"{block.getName()}{f', run {run}' if run else ''} ({source}): {subject}"


def nice_length(span):
    # a round length near a fifth of the span, for the scale bar
    step = 1.0
    while step * 10 <= span / 5:
        step *= 10
    for factor in (5, 2, 1):
        if step * factor <= span / 5:
            return step * factor
    return step


class Picture:
    def __init__(self, block, width, window=None):
        # window: the part of the die to draw, (x0, y0, x1, y1) in um
        self.dbu = block.getDbUnitsPerMicron()
        die = block.getDieArea()
        if window:
            x0, y0, x1, y1 = (round(value * self.dbu) for value in window)
            self.area = odb.Rect(max(x0, die.xMin()), max(y0, die.yMin()), min(x1, die.xMax()), min(y1, die.yMax()))
        else:
            self.area = odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMax())
        self.scale = width / self.area.dx()
        self.width = width
        self.height = round(self.area.dy() * self.scale)
        self.legend_side = "below" if self.area.dx() > 1.3 * self.area.dy() else "right"
        self.entries = []

        self.image = QtGui.QImage(width + 2 * MARGIN, self.height + 2 * MARGIN, QtGui.QImage.Format_RGB32)
        self.image.fill(colour("#ffffff"))
        self.painter = QtGui.QPainter(self.image)
        atexit.register(self.close)

        # Boxes are filled whole pixels at a time, and only text and slanted
        # lines are smoothed. Blended edges of cells narrower than a pixel
        # would show a dense placement as pale hatching, and would triple
        # the size of the file.
        self.painter.setRenderHint(QtGui.QPainter.TextAntialiasing)
        self.painter.setClipRect(QtCore.QRectF(MARGIN / 2, MARGIN / 2, width + MARGIN, self.height + MARGIN))

    def visible(self, box):
        # the part of a box inside the drawn area, or None
        x0, y0 = max(box.xMin(), self.area.xMin()), max(box.yMin(), self.area.yMin())
        x1, y1 = min(box.xMax(), self.area.xMax()), min(box.yMax(), self.area.yMax())
        return odb.Rect(x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None

    # database units to pixels of the map
    def x(self, value):
        return MARGIN + (value - self.area.xMin()) * self.scale

    def y(self, value):
        return MARGIN + (self.area.yMax() - value) * self.scale

    def rectangle(self, x0, y0, x1, y1, minimum=0.0):
        left, right, top, bottom = self.x(x0), self.x(x1), self.y(y1), self.y(y0)
        if right - left < minimum:
            middle = (left + right) / 2
            left, right = middle - minimum / 2, middle + minimum / 2
        if bottom - top < minimum:
            middle = (top + bottom) / 2
            top, bottom = middle - minimum / 2, middle + minimum / 2
        return QtCore.QRectF(left, top, right - left, bottom - top)

    def fill(self, box, fill, minimum=0.0):
        self.painter.fillRect(self.rectangle(box.xMin(), box.yMin(), box.xMax(), box.yMax(), minimum), fill)

    def outline(self, box, edge, width=1.0, fill=None, minimum=0.0):
        self.painter.setPen(pen(edge, width))
        self.painter.setBrush(QtGui.QBrush(fill) if fill is not None else QtGui.QBrush())
        self.painter.drawRect(self.rectangle(box.xMin(), box.yMin(), box.xMax(), box.yMax(), minimum))
        self.painter.setPen(QtCore.Qt.NoPen)

    def line(self, points, edge, width=1.0):
        self.painter.setRenderHint(QtGui.QPainter.Antialiasing, True)
        self.painter.setPen(pen(edge, width))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            self.painter.drawLine(QtCore.QPointF(self.x(x0), self.y(y0)), QtCore.QPointF(self.x(x1), self.y(y1)))
        self.painter.setPen(QtCore.Qt.NoPen)
        self.painter.setRenderHint(QtGui.QPainter.Antialiasing, False)

    def label(self, x, y, text, size, ink="#000000", vertical=False, halo=True):
        # centred on (x, y) in database units, with a white halo over busy ground
        path = QtGui.QPainterPath()
        path.addText(QtCore.QPointF(0, 0), font(size, bold=True), text)
        bounds = path.boundingRect()
        self.painter.save()
        self.painter.setRenderHint(QtGui.QPainter.Antialiasing, True)
        self.painter.translate(self.x(x), self.y(y))
        if vertical:
            self.painter.rotate(-90)
        self.painter.translate(-bounds.center().x, -bounds.center().y)
        if halo:
            self.painter.strokePath(path, pen(colour("#ffffff", 220), max(3.0, size / 5)))
        self.painter.fillPath(path, QtGui.QBrush(colour(ink)))
        self.painter.restore()

    def text_width(self, text, size):
        return QtGui.QFontMetrics(font(size)).horizontalAdvance(text)

    # legend rows: a filled square, a framed square, a line or a marker
    def key(self, kind, text, ink, edge=None, width=1.0):
        self.entries.append((kind, text, ink, edge, width))

    def swatch(self, painter, kind, ink, edge, width, left, top):
        if kind == "fill":
            painter.fillRect(QtCore.QRectF(left, top + 3, 22, 14), ink)
        elif kind == "frame":
            painter.setPen(pen(edge, width))
            painter.setBrush(QtGui.QBrush(ink))
            painter.drawRect(QtCore.QRectF(left + 1, top + 3, 20, 14))
        elif kind == "line":
            painter.setPen(pen(ink, width))
            painter.drawLine(QtCore.QPointF(left, top + 10), QtCore.QPointF(left + 22, top + 10))
        elif kind == "marker":
            painter.setPen(pen(edge, 1.0))
            painter.setBrush(QtGui.QBrush(ink))
            painter.drawRect(QtCore.QRectF(left + 11 - width / 2, top + 10 - width / 2, width, width))
        else:
            raise ValueError(f"picture: legend row of kind {kind}")
        painter.setPen(QtCore.Qt.NoPen)

    def close(self):
        # an open painter at exit crashes the interpreter's shutdown
        if self.painter.isActive():
            self.painter.end()

    def save(self, path, title):
        self.close()
        columns = 3 if self.legend_side == "below" else 1
        rows = -(-len(self.entries) // columns) + 2
        column_width = max(self.text_width(entry[1], 14) for entry in self.entries) + 44
        if self.legend_side == "right":
            legend_width = column_width * columns + MARGIN
            size = (self.image.width() + legend_width, max(self.image.height(), rows * ROW_HEIGHT + MARGIN) + TITLE_HEIGHT)
            legend_left, legend_top = self.image.width(), TITLE_HEIGHT + MARGIN
        else:
            size = (max(self.image.width(), column_width * columns + 2 * MARGIN), self.image.height() + TITLE_HEIGHT + rows * ROW_HEIGHT + MARGIN)
            legend_left, legend_top = MARGIN, TITLE_HEIGHT + self.image.height()

        result = QtGui.QImage(size[0], size[1], QtGui.QImage.Format_RGB32)
        result.fill(colour("#ffffff"))
        painter = QtGui.QPainter(result)
        painter.setRenderHint(QtGui.QPainter.Antialiasing)
        painter.setRenderHint(QtGui.QPainter.TextAntialiasing)
        painter.drawImage(QtCore.QPointF(0, TITLE_HEIGHT), self.image)
        painter.setFont(font(17, bold=True))
        painter.setPen(colour("#000000"))
        painter.drawText(QtCore.QPointF(MARGIN, TITLE_HEIGHT - 6), title)

        # scale bar in um, then the legend rows
        length = nice_length(self.area.dx() / self.dbu)
        bar = length * self.dbu * self.scale
        top = legend_top + 4
        painter.fillRect(QtCore.QRectF(legend_left, top + 6, bar, 5), colour("#000000"))
        for tick in (0, bar / 2, bar):
            painter.fillRect(QtCore.QRectF(legend_left + tick - 1, top + 1, 2, 15), colour("#000000"))
        painter.setFont(font(14))
        painter.drawText(QtCore.QPointF(legend_left + bar + 10, top + 15), f"{length:g} um")

        for index, (kind, text, ink, edge, width) in enumerate(self.entries):
            left = legend_left + (index % columns) * column_width
            top = legend_top + (2 + index // columns) * ROW_HEIGHT
            self.swatch(painter, kind, ink, edge, width, left, top)
            painter.setPen(colour("#000000"))
            painter.drawText(QtCore.QPointF(left + 32, top + 15), text)
        painter.end()

        if not result.save(path, "PNG", 0):
            raise SystemExit(f"picture: could not write {path}")
        print(f"picture: {path}, {size[0]} x {size[1]} pixels, {os.path.getsize(path)} bytes")

"""Small DEF and LEF reader for the flow's own checks."""

import re


def clean(name):
    return name.replace("\\", "")


class Def:
    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.components = {}
        self.pins = {}
        self.rows = []
        self.blockages = []
        self.special = []
        self.wires = []
        self.nets = {}
        self._read(path)

    def um(self, value):
        return int(value) / self.units

    def _statements(self, path):
        text = open(path).read()
        section = None
        for raw in re.split(r";\s*\n", text):
            words = raw.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] != "DESIGN":
                section = None
                words = words[2:]
                if not words:
                    continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                section = words[0]
                words = words[3:]
                if not words:
                    continue
            yield section, words

    def _read(self, path):
        for section, words in self._statements(path):
            if section is None:
                self._header(words)
            elif section == "COMPONENTS":
                self._component(words)
            elif section == "PINS":
                self._pin(words)
            elif section == "BLOCKAGES":
                self._blockage(words)
            elif section == "SPECIALNETS":
                self._net(words, special=True)
            elif section == "NETS":
                self._net(words, special=False)

    def _header(self, words):
        if words[0] == "UNITS":
            self.units = int(words[3])
        elif words[0] == "DIEAREA":
            points = [float(w) / self.units for w in words if re.fullmatch(r"-?\d+", w)]
            xs, ys = points[0::2], points[1::2]
            self.die = (min(xs), min(ys), max(xs), max(ys))
        elif words[0] == "ROW":
            site, x, y = words[2], self.um(words[3]), self.um(words[4])
            count = int(words[words.index("DO") + 1])
            step = self.um(words[words.index("STEP") + 1])
            self.rows.append((site, x, y, count, step))

    def _component(self, words):
        if words[0] != "-":
            return
        name, master = clean(words[1]), words[2]
        entry = {"master": master, "status": None, "x": None, "y": None, "orient": None}
        for status in ("PLACED", "FIXED", "COVER"):
            if "+" in words and status in words:
                i = words.index(status)
                entry.update(status=status, x=self.um(words[i + 2]), y=self.um(words[i + 3]),
                             orient=words[i + 5])
        self.components[name] = entry

    def _pin(self, words):
        if words[0] != "-":
            return
        name = clean(words[1])
        entry = {"net": clean(words[words.index("NET") + 1]), "layer": None, "rect": None,
                 "at": None, "use": None}
        if "USE" in words:
            entry["use"] = words[words.index("USE") + 1]
        if "LAYER" in words:
            i = words.index("LAYER")
            entry["layer"] = words[i + 1]
            numbers = [w for w in words[i + 2:i + 12] if re.fullmatch(r"-?\d+", w)][:4]
            entry["rect"] = tuple(self.um(n) for n in numbers)
        for status in ("PLACED", "FIXED"):
            if status in words:
                i = words.index(status)
                entry["at"] = (self.um(words[i + 2]), self.um(words[i + 3]))
                entry["orient"] = words[i + 5]
        if entry["rect"] and entry["at"]:
            entry["box"] = self._pin_box(entry["rect"], entry["at"], entry["orient"])
        self.pins[name] = entry

    @staticmethod
    def _pin_box(rect, at, orient):
        x1, y1, x2, y2 = rect
        if orient in ("E", "W", "FE", "FW"):
            x1, y1, x2, y2 = y1, x1, y2, x2
        if orient in ("S", "FN"):
            x1, x2 = -x2, -x1
        if orient in ("S", "FS"):
            y1, y2 = -y2, -y1
        return (at[0] + x1, at[1] + y1, at[0] + x2, at[1] + y2)

    def _blockage(self, words):
        if words[0] == "-" and words[1] == "PLACEMENT" and "RECT" in words:
            i = words.index("RECT")
            numbers = [w for w in words[i + 1:] if re.fullmatch(r"-?\d+", w)][:4]
            self.blockages.append(tuple(self.um(n) for n in numbers))

    def _net(self, words, special):
        if words[0] != "-":
            return
        name = clean(words[1])
        text = " ".join(words[2:])
        head = text.split("+", 1)[0]
        if not special:
            members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            self.nets[name] = [(clean(a), clean(b)) for a, b in members]
        body = text[len(head):]
        for layer, shape in re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(M\d+|V\d+)\s+(.*?)(?=\s+NEW\s|$)", body):
            if special:
                self.special.append((name, layer, shape))
            else:
                self.wires.append((name, layer, shape))


def lef_cells(paths):
    """Size and class of every cell in the LEF files."""
    cells = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"class": None, "width": 0.0, "height": 0.0}
            elif name and words[0] == "CLASS":
                cells[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif name and words[0] == "SIZE":
                cells[name]["width"] = float(words[1])
                cells[name]["height"] = float(words[3])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return cells

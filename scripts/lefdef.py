"""LEF and DEF readers for the layout checks, streaming so that a routed top fits in memory."""

import re

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


class LayoutError(Exception):
    pass


def _numbers(words):
    found = []
    for word in words:
        try:
            found.append(float(word))
        except ValueError:
            pass
    return found


def read_lef(paths):
    """Macros (size, class, pin shapes), routing layer widths and fixed vias of the given LEFs."""
    macros = {}
    layers = {}
    vias = {}
    for path in paths:
        with open(path) as lef:
            lines = lef.read().splitlines()
        macro = layer = via = pin = skip = None
        in_port = in_obstruction = False
        shape_layer = None
        for line in lines:
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if skip is not None:
                if key == "END" and len(words) > 1 and words[1] == skip:
                    skip = None
            elif key in ("PROPERTYDEFINITIONS", "UNITS"):
                skip = key
            elif key in ("VIARULE", "SITE", "NONDEFAULTRULE") and macro is None and ";" not in words:
                skip = words[1]
            elif macro is not None:
                if key == "END" and len(words) > 1 and words[1] == macro["name"]:
                    macros[macro["name"]] = macro
                    macro = None
                elif pin is not None:
                    if key == "END" and len(words) > 1 and words[1] == pin:
                        pin = None
                    elif key == "USE":
                        macro["pin_use"][pin] = words[1]
                    elif key == "PORT":
                        in_port = True
                    elif key == "END" and in_port:
                        in_port = False
                    elif key == "LAYER" and in_port:
                        shape_layer = words[1]
                    elif key == "RECT" and in_port:
                        macro["pins"].setdefault(pin, []).append((shape_layer, tuple(_numbers(words[1:])[-4:])))
                elif key == "PIN":
                    pin = words[1]
                    in_port = False
                elif key == "OBS":
                    in_obstruction = True
                elif key == "END" and in_obstruction:
                    in_obstruction = False
                elif key == "CLASS":
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
            elif layer is not None:
                if key == "END" and len(words) > 1 and words[1] == layer["name"]:
                    layers[layer["name"]] = layer
                    layer = None
                elif key == "TYPE":
                    layer["type"] = words[1]
                elif key == "WIDTH" and "width" not in layer:
                    layer["width"] = float(words[1])
            elif via is not None:
                if key == "END" and len(words) > 1 and words[1] == via["name"]:
                    vias[via["name"]] = via["shapes"]
                    via = None
                elif key == "LAYER":
                    shape_layer = words[1]
                elif key == "RECT":
                    via["shapes"].append((shape_layer, tuple(_numbers(words[1:])[-4:])))
            elif key == "MACRO":
                macro = {"name": words[1], "class": "", "size": None, "pins": {}, "pin_use": {}}
            elif key == "LAYER" and len(words) >= 2:
                layer = {"name": words[1], "type": None}
            elif key == "VIA" and len(words) >= 2:
                via = {"name": words[1], "shapes": []}
    return {"macros": macros, "layers": layers, "vias": vias}


def placed_box(x, y, orient, size):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def transform_rect(rect, orient, size, origin):
    """A rect in a macro's own frame, moved to where the macro is placed."""
    width, height = size
    x0, y0, x1, y1 = rect
    corners = []
    for px, py in ((x0, y0), (x1, y1)):
        if orient == "N":
            qx, qy = px, py
        elif orient == "S":
            qx, qy = width - px, height - py
        elif orient == "FN":
            qx, qy = width - px, py
        elif orient == "FS":
            qx, qy = px, height - py
        elif orient == "W":
            qx, qy = height - py, px
        elif orient == "E":
            qx, qy = py, width - px
        elif orient == "FW":
            qx, qy = py, px
        elif orient == "FE":
            qx, qy = height - py, width - px
        else:
            raise LayoutError(f"orientation {orient} not understood")
        corners.append((origin[0] + qx, origin[1] + qy))
    (ax, ay), (bx, by) = corners
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touches(a, b, tolerance=1e-3):
    return (a[0] <= b[2] + tolerance and b[0] <= a[2] + tolerance
            and a[1] <= b[3] + tolerance and b[1] <= a[3] + tolerance)


def covers(outer, inner, tolerance=1e-3):
    return (outer[0] <= inner[0] + tolerance and outer[1] <= inner[1] + tolerance
            and outer[2] >= inner[2] - tolerance and outer[3] >= inner[3] - tolerance)


def grow(box, amount):
    return (box[0] - amount, box[1] - amount, box[2] + amount, box[3] + amount)


def statements(path):
    """(section, text) for each statement of a DEF; a section's start and end come as BEGIN and END."""
    section = None
    buffer = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if not buffer and stripped.startswith("END "):
                yield stripped[4:].strip(), "END"
                section = None
                continue
            buffer.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(buffer)[:-1].strip()
                buffer = []
                words = text.split()
                if section is None and len(words) == 2 and words[1].isdigit() and words[0].isupper():
                    section = words[0]
                    yield section, "BEGIN"
                    continue
                yield section, text
    if buffer:
        raise LayoutError(f"{path} ends inside a statement: {' '.join(buffer)[:80]}")


def unescape(name):
    return name.replace("\\", "")


class Def:
    """The parts of a DEF that the checks read. Special wiring is kept whole for the named nets,
    and other wiring only where keep_wire(def, net, shape) says so."""

    def __init__(self, path, lef, special_nets=(), keep_wire=None):
        self.path = path
        self.units = None
        self.die = None
        self.components = {}
        self.blockages = []
        self.vias = {}
        self.special = {}
        self.special_pins = {}
        self.net_pins = {}
        self.routed_nets = 0
        self.wires = []
        self.special_wires = []
        self.sections = set()
        self._placed_vias = 0
        self._lef_vias = lef["vias"]
        self._widths = {name: layer["width"] for name, layer in lef["layers"].items()
                        if layer.get("type") == "ROUTING" and "width" in layer}
        self._special_nets = set(special_nets)
        self._keep_wire = keep_wire
        readers = {None: self._header, "COMPONENTS": self._component, "BLOCKAGES": self._blockage,
                   "VIAS": self._via, "SPECIALNETS": self._special_net, "NETS": self._net}
        for section, text in statements(path):
            if text == "END":
                self.sections.add(section)
            elif text != "BEGIN" and section in readers:
                readers[section](text)
        if self.units is None or self.die is None:
            raise LayoutError(f"{path} has no UNITS or DIEAREA")
        for needed in ("COMPONENTS", "NETS"):
            if needed not in self.sections:
                raise LayoutError(f"{path} has no complete {needed} section")

    def um(self, value):
        return int(value) / self.units

    def _header(self, text):
        words = text.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            self.units = int(words[3])
        elif words[0] == "DIEAREA":
            points = POINT.findall(text)
            if len(points) != 2:
                raise LayoutError(f"DIEAREA is not a rectangle: {text}")
            (x0, y0, _), (x1, y1, _) = points
            self.die = (self.um(x0), self.um(y0), self.um(x1), self.um(y1))

    def _component(self, text):
        words = text.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (\S+) (\S+) \) (\S+))?", text)
        if words[0] != "-" or not place:
            raise LayoutError(f"component not understood: {text[:80]}")
        status, x, y, orient = place.groups()
        self.components[unescape(words[1])] = {
            "master": words[2], "status": status, "orient": orient,
            "x": self.um(x) if x else None, "y": self.um(y) if y else None}

    def _blockage(self, text):
        kind = re.match(r"- (LAYER (\S+)|PLACEMENT)", text)
        if not kind or "POLYGON" in text:
            raise LayoutError(f"blockage not understood: {text[:80]}")
        soft = "+ SOFT" in text or "+ PARTIAL" in text
        for match in re.finditer(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text):
            box = tuple(self.um(value) for value in match.groups())
            self.blockages.append({"layer": kind.group(2), "soft": soft, "box": box})

    def _via(self, text):
        name = text.split()[1]
        shapes = []
        for match in re.finditer(r"\+ RECT (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text):
            shapes.append((match.group(1), tuple(self.um(value) for value in match.groups()[1:])))
        rule = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if rule:
            shapes = self._generated_via(text, rule.groups())
        if not shapes:
            raise LayoutError(f"via {name} not understood: {text[:80]}")
        self.vias[name] = shapes

    def _generated_via(self, text, layers):
        def values(key, count):
            match = re.search(rf"\+ {key}" + r" (\S+)" * count, text)
            return [int(value) for value in match.groups()] if match else None
        cut_x, cut_y = values("CUTSIZE", 2)
        space_x, space_y = values("CUTSPACING", 2)
        bottom_x, bottom_y, top_x, top_y = values("ENCLOSURE", 4)
        rows, columns = values("ROWCOL", 2) or [1, 1]
        origin_x, origin_y = values("ORIGIN", 2) or [0, 0]
        offset = values("OFFSET", 4) or [0, 0, 0, 0]
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        bottom = (origin_x + offset[0] - half_x - bottom_x, origin_y + offset[1] - half_y - bottom_y,
                  origin_x + offset[0] + half_x + bottom_x, origin_y + offset[1] + half_y + bottom_y)
        top = (origin_x + offset[2] - half_x - top_x, origin_y + offset[3] - half_y - top_y,
               origin_x + offset[2] + half_x + top_x, origin_y + offset[3] + half_y + top_y)
        cut = (origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y)
        return [(layer, tuple(value / self.units for value in box))
                for layer, box in zip(layers, (bottom, cut, top))]

    def _special_net(self, text):
        head = re.split(r" \+ ", text, maxsplit=1)[0]
        name = unescape(head.split()[1])
        self.special_pins[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        if name in self._special_nets:
            self.special[name] = self._routing(text, special=True)
        elif self._keep_wire is not None and " + " in text:
            for shape in self._routing(text, special=True):
                if self._keep_wire(self, name, shape):
                    self.special_wires.append((name, shape))

    def _net(self, text):
        head = re.split(r" \+ ", text, maxsplit=1)[0]
        name = unescape(head.split()[1])
        self.net_pins[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        if re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", text):
            self.routed_nets += 1
            if self._keep_wire is not None:
                for shape in self._routing(text, special=False):
                    if self._keep_wire(self, name, shape):
                        self.wires.append((name, shape))

    def _routing(self, text, special):
        """A net's wiring as (layer, box, kind) shapes, kind being 'wire' or the via's name and number."""
        shapes = []
        for match in re.finditer(r"\+ RECT (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text):
            shapes.append((match.group(1), tuple(self.um(value) for value in match.groups()[1:]), "wire"))
        if "+ POLYGON" in text:
            raise LayoutError(f"polygon wiring is not read: {text[:80]}")
        text = re.sub(r"\+ RECT \S+ \( \S+ \S+ \) \( \S+ \S+ \)", "", text)
        parts = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) |\bNEW ", text)[1:]
        for part in parts:
            part = re.split(r" \+ (?:USE|SOURCE|WEIGHT|PROPERTY|ORIGINAL|PATTERN|ESTCAP|NONDEFAULTRULE) ", part)[0]
            tokens = part.replace("(", " ( ").replace(")", " ) ").split()
            layer = tokens[0]
            index = 1
            width = None
            if special:
                width = self.um(tokens[1])
                index = 2
            points = []
            last = None
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    end = tokens.index(")", index)
                    values = tokens[index + 1:end]
                    x = last[0] if values[0] == "*" else self.um(values[0])
                    y = last[1] if values[1] == "*" else self.um(values[1])
                    last = (x, y)
                    points.append(last)
                    index = end + 1
                elif token == "RECT" and not special:
                    end = tokens.index(")", index + 1)
                    values = [self.um(value) for value in tokens[index + 2:end]]
                    shapes.append((layer, (last[0] + values[0], last[1] + values[1],
                                           last[0] + values[2], last[1] + values[3]), "wire"))
                    index = end + 1
                elif token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                elif token in ("STYLE", "MASK", "TAPERRULE"):
                    index += 2
                elif token in ("TAPER", "VIRTUAL"):
                    index += 1
                elif last is not None and (token in self.vias or token in self._lef_vias):
                    shapes.extend(self._via_shapes(token, last))
                    index += 1
                else:
                    raise LayoutError(f"routing word {token} not understood in {text[:100]}")
            for start, end in zip(points, points[1:]):
                if start == end:
                    continue
                if special:
                    half, extension = width / 2, 0.0
                else:
                    if layer not in self._widths:
                        raise LayoutError(f"no WIDTH for layer {layer} in the LEFs")
                    half = extension = self._widths[layer] / 2
                x0, x1 = sorted((start[0], end[0]))
                y0, y1 = sorted((start[1], end[1]))
                if x0 == x1:
                    box = (x0 - half, y0 - extension, x1 + half, y1 + extension)
                else:
                    box = (x0 - extension, y0 - half, x1 + extension, y1 + half)
                shapes.append((layer, box, "wire"))
        return shapes

    def _via_shapes(self, name, point):
        # Each placed via gets a number of its own, so that its layers can be tied together.
        self._placed_vias += 1
        source = self.vias[name] if name in self.vias else self._lef_vias[name]
        return [(layer, (point[0] + box[0], point[1] + box[1], point[0] + box[2], point[1] + box[3]),
                 f"{name}#{self._placed_vias}") for layer, box in source]

"""LEF and DEF reading for the layout checks."""

import re

SPACER = "CORE SPACER"
WELLTAP = "CORE WELLTAP"


class LayoutError(Exception):
    pass


class Library:
    """Macros by name (size in um, class, pins {pin: {direction, shapes [(layer, rect)]}}) and site sizes."""

    def __init__(self):
        self.macros = {}
        self.sites = {}

    def __contains__(self, master):
        return master in self.macros

    def __getitem__(self, master):
        return self.macros[master]


def read_lef(paths):
    library = Library()
    for path in paths:
        with open(path) as lef:
            lines = lef.read().splitlines()
        macro = pin = site = None
        layer = None
        in_obstruction = in_definitions = False
        for number, line in enumerate(lines, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "PROPERTYDEFINITIONS" or in_definitions:
                in_definitions = words != ["END", "PROPERTYDEFINITIONS"]
            elif key == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif key == "MACRO":
                macro = {"size": None, "class": "", "pins": {}}
                library.macros[words[1]] = macro
                pin = site = None
                in_obstruction = False
            elif key == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise LayoutError(f"{path}:{number}: unreadable SIZE")
                size = (float(words[1]), float(words[3]))
                if site is not None:
                    library.sites[site] = size
                elif macro is not None:
                    macro["size"] = size
            elif key == "END" and site is not None and len(words) > 1 and words[1] == site:
                site = None
            elif macro is None:
                continue
            elif key == "CLASS" and pin is None and not in_obstruction:
                macro["class"] = " ".join(words[1:])
            elif key == "PIN":
                pin = {"direction": "", "shapes": []}
                macro["pins"][words[1]] = pin
                layer = None
            elif key == "OBS":
                in_obstruction = True
                pin = None
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "LAYER" and pin is not None:
                layer = words[1]
            elif key == "RECT" and pin is not None:
                values = words[3:7] if words[1] == "MASK" else words[1:5]
                pin["shapes"].append((layer, tuple(float(value) for value in values)))
            elif key == "END" and len(words) > 1:
                if pin is not None and words[1] in macro["pins"]:
                    pin = None
                elif in_obstruction:
                    in_obstruction = False
    for name, macro in library.macros.items():
        if macro["size"] is None:
            raise LayoutError(f"LEF macro {name} has no SIZE")
    return library


def kind_of(master, macros):
    """fill, tap, block or cell, from the LEF class; an unknown master is an error."""
    if master not in macros:
        raise LayoutError(f"master {master} is in no LEF given")
    cls = macros[master]["class"]
    if cls == SPACER or cls.startswith("CORE SPACER"):
        return "fill"
    if cls == WELLTAP or cls.startswith("CORE WELLTAP"):
        return "tap"
    if cls.startswith("BLOCK"):
        return "block"
    if cls.startswith("CORE") or cls == "":
        return "cell"
    raise LayoutError(f"master {master} has class {cls}, which no check counts")


def unescape(name):
    return name.replace("\\", "")


def statements(lines, start):
    """DEF statements ('- ... ;') of the section that begins at line index start, with the index after its END."""
    section = lines[start].split()[0]
    current = []
    index = start + 1
    while index < len(lines):
        line = lines[index]
        stripped = line.strip()
        if stripped.startswith("END " + section):
            if current:
                raise LayoutError(f"DEF section {section} ends inside a statement")
            return index + 1
        if stripped:
            current.append(stripped)
            if stripped.endswith(";"):
                yield " ".join(current)
                current = []
        index += 1
    raise LayoutError(f"DEF section {section} has no END")


PLACEMENT = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
CONNECTION = re.compile(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)")


def read_def(path, nets=False, net_filter=None):
    """Die, rows, components, pins and, when asked, nets with their routed segments, all in DEF units.

    net_filter, given the list of (instance, pin) connections of a net, decides whether its wiring is read."""
    with open(path) as file:
        lines = file.read().splitlines()
    design = {"path": path, "rows": [], "components": {}, "pins": {}, "nets": {}, "units": None, "die": None}
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if not words:
            index += 1
            continue
        key = words[0]
        if key == "UNITS":
            design["units"] = int(words[3])
        elif key == "DIEAREA":
            values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            if len(values) != 4:
                raise LayoutError(f"{path}: DIEAREA other than a rectangle")
            design["die"] = tuple(values)
        elif key == "ROW":
            match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", lines[index])
            if not match:
                raise LayoutError(f"{path}:{index + 1}: unreadable ROW")
            design["rows"].append((match.group(1),) + tuple(int(value) for value in match.groups()[1:]))
        elif key in ("COMPONENTS", "PINS") or (key == "NETS" and nets):
            section = _drain(statements(lines, index))
            for statement in section:
                if key == "COMPONENTS":
                    read_component(statement, design["components"])
                elif key == "PINS":
                    read_pin(statement, design["pins"])
                else:
                    read_net(statement, design["nets"], net_filter, path)
            index = section.end
            continue
        index += 1
    for field in ("units", "die"):
        if design[field] is None:
            raise LayoutError(f"{path}: no {field.upper()}")
    if not design["components"]:
        raise LayoutError(f"{path}: no COMPONENTS")
    return design


class _drain:
    """Iterates a statements() generator and keeps the line index where it stopped."""

    def __init__(self, generator):
        self.generator = generator
        self.end = None

    def __iter__(self):
        try:
            while True:
                yield next(self.generator)
        except StopIteration as stop:
            self.end = stop.value


def read_component(statement, components):
    words = statement.split()
    place = PLACEMENT.search(statement)
    name = unescape(words[1])
    components[name] = {
        "master": words[2],
        "status": place.group(1) if place else "UNPLACED",
        "at": (int(place.group(2)), int(place.group(3))) if place else None,
        "orient": place.group(4) if place else None,
    }


def read_pin(statement, pins):
    words = statement.split()
    pin = {"net": None, "direction": None, "layer": None, "rect": None, "at": None, "orient": None}
    match = re.search(r"\+ NET (\S+)", statement)
    if match:
        pin["net"] = unescape(match.group(1))
    match = re.search(r"\+ DIRECTION (\w+)", statement)
    if match:
        pin["direction"] = match.group(1)
    match = re.search(r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? "
                      r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
    if match:
        pin["layer"] = match.group(1)
        pin["rect"] = tuple(int(value) for value in match.groups()[1:])
    place = PLACEMENT.search(statement)
    if place:
        pin["at"] = (int(place.group(2)), int(place.group(3)))
        pin["orient"] = place.group(4)
    pins[unescape(words[1])] = pin


ROUTING_START = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ")


def read_net(statement, nets, net_filter, path):
    body = statement[1:].rstrip(";").strip()
    name, _, rest = body.partition(" ")
    start = ROUTING_START.search(rest)
    head = rest[:start.start()] if start else rest
    connections = [(unescape(instance), unescape(pin)) for instance, pin in CONNECTION.findall(head)]
    use = re.search(r"\+ USE (\w+)", rest)
    net = {"connections": connections, "use": use.group(1) if use else "SIGNAL", "segments": None}
    if net_filter is None or net_filter(connections):
        if start:
            net["segments"] = routed_segments(rest[start.start():], name, path)
        nets[unescape(name)] = net


def routed_segments(text, net, path):
    """Wire segments [(layer, x0, y0, x1, y1)] of a net's regular wiring."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    segments = []
    layer = None
    previous = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                layer = tokens[index + 2]
                previous = None
                index += 3
                continue
            if keyword in ("USE", "SOURCE", "NONDEFAULTRULE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP",
                           "FREQUENCY", "PROPERTY", "SHIELDNET", "XTALK"):
                index += 3
                continue
            raise LayoutError(f"{path}: net {net}: wiring option '+ {keyword}' is not read")
        if token == "NEW":
            layer = tokens[index + 1]
            previous = None
            index += 2
            continue
        if token in ("TAPER",):
            index += 1
            continue
        if token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
            continue
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) not in (2, 3):
                raise LayoutError(f"{path}: net {net}: unreadable point ( {' '.join(values)} )")
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None and (x, y) != previous:
                if x != previous[0] and y != previous[1]:
                    raise LayoutError(f"{path}: net {net}: diagonal wire from {previous} to {(x, y)}")
                segments.append((layer, previous[0], previous[1], x, y))
            previous = (x, y)
            index = end + 1
            continue
        if token == "RECT":
            index = tokens.index(")", index) + 1
            continue
        if token == "VIRTUAL":
            end = tokens.index(")", index)
            values = tokens[index + 2:end]
            previous = (previous[0] if values[0] == "*" else int(values[0]),
                        previous[1] if values[1] == "*" else int(values[1]))
            index = end + 1
            continue
        if token == "VIA" or re.fullmatch(r"[A-Za-z_][\w.\[\]$]*", token):
            # a via by name, with an optional orientation after it
            index += 2 if token == "VIA" else 1
            if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                index += 1
            continue
        raise LayoutError(f"{path}: net {net}: wiring token '{token}' is not read")
    return segments


def transform(point, at, orient, size):
    """A macro-relative point (um) placed at 'at' (um) with a DEF orientation; size is the macro's (um)."""
    x, y = point
    width, height = size
    table = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }
    if orient not in table:
        raise LayoutError(f"orientation {orient} is not read")
    dx, dy = table[orient]
    return at[0] + dx, at[1] + dy


def box_of(component, macros, units):
    """Placed outline of a component in um."""
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"][0] / units, component["at"][1] / units
    return x, y, x + width, y + height


def pin_point(component, pin, macros, units):
    """Centre of a pin's first shape on a placed component, in um."""
    macro = macros[component["master"]]
    if pin not in macro["pins"] or not macro["pins"][pin]["shapes"]:
        raise LayoutError(f"{component['master']} has no shape for pin {pin}")
    _, rect = macro["pins"][pin]["shapes"][0]
    centre = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
    at = (component["at"][0] / units, component["at"][1] / units)
    return transform(centre, at, component["orient"], macro["size"])


def port_point(pin, units):
    """Centre of a top-level pin in um."""
    if pin["at"] is None or pin["rect"] is None:
        raise LayoutError("port without placement or shape")
    x0, y0, x1, y1 = pin["rect"]
    centre = ((x0 + x1) / 2, (y0 + y1) / 2)
    table = {"N": centre, "S": (-centre[0], -centre[1]), "FN": (-centre[0], centre[1]),
             "FS": (centre[0], -centre[1]), "W": (-centre[1], centre[0]), "E": (centre[1], -centre[0]),
             "FW": (centre[1], centre[0]), "FE": (-centre[1], -centre[0])}
    dx, dy = table[pin["orient"]]
    return (pin["at"][0] + dx) / units, (pin["at"][1] + dy) / units


def core_box(design, library):
    """Bounding box of the rows in um."""
    if not design["rows"]:
        raise LayoutError(f"{design['path']}: no ROW")
    units = design["units"]
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in library.sites:
            raise LayoutError(f"site {site} is in no LEF given")
        width, height = library.sites[site]
        x0, y0 = x / units, y / units
        x1 = x0 + (count_x - 1) * step_x / units + width
        y1 = y0 + (count_y - 1) * step_y / units + height
        boxes.append((x0, y0, x1, y1))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))

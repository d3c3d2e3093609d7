# -----------------------------------------------------------------------------
# layout_pins.py : block pins read from DEF and LEF
# -----------------------------------------------------------------------------

from decimal import Decimal, InvalidOperation


class PinError(Exception):
    pass


# Orientation of a DEF pin as a map of its shape's corner (x, y)
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = set()

    def layers(self):
        return sorted({shape[0] for shape in self.shapes})


def _integer(text, where):
    try:
        return int(text)
    except ValueError:
        raise PinError(f"{where}: '{text}' is not a whole number")


def _unescape(name):
    return name.replace("\\", "")


# =============================================================================
# DEF
# =============================================================================

def _def_statements(path):
    """Units, die area and the token lists of the statements in PINS."""
    units = None
    die = None
    tokens = []
    in_pins = False
    found_end = False
    with open(path) as def_file:
        for number, line in enumerate(def_file, 1):
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = _integer(words[3], f"{path}:{number}")
                elif words[0] == "DIEAREA":
                    numbers = [word for word in words if word not in ("DIEAREA", "(", ")", ";")]
                    if len(numbers) != 4:
                        raise PinError(f"{path}:{number}: DIEAREA is not one rectangle")
                    die = tuple(_integer(word, f"{path}:{number}") for word in numbers)
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                found_end = True
                break
            tokens.extend(words)
    if units is None or die is None:
        raise PinError(f"{path}: no UNITS or DIEAREA before PINS")
    if not in_pins or not found_end:
        raise PinError(f"{path}: no complete PINS section")

    statements = []
    current = []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    if current:
        raise PinError(f"{path}: the last pin statement has no ';'")
    return units, die, statements


def _def_point(tokens, at, where):
    if tokens[at] != "(" or tokens[at + 3] != ")":
        raise PinError(f"{where}: expected a point at '{' '.join(tokens[at:at + 4])}'")
    return _integer(tokens[at + 1], where), _integer(tokens[at + 2], where), at + 4


def read_def_pins(path):
    """Units, die area and {name: Pin} with shapes in DEF units."""
    units, die, statements = _def_statements(path)
    pins = {}
    for tokens in statements:
        if len(tokens) < 2 or tokens[0] != "-":
            raise PinError(f"{path}: unparsed pin statement '{' '.join(tokens[:8])}'")
        pin = Pin(_unescape(tokens[1]))
        where = f"{path}: pin {pin.name}"
        pending = []
        placed = False
        at = 2
        while at < len(tokens):
            if tokens[at] != "+":
                raise PinError(f"{where}: unparsed '{tokens[at]}'")
            keyword = tokens[at + 1]
            at += 2
            if keyword in ("NET", "DIRECTION", "USE"):
                value = tokens[at]
                at += 1
                if keyword == "DIRECTION":
                    pin.direction = value
                elif keyword == "USE":
                    pin.use = value
            elif keyword == "SPECIAL":
                pass
            elif keyword == "PORT":
                if pending:
                    raise PinError(f"{where}: a port has shapes but no placement")
            elif keyword == "LAYER":
                layer = tokens[at]
                at += 1
                while tokens[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    at += 2
                x1, y1, at = _def_point(tokens, at, where)
                x2, y2, at = _def_point(tokens, at, where)
                pending.append((layer, x1, y1, x2, y2))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                x, y, at = _def_point(tokens, at, where)
                orientation = tokens[at]
                at += 1
                if orientation not in ORIENTATIONS:
                    raise PinError(f"{where}: unknown orientation '{orientation}'")
                turn = ORIENTATIONS[orientation]
                for layer, x1, y1, x2, y2 in pending:
                    ax, ay = turn(x1, y1)
                    bx, by = turn(x2, y2)
                    pin.shapes.add((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
                pending = []
                placed = True
            else:
                raise PinError(f"{where}: unparsed '+ {keyword}'")
        if pending or not placed:
            raise PinError(f"{where}: shapes without a placement")
        if pin.name in pins:
            raise PinError(f"{where}: defined twice")
        pins[pin.name] = pin
    return units, die, pins


# =============================================================================
# LEF
# =============================================================================

def read_lef_pins(path):
    """Database units, the macro's name and {name: Pin} with shapes in
    database units."""
    units = None
    macro = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    with open(path) as lef_file:
        for number, line in enumerate(lef_file, 1):
            where = f"{path}:{number}"
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[:2] == ["DATABASE", "MICRONS"]:
                units = _integer(words[2], where)
            elif words[0] == "MACRO":
                if macro is not None:
                    raise PinError(f"{where}: a second MACRO")
                macro = words[1]
            elif words[0] == "PIN" and pin is None:
                pin = Pin(_unescape(words[1]))
            elif pin is None:
                continue
            elif in_port:
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    if layer is None or units is None:
                        raise PinError(f"{where}: RECT before LAYER or UNITS")
                    values = [word for word in words[1:] if word != ";"]
                    if len(values) != 4:
                        raise PinError(f"{where}: unparsed RECT")
                    pin.shapes.add((layer,) + tuple(_database(value, units, where) for value in values))
                elif words[0] == "END":
                    in_port = False
                else:
                    raise PinError(f"{where}: unparsed '{words[0]}' in a port")
            elif words[0] == "DIRECTION":
                pin.direction = words[1]
            elif words[0] == "USE":
                pin.use = words[1]
            elif words[0] == "PORT":
                in_port = True
                layer = None
            elif words[0] in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA",
                              "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA", "ANTENNAMODEL"):
                continue
            elif words[0] == "END":
                if len(words) < 2 or _unescape(words[1]) != pin.name:
                    raise PinError(f"{where}: pin {pin.name} is not closed by its name")
                if pin.name in pins:
                    raise PinError(f"{where}: pin {pin.name} defined twice")
                pins[pin.name] = pin
                pin = None
            else:
                raise PinError(f"{where}: unparsed '{words[0]}' in pin {pin.name}")
    if units is None or macro is None:
        raise PinError(f"{path}: no DATABASE MICRONS or MACRO")
    if pin is not None:
        raise PinError(f"{path}: pin {pin.name} is not closed")
    return units, macro, pins


def _database(text, units, where):
    try:
        value = Decimal(text) * units
    except InvalidOperation:
        raise PinError(f"{where}: '{text}' is not a number")
    if value != value.to_integral_value():
        raise PinError(f"{where}: {text} is off the {units} per micron grid")
    return int(value)

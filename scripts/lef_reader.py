"""Strict reader of LEF abstracts: macros with their size, pins and obstructions."""

# Statements that carry nothing for the abstract, by the block they stand in
SKIPPED_TOP = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
               "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK"}
SKIPPED_MACRO = {"CLASS", "SITE", "EEQ", "LEQ", "SOURCE", "FIXEDMASK", "PROPERTY", "POWER"}
SKIPPED_PIN = {"SHAPE", "MUSTJOIN", "PROPERTY", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
               "GROUNDSENSITIVITY", "CAPACITANCE"}


class LefError(Exception):
    pass


def tokens_of(text):
    found = []
    for line_number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0]
        for word in line.replace(";", " ; ").split():
            found.append((word, line_number))
    return found


class Reader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        if self.position >= len(self.tokens):
            return None
        return self.tokens[self.position][0]

    def line(self):
        if self.position >= len(self.tokens):
            return self.tokens[-1][1] if self.tokens else 0
        return self.tokens[self.position][1]

    def fail(self, message):
        raise LefError(f"{self.path}:{self.line()}: {message}")

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        word = self.tokens[self.position][0]
        self.position += 1
        return word

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def expect(self, word):
        found = self.next()
        if found != word:
            self.position -= 1
            self.fail(f"expected '{word}', found '{found}'")

    def number(self, word):
        try:
            return float(word)
        except ValueError:
            self.fail(f"'{word}' is not a number")


def read_geometry(reader, owner, polygons=None):
    """LAYER, RECT and POLYGON statements up to END; returns (layer, box) pairs.
    A polygon counts as its bounding box, or goes to `polygons` if given."""
    shapes = []
    layer = None
    while True:
        word = reader.next()
        if word == "END":
            return shapes
        words = reader.statement()
        if word == "LAYER":
            if not words:
                reader.fail(f"LAYER without a name in {owner}")
            layer = words[0]
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                reader.fail(f"{word} before any LAYER in {owner}")
            if words and words[0] == "MASK":
                words = words[2:]
            values = [reader.number(value) for value in words if value not in ("(", ")")]
            if word == "RECT" and len(values) != 4:
                reader.fail(f"RECT with {len(values)} numbers in {owner}")
            if word == "POLYGON" and (len(values) < 6 or len(values) % 2):
                reader.fail(f"POLYGON with {len(values)} numbers in {owner}")
            xs, ys = values[0::2], values[1::2]
            box = (layer, (min(xs), min(ys), max(xs), max(ys)))
            if word == "POLYGON" and polygons is not None:
                polygons.append(box)
            else:
                shapes.append(box)
        elif word in ("WIDTH", "CLASS"):
            continue
        else:
            reader.fail(f"'{word}' in {owner} is not understood (only LAYER, RECT, POLYGON, WIDTH)")


def read_pin(reader, name):
    pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": []}
    while True:
        word = reader.next()
        if word == "END":
            reader.expect(name)
            return pin
        if word == "PORT":
            pin["shapes"].extend(read_geometry(reader, f"pin {name}"))
            continue
        words = reader.statement()
        if word == "DIRECTION":
            pin["direction"] = words[0] if words else None
        elif word == "USE":
            pin["use"] = words[0] if words else "SIGNAL"
        elif word.startswith("ANTENNA") or word in SKIPPED_PIN:
            continue
        else:
            reader.fail(f"'{word}' in pin {name} is not understood")


def read_macro(reader, name):
    macro = {"name": name, "size": None, "origin": (0.0, 0.0), "symmetry": None, "pins": [],
             "obstructions": [], "obstruction_polygons": []}
    while True:
        word = reader.next()
        if word == "END":
            reader.expect(name)
            return macro
        if word == "PIN":
            pin_name = reader.next()
            macro["pins"].append(read_pin(reader, pin_name))
            continue
        if word == "OBS":
            macro["obstructions"].extend(
                read_geometry(reader, f"the obstructions of {name}", macro["obstruction_polygons"]))
            continue
        words = reader.statement()
        if word == "SIZE":
            if len(words) != 3 or words[1] != "BY":
                reader.fail(f"SIZE of {name} is not 'W BY H'")
            macro["size"] = (reader.number(words[0]), reader.number(words[2]))
        elif word == "ORIGIN":
            if len(words) != 2:
                reader.fail(f"ORIGIN of {name} is not 'X Y'")
            macro["origin"] = (reader.number(words[0]), reader.number(words[1]))
        elif word == "SYMMETRY":
            macro["symmetry"] = " ".join(words)
        elif word == "FOREIGN" or word in SKIPPED_MACRO:
            continue
        else:
            reader.fail(f"'{word}' in macro {name} is not understood")


def skip_block(reader, name):
    while True:
        word = reader.next()
        if word == "END" and reader.peek() == name:
            reader.next()
            return


def read_lef(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise LefError(f"{path}: {error.strerror}")
    reader = Reader(tokens_of(text), path)
    macros = {}
    while reader.peek() is not None:
        word = reader.next()
        if word == "MACRO":
            name = reader.next()
            macros[name] = read_macro(reader, name)
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            skip_block(reader, word)
        elif word in ("SITE", "LAYER", "VIA", "VIARULE"):
            skip_block(reader, reader.next())
        elif word == "END":
            reader.expect("LIBRARY")
            if reader.peek() is not None:
                reader.fail("text after END LIBRARY")
        elif word in SKIPPED_TOP:
            reader.statement()
        else:
            reader.position -= 1
            reader.fail(f"'{word}' is not understood at the top level")
    if not macros:
        raise LefError(f"{path}: no MACRO")
    return macros

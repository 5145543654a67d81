# Abstract comparison

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

NAME = "compare_abstract"
DECIMALS = 4
QUANTUM = Decimal(1).scaleb(-DECIMALS)
SHOWN = 20
TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')

# Library statements outside the macro that take no part in the comparison
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE",
                     "NOWIREEXTENSIONATPIN", "MANUFACTURINGGRID", "CLEARANCEMEASURE",
                     "USEMINSPACING"}
MACRO_ATTRIBUTES = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
PIN_ATTRIBUTES = ("DIRECTION", "USE", "SHAPE")


class AbstractError(Exception):
    pass


class Differences(dict):
    def __missing__(self, kind):
        self[kind] = []
        return self[kind]

    def count(self):
        return sum(len(items) for items in self.values())


def say(line):
    print(f"{NAME}: {line}", flush=True)


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = []
        self.position = 0
        self.context = "the library"
        with open(path) as source:
            for number, line in enumerate(source, 1):
                line = line.split("#", 1)[0]
                self.tokens.extend((token, number) for token in TOKEN.findall(line))

    def done(self):
        return self.position >= len(self.tokens)

    def fail(self, message, line=None):
        if line is None:
            line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise AbstractError(f"{self.path}:{line}: {message}")

    def take(self):
        if self.done():
            raise AbstractError(f"{self.path}: file ends inside {self.context}")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def statement(self):
        words = []
        while True:
            token, _ = self.take()
            if token == ";":
                return words
            words.append(token)


def number(reader, text, line):
    try:
        value = Decimal(text)
    except InvalidOperation:
        reader.fail(f"'{text}' is not a number", line)
    if not value.is_finite():
        reader.fail(f"'{text}' is not a number", line)

    # Refuse finer values, because rounding them would hide a difference.
    if value.as_tuple().exponent < -DECIMALS:
        reader.fail(f"'{text}' has more than {DECIMALS} decimals", line)
    if value == 0:
        value = abs(value)
    return str(value.quantize(QUANTUM))


def trimmed(value):
    return value.rstrip("0").rstrip(".") if "." in value else value


def rect_text(rect):
    return " ".join(trimmed(value) for value in rect)


def read_rect(reader, words, line):
    mask = None
    if words[:1] == ["MASK"]:
        if len(words) < 2:
            reader.fail("RECT MASK without a number", line)
        mask = words[1]
        words = words[2:]
    if len(words) != 4:
        reader.fail(f"RECT with {len(words)} coordinates", line)
    rect = tuple(number(reader, word, line) for word in words)
    return mask, rect


def read_port(reader, pin_name):
    port_class = None
    layer = None
    shapes = []
    reader.context = f"a PORT of PIN {pin_name}"
    while True:
        keyword, line = reader.take()
        if keyword == "END":
            return port_class, tuple(sorted(shapes))
        words = reader.statement()
        if keyword == "CLASS":
            port_class = " ".join(words)
        elif keyword == "LAYER":
            layer = " ".join(words)
        elif keyword == "RECT":
            if layer is None:
                reader.fail("RECT before any LAYER", line)
            mask, rect = read_rect(reader, words, line)
            shapes.append((layer, mask or "", rect))
        else:
            reader.fail(f"{keyword} in a PORT is not compared by this check", line)


def read_pin(reader):
    name, _ = reader.take()
    pin = {attribute: None for attribute in PIN_ATTRIBUTES}
    pin["ports"] = []
    while True:
        reader.context = f"PIN {name}"
        keyword, line = reader.take()
        if keyword == "END":
            closing, line = reader.take()
            if closing != name:
                reader.fail(f"PIN {name} closed by END {closing}", line)
            pin["ports"].sort()
            return name, pin
        if keyword == "PORT":
            pin["ports"].append(read_port(reader, name))
        elif keyword in PIN_ATTRIBUTES:
            pin[keyword] = " ".join(reader.statement())
        else:
            reader.fail(f"{keyword} in PIN {name} is not compared by this check", line)


def read_obstructions(reader, obstructions):
    layer = None
    reader.context = "OBS"
    while True:
        keyword, line = reader.take()
        if keyword == "END":
            return
        words = reader.statement()
        if keyword == "LAYER":
            layer = " ".join(words)
            obstructions.setdefault(layer, Counter())
        elif keyword == "RECT":
            if layer is None:
                reader.fail("RECT before any LAYER", line)
            mask, rect = read_rect(reader, words, line)
            obstructions[layer][(mask or "", rect)] += 1
        else:
            reader.fail(f"{keyword} in OBS is not compared by this check", line)


def read_macro(reader):
    name, _ = reader.take()
    macro = {"name": name, "attributes": {}, "pins": {}, "obstructions": {}}
    while True:
        reader.context = f"MACRO {name} (no END {name})"
        keyword, line = reader.take()
        if keyword == "END":
            closing, line = reader.take()
            if closing != name:
                reader.fail(f"MACRO {name} closed by END {closing}", line)
            return macro
        if keyword == "PIN":
            pin_name, pin = read_pin(reader)
            if pin_name in macro["pins"]:
                reader.fail(f"PIN {pin_name} appears twice", line)
            macro["pins"][pin_name] = pin
        elif keyword == "OBS":
            read_obstructions(reader, macro["obstructions"])
        elif keyword in MACRO_ATTRIBUTES:
            words = reader.statement()
            macro["attributes"].setdefault(keyword, []).append(attribute_value(reader, keyword, words, line))
        else:
            reader.fail(f"{keyword} in MACRO {name} is not compared by this check", line)


def attribute_value(reader, keyword, words, line):
    if keyword == "SIZE":
        if len(words) != 3 or words[1] != "BY":
            reader.fail("SIZE does not read as W BY H", line)
        return f"{number(reader, words[0], line)} BY {number(reader, words[2], line)}"
    if keyword == "ORIGIN":
        if len(words) != 2:
            reader.fail("ORIGIN does not read as X Y", line)
        return " ".join(number(reader, word, line) for word in words)
    if keyword == "FOREIGN":
        if len(words) not in (1, 3, 4):
            reader.fail("FOREIGN does not read as NAME [X Y [ORIENT]]", line)
        points = [number(reader, word, line) for word in words[1:3]]
        return " ".join(words[:1] + points + words[3:])
    if keyword == "SYMMETRY":
        return " ".join(sorted(words))
    return " ".join(words)


def read_abstract(path):
    reader = Reader(path)
    macros = []
    units = None
    while not reader.done():
        reader.context = "the library"
        keyword, line = reader.take()
        if keyword == "MACRO":
            macros.append(read_macro(reader))
        elif keyword == "UNITS":
            reader.context = "UNITS"
            while True:
                unit, line = reader.take()
                if unit == "END":
                    reader.take()
                    break
                words = reader.statement()
                if unit == "DATABASE":
                    units = " ".join(words)
        elif keyword == "PROPERTYDEFINITIONS":
            reader.context = "PROPERTYDEFINITIONS"
            while reader.take()[0] != "END":
                reader.statement()
            reader.take()
        elif keyword == "END":
            closing, line = reader.take()
            if closing != "LIBRARY":
                reader.fail(f"END {closing} outside any macro", line)
        elif keyword in HEADER_STATEMENTS:
            reader.statement()
        else:
            reader.fail(f"{keyword} outside the macro is not understood by this check", line)
    if len(macros) != 1:
        raise AbstractError(f"{path}: {len(macros)} macros, exactly one expected")
    macro = macros[0]
    macro["units"] = units
    return macro


# Area covered by the rectangles, in units of 1e-8 um2
def union_area(rects):
    scale = 10 ** DECIMALS
    boxes = []
    for rect in rects:
        x0, y0, x1, y1 = (int(Decimal(value) * scale) for value in rect)
        boxes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low >= top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def area_text(area):
    return trimmed(f"{Decimal(area).scaleb(-2 * DECIMALS):f}")


def shape_text(shape):
    layer, mask, rect = shape
    return f"{layer}{' MASK ' + mask if mask else ''} {rect_text(rect)}"


def compare(reference, candidate, differences):
    # Compare the macro's own statements
    for label, left, right in [("name", reference["name"], candidate["name"]),
                               ("DATABASE MICRONS", reference["units"], candidate["units"])]:
        if left != right:
            differences["macro statement differs"].append(f"{label}: {left} / {right}")
    for keyword in MACRO_ATTRIBUTES:
        left = reference["attributes"].get(keyword)
        right = candidate["attributes"].get(keyword)
        shown_left = "; ".join(left) if left else "(none)"
        shown_right = "; ".join(right) if right else "(none)"
        say(f"{keyword}: {shown_left}" + ("" if left == right else f" / {shown_right}"))
        if left != right:
            differences["macro statement differs"].append(f"{keyword}: {shown_left} / {shown_right}")

    # Match pins by name
    reference_pins = reference["pins"]
    candidate_pins = candidate["pins"]
    for name in sorted(set(reference_pins) - set(candidate_pins)):
        differences["pin only in reference"].append(name)
    for name in sorted(set(candidate_pins) - set(reference_pins)):
        differences["pin only in candidate"].append(name)
    common = sorted(set(reference_pins) & set(candidate_pins))

    # Compare direction, use and port shapes of every common pin
    shape_count = 0
    for name in common:
        left = reference_pins[name]
        right = candidate_pins[name]
        for attribute in PIN_ATTRIBUTES:
            if left[attribute] != right[attribute]:
                differences[f"pin {attribute} differs"].append(f"{name}: {left[attribute]} / {right[attribute]}")
        shape_count += sum(len(shapes) for _, shapes in left["ports"])
        if left["ports"] == right["ports"]:
            continue
        left_shapes = Counter(shape for _, shapes in left["ports"] for shape in shapes)
        right_shapes = Counter(shape for _, shapes in right["ports"] for shape in shapes)
        only_left = sorted((left_shapes - right_shapes).elements())
        only_right = sorted((right_shapes - left_shapes).elements())
        if not only_left and not only_right:
            differences["pin port grouping differs"].append(
                f"{name}: {len(left['ports'])} / {len(right['ports'])} ports")
            continue
        parts = [f"reference {shape_text(shape)}" for shape in only_left]
        parts += [f"candidate {shape_text(shape)}" for shape in only_right]
        differences["pin shape differs"].append(f"{name}: " + ", ".join(parts))
    say(f"{len(common)} pins compared ({len(reference_pins)} in reference, {len(candidate_pins)} in candidate), "
        f"{shape_count} reference shapes on them")

    # Compare obstructions layer by layer
    layers = sorted(set(reference["obstructions"]) | set(candidate["obstructions"]))
    for layer in layers:
        left = reference["obstructions"].get(layer, Counter())
        right = candidate["obstructions"].get(layer, Counter())
        left_area = union_area([rect for _, rect in left.elements()])
        right_area = union_area([rect for _, rect in right.elements()])
        line = (f"OBS {layer}: {sum(left.values())} / {sum(right.values())} rectangles, "
                f"union {area_text(left_area)} / {area_text(right_area)} um2")
        say(line + ("" if left == right and left_area == right_area else ", differs"))
        for shape in sorted((left - right).elements()):
            differences["obstruction rectangle only in reference"].append(shape_text((layer,) + shape))
        for shape in sorted((right - left).elements()):
            differences["obstruction rectangle only in candidate"].append(shape_text((layer,) + shape))
        if left_area != right_area:
            differences["obstruction area differs"].append(
                f"{layer}: {area_text(left_area)} / {area_text(right_area)} um2")


def main():
    parser = argparse.ArgumentParser(description="Compare two LEF abstracts of the tile.")
    parser.add_argument("--reference", required=True, help="reference abstract")
    parser.add_argument("candidate", help="candidate abstract")
    arguments = parser.parse_args()

    # Read both abstracts
    macros = []
    for path in (arguments.reference, arguments.candidate):
        say(f"reading {path}")
        try:
            macros.append(read_abstract(path))
        except (OSError, UnicodeDecodeError, AbstractError) as error:
            say(f"FAIL cannot read the abstract: {error}")
            return 2
    reference, candidate = macros
    say(f"reference MACRO {reference['name']}, candidate MACRO {candidate['name']}")

    # Compare and list the first differences of each kind
    differences = Differences()
    compare(reference, candidate, differences)
    if not differences.count():
        say("PASS the abstracts agree")
        return 0
    for kind, items in differences.items():
        say(f"{kind}: {len(items)}")
        for item in items[:SHOWN]:
            say(f"  {item}")
        if len(items) > SHOWN:
            say(f"  ... and {len(items) - SHOWN} more")
    say(f"FAIL {differences.count()} differences")
    return 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# LEF abstract comparison

import argparse
import os
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

# Routing and cut layers, and the statements read from the header, a macro and a pin
ROUTING = re.compile(r"(M[1-9]|V[1-9]|Pad)$")
HEADER_KEYWORDS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
MACRO_KEYWORDS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "EEQ", "SOURCE", "FIXEDMASK", "PROPERTY"}
PIN_KEYWORDS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                "GROUNDSENSITIVITY", "PROPERTY"}
SHOWN = 10


class Unparsed(Exception):
    pass


def tokenize(path):
    tokens = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            for token in re.findall(r'"[^"]*"|#.*|;|[^\s;]+', line):
                if not token.startswith("#"):
                    tokens.append((token, number))
    return tokens


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.index = 0

    def peek(self, ahead=0):
        if self.index + ahead >= len(self.tokens):
            raise Unparsed(f"{self.path}: ends inside a statement")
        return self.tokens[self.index + ahead][0]

    def fail(self, text):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][1] if self.tokens else 0
        raise Unparsed(f"{self.path} line {line}: {text}")

    def statement(self):
        words = []
        while self.peek() != ";":
            words.append(self.peek())
            self.index += 1
        self.index += 1
        return tuple(words)

    def end(self, name=None):
        if self.peek() != "END" or (name is not None and self.peek(1) != name):
            self.fail(f"expected END {name or ''}, found {self.peek()}")
        self.index += 2 if name is not None else 1

    # Read the shapes of a PORT or OBS up to its END
    def shapes(self, port):
        layer = None
        found = []
        while self.peek() != "END":
            keyword = self.peek()
            if keyword == "LAYER":
                layer = " ".join(self.statement()[1:])
            elif keyword == "WIDTH":
                if layer is None:
                    self.fail("WIDTH before any LAYER")
                layer = f"{layer.split(' WIDTH ')[0]} WIDTH {self.statement()[1]}"
            elif keyword == "CLASS" and port:
                found.append(("CLASS", " ".join(self.statement()[1:])))
            elif keyword in ("RECT", "POLYGON", "PATH", "VIA"):
                words = self.statement()
                mask = ""
                if len(words) > 2 and words[1] == "MASK":
                    mask = f"MASK {words[2]} "
                    words = words[:1] + words[3:]
                if keyword == "VIA":
                    numbers, tail = words[1:3], words[3:]
                    if len(tail) != 1:
                        self.fail(f"unparsed VIA {' '.join(words)}")
                else:
                    numbers, tail = words[1:], ()
                    if layer is None:
                        self.fail(f"{keyword} before any LAYER")
                    if len(numbers) % 2 or (keyword == "RECT" and len(numbers) != 4) or (keyword == "POLYGON" and len(numbers) < 6):
                        self.fail(f"unparsed {' '.join(words)}")
                try:
                    numbers = [format(Decimal(number).normalize(), "f") for number in numbers]
                except InvalidOperation:
                    self.fail(f"unparsed number in {' '.join(words)}")
                shape = " ".join([mask + keyword] + numbers + list(tail))
                found.append(("VIA" if keyword == "VIA" else layer, shape))
            else:
                self.fail(f"unparsed statement {keyword}")
        self.end()
        return found

    def pin(self):
        name = self.peek(1)
        self.index += 2
        properties = []
        ports = []
        while self.peek() != "END":
            keyword = self.peek()
            if keyword == "PORT":
                self.index += 1
                ports.append(tuple(sorted(self.shapes(port=True))))
            elif keyword in PIN_KEYWORDS or keyword.startswith("ANTENNA"):
                properties.append(self.statement())
            else:
                self.fail(f"unparsed statement {keyword} in pin {name}")
        self.end(name)
        return name, {"properties": sorted(properties), "ports": sorted(ports)}

    def macro(self):
        name = self.peek(1)
        self.index += 2
        macro = {"properties": [], "pins": {}, "obstructions": []}
        while self.peek() != "END":
            keyword = self.peek()
            if keyword == "PIN":
                pin_name, pin = self.pin()
                if pin_name in macro["pins"]:
                    self.fail(f"pin {pin_name} given twice")
                macro["pins"][pin_name] = pin
            elif keyword == "OBS":
                self.index += 1
                macro["obstructions"].extend(self.shapes(port=False))
            elif keyword in MACRO_KEYWORDS:
                macro["properties"].append(self.statement())
            else:
                self.fail(f"unparsed statement {keyword} in macro {name}")
        self.end(name)
        macro["properties"].sort()
        return name, macro

    def library(self):
        header = []
        macros = {}
        while self.index < len(self.tokens):
            keyword = self.peek()
            if keyword == "MACRO":
                name, macro = self.macro()
                macros[name] = macro
            elif keyword == "UNITS":
                self.index += 1
                while self.peek() != "END":
                    header.append(("UNITS",) + self.statement())
                self.end("UNITS")
            elif keyword in HEADER_KEYWORDS:
                header.append(self.statement())
            elif keyword == "END" and self.peek(1) == "LIBRARY":
                self.index += 2
                if self.index != len(self.tokens):
                    self.fail("text after END LIBRARY")
            else:
                self.fail(f"unparsed statement {keyword}")
        if not macros:
            raise Unparsed(f"{self.path} holds no MACRO")
        return sorted(header), macros


def read_lef(path):
    if not os.path.isfile(path):
        raise Unparsed(f"{path} is missing")
    return Reader(path).library()


# A via of an obstruction spans routing and cut layers
def routed(shape):
    return shape[0] == "VIA" or ROUTING.match(shape[0].split()[0]) is not None


def shape_differences(label, start, eco):
    before, after = Counter(start), Counter(eco)
    found = []
    for (layer, shape), count in sorted((before - after).items()):
        found.append(f"{label}: {layer} {shape} only in the start abstract" + (f" ({count} times)" if count > 1 else ""))
    for (layer, shape), count in sorted((after - before).items()):
        found.append(f"{label}: {layer} {shape} only in the ECO abstract" + (f" ({count} times)" if count > 1 else ""))
    return found


def compare(start, eco):
    differences = []
    start_header, start_macros = start
    eco_header, eco_macros = eco
    for words in sorted(set(start_header) ^ set(eco_header)):
        differences.append(f"header: {' '.join(words)} only in the {'start' if words in start_header else 'ECO'} abstract")
    for name in sorted(set(start_macros) ^ set(eco_macros)):
        differences.append(f"macro {name}: only in the {'start' if name in start_macros else 'ECO'} abstract")

    other = Counter()
    compared = {"pins": 0, "shapes": 0}
    for name in sorted(set(start_macros) & set(eco_macros)):
        before, after = start_macros[name], eco_macros[name]
        for words in sorted(set(before["properties"]) ^ set(after["properties"])):
            where = "start" if words in before["properties"] else "ECO"
            differences.append(f"macro {name}: {' '.join(words)} only in the {where} abstract")

        # Compare every pin, its statements and the shapes of its ports
        for pin in sorted(set(before["pins"]) | set(after["pins"])):
            if pin not in before["pins"] or pin not in after["pins"]:
                differences.append(f"pin {pin}: only in the {'start' if pin in before['pins'] else 'ECO'} abstract")
                continue
            compared["pins"] += 1
            old, new = before["pins"][pin], after["pins"][pin]
            for words in sorted(set(old["properties"]) ^ set(new["properties"])):
                where = "start" if words in old["properties"] else "ECO"
                differences.append(f"pin {pin}: {' '.join(words)} only in the {where} abstract")
            old_shapes = [shape for port in old["ports"] for shape in port]
            new_shapes = [shape for port in new["ports"] for shape in port]
            found = shape_differences(f"pin {pin}", old_shapes, new_shapes)
            if not found and old["ports"] != new["ports"]:
                found = [f"pin {pin}: the same shapes are grouped into other ports"]
            differences.extend(found)

        # Judge the obstructions on routing and cut layers, and count the others
        routing_before = [shape for shape in before["obstructions"] if routed(shape)]
        routing_after = [shape for shape in after["obstructions"] if routed(shape)]
        compared["shapes"] += len(routing_after)
        differences.extend(shape_differences(f"macro {name} OBS", routing_before, routing_after))
        other_before = Counter(shape for shape in before["obstructions"] if not routed(shape))
        other_after = Counter(shape for shape in after["obstructions"] if not routed(shape))
        for (layer, _), count in ((other_before - other_after) + (other_after - other_before)).items():
            other[layer] += count
    return differences, other, compared


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="abstract of the layout that the ECO started from")
    parser.add_argument("--eco", required=True, help="abstract of the layout after the ECO")
    arguments = parser.parse_args()

    print(f"lef: comparing {arguments.eco} with {arguments.start}")
    try:
        start = read_lef(arguments.start)
        eco = read_lef(arguments.eco)
    except (OSError, UnicodeDecodeError, Unparsed) as error:
        print(f"lef: FAIL read: {error}")
        return 1

    differences, other, compared = compare(start, eco)

    # Note the shapes that no router reads
    if other:
        layers = ", ".join(f"{layer} {count}" for layer, count in sorted(other.items()))
        print(f"lef: note {sum(other.values())} OBS shapes differ on layers other than routing and cut layers ({layers})")
    else:
        print("lef: note no OBS shape differs on layers other than routing and cut layers")

    if differences:
        for text in differences[:SHOWN]:
            print(f"lef: FAIL {text}")
        count = f"{len(differences)} difference" + ("s" if len(differences) > 1 else "")
        print(f"lef: FAIL {count} in what the top reads" + (f", first {SHOWN} shown" if len(differences) > SHOWN else ""))
        return 1
    macros = ", ".join(sorted(eco[1]))
    print(f"lef: PASS {macros}: macro statements, {compared['pins']} pins and {compared['shapes']} OBS shapes on routing and cut layers match")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Pin list of a LEF macro, written as a reference or compared with one."""

import argparse
import math
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation


class LefError(Exception):
    pass


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def statements(path):
    """Lines of the file as (line number, tokens), comments and blank lines left out."""
    try:
        with open(path) as lef:
            lines = lef.readlines()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        tokens = line.split("#", 1)[0].split()
        if tokens:
            yield number, tokens


def expect_statement(number, tokens, length):
    if len(tokens) != length or tokens[-1] != ";":
        raise LefError(f"line {number}: cannot read '{' '.join(tokens)}'")


class Macro:
    def __init__(self, name, database_units):
        self.name = name
        self.database_units = database_units
        self.places = max(3, math.ceil(math.log10(database_units)))
        self.klass = None
        self.size = None
        self.origin = (self.microns(0), self.microns(0))
        self.shapes = []
        self.pins = set()

    def units(self, number, text):
        try:
            value = Decimal(text) * self.database_units
        except InvalidOperation:
            raise LefError(f"line {number}: '{text}' is not a number")
        if value != value.to_integral_value():
            raise LefError(f"line {number}: {text} um is off the grid of {self.database_units} units per um")
        return int(value)

    def microns(self, units):
        return f"{units / self.database_units:.{self.places}f}"

    def lines(self):
        header = [
            f"macro {self.name}",
            f"class {self.klass}",
            f"size {self.size[0]} {self.size[1]}",
            f"origin {self.origin[0]} {self.origin[1]}",
        ]
        shapes = sorted(self.shapes,
                        key=lambda shape: (natural_key(shape[0]), shape[1:4], [float(value) for value in shape[4:]]))
        return header + ["pin " + " ".join(shape) for shape in shapes]


def read_pin(macro, name, start, rows):
    direction = None
    use = None
    ports = 0
    shapes = []
    for number, tokens in rows:
        keyword = tokens[0]
        if keyword == "END":
            if tokens[1:] != [name]:
                raise LefError(f"line {number}: pin {name} ends with '{' '.join(tokens)}'")
            break
        if keyword == "DIRECTION":
            expect_statement(number, tokens, 3)
            direction = tokens[1]
        elif keyword == "USE":
            expect_statement(number, tokens, 3)
            use = tokens[1]
        elif keyword.startswith("ANTENNA"):
            if tokens[-1] != ";":
                raise LefError(f"line {number}: cannot read '{' '.join(tokens)}'")
        elif keyword == "PORT" and len(tokens) == 1:
            shapes += read_port(macro, name, rows)
            ports += 1
        else:
            raise LefError(f"line {number}: pin {name}: cannot read '{' '.join(tokens)}'")
    else:
        raise LefError(f"pin {name} from line {start} has no END")

    if ports == 0:
        raise LefError(f"pin {name} has no PORT")
    if direction is None:
        raise LefError(f"pin {name} has no DIRECTION")

    # LEF takes USE SIGNAL where a pin gives none
    use = use or "SIGNAL"
    return [(name, direction, use) + shape for shape in shapes]


def read_port(macro, name, rows):
    layer = None
    shapes = []
    for number, tokens in rows:
        keyword = tokens[0]
        if tokens == ["END"]:
            if not shapes:
                raise LefError(f"line {number}: a PORT of pin {name} has no RECT")
            return shapes
        if keyword == "LAYER":
            expect_statement(number, tokens, 3)
            layer = tokens[1]
        elif keyword == "RECT":
            expect_statement(number, tokens, 6)
            if layer is None:
                raise LefError(f"line {number}: RECT of pin {name} before any LAYER")
            x = sorted(macro.units(number, text) for text in (tokens[1], tokens[3]))
            y = sorted(macro.units(number, text) for text in (tokens[2], tokens[4]))
            shapes.append((layer, *[macro.microns(value) for value in (x[0], y[0], x[1], y[1])]))
        else:
            raise LefError(f"line {number}: PORT of pin {name}: cannot read '{' '.join(tokens)}'")
    raise LefError(f"a PORT of pin {name} has no END")


def skip_block(rows, end):
    for _, tokens in rows:
        if tokens == end:
            return
    raise LefError(f"no {' '.join(end)}")


def read_macro(path, wanted):
    rows = statements(path)

    # LEF's default where UNITS gives no DATABASE MICRONS
    database_units = 100

    names = []
    macros = {}
    for number, tokens in rows:
        if tokens == ["UNITS"]:
            for number, tokens in rows:
                if tokens == ["END", "UNITS"]:
                    break
                if tokens[:2] == ["DATABASE", "MICRONS"]:
                    expect_statement(number, tokens, 4)
                    database_units = int(tokens[2])
        elif tokens[0] == "PROPERTYDEFINITIONS":
            skip_block(rows, ["END", "PROPERTYDEFINITIONS"])
        elif tokens[0] == "MACRO":
            if len(tokens) != 2:
                raise LefError(f"line {number}: cannot read '{' '.join(tokens)}'")
            names.append(tokens[1])
            if wanted and tokens[1] != wanted:
                skip_block(rows, ["END", tokens[1]])
            else:
                macros[tokens[1]] = read_macro_body(Macro(tokens[1], database_units), rows)

    if not names:
        raise LefError(f"no MACRO in {path}")
    if wanted and wanted not in macros:
        raise LefError(f"no MACRO {wanted} in {path}")
    if not wanted and len(names) > 1:
        raise LefError(f"{path} holds the macros {', '.join(names)}, give --macro")
    return macros[wanted or names[0]]


def read_macro_body(macro, rows):
    for number, tokens in rows:
        keyword = tokens[0]
        if tokens == ["END", macro.name]:
            break
        if keyword == "CLASS":
            if tokens[-1] != ";" or len(tokens) not in (3, 4):
                raise LefError(f"line {number}: cannot read '{' '.join(tokens)}'")
            macro.klass = " ".join(tokens[1:-1])
        elif keyword == "SIZE":
            expect_statement(number, tokens, 5)
            if tokens[2] != "BY":
                raise LefError(f"line {number}: cannot read '{' '.join(tokens)}'")
            macro.size = tuple(macro.microns(macro.units(number, text)) for text in (tokens[1], tokens[3]))
        elif keyword == "ORIGIN":
            expect_statement(number, tokens, 4)
            macro.origin = tuple(macro.microns(macro.units(number, text)) for text in tokens[1:3])
        elif keyword in ("FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "FIXEDMASK"):
            if tokens[-1] != ";":
                raise LefError(f"line {number}: cannot read '{' '.join(tokens)}'")
        elif keyword == "OBS" and len(tokens) == 1:
            skip_block(rows, ["END"])
        elif keyword == "PIN" and len(tokens) == 2:
            if tokens[1] in macro.pins:
                raise LefError(f"line {number}: pin {tokens[1]} appears twice")
            macro.pins.add(tokens[1])
            macro.shapes += read_pin(macro, tokens[1], number, rows)
        else:
            raise LefError(f"line {number}: MACRO {macro.name}: cannot read '{' '.join(tokens)}'")
    else:
        raise LefError(f"MACRO {macro.name} has no END")

    if macro.klass is None or macro.size is None:
        raise LefError(f"MACRO {macro.name} has no CLASS or no SIZE")
    if not macro.pins:
        raise LefError(f"MACRO {macro.name} has no PIN")
    return macro


def read_reference(path):
    try:
        with open(path) as reference:
            lines = [line.rstrip("\n") for line in reference]
    except OSError as error:
        raise LefError(f"cannot read reference {path}: {error.strerror}")
    if not lines or not lines[0].startswith("# Generated by"):
        raise LefError(f"{path} does not begin with its generated line")
    body = [line for line in lines[1:] if line.strip()]
    if not any(line.startswith("pin ") for line in body):
        raise LefError(f"{path} lists no pin")
    return body


def compare(macro, lines, reference_path):
    reference = read_reference(reference_path)
    missing = Counter(reference) - Counter(lines)
    added = Counter(lines) - Counter(reference)
    shapes = sum(1 for line in lines if line.startswith("pin "))
    if not missing and not added:
        print(f"PASS: {len(macro.pins)} pins ({shapes} shapes) of {macro.name} equal {reference_path}, "
              f"size {macro.size[0]} x {macro.size[1]} um, class {macro.klass}")
        return 0
    print(f"FAIL: the pin list of {macro.name} differs from {reference_path}, "
          f"{sum(missing.values())} only in the reference and {sum(added.values())} only in the LEF")
    for line in sorted(missing.elements(), key=natural_key):
        print(f"  reference only: {line}")
    for line in sorted(added.elements(), key=natural_key):
        print(f"  LEF only:       {line}")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro")
    parser.add_argument("--out", help="pin list written here")
    parser.add_argument("--reference", help="pin list compared with this one")
    parser.add_argument("--source", help="LEF name written in the first line, the --lef path if not given")
    parser.add_argument("--run", help="run and commit the LEF comes from, for the first line")
    args = parser.parse_args()
    if not args.out and not args.reference:
        parser.error("give --out, --reference or both")

    try:
        macro = read_macro(args.lef, args.macro)
        lines = macro.lines()
        if args.out:
            source = args.source or args.lef
            origin = f" of {args.run}" if args.run else ""
            with open(args.out, "w") as out:
                out.write(f"# Generated by flow/lef_pins.py from {source}{origin}. Do not edit.\n")
                out.write("\n".join(lines) + "\n")
        if args.reference:
            return compare(macro, lines, args.reference)
    except LefError as error:
        print(f"FAIL: {args.lef}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

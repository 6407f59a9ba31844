#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

SHOWN_DIFFERENCES = 40


class LefError(Exception):
    pass


# READING
def read_tokens(path):
    tokens = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            for word in line.split("#", 1)[0].replace(";", " ; ").split():
                tokens.append((word, number))
    return tokens


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = read_tokens(path)
        self.position = 0

    def fail(self, message):
        if self.position < len(self.tokens):
            line = self.tokens[self.position][1]
        else:
            line = "end"
        raise LefError(f"{self.path} line {line}: {message}")

    def peek(self):
        if self.position >= len(self.tokens):
            return None
        return self.tokens[self.position][0]

    def take(self):
        word = self.peek()
        if word is None:
            self.fail("unexpected end of file")
        self.position += 1
        return word

    # Numbers become decimals, so that 0.5 and 0.50 compare equal
    def statement(self):
        words = []
        while True:
            word = self.take()
            if word == ";":
                return tuple(words)
            try:
                words.append(Decimal(word))
            except InvalidOperation:
                words.append(word)

    def expect(self, *words):
        for word in words:
            found = self.take()
            if found != word:
                self.position -= 1
                self.fail(f"expected {word}, found {found}")


def number(reader, word):
    if not isinstance(word, Decimal) or not word.is_finite():
        reader.fail(f"expected a number, found {word}")
    return word


def shape(reader, words):
    kind = words[0]
    values = words[1:]
    mask = ()
    if values[:1] == ("MASK",):
        mask = values[:2]
        values = values[2:]
    if kind == "RECT":
        if len(values) != 4:
            reader.fail("RECT needs four numbers")
        x1, y1, x2, y2 = (number(reader, value) for value in values)
        return ("RECT",) + mask + (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    if kind == "POLYGON":
        return ("POLYGON",) + mask + tuple(number(reader, value) for value in values)
    return tuple(words)


# Shapes of a PORT or OBS block, as a count of (layer, shape)
def geometry(reader):
    shapes = Counter()
    layer = None
    while reader.peek() != "END":
        words = reader.statement()
        if not words:
            reader.fail("empty statement")
        if words[0] == "LAYER":
            layer = text(words[1:])
        elif words[0] in ("WIDTH", "CLASS"):
            shapes[(layer, tuple(words))] += 1
        elif layer is None and words[0] != "VIA":
            reader.fail(f"{words[0]} before any LAYER")
        else:
            shapes[(layer, shape(reader, words))] += 1
    reader.expect("END")
    return shapes


def read_pin(reader, name):
    pin = {"statements": Counter(), "shapes": Counter(), "ports": 0}
    while True:
        word = reader.peek()
        if word == "PORT":
            reader.take()
            pin["shapes"] += geometry(reader)
            pin["ports"] += 1
        elif word == "END":
            reader.expect("END", name)
            return pin
        else:
            pin["statements"][reader.statement()] += 1


def read_macro(reader, name):
    macro = {"statements": Counter(), "pins": {}, "obstructions": Counter()}
    while True:
        word = reader.peek()
        if word == "PIN":
            reader.take()
            pin_name = reader.take()
            if pin_name in macro["pins"]:
                reader.fail(f"pin {pin_name} twice")
            macro["pins"][pin_name] = read_pin(reader, pin_name)
        elif word == "OBS":
            reader.take()
            macro["obstructions"] += geometry(reader)
        elif word == "END":
            reader.expect("END", name)
            return macro
        else:
            macro["statements"][reader.statement()] += 1


def read_abstract(path):
    reader = Reader(path)
    abstract = {"units": None, "macros": {}}
    while reader.peek() is not None:
        word = reader.peek()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            reader.statement()
        elif word == "UNITS":
            reader.take()
            while reader.peek() != "END":
                abstract["units"] = reader.statement()
            reader.expect("END", "UNITS")
        elif word == "MACRO":
            reader.take()
            name = reader.take()
            if name in abstract["macros"]:
                reader.fail(f"macro {name} twice")
            abstract["macros"][name] = read_macro(reader, name)
        elif word == "END":
            reader.expect("END", "LIBRARY")
            if reader.peek() is not None:
                reader.fail("text after END LIBRARY")
        else:
            reader.fail(f"unexpected {word} outside a MACRO")
    if not abstract["macros"]:
        raise LefError(f"{path}: no MACRO")
    return abstract


# COMPARISON
def text(item):
    return " ".join(format(word, "f") if isinstance(word, Decimal) else str(word) for word in item)


def compare_counts(where, old, new, differences):
    for item in sorted(old - new, key=str):
        differences.append(f"{where}: only the old abstract has {text(item)}")
    for item in sorted(new - old, key=str):
        differences.append(f"{where}: only the new abstract has {text(item)}")


def compare_shapes(where, old, new, differences):
    for layer, item in sorted(old - new, key=str):
        differences.append(f"{where}: only the old abstract has {layer} {text(item)}")
    for layer, item in sorted(new - old, key=str):
        differences.append(f"{where}: only the new abstract has {layer} {text(item)}")


def compare(old, new):
    differences = []
    if old["units"] != new["units"]:
        differences.append(f"units: old {text(old['units'] or ())}, new {text(new['units'] or ())}")
    for name in sorted(set(old["macros"]) ^ set(new["macros"])):
        side = "old" if name in old["macros"] else "new"
        differences.append(f"macro {name}: only in the {side} abstract")
    for name in sorted(set(old["macros"]) & set(new["macros"])):
        old_macro = old["macros"][name]
        new_macro = new["macros"][name]
        compare_counts(f"macro {name}", old_macro["statements"], new_macro["statements"], differences)
        for pin in sorted(set(old_macro["pins"]) ^ set(new_macro["pins"])):
            side = "old" if pin in old_macro["pins"] else "new"
            differences.append(f"pin {pin}: only in the {side} abstract")
        for pin in sorted(set(old_macro["pins"]) & set(new_macro["pins"])):
            old_pin = old_macro["pins"][pin]
            new_pin = new_macro["pins"][pin]
            compare_counts(f"pin {pin}", old_pin["statements"], new_pin["statements"], differences)
            if old_pin["ports"] != new_pin["ports"]:
                differences.append(f"pin {pin}: old has {old_pin['ports']} ports, new {new_pin['ports']}")
            compare_shapes(f"pin {pin}", old_pin["shapes"], new_pin["shapes"], differences)
        compare_shapes(f"obstructions of {name}", old_macro["obstructions"], new_macro["obstructions"], differences)
    return differences


def main():
    parser = argparse.ArgumentParser(description="Compare a new LEF abstract with the one that a layout was built with.")
    parser.add_argument("old", help="abstract that the layout was built with")
    parser.add_argument("new", help="abstract that takes its place")
    arguments = parser.parse_args()

    try:
        old = read_abstract(arguments.old)
        new = read_abstract(arguments.new)
    except (OSError, LefError) as error:
        print(f"FAIL abstract: {error}")
        return 2

    differences = compare(old, new)
    for line in differences[:SHOWN_DIFFERENCES]:
        print(f"differs: {line}")
    if len(differences) > SHOWN_DIFFERENCES:
        print(f"differs: {len(differences) - SHOWN_DIFFERENCES} more differences not shown")
    if differences:
        count = f"{len(differences)} difference{'' if len(differences) == 1 else 's'}"
        print(f"FAIL abstract: {count} between {arguments.old} and {arguments.new}")
        return 1

    for name, macro in sorted(new["macros"].items()):
        layers = {layer for layer, _ in macro["obstructions"]}
        print(f"PASS abstract: {name} of {arguments.new} matches {arguments.old} in size, "
              f"{len(macro['pins'])} pins and obstructions on {len(layers)} layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Pin-out of a LEF abstract

import argparse
import difflib
import os
import re
import sys

TOKEN = re.compile(r'"[^"]*"|#.*|;|[^\s;"#]+')

# Statements that are read past: header lines, and the parts of a macro or a
# pin that are not its pin-out (antenna figures may change between releases)
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN",
                     "MANUFACTURINGGRID", "CLEARANCEMEASURE", "USEMINSPACING"}
MACRO_STATEMENTS = {"FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "LEQ", "FIXEDMASK"}
SHAPES = {"RECT", "POLYGON", "PATH", "VIA"}


class LefError(Exception):
    pass


def progress(text):
    print(f"pinout: {text}", flush=True)


def fail(text):
    print(f"pinout: FAIL {text}", flush=True)
    sys.exit(1)


def tokenize(path):
    tokens = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            for token in TOKEN.findall(line):
                if not token.startswith("#"):
                    tokens.append((token, number))
    return tokens


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        if self.index >= len(self.tokens):
            raise LefError("the file ends inside a statement or block")
        return self.tokens[self.index][0]

    def line(self):
        return self.tokens[min(self.index, len(self.tokens) - 1)][1]

    def next(self):
        token = self.peek()
        self.index += 1
        return token

    def statement(self):
        """Tokens up to the next semicolon, the keyword included"""
        words = []
        while self.peek() != ";":
            words.append(self.next())
        self.index += 1
        return words

    def skip_block(self, name):
        while not (self.next() == "END" and self.peek() == name):
            pass
        self.index += 1

    def done(self):
        return self.index >= len(self.tokens)


def shape_key(words):
    numbers = []
    for word in words:
        try:
            numbers.append(float(word))
        except ValueError:
            numbers.append(float("-inf"))
    return words[0], numbers, words


def read_port(reader, pin):
    shapes = []
    layer = None
    while reader.peek() != "END":
        line = reader.line()
        words = reader.statement()
        if words[0] == "LAYER":
            layer = words
        elif words[0] in SHAPES:
            if layer is None and words[0] != "VIA":
                raise LefError(f"line {line}: shape of pin {pin} before any LAYER")
            shapes.append((" ".join(layer) if words[0] != "VIA" else "", " ".join(words), words))
        elif words[0] == "CLASS":
            shapes.append(("", " ".join(words), words))
        else:
            raise LefError(f"line {line}: statement {words[0]} in a port of pin {pin} is not read by this script")
    reader.index += 1
    shapes.sort(key=lambda shape: (shape[0], shape_key(shape[2])))
    return [f"{layer} {text}".strip() for layer, text, _ in shapes]


def read_pin(reader):
    name = reader.next()
    pin = {"name": name, "DIRECTION": "-", "USE": "-", "SHAPE": None, "ports": []}
    while True:
        line = reader.line()
        keyword = reader.peek()
        if keyword == "END":
            reader.index += 1
            if reader.next() != name:
                raise LefError(f"line {line}: pin {name} ends with another name")
            break
        if keyword == "PORT":
            reader.index += 1
            pin["ports"].append(read_port(reader, name))
            continue
        words = reader.statement()
        if words[0] in ("DIRECTION", "USE", "SHAPE"):
            pin[words[0]] = " ".join(words[1:])
        elif not words[0].startswith("ANTENNA"):
            raise LefError(f"line {line}: statement {words[0]} of pin {name} is not read by this script")
    pin["ports"].sort()
    return pin


def read_macro(reader):
    macro = {"name": reader.next(), "CLASS": None, "ORIGIN": None, "SIZE": None, "pins": {}}
    while True:
        line = reader.line()
        keyword = reader.peek()
        if keyword == "END":
            reader.index += 1
            if reader.next() != macro["name"]:
                raise LefError(f"line {line}: macro {macro['name']} ends with another name")
            return macro
        if keyword == "PIN":
            reader.index += 1
            pin = read_pin(reader)
            if pin["name"] in macro["pins"]:
                raise LefError(f"line {line}: pin {pin['name']} is given twice")
            macro["pins"][pin["name"]] = pin
        elif keyword == "OBS":
            reader.index += 1
            while reader.peek() != "END":
                reader.statement()
            reader.index += 1
        elif keyword in ("CLASS", "ORIGIN", "SIZE"):
            macro[keyword] = " ".join(reader.statement())
        elif keyword in MACRO_STATEMENTS:
            reader.statement()
        else:
            raise LefError(f"line {line}: statement {keyword} of macro {macro['name']} is not read by this script")


def read_lef(path):
    reader = Reader(tokenize(path))
    macros = []
    while not reader.done():
        line = reader.line()
        keyword = reader.next()
        if keyword in HEADER_STATEMENTS:
            reader.index -= 1
            reader.statement()
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            reader.skip_block(keyword)
        elif keyword == "MACRO":
            macros.append(read_macro(reader))
        elif keyword == "END" and reader.peek() == "LIBRARY":
            reader.index += 1
        else:
            raise LefError(f"line {line}: statement {keyword} is not read by this script")
    if len(macros) != 1:
        raise LefError(f"{len(macros)} macros, where an abstract holds one")
    macro = macros[0]
    for keyword in ("CLASS", "SIZE"):
        if macro[keyword] is None:
            raise LefError(f"macro {macro['name']} has no {keyword}")
    if not macro["pins"]:
        raise LefError(f"macro {macro['name']} has no pin")
    return macro


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def listing(macro):
    lines = [f"MACRO {macro['name']}", macro["CLASS"], macro["ORIGIN"] or "ORIGIN not written", macro["SIZE"]]
    for name in sorted(macro["pins"], key=natural):
        pin = macro["pins"][name]
        head = f"PIN {name} DIRECTION {pin['DIRECTION']} USE {pin['USE']}"
        lines.append(head + (f" SHAPE {pin['SHAPE']}" if pin["SHAPE"] else ""))
        for number, port in enumerate(pin["ports"], 1):
            lines += [f"  {name} port {number} {shape}" for shape in port]
    return lines


def lines_of(count):
    return f"{count} line" if count == 1 else f"{count} lines"


def body(lines):
    return [line for line in lines if not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser(description="Write the sorted pin-out of a LEF abstract")
    parser.add_argument("lef")
    parser.add_argument("--output", required=True)
    parser.add_argument("--release", help="release whose pin-out this is, for the first line")
    parser.add_argument("--against", help="listing that the pin-out must equal")
    options = parser.parse_args()

    # Stop first where no listing of the release has been committed yet
    if options.against and not os.path.exists(options.against):
        fail(f"no released pin-out at {options.against}, so {os.path.basename(options.lef)} has nothing to be held to. "
             f"A release commits its listings there, written from its final views by make pinout-listings.")

    # Read the abstract
    progress(f"reading {options.lef}")
    if not os.path.isfile(options.lef) or os.path.getsize(options.lef) == 0:
        fail(f"no LEF at {options.lef}")
    try:
        macro = read_lef(options.lef)
    except LefError as error:
        fail(f"{options.lef}: {error}")
    lines = listing(macro)
    shapes = sum(len(port) for pin in macro["pins"].values() for port in pin["ports"])
    progress(f"{macro['name']}: {macro['SIZE']}, {len(macro['pins'])} pins, {shapes} port shapes")

    # Write the listing
    if options.release:
        title = f"# Release {options.release} pin-out of {macro['name']}, written by scripts/pinout.py"
    else:
        title = f"# Pin-out of {options.lef}, written by scripts/pinout.py"
    os.makedirs(os.path.dirname(options.output) or ".", exist_ok=True)
    with open(options.output, "w") as handle:
        handle.write("\n".join([title, *lines]) + "\n")
    progress(f"wrote {options.output}")
    if not options.against:
        return

    # Compare it with the reference, apart from comment lines
    progress(f"comparing with {options.against}")
    if not os.path.isfile(options.against) or os.path.getsize(options.against) == 0:
        fail(f"no reference listing at {options.against}")
    with open(options.against) as handle:
        reference = body(handle.read().splitlines())
    if not reference or not reference[0].startswith("MACRO "):
        fail(f"{options.against} is not a pin-out listing")
    difference = list(difflib.unified_diff(reference, lines, options.against, options.output, lineterm=""))
    if difference:
        for line in difference:
            print(line)
        removed = sum(1 for line in difference[2:] if line.startswith("-"))
        added = sum(1 for line in difference[2:] if line.startswith("+"))
        fail(f"{macro['name']} differs from {options.against} "
             f"in {lines_of(removed)} left out and {lines_of(added)} new")
    progress(f"PASS {macro['name']} equals {options.against}, {len(reference)} lines")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import csv
import pathlib
import re
import sys

TOKEN = re.compile(r'\s+|\\\r?\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!]+|[(){}:;,]|.', re.S)
EDGE_TABLES = {"rise": "rise_constraint", "fall": "fall_constraint"}
SETUP_TYPES = ("setup_rising", "setup_falling")


class RaiseFailed(Exception):
    pass


# LIBERTY GROUPS
# Every group keeps its kind, its first argument, its simple attributes and
# the spans of its value strings, so that a table can be rewritten in place.
class Group:
    def __init__(self, kind, name, parent):
        self.kind = kind
        self.name = name
        self.parent = parent
        self.attributes = {}
        self.values = []
        self.children = []
        self.body = None


def tokens(text):
    line = 1
    for match in TOKEN.finditer(text):
        word = match.group()
        if not word.isspace() and not word.startswith("/*") and not re.fullmatch(r"\\\r?\n", word):
            if len(word) == 1 and word not in "(){}:;," and not re.match(r"[A-Za-z0-9_.+\-\[\]!]", word):
                raise RaiseFailed(f"unexpected character {word!r} on line {line}")
            yield word, match.start(), line
        line += word.count("\n")


def parse(text):
    stream = list(tokens(text))
    root = Group("file", None, None)
    group = root
    index = 0

    def expect(position, wanted):
        if position >= len(stream) or stream[position][0] != wanted:
            found = stream[position] if position < len(stream) else ("the end of the file", len(text), "last")
            raise RaiseFailed(f"expected {wanted!r} but found {found[0]!r} on line {found[2]}")

    while index < len(stream):
        word, start, line = stream[index]
        if word == "}":
            if group is root:
                raise RaiseFailed(f"unbalanced '}}' on line {line}")
            group = group.parent
            index += 1
            continue
        if index + 1 >= len(stream):
            raise RaiseFailed(f"the file ends inside a statement on line {line}")
        following = stream[index + 1][0]

        # SIMPLE ATTRIBUTE
        if following == ":":
            end = index + 2
            while end < len(stream) and stream[end][0] not in (";", "}"):
                end += 1
            expect(end, ";")
            group.attributes[word] = (" ".join(item[0] for item in stream[index + 2:end]).strip('"'),
                                      stream[index + 2][1] if end > index + 2 else None,
                                      stream[end][1])
            index = end + 1
            continue

        # GROUP OR COMPLEX ATTRIBUTE
        expect(index + 1, "(")
        end = index + 2
        arguments = []
        while end < len(stream) and stream[end][0] != ")":
            if stream[end][0] != ",":
                arguments.append(stream[end])
            end += 1
        expect(end, ")")
        if end + 1 < len(stream) and stream[end + 1][0] == "{":
            child = Group(word, arguments[0][0].strip('"') if arguments else None, group)
            child.body = stream[end + 1][1]
            group.children.append(child)
            group = child
            index = end + 2
            continue
        expect(end + 1, ";")
        if word == "values":
            group.values = [(item[1], item[1] + len(item[0])) for item in arguments]
        index = end + 2
    if group is not root:
        raise RaiseFailed(f"group {group.kind}({group.name}) is not closed")
    return root


def walk(group):
    for child in group.children:
        yield child
        yield from walk(child)


# SHORTFALL FILE
def read_shortfalls(path):
    try:
        rows = list(csv.DictReader(pathlib.Path(path).read_text().splitlines()))
    except OSError as error:
        raise RaiseFailed(f"cannot read {path}: {error.strerror}")
    shortfalls = {}
    for row in rows:
        try:
            key = (row["pin"], row["clock"], row["edge"])
            value = float(row["shortfall_ps"])
        except (KeyError, TypeError, ValueError):
            raise RaiseFailed(f"{path}: cannot read the row {row}")
        if key[2] not in EDGE_TABLES:
            raise RaiseFailed(f"{path}: edge {key[2]!r} of {key[0]} is neither rise nor fall")
        if value < 0:
            raise RaiseFailed(f"{path}: {key[0]} {key[2]} against {key[1]} has a negative shortfall {value}")
        if key in shortfalls:
            raise RaiseFailed(f"{path}: {key[0]} {key[2]} against {key[1]} is listed twice")
        shortfalls[key] = value
    return shortfalls


# RAISED TABLES
def number_text(value, decimals):
    text = f"{value:.{decimals}f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def raise_table(text, span, shortfall):
    if text[span[0]] != '"':
        raise RaiseFailed(f"a table's values are not quoted near offset {span[0]}")
    content = text[span[0] + 1:span[1] - 1]
    try:
        numbers = [float(item) for item in content.split(",")]
    except ValueError:
        raise RaiseFailed(f"cannot read the table values {content[:40]!r}")
    decimals = max([2] + [len(item.split(".")[1]) for item in content.split(",") if "." in item])
    return '"' + ",".join(number_text(value + shortfall, decimals) for value in numbers) + '"'


def raise_setup(text, shortfalls):
    root = parse(text)
    libraries = [group for group in root.children if group.kind == "library"]
    if len(libraries) != 1:
        raise RaiseFailed(f"the file holds {len(libraries)} library groups, not one")
    library = libraries[0]
    pins = {}
    for group in walk(library):
        if group.kind == "pin":
            pins.setdefault(group.name, []).append(group)
    edits = []
    for (pin, clock, edge), shortfall in sorted(shortfalls.items()):
        if pin not in pins:
            raise RaiseFailed(f"no pin {pin} in the library {library.name}")
        if len(pins[pin]) > 1:
            raise RaiseFailed(f"pin {pin} appears {len(pins[pin])} times in the library {library.name}")
        setups = [group for group in pins[pin][0].children if group.kind == "timing"
                  and group.attributes.get("related_pin", ("",))[0] == clock
                  and group.attributes.get("timing_type", ("",))[0] in SETUP_TYPES]
        if len(setups) != 1:
            raise RaiseFailed(f"pin {pin} has {len(setups)} setup timing groups related to {clock}, not one")
        tables = [group for group in setups[0].children if group.kind == EDGE_TABLES[edge]]
        if len(tables) != 1 or not tables[0].values:
            raise RaiseFailed(f"pin {pin} has no {EDGE_TABLES[edge]} table in its setup group related to {clock}")
        for span in tables[0].values:
            edits.append((span, raise_table(text, span, shortfall)))

    # HEADER NOTE
    # The library's comment says which tables were raised and why, and a
    # block comment beneath it lists each one.
    if shortfalls:
        low, high = min(shortfalls.values()), max(shortfalls.values())
        note = (f"Input setup tables raised by {low:.2f} to {high:.2f} ps on {len({key[0] for key in shortfalls})} "
                f"pins, the shortfall timed in the writing session with the FAx1 arcs from CON to SN disabled, "
                f"because the model writer leaves those arcs out of its setup arcs")
        listing = "\n".join(f"     {pin} {edge} against {clock}: +{value:.3f} ps"
                            for (pin, clock, edge), value in sorted(shortfalls.items()))
        block = f"\n  /* Raised setup tables\n{listing} */"
        comment = library.attributes.get("comment")
        if comment and comment[1] is not None:
            edits.append(((comment[1], comment[2]), f'"{note}"'))
            edits.append(((comment[2] + 1, comment[2] + 1), block))
        else:
            edits.append(((library.body + 1, library.body + 1), f'\n  comment : "{note}";{block}'))

    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text, len(edits)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--shortfall", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        try:
            text = pathlib.Path(args.liberty).read_text()
        except OSError as error:
            raise RaiseFailed(f"cannot read {args.liberty}: {error.strerror}")
        shortfalls = read_shortfalls(args.shortfall)
        raised, _ = raise_setup(text, shortfalls)
    except RaiseFailed as error:
        print(f"FAIL raise setup tables: {error}")
        sys.exit(1)
    out = pathlib.Path(args.out)
    partial = out.with_name(out.name + ".partial")
    partial.write_text(raised)
    partial.replace(out)
    for (pin, clock, edge), value in sorted(shortfalls.items()):
        print(f"{pin} {edge} against {clock}: setup raised by {value:.3f} ps")
    print(f"PASS raise setup tables: {len(shortfalls)} tables raised in {out}")


if __name__ == "__main__":
    main()

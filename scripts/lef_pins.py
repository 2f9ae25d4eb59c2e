#!/usr/bin/env python3
"""Pin shapes of a LEF abstract: write them as a table, or compare an abstract with a table.

The node top takes a new release in place of an older one only if the outline and every pin
(name, direction, use, layer and shape) are the same. ``--write`` lists the abstract's macro
size and pin shapes, one line each, sorted; ``--compare`` reads an abstract and a table written
so and fails on any line that is in one and not the other. A LEF that cannot be read (no macro,
no pin, a pin without a shape, a line of another form inside a pin) fails too.
"""

import argparse
import re
import sys

TAG = "lef_pins"


def fail(message):
    print(f"{TAG}: FAIL {message}")
    sys.exit(1)


def read_lef(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    rows = []
    macros = 0
    pin = None
    layer = None
    fields = {}
    shapes = 0
    in_port = False
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        words = line.split()
        if not words:
            continue
        if pin is None:
            if words[0] == "MACRO":
                macros += 1
                macro = words[1]
            elif words[0] == "SIZE" and macros:
                if len(words) != 5 or words[2] != "BY":
                    fail(f"{path}:{number}: unread SIZE line: {line}")
                rows.append(f"size\t{macro}\t{words[1]}\t{words[3]}")
            elif words[0] == "PIN":
                pin = words[1]
                fields = {}
                shapes = 0
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == pin:
            if shapes == 0:
                fail(f"{path}:{number}: pin {pin} has no shape")
            pin = None
            continue
        if words[0] in ("DIRECTION", "USE", "SHAPE"):
            fields[words[0]] = words[1]
        elif words[0] == "PORT":
            in_port = True
        elif words[0] == "END" and in_port:
            in_port = False
        elif words[0] == "LAYER" and in_port:
            layer = words[1]
        elif words[0] == "RECT" and in_port:
            numbers = [w for w in words[1:] if w != ";"]
            if len(numbers) != 4 or layer is None:
                fail(f"{path}:{number}: unread RECT line in pin {pin}: {line}")
            box = "\t".join(f"{float(n):.4f}" for n in numbers)
            rows.append(f"pin\t{pin}\t{fields.get('DIRECTION', '-')}\t{fields.get('USE', '-')}\t{layer}\t{box}")
            shapes += 1
        elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAPARTIALMETALAREA",
                          "ANTENNAPARTIALCUTAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAMAXAREACAR",
                          "ANTENNAMAXCUTCAR", "ANTENNAMAXSIDEAREACAR", "MUSTJOIN", "TAPERRULE"):
            continue
        else:
            fail(f"{path}:{number}: unread line in pin {pin}: {line}")
    if macros != 1:
        fail(f"{path} holds {macros} macros, not one")
    if not any(row.startswith("pin\t") for row in rows):
        fail(f"{path} has no pin")
    if not any(row.startswith("size\t") for row in rows):
        fail(f"{path} has no SIZE")
    return sorted(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--write", metavar="TABLE")
    group.add_argument("--compare", metavar="TABLE")
    args = parser.parse_args()
    rows = read_lef(args.lef)
    pins = len({row.split("\t")[1] for row in rows if row.startswith("pin\t")})
    if args.write:
        with open(args.write, "w") as out:
            out.write(f"# Pin shapes of a LEF abstract, written by scripts/lef_pins.py --write\n")
            out.write("# kind\tname\tdirection\tuse\tlayer\tx0\ty0\tx1\ty1 (size lines: macro, width, height)\n")
            for row in rows:
                out.write(row + "\n")
        print(f"{TAG}: {pins} pins, {len(rows) - 1} shapes written to {args.write}")
        return
    try:
        with open(args.compare) as handle:
            table = sorted(line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#"))
    except OSError as error:
        fail(f"cannot read {args.compare}: {error}")
    if not table:
        fail(f"{args.compare} lists nothing")
    new = sorted(set(rows) - set(table))
    old = sorted(set(table) - set(rows))
    for row in old[:20]:
        print(f"{TAG}: only in {args.compare}: {row}")
    for row in new[:20]:
        print(f"{TAG}: only in {args.lef}: {row}")
    if new or old:
        fail(f"{len(old)} lines of the table and {len(new)} of the abstract differ")
    print(f"{TAG}: PASS {pins} pins, {len(rows) - 1} shapes and the size of {args.lef} equal {args.compare}")


if __name__ == "__main__":
    main()

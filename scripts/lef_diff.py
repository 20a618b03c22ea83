#!/usr/bin/env python3
"""Lists the differences between two abstract LEFs: size, pins, pin shapes and obstructions."""
import argparse
import sys

KINDS = ("size", "pins", "pin shapes", "obstructions")
SIZE_WORDS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
OPENERS = ("MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS")


def number(word):
    try:
        return f"{round(float(word), 4):g}"
    except ValueError:
        return word


def statements(path):
    """Each statement of the file as a list of words. Block openers and END carry no semicolon."""
    words = []
    with open(path) as source:
        for line in source:
            words += line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            if words[0] in OPENERS:
                yield words
                words = []
            while ";" in words:
                cut = words.index(";")
                yield words[:cut]
                words = words[cut + 1:]


def read(path):
    macros = {}
    macro = pin = layer = None
    in_port = in_obs = False
    for words in statements(path):
        head, rest = words[0], words[1:]
        if head == "MACRO":
            name = rest[0]
            macro = macros.setdefault(name, {"size": {}, "pins": {}, "obstructions": set()})
        elif macro is None:
            continue
        elif head == "END" and rest == [name]:
            macro = None
        elif head == "PIN":
            pin = macro["pins"].setdefault(rest[0], {"words": {}, "shapes": set()})
            pin_name = rest[0]
        elif head == "END" and pin is not None and rest == [pin_name]:
            pin = None
        elif head == "PORT":
            in_port, layer = True, None
        elif head == "OBS":
            in_obs, layer = True, None
        elif head == "END" and not rest:
            in_port = in_obs = False
        elif head == "LAYER" and (in_port or in_obs):
            layer = " ".join(rest)
        elif head in ("RECT", "POLYGON", "VIA") and (in_port or in_obs):
            shape = " ".join([layer or "-", head] + [number(word) for word in rest])
            (macro["obstructions"] if in_obs else pin["shapes"]).add(shape)
        elif pin is not None and head in ("DIRECTION", "USE", "SHAPE"):
            pin["words"][head] = " ".join(rest)
        elif pin is None and not in_obs and head in SIZE_WORDS:
            macro["size"][head] = " ".join(number(word) for word in rest)
    return macros


def shape_changes(before, after):
    return [f"removed {shape}" for shape in sorted(before - after)] + [f"added {shape}" for shape in sorted(after - before)]


def compare(old, new):
    found = {kind: [] for kind in KINDS}
    for name in sorted(old.keys() | new.keys()):
        if name not in new or name not in old:
            found["size"].append(f"macro {name} {'removed' if name not in new else 'added'}")
            continue
        was, now = old[name], new[name]
        for word in sorted(was["size"].keys() | now["size"].keys()):
            if was["size"].get(word) != now["size"].get(word):
                found["size"].append(f"{name} {word}: {was['size'].get(word)} -> {now['size'].get(word)}")
        for pin in sorted(was["pins"].keys() | now["pins"].keys()):
            if pin not in now["pins"] or pin not in was["pins"]:
                found["pins"].append(f"{name} pin {pin} {'removed' if pin not in now['pins'] else 'added'}")
                continue
            before, after = was["pins"][pin], now["pins"][pin]
            for word in sorted(before["words"].keys() | after["words"].keys()):
                if before["words"].get(word) != after["words"].get(word):
                    found["pins"].append(f"{name} pin {pin} {word}: {before['words'].get(word)} -> {after['words'].get(word)}")
            if before["shapes"] != after["shapes"]:
                found["pin shapes"] += [f"{name} pin {pin}: {line}" for line in shape_changes(before["shapes"], after["shapes"])]
        found["obstructions"] += [f"{name}: {line}" for line in shape_changes(was["obstructions"], now["obstructions"])]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--limit", type=int, default=40, help="differences listed for each kind")
    parser.add_argument("--allow", action="append", default=[], choices=KINDS,
                        help="a kind of difference that is listed but does not fail")
    args = parser.parse_args()

    old, new = read(args.before), read(args.after)
    if not old or not new:
        sys.exit(f"lef_diff: no MACRO in {args.before if not old else args.after}")
    found = compare(old, new)

    for kind in KINDS:
        count = len(found[kind])
        print(f"{kind}: {count or 'no'} difference{'' if count == 1 else 's'}")
        for line in found[kind][:args.limit]:
            print(f"  {line}")
        if count > args.limit:
            print(f"  ... and {count - args.limit} more")
    total = sum(len(lines) for kind, lines in found.items() if kind not in args.allow)
    print(f"LEF DIFF {'SAME' if total == 0 else 'DIFFERS'}: {args.before} against {args.after}")
    sys.exit(1 if total else 0)


if __name__ == "__main__":
    main()

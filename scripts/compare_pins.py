#!/usr/bin/env python3
import re
import sys

NORTH = re.compile(r"^(scan_|test_mode)")


def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nPINS ")
    end = text.index("END PINS", start)
    pins = {}
    for block in re.split(r"\n\s+- ", text[start:end])[1:]:
        name = block.split()[0]
        if "USE POWER" in block or "USE GROUND" in block:
            continue
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", block)
        if not place:
            raise SystemExit(f"compare_pins: FAIL (pin {name} of {path} is not placed)")
        pins[name] = (int(place.group(1)), int(place.group(2)), place.group(3))
    return pins


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: compare_pins.py REVISION_A.def REVISION_B.def")
    first, second = read_pins(sys.argv[1]), read_pins(sys.argv[2])
    errors = []
    if set(first) != set(second):
        errors.append(f"pin sets differ: {sorted(set(first) ^ set(second))}")
    shifts = set()
    for name in sorted(set(first) & set(second)):
        a, b = first[name], second[name]
        if NORTH.match(name):
            shifts.add((b[0] - a[0], b[1] - a[1], a[2] == b[2]))
        elif a != b:
            errors.append(f"{name} moved from {a} to {b}")
    if len(shifts) > 1:
        errors.append(f"north pins moved by different amounts: {sorted(shifts)}")
    for shift in shifts:
        if shift[0] != 0 or not shift[2]:
            errors.append(f"north pins moved sideways or turned: {shift}")
    for error in errors:
        print(f"error: {error}")
    kept = sum(1 for name in first if not NORTH.match(name))
    print(f"pins: {kept} kept in place, {len(first) - kept} north pins moved by {sorted(shifts)} nm")
    print("compare_pins: " + ("FAIL" if errors else "PASS"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())

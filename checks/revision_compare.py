"""Holds the final revision's layout to the base revision's outline, pins and macro sites.

Usage: python3 checks/revision_compare.py BASE.def FINAL.def MACRO_PATTERN
Compares the die area, every pin (name, direction, use, and each port's layer, shape, placement
and orientation) and every component whose master matches MACRO_PATTERN (a regular expression:
the memories, and the tiles at the top) by instance name, master, location and orientation.
Whether a pin or component is marked placed or fixed is not compared. Prints a PASS or FAIL line
for each of the three, and FAIL inputs where a file or one of its sections cannot be read; exits 1
on any FAIL.
"""
import re
import sys


class InputError(Exception):
    pass


def statements(path, section):
    """The statements ('- ... ;') of one DEF section, each as one line of text."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    match = re.search(rf"^{section} (\d+) ;\n(.*?)^END {section}\s*$", text, re.S | re.M)
    if not match:
        raise InputError(f"no {section} section in {path}")
    # A shape's place counts, not whether the flow marked it placed or fixed.
    found = [re.sub(r"\+ (PLACED|FIXED) \(", "+ AT (", " ".join(part.split()))
             for part in re.findall(r"^\s*-\s(.*?);\s*$", match.group(2), re.S | re.M)]
    if len(found) != int(match.group(1)):
        raise InputError(f"{path}: {section} declares {match.group(1)} entries, {len(found)} read")
    return found


def die_area(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                return " ".join(line.split())
    raise InputError(f"no DIEAREA in {path}")


def pins(path):
    table = {}
    for entry in statements(path, "PINS"):
        name = entry.split()[0]
        table[name] = entry
    return table


def macros(path, pattern):
    table = {}
    for entry in statements(path, "COMPONENTS"):
        fields = entry.split()
        if len(fields) < 2:
            raise InputError(f"{path}: unreadable component '{entry}'")
        if re.fullmatch(pattern, fields[1]):
            table[fields[0]] = entry
    return table


def compare(what, base, final):
    """FAIL lines for entries missing on either side or different."""
    lines = []
    for name in sorted(set(base) | set(final)):
        if name not in final:
            lines.append(f"FAIL {what}: {name} is in the base revision only")
        elif name not in base:
            lines.append(f"FAIL {what}: {name} is in the final revision only")
        elif base[name] != final[name]:
            lines.append(f"FAIL {what}: {name} differs: base '{base[name][:160]}', final '{final[name][:160]}'")
    return lines


def main():
    if len(sys.argv) != 4:
        print("FAIL inputs: usage: revision_compare.py BASE.def FINAL.def MACRO_PATTERN")
        return 1
    base_def, final_def, pattern = sys.argv[1:]
    try:
        base_area, final_area = die_area(base_def), die_area(final_def)
        base_pins, final_pins = pins(base_def), pins(final_def)
        base_macros, final_macros = macros(base_def, pattern), macros(final_def, pattern)
    except InputError as error:
        print(f"FAIL inputs: {error}")
        return 1
    if not base_macros:
        print(f"FAIL inputs: no component of {base_def} has a master matching '{pattern}'")
        return 1

    failures = 0
    if base_area == final_area:
        print(f"PASS outline: {base_area}")
    else:
        print(f"FAIL outline: base '{base_area}', final '{final_area}'")
        failures += 1
    for what, base, final in (("pins", base_pins, final_pins), ("macros", base_macros, final_macros)):
        lines = compare(what, base, final)
        if lines:
            failures += 1
            print("\n".join(lines[:20]))
            if len(lines) > 20:
                print(f"FAIL {what}: {len(lines) - 20} more differences")
        else:
            print(f"PASS {what}: {len(base)} the same in both revisions")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

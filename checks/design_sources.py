"""Holds the sources that a sign-off design names to one revision's copy of rtl/ and macros/.

Usage: python3 checks/design_sources.py CONFIG REV SOURCE_DIR
CONFIG is a sign-off configuration (.toml, whose design key is read with rev set to REV) or a
design description (.json). SOURCE_DIR is the revision's copy made by eco/apply.sh. Every file
under rtl/ or macros/ that the design or its bench names must hold the same text as the copy's
file of that name. The bench builds the RTL around a tile's netlist from its own list, so a base
file there runs the final tile against base surroundings in gate-level simulation.
"""
import json
import os
import sys
import tomllib

ROOTS = ("rtl", "macros")


class InputError(Exception):
    pass


def design_path(config, revision):
    if config.endswith(".json"):
        return config
    try:
        with open(config, "rb") as handle:
            settings = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"cannot read {config}: {error}")
    if "design" not in settings:
        raise InputError(f"{config} has no design key")
    values = dict(settings.get("vars", {}))
    values["rev"] = revision
    path = settings["design"]
    for name in sorted(values, key=len, reverse=True):
        path = path.replace(f"${name}", str(values[name]))
    return path


def revision_name(path):
    """The file's path inside the copy (rtl/NAME or macros/NAME), or None for tb/, model/ and the rest."""
    parts = os.path.normpath(path).split(os.sep)
    for index in range(len(parts) - 2, -1, -1):
        if parts[index] in ROOTS:
            return "/".join(parts[index:])
    return None


def same_text(first, second):
    with open(first, "rb") as one, open(second, "rb") as other:
        return one.read() == other.read()


def compare(label, names, source_dir):
    """One PASS or FAIL line for a list of named files; returns whether it passed."""
    differing = []
    missing = []
    other = 0
    for name in names:
        inside = revision_name(name)
        if inside is None:
            other += 1
            continue
        copy = os.path.join(source_dir, inside)
        if not os.path.isfile(name):
            missing.append(name)
        elif not os.path.isfile(copy):
            missing.append(copy)
        elif not same_text(name, copy):
            differing.append(name)
    checked = len(names) - other
    if missing:
        print(f"FAIL {label}: missing {' '.join(missing)}")
    if differing:
        print(f"FAIL {label}: {len(differing)} of {checked} differ from the revision's copy: {' '.join(differing)}")
    if not missing and not differing:
        print(f"PASS {label}: {checked} files match the revision's copy, {other} outside rtl/ and macros/")
    return not missing and not differing


def main():
    if len(sys.argv) != 4:
        print("usage: design_sources.py CONFIG REV SOURCE_DIR", file=sys.stderr)
        return 2
    config, revision, source_dir = sys.argv[1:]
    try:
        path = design_path(config, revision)
        try:
            with open(path) as handle:
                design = json.load(handle)
        except (OSError, json.JSONDecodeError) as error:
            raise InputError(f"cannot read {path}: {error}")
        if not os.path.isdir(os.path.join(source_dir, "rtl")):
            raise InputError(f"{source_dir} holds no rtl/")
        design_files = design.get("files") or []
        bench_files = (design.get("bench") or {}).get("files") or []
        if not design_files:
            raise InputError(f"{path} names no design files")
    except InputError as error:
        print(f"FAIL inputs: {error}")
        return 1

    print(f"design sources, revision {revision}: {path} against {source_dir}")
    passed = compare("design sources", design_files, source_dir)
    passed = compare("bench sources", bench_files, source_dir) and passed
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

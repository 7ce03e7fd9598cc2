#!/usr/bin/env python3
"""usage: power_split.py [LABEL=]PATH [[LABEL=]PATH], each PATH a sign-off out folder or its power/instances.tsv"""
import math
import os
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
PARTS = ("internal", "switching", "leakage", "total")
FLAVOURS = (("RVT", "_R"), ("LVT", "_L"), ("SLVT", "_SL"))
MACRO_PREFIX = "fakeregfile_"


class TableError(Exception):
    pass


def flavour(cell):
    for name, suffix in FLAVOURS:
        if cell.endswith(suffix):
            return name
    return None


def read_table(path):
    if os.path.isdir(path):
        path = os.path.join(path, "power", "instances.tsv")
    if not os.path.isfile(path):
        raise TableError(f"no table at {path}")

    groups = {group: dict.fromkeys(PARTS, 0.0) | {"count": 0} for group in ("cells", "macros")}
    leakage = dict.fromkeys((name for name, suffix in FLAVOURS), 0.0)
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise TableError(f"{path}: header without {', '.join(missing)}: {header}")
        index = {column: header.index(column) for column in COLUMNS}
        for number, line in enumerate(file, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or not line.endswith("\n"):
                raise TableError(f"{path} line {number}: unparsed: {line.rstrip()}")
            try:
                values = {part: float(fields[index[f"{part}_w"]]) * 1e3 for part in PARTS}
            except ValueError:
                raise TableError(f"{path} line {number}: unparsed: {line.rstrip()}") from None
            if not all(math.isfinite(value) for value in values.values()):
                raise TableError(f"{path} line {number}: not a finite power: {line.rstrip()}")
            cell = fields[index["cell"]]
            if cell.startswith(MACRO_PREFIX):
                group = groups["macros"]
            else:
                group = groups["cells"]
                kind = flavour(cell)
                if kind is None:
                    raise TableError(f"{path} line {number}: cell {cell} has no RVT, LVT or SLVT suffix")
                leakage[kind] += values["leakage"]
            for part in PARTS:
                group[part] += values[part]
            group["count"] += 1
    if groups["cells"]["count"] + groups["macros"]["count"] == 0:
        raise TableError(f"{path}: no instances")
    return groups, leakage


def main(arguments):
    if not 1 <= len(arguments) <= 2:
        print(__doc__, file=sys.stderr)
        return 1
    levels = []
    for argument in arguments:
        label, _, path = argument.rpartition("=")
        path = path or argument
        label = label or os.path.basename(os.path.normpath(path))
        try:
            levels.append((label, *read_table(path)))
        except (TableError, OSError, UnicodeDecodeError) as error:
            print(f"power_split: {error}", file=sys.stderr)
            return 1

    width = max(12, *(len(label) + 2 for label, *rest in levels))
    two = len(levels) == 2
    header = f"{'mW':<32}" + "".join(f"{label:>{width}}" for label, *rest in levels)
    print(header + (f"{'difference':>{width}}" if two else ""))

    def row(name, values, digits=3):
        text = f"{name:<32}" + "".join(f"{value:>{width}.{digits}f}" for value in values)
        if two:
            text += f"{values[1] - values[0]:>+{width}.{digits}f}"
        print(text)

    for group, title in (("cells", "standard cells"), ("macros", "register files")):
        counts = [groups[group]["count"] for label, groups, leakage in levels]
        print(f"{title} ({', '.join(str(count) for count in counts)} instances)")
        for part in PARTS:
            row(f"  {part}", [groups[group][part] for label, groups, leakage in levels])
    row("all, total", [groups["cells"]["total"] + groups["macros"]["total"] for label, groups, leakage in levels])

    print("standard-cell leakage by flavour")
    for name, suffix in FLAVOURS:
        row(f"  {name} ({suffix})", [leakage[name] for label, groups, leakage in levels], digits=4)
    for name, suffix in FLAVOURS:
        shares = [100.0 * leakage[name] / groups["cells"]["leakage"] if groups["cells"]["leakage"] else 0.0
                  for label, groups, leakage in levels]
        row(f"  {name} share of leakage (%)", shares, digits=1)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

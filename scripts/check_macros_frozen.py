#!/usr/bin/env python3
"""Every macro of a revision stands where the base has it: check_macros_frozen.py BASE.def ECO.def"""

import re
import sys

# Standard cells of the kit end in _ASAP7_75t_<vt>; every other master is a macro (SRAM or partition)
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def macros(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        raise ValueError(f"{path} has no COMPONENTS section")
    found = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or STANDARD_CELL.search(words[2]):
            continue
        placement = PLACEMENT.search(statement)
        place = (placement.group(1), int(placement.group(2)), int(placement.group(3)),
                 placement.group(4)) if placement else ("UNPLACED",)
        found[words[1]] = (words[2], place)
    return found


def main():
    if len(sys.argv) != 3:
        print("usage: check_macros_frozen.py BASE.def ECO.def")
        return 2
    base_path, eco_path = sys.argv[1:]
    try:
        base = macros(base_path)
        eco = macros(eco_path)
    except (OSError, ValueError) as error:
        print(f"FAIL macros: {error}")
        return 1
    if not base:
        print(f"FAIL macros: no macro found in {base_path}")
        return 1

    faults = []
    for name in sorted(set(base) | set(eco)):
        if name not in eco:
            faults.append(f"{name} is missing from the revision")
        elif name not in base:
            faults.append(f"{name} ({eco[name][0]}) is new in the revision")
        elif base[name] != eco[name]:
            faults.append(f"{name}: {base[name][0]} {' '.join(map(str, base[name][1]))} "
                          f"became {eco[name][0]} {' '.join(map(str, eco[name][1]))}")
    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"FAIL macros: {len(faults)} of {len(base)} macros differ between {base_path} and {eco_path}")
        return 1
    print(f"PASS macros: {len(base)} macros keep their master, place and orientation")
    return 0


if __name__ == "__main__":
    sys.exit(main())

# ------------------------------------------------------------------
# eco_design.py  Design file of the patched sources
# ------------------------------------------------------------------

"""Write a copy of a design file whose RTL and bench paths name a patched copy.

usage: eco_design.py SOURCE_FOLDER OUTPUT

SOURCE_FOLDER holds the patched copy of rtl/, tb/ and design.json. Every path
of the copy's design file under one of the copied folders is taken to the
copy, and every other path (specification, model, test cases, flow settings)
is left on the project's own file.
"""

import json
import os
import sys

COPIED = ("rtl/", "tb/")


def relocate(path, source):
    if path.startswith(COPIED):
        moved = os.path.join(source, path)
        if not os.path.exists(moved):
            sys.exit(f"eco_design: {moved} is named by the design file but missing")
        return moved
    return path


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[2])
    source, output = sys.argv[1:]

    with open(os.path.join(source, "design.json")) as handle:
        design = json.load(handle)

    moved = 0
    for table in (design, design.get("bench") or {}):
        for key in ("files", "inc"):
            paths = table.get(key) or []
            table[key] = [relocate(path, source) for path in paths]
            moved += sum(1 for path in paths if path.startswith(COPIED))
    if moved == 0:
        sys.exit("eco_design: no RTL or bench path was moved to the copy")

    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: {output} names {moved} files of {source}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Writes the revision's design file for sign-off from the base's.

usage: eco/design_json.py BASE.json SOURCE_FOLDER OUT.json [CONFIG]

Every source, bench, data, model and constraint path of the base is taken
from the patched copy in SOURCE_FOLDER, and every bench run gets +flits, the
plusarg that makes the bench expect the revision's charges, and +cases=,
the folder of the revision's own case files (the bench runs from the
project's root). The flow configuration is SOURCE_FOLDER/config.mk, which
synthesizes the patched slice, or CONFIG where one is given (the top, which
the revision does not rebuild).
"""
import json
import sys


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    base, folder, out = sys.argv[1:4]
    folder = folder.rstrip("/") + "/"
    config = sys.argv[4] if len(sys.argv) == 5 else folder + "config.mk"
    with open(base) as handle:
        design = json.load(handle)

    def moved(paths):
        return [folder + path for path in paths]

    bench = design["bench"]
    design["files"] = moved(design["files"])
    bench["files"] = moved(bench["files"])
    bench["data"] = moved(bench["data"])
    if not bench["plusargs"]:
        sys.exit("design_json: the base has no bench runs")
    for run in bench["plusargs"]:
        if "+flits" in run.split():
            sys.exit("design_json: the base already runs +flits: " + run)
    cases = folder + "tests/cases"
    bench["plusargs"] = [run + " +flits +cases=" + cases for run in bench["plusargs"]]
    design["model"] = folder + design["model"]
    design["flow"]["sdc"] = moved(design["flow"]["sdc"])
    design["flow"]["config"] = config
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()

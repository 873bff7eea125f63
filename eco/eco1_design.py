"""Point the patched copy's design description at the copy, whose paths count from the project's root."""

import json
import sys


def main():
    path, prefix = sys.argv[1], sys.argv[2].rstrip("/") + "/"
    design = json.load(open(path))
    design["files"] = [prefix + name for name in design["files"]]
    design["inc"] = [prefix + name for name in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [prefix + name for name in bench[key]]

    # the bench reads its cases from tests/cases unless a run names another folder
    bench["plusargs"] = [f"{plusargs} +cases={prefix}tests/cases" for plusargs in bench["plusargs"]]
    design["model"] = prefix + design["model"]
    with open(path, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Design description of a revision built in a patched copy"""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design description of the release")
    parser.add_argument("--copy", required=True, help="folder of the patched copy")
    parser.add_argument("--run", action="append", default=[], help="plusargs of a further bench run")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)

    # point the RTL, the bench and the model at the copy
    def moved(path):
        return f"{arguments.copy}/{path}"
    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    design["bench"]["plusargs"] += arguments.run

    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"patched_design: {len(design['files'])} RTL files and {len(design['bench']['plusargs'])} bench runs "
          f"from {arguments.copy}")


if __name__ == "__main__":
    main()

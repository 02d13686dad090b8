"""Write the design description of the patched copy: the RTL and bench files move into the copy."""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("copy")
parser.add_argument("--folders", nargs="+", default=["rtl", "tb"])
arguments = parser.parse_args()

with open(arguments.design) as stream:
    design = json.load(stream)


def moved(path):
    if path.split("/")[0] in arguments.folders:
        return f"{arguments.copy}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
print(json.dumps(design, indent=2))

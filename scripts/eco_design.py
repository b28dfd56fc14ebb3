#!/usr/bin/env python3
"""Writes the design description of a patched copy: the sources and the bench are read from the copy."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--copy", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.load(open(args.design))


def in_copy(path):
    if path.startswith("rtl/") or path.startswith("tb/"):
        return f"{args.copy}/{path}"
    return path


design["files"] = [in_copy(path) for path in design["files"]]
design["bench"]["files"] = [in_copy(path) for path in design["bench"]["files"]]
design["model"] = in_copy(design["model"])

with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")

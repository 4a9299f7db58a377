#!/usr/bin/env python3
"""Design file of the patched source copy, with its paths from the project root."""

import argparse
import json
import pathlib
import sys

CASES = '"tests/cases/'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    root = pathlib.PurePosixPath(args.root)
    design = json.load(open(args.design))

    def moved(paths):
        return [str(root / path) for path in paths]

    design["files"] = moved(design["files"])
    design["inc"] = moved(design["inc"])
    bench = design["bench"]
    bench["files"] = moved(bench["files"])
    bench["inc"] = moved(bench["inc"])
    bench["data"] = moved(bench["data"])
    design["model"] = str(root / design["model"])
    for path in design["files"] + bench["files"] + bench["data"]:
        if not pathlib.Path(path).exists():
            sys.exit(f"design_copy: {path} is missing from the copy")

    # Cases of the copy
    # The bench runs from the project root and names its case files from
    # there, so the copy's bench is pointed at the copy's own cases.
    for path in bench["files"]:
        text = pathlib.Path(path).read_text()
        if CASES in text:
            pathlib.Path(path).write_text(text.replace(CASES, f'"{root}/tests/cases/'))

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()

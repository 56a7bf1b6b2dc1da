#!/usr/bin/env python3
"""Write the design file of the patched copy: sources, bench and model from the copy."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("copy")
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)

    def moved(path):
        return f"{args.copy}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    design["model"] = moved(design["model"])
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--rtl-dir", required=True, help="folder that holds the patched copy of rtl/")
    parser.add_argument("--copy", help="where the copy stands while it is written, if not in --rtl-dir")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = json.loads(pathlib.Path(arguments.design).read_text())
    files = []
    for name in design["files"]:
        path = pathlib.Path(name)
        if path.parts[0] != "rtl":
            sys.exit(f"eco_design: {name} is not under rtl/")
        copy = pathlib.Path(arguments.copy or arguments.rtl_dir) / path
        if not copy.is_file():
            sys.exit(f"eco_design: the patched copy has no {copy}")
        files.append(str(pathlib.Path(arguments.rtl_dir) / path))
    design["files"] = files

    pathlib.Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: {len(files)} RTL files from {arguments.rtl_dir}")


if __name__ == "__main__":
    main()

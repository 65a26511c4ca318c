#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys

# Folders of the patched copy. Anything else (the SRAM models, the specification) is read in place.
COPIED = ("rtl", "tb", "model", "tests")


def moved(name, copy, src):
    path = pathlib.Path(name)
    if path.parts[0] not in COPIED:
        return name
    if not (pathlib.Path(copy) / path).exists():
        sys.exit(f"eco-design: the patched copy has no {path}")
    return str(pathlib.Path(src) / path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--copy", required=True, help="where the copy stands while it is written")
    parser.add_argument("--src", required=True, help="where the copy stands once written")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = json.loads(pathlib.Path(arguments.design).read_text())
    design["files"] = [moved(name, arguments.copy, arguments.src) for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(name, arguments.copy, arguments.src) for name in bench["files"]]
    bench["data"] = [moved(name, arguments.copy, arguments.src) for name in bench["data"]]
    design["model"] = moved(design["model"], arguments.copy, arguments.src)

    # The testbench opens tests/cases/NAME.txt from the working folder unless +case= names the file.
    cases = next((name for name in bench["data"] if name.endswith("tests/cases")), None)
    if cases is None:
        sys.exit("eco-design: the bench data has no tests/cases folder")
    plusargs = []
    for entry in bench["plusargs"]:
        words = entry.split()
        tests = [word[len("+test="):] for word in words if word.startswith("+test=")]
        if tests and not any(word.startswith("+case=") for word in words):
            entry = f"{entry} +case={cases}/{tests[0]}.txt"
        plusargs.append(entry)
    bench["plusargs"] = plusargs

    pathlib.Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco-design: {len(design['files'])} RTL files, the bench and its cases from {arguments.src}")


if __name__ == "__main__":
    main()

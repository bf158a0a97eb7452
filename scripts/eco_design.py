#!/usr/bin/env python3
"""Writes the design description of a patched copy, with its paths under the copy's folder."""
import argparse
import json
import sys
from pathlib import Path

# Paths that follow the patched copy. The specification and the flow's settings stay shared.
COPIED = ("rtl/", "tb/", "model/", "tests/cases")


def moved(path, root):
    return f"{root}/{path}" if path.startswith(COPIED) else path


def rewrite(design, root):
    design = json.loads(json.dumps(design))
    design["files"] = [moved(p, root) for p in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(p, root) for p in bench["files"]]
    bench["data"] = [moved(p, root) for p in bench["data"]]
    bench["plusargs"] = [f"{args} +cases={root}/tests/cases" for args in bench["plusargs"]]
    if design.get("model"):
        design["model"] = moved(design["model"], root)
    return design


def self_test():
    design = {"files": ["rtl/a.sv"], "bench": {"files": ["tb/t.sv"], "data": ["tests/cases"],
                                               "plusargs": ["+test=x"]},
              "model": "model/search.py", "spec": "doc/interface.rst"}
    out = rewrite(design, "build/eco2/src")
    expected = {"files": ["build/eco2/src/rtl/a.sv"],
                "bench": {"files": ["build/eco2/src/tb/t.sv"], "data": ["build/eco2/src/tests/cases"],
                          "plusargs": ["+test=x +cases=build/eco2/src/tests/cases"]},
                "model": "build/eco2/src/model/search.py", "spec": "doc/interface.rst"}
    if out != expected:
        print("self-test failed:", out)
        return 1
    broken = rewrite(design, "elsewhere")
    if broken == expected:
        print("self-test failed: a wrong root was not seen")
        return 1
    print("self-test passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", help="folder of the patched copy, from the project's root")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("design", nargs="?")
    parser.add_argument("out", nargs="?")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not (args.root and args.design and args.out):
        parser.error("give --root, the design description and the output")
    design = rewrite(json.loads(Path(args.design).read_text()), args.root.rstrip("/"))
    missing = [p for p in design["files"] + design["bench"]["files"] + design["bench"]["data"]
               if not Path(p).exists()]
    if missing:
        print("missing in the copy:", " ".join(missing))
        return 1
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Design description of a patched copy, for sign-off.

Sign-off reads the paths of a design description from the project's root and runs the testbench
there, so the copy's own description would name the frozen RTL and cases. Files that the copy holds
are named in it, the rest (specification, flow settings) stay the project's, and every testbench
run reads its cases from the copy.
"""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=Path, help="the patched copy, with its design.json")
    parser.add_argument("out", type=Path)
    args = parser.parse_args()
    source, root = args.source.resolve(), Path.cwd().resolve()

    def named(name):
        path = source / name
        if not path.exists():
            return name
        return str(path.relative_to(root)) if path.is_relative_to(root) else str(path)

    design = json.loads((source / "design.json").read_text())
    bench = design["bench"]
    cases = source / "tests" / "cases"
    if not any(cases.glob("*_prog.hex")):
        raise SystemExit(f"patched design: no cases in {cases}")

    design["files"] = [named(name) for name in design["files"]]
    design["inc"] = [named(name) for name in design.get("inc") or []]
    design["model"] = named(design["model"])
    bench["files"] = [named(name) for name in bench["files"]]
    bench["inc"] = [named(name) for name in bench.get("inc") or []]
    bench["data"] = [named(name) for name in bench.get("data") or []]
    bench["plusargs"] = [f"{words} +cases={named('tests/cases')}" for words in bench["plusargs"]]

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(json.dumps(design, indent=1) + "\n")


if __name__ == "__main__":
    main()

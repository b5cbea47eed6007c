#!/usr/bin/env python3
"""Register pairs of a mutant miter: pair_registers.py OUT TOP FILE... [--except NAME...]"""

import json
import pathlib
import subprocess
import sys
import tempfile

HERE = pathlib.Path(__file__).resolve().parent
FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$dffsr", "$dlatch"}


def registers(top, files):
    with tempfile.TemporaryDirectory() as scratch:
        netlist = pathlib.Path(scratch) / "scope.json"
        script = (
            f"read_verilog -sv -lib {HERE / 'cells.v'}; "
            f"read_slang {' '.join(files)} --top {top}; "
            f"hierarchy -top {top}; proc; flatten; memory_collect; "
            f"write_json {netlist}"
        )
        run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if run.returncode != 0:
            sys.exit(run.stdout + run.stderr)
        cells = json.loads(netlist.read_text())["modules"][top]["cells"]

    names = []
    for cell, body in cells.items():
        if body["type"] in FLOPS:
            if not cell.startswith("$driver$"):
                sys.exit(f"{top}: flop {cell} has no register name")
            names.append(cell[len("$driver$"):])
        elif body["type"] == "$mem_v2":
            memory = body["parameters"]["MEMID"].lstrip("\\")
            first = int(body["parameters"]["OFFSET"], 2)
            size = int(body["parameters"]["SIZE"], 2)
            names += [f"{memory}[{index}]" for index in range(first, first + size)]
        elif body["type"].startswith("$mem"):
            sys.exit(f"{top}: memory cell {cell} not collected")
    return sorted(set(names))


def main():
    args = sys.argv[1:]
    excluded = []
    if "--except" in args:
        at = args.index("--except")
        excluded = args[at + 1:]
        args = args[:at]
    out, top, files = args[0], args[1], args[2:]

    names = registers(top, files)
    missing = [name for name in excluded if name not in names]
    if missing:
        sys.exit(f"{top}: no register {' '.join(missing)}")

    # Both copies share one power-up state, so each pair starts equal
    lines = ["// Written by tests/formal/pair_registers.py", "always_comb begin"]
    for name in names:
        if name in excluded:
            continue
        lines.append(f"    if (first) assume (u_original.{name} == u_mutant.{name});")
        lines.append(f"    assert (u_original.{name} == u_mutant.{name});")
    lines.append("end")
    pathlib.Path(out).write_text("\n".join(lines) + "\n")
    kept = [name for name in names if name not in excluded]
    pathlib.Path(out).with_suffix(".txt").write_text("\n".join(kept) + "\n")
    print(f"{out}: {len(names) - len(excluded)} register pairs")


if __name__ == "__main__":
    main()

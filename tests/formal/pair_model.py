#!/usr/bin/env python3
"""Mutated copy reading the original's paired flops: pair_model.py IN.json OUT.json PAIRS.txt"""

import json
import sys


def main():
    source, target, pair_list = sys.argv[1:4]
    design = json.load(open(source))
    top = next(name for name, body in design["modules"].items()
               if body.get("attributes", {}).get("top"))
    module = design["modules"][top]
    cells = module["cells"]
    nets = module["netnames"]

    used = [bit for net in nets.values() for bit in net["bits"] if isinstance(bit, int)]
    used += [bit for cell in cells.values() for bits in cell["connections"].values()
             for bit in bits if isinstance(bit, int)]
    next_bit = max(used) + 1

    # Up to the first failing pair check both flops of a pair hold the same
    # value, so the copy's logic may read the original's. The pair checks keep
    # the copy's own flops, and the copies' next-state logic then merges.
    to_original = {}
    to_flop = {}
    paired = 0

    for name in open(pair_list).read().split():
        original = cells.get(f"$driver$u_original.{name}")
        mutant = cells.get(f"$driver$u_mutant.{name}")
        if original is None or mutant is None:
            continue

        flop_bits = mutant["connections"]["Q"]
        own = list(range(next_bit, next_bit + len(flop_bits)))
        next_bit += len(own)
        for bit, original_bit, own_bit in zip(flop_bits, original["connections"]["Q"], own):
            to_original[bit] = original_bit
            to_flop[bit] = own_bit
        mutant["connections"]["Q"] = own
        paired += 1

    # Names in the mutated copy keep showing its own flops in traces
    for name, net in nets.items():
        if name.startswith("u_mutant."):
            net["bits"] = [to_flop.get(bit, bit) if isinstance(bit, int) else bit for bit in net["bits"]]

    for cell in cells.values():
        check = "_registers.svh:" in cell.get("attributes", {}).get("src", "")
        mapping = to_flop if check else to_original
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input":
                continue
            cell["connections"][port] = [mapping.get(bit, bit) if isinstance(bit, int) else bit
                                         for bit in bits]

    json.dump(design, open(target, "w"))
    print(f"pair_model: {paired} mutant registers read from the original")


if __name__ == "__main__":
    main()

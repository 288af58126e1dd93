#!/usr/bin/env python3
import json
import sys
from pathlib import Path

MODULES = ["dfu_issue", "dfu_fpr", "dfu_checker", "dfu_completion", "dfu_load_stage", "dfu_reset_sync", "dfu"]


def counts(netlist_path, top):
    module = json.loads(netlist_path.read_text())["modules"][top]
    cells = module["cells"].values()
    gated_nets = set()
    for cell in cells:
        if cell["type"].startswith("ICG"):
            gated_nets.update(cell["connections"]["GCLK"])
    total = 0
    flops = 0
    gated = 0
    for cell in cells:
        if cell["type"] in ("fakeregfile_128x64", "dfu_datapath"):
            continue
        total += 1
        if cell["type"].startswith("DFF"):
            flops += 1
            if cell["connections"]["CLK"][0] in gated_nets:
                gated += 1
    return total, flops, gated


def main():
    build = Path(sys.argv[1])
    print(f"{'module':<16} {'cells':>7} {'flops':>6} {'gated':>6} {'share':>6}")
    for top in MODULES:
        path = build / f"netlist_{top}.json"
        if not path.exists():
            sys.exit(f"missing {path}")
        total, flops, gated = counts(path, top)
        if flops == 0:
            sys.exit(f"{top}: no flops found, the netlist was not read as expected")
        print(f"{top:<16} {total:>7} {flops:>6} {gated:>6} {100.0 * gated / flops:>5.1f}%")


if __name__ == "__main__":
    main()

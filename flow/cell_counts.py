"""Cell counts and areas of a synthesized level, per instance of each submodule, from Yosys stat -json."""

import json
import re
import sys
from collections import defaultdict

BUFFERS = re.compile(r"^(BUF|TIE)")
FLOPS = re.compile(r"^(DFF|SDF|ICG)")


def load(path):
    text = open(path).read()
    return json.loads(text[text.index("\n{") + 1:])["modules"]


def base_name(module):
    return module.lstrip("\\").split("$")[0]


def main():
    modules = load(sys.argv[1])
    top = sys.argv[2]
    names = {name.lstrip("\\"): name for name in modules}

    def totals(name):
        data = modules[names[name]]
        cells = flops = buffers = 0
        area = data["area"]
        for cell_type, count in data["num_cells_by_type"].items():
            child = cell_type.lstrip("\\")
            if child in names:
                child_cells, child_flops, child_buffers, child_area = totals(child)
                cells += count * child_cells
                flops += count * child_flops
                buffers += count * child_buffers
                if not data["num_submodules"]:
                    area += count * child_area
            else:
                cells += count
                if FLOPS.match(child):
                    flops += count
                if BUFFERS.match(child):
                    buffers += count
        return cells, flops, buffers, area

    cells, flops, buffers, area = totals(top)
    print(f"{top}: {cells} cells ({flops} flops and clock gates, {buffers} buffers and ties), "
          f"{area:.0f} um2 including macros")
    print(f"{'instance':58} {'module':28} {'cells':>7} {'flops':>6} {'area':>8}")

    def walk(name, path, depth):
        data = modules[names[name]]
        for cell_type in sorted(data["num_cells_by_type"]):
            child = cell_type.lstrip("\\")
            if child not in names:
                continue
            child_path = child.split("$", 1)[1] if "$" in child else child
            child_cells, child_flops, _, child_area = totals(child)
            label = "  " * depth + child_path.split(".", 1)[-1]
            print(f"{label:58} {base_name(child):28} {child_cells:7d} {child_flops:6d} {child_area:8.0f}")
            walk(child, child_path, depth + 1)

    walk(top, top, 0)

    grouped = defaultdict(lambda: [0, 0])
    for name in names:
        if name == top:
            continue
        child_cells = totals(name)[0]
        grouped[base_name(name)][0] += 1
        grouped[base_name(name)][1] += child_cells
    print()
    print(f"{'module':28} {'copies':>6} {'cells each':>10}")
    for module in sorted(grouped):
        copies, total = grouped[module]
        print(f"{module:28} {copies:6d} {total // copies:10d}")


if __name__ == "__main__":
    main()

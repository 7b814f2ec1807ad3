"""Wrappers for tests/scan/func_setup_proof.sh: each level's ports with scan_en and test_mode tied, and a
stub of the slice for the top's part. Usage: func_proof_wrappers.py TOP_NETLIST SLICE_NETLIST TIE OUT_DIR"""
import os
import re
import sys

TIED = ("scan_en", "test_mode")


def ports(path, module):
    text = open(path).read()
    head = re.search(r"\bmodule\s+" + module + r"\s*\((.*?)\);(.*?)\n\s*wire\s", text, re.S)
    if not head:
        sys.exit(f"{path}: no header of module {module}")
    decls = re.findall(r"^\s*(input|output)\s*(\[[^\]]+\])?\s*([\w$]+)\s*;", head.group(2), re.M)
    names = [name for _, _, name in decls]
    for wanted in TIED + ("scan_in", "scan_out"):
        if wanted not in names:
            sys.exit(f"{path}: module {module} has no port {wanted}")
    return decls


def wrapper(name, module, decls, tie):
    kept = [d for d in decls if d[2] not in TIED]
    lines = [f"module {name}_proof (" + ", ".join(d[2] for d in kept) + ");"]
    lines += [f"  {direction} {width} {name};" for direction, width, name in kept]
    connections = [f".{d[2]}({d[2]})" for d in kept] + [f".{name}(1'b{tie})" for name in TIED]
    lines.append(f"  {module} dut (" + ", ".join(connections) + ");")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def stub(decls):
    lines = ["// Stub of erc_slice: outputs free; scan_out also carries scan_in unless scan_en and test_mode are 0.",
             "module erc_slice (" + ", ".join(d[2] for d in decls) + ");"]
    lines += [f"  {direction} {width} {name};" for direction, width, name in decls]
    width = [w for _, w, n in decls if n == "scan_out"][0]
    bounds = re.match(r"\[(\d+):(\d+)\]", width) if width else None
    bits = abs(int(bounds.group(1)) - int(bounds.group(2))) + 1 if bounds else 1
    lines.append(f"  wire {width} free_scan_out;")
    lines.append(f"  assign scan_out = free_scan_out ^ {{{bits}{{(scan_en | test_mode) & (^scan_in)}}}};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    top_netlist, slice_netlist, tie, out_dir = sys.argv[1:5]
    if tie not in ("0", "1"):
        sys.exit("TIE must be 0 or 1")
    top = ports(top_netlist, "erc_top")
    slice_ = ports(slice_netlist, "erc_slice")
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "top_wrapper.v"), "w") as handle:
        handle.write(wrapper("top", "erc_top", top, tie))
    with open(os.path.join(out_dir, "slice_wrapper.v"), "w") as handle:
        handle.write(wrapper("slice", "erc_slice", slice_, tie))
    with open(os.path.join(out_dir, "slice_stub.v"), "w") as handle:
        handle.write(stub(slice_))


if __name__ == "__main__":
    main()

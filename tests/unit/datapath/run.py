#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
DATAPATH_FILES = [
    "erc_slice_rotator.sv",
    "erc_slice_row_queue.sv",
    "erc_slice_element_select.sv",
    "erc_slice_response.sv",
    "erc_slice_datapath.sv",
]


def run(command, log):
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write_text(result.stdout)
    return result


def package_copy(lanes, folder):
    text = (ROOT / "rtl/common/erc_pkg.sv").read_text()
    text, count = re.subn(r"(localparam int LANES = )\d+;", rf"\g<1>{lanes};", text)
    if count != 1:
        sys.exit("FAIL: LANES not found exactly once in erc_pkg.sv")
    path = folder / "erc_pkg.sv"
    path.write_text(text)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, nargs="+", default=[6, 8, 10])
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--cycles", type=int, default=30000, help="cycles of the random phase")
    parser.add_argument("--lane", choices=["rtl", "stub"], default="rtl",
                        help="dequantize lane: rtl/slice/erc_dequant_lane.sv or the stand-in")
    parser.add_argument("--rtl-dir", type=Path, default=ROOT / "rtl/slice")
    parser.add_argument("--build", type=Path, default=ROOT / "build/datapath")
    args = parser.parse_args()

    if args.lane == "rtl":
        lane_file = ROOT / "rtl/slice/erc_dequant_lane.sv"
    else:
        lane_file = HERE / "stub/erc_dequant_lane.sv"
    if not lane_file.exists():
        sys.exit(f"FAIL: {lane_file} is missing (use --lane stub for the stand-in)")
    rtl = [args.rtl_dir / name for name in DATAPATH_FILES]
    for path in rtl:
        if not path.exists():
            sys.exit(f"FAIL: {path} is missing")

    failures = 0
    for lanes in args.lanes:
        folder = args.build / f"lanes{lanes}_{args.lane}"
        folder.mkdir(parents=True, exist_ok=True)
        package = package_copy(lanes, folder)
        sources = [str(package)] + [str(path) for path in rtl] + [str(lane_file)]

        # LINT
        lint = run(["verilator", "--lint-only", "-Wall", "--top-module", "erc_slice_datapath",
                    str(HERE / "lint.vlt")] + sources,
                   folder / "lint.log")
        print(f"LANES {lanes}: lint {'clean' if lint.returncode == 0 else 'FAILED'}")
        if lint.returncode != 0:
            print(lint.stdout)
            failures += 1

        # ELABORATION
        script = (f"read_slang {' '.join(sources)} --top erc_slice_datapath; "
                  "hierarchy -check -top erc_slice_datapath; proc; check -assert")
        yosys = run(["yosys", "-q", "-p", script], folder / "yosys.log")
        print(f"LANES {lanes}: yosys elaboration {'passed' if yosys.returncode == 0 else 'FAILED'}")
        if yosys.returncode != 0:
            print(yosys.stdout[-3000:])
            failures += 1

        # SIMULATION
        defines = ["-DERC_REAL_LANE"] if args.lane == "rtl" else []
        build = run(["verilator", "--binary", "--timing", "-j", "2", "--Mdir", str(folder / "obj"),
                     "-o", "tb", "--top-module", "tb_erc_slice_datapath"] + defines + sources +
                    [str(HERE / "tb_erc_slice_datapath.sv")], folder / "build.log")
        if build.returncode != 0:
            print(build.stdout[-3000:])
            print(f"LANES {lanes}: build FAILED")
            failures += 1
            continue
        for seed in args.seeds:
            sim = run([str(folder / "obj/tb"), f"+seed={seed}", f"+cycles={args.cycles}"],
                      folder / f"sim_seed{seed}.log")
            passed = sim.returncode == 0 and "\nPASS\n" in sim.stdout
            summary = [line for line in sim.stdout.splitlines()
                       if line.startswith(("rows", "stream", "resets", "ERROR", "FAIL"))]
            print(f"LANES {lanes} seed {seed}: {'PASS' if passed else 'FAIL'}")
            for line in summary[:12]:
                print(f"  {line}")
            if not passed:
                failures += 1

    print("PASS" if failures == 0 else f"FAIL ({failures})")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

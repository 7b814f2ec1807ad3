#!/usr/bin/env python3
import pathlib
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
BUILD = ROOT / "build" / "slice_control" / "mutants"

# Each fault is (name, file, original text, faulty text); the bench must fail on every one.
MUTANTS = [
    ("waiter_limit", "erc_slice_miss_table.sv",
     "(waiter_counts[e] != COUNT_W'(WAITERS))", "1'b1"),
    ("merge_after_install", "erc_slice_miss_table.sv",
     "(state[e] != REPLAY) & (waiter_counts", "(waiter_counts"),
    ("one_entry_per_set", "erc_slice_lookup.sv",
     "assign allocate = miss & ~set_busy & free_available;",
     "assign allocate = miss & ~can_merge & free_available;"),
    ("same_edge_release", "erc_slice_park_queue.sv",
     "released_count <= count_next;", "released_count <= count - 3'(pop);"),
    ("park_room", "erc_slice_arbiter.sv",
     "< 4'(PARK_DEPTH);", "<= 4'(PARK_DEPTH);"),
    ("row_slot_return", "erc_slice_lookup.sv",
     "s2_release <= s1_valid & ~row_write;", "s2_release <= 1'b0;"),
    ("evict_overlap", "erc_slice_install.sv",
     "evict[w] = way_valid[w] & |(way_words[w] & window);",
     "evict[w] = way_valid[w] & |(way_words[w] & window & 4'b0111);"),
    ("youngest_way", "erc_slice_install.sv",
     "way_age[x] > way_age[w]", "way_age[x] < way_age[w]"),
    ("new_start", "erc_slice_install.sv",
     "new_start = free_start;", "new_start = 2'd0;"),
    ("survivor_age", "erc_slice_install.sv",
     "way_age[w] - evict_count", "way_age[w]"),
    ("meta_position", "erc_slice_fill_buffer.sv",
     "2'd2: row_meta = beat1[159:128];", "2'd2: row_meta = beat1[31:0];"),
    ("bank_rotation", "erc_slice_install.sv",
     "(2'(2'(b) - new_start) == 2'(k))", "(2'(2'(b) + new_start) == 2'(k))"),
    ("head_error", "erc_slice_miss_table.sv",
     "head_ready <= install_pending & ~errors[install_entry];", "head_ready <= install_pending;"),
    ("miss_credit", "erc_slice_miss_table.sv",
     "assign send = (send_pointer != allocate_pointer) & (miss_credits != '0);",
     "assign send = (send_pointer != allocate_pointer);"),
    ("error_fill", "erc_slice_miss_table.sv",
     "assign replay_error = errors[replay_entry];", "assign replay_error = 1'b0;"),
    ("sweep_length", "erc_slice_sweep.sv",
     "if (sweep_set == '1) begin", "if (sweep_set == 8'd254) begin"),
    ("install_hold", "erc_slice_arbiter.sv",
     "assign open = ~sweeping & ~install_busy;", "assign open = ~sweeping & ~install_write;"),
    ("replay_free", "erc_slice_miss_table.sv",
     "if (replay_grant && replay_last && replay_entry == INDEX_W'(e)) begin",
     "if (replay_grant && replay_entry == INDEX_W'(e)) begin"),
    ("credit_gate", "erc_slice_control.sv",
     "assign req0_credit = port0_credit & rst_n;", "assign req0_credit = port0_credit | ~rst_n;"),
    ("stat_replay", "erc_slice_lookup.sv",
     "stat_hit <= lookup & ~s1_replay & hit;", "stat_hit <= lookup & hit;"),
    ("slice_scan_out", "erc_slice.sv",
     "assign scan_out = '0;", "assign scan_out = '1;"),
]


def main():
    only = sys.argv[1:]
    survivors = []
    for name, file_name, original, faulty in MUTANTS:
        if only and name not in only:
            continue
        work = BUILD / name
        rtl = work / "rtl" / "slice"
        if work.exists():
            shutil.rmtree(work)
        rtl.mkdir(parents=True)
        for source in (ROOT / "rtl" / "slice").glob("*.sv"):
            shutil.copy(source, rtl / source.name)
        target = rtl / file_name
        text = target.read_text()
        if text.count(original) != 1:
            print(f"{name}: original text not found once in {file_name}")
            return 2
        target.write_text(text.replace(original, faulty))
        slice_sources = [str(p) for p in sorted(rtl.glob("*.sv")) if p.name != "erc_dequant_lane.sv"]
        build = subprocess.run(
            ["make", "-s", "-C", str(HERE), f"BUILD={work}", f"SLICE={' '.join(slice_sources)}",
             f"{work}/stub/Verc_slice"],
            capture_output=True, text=True)
        if build.returncode != 0:
            print(f"{name}: build failed")
            print(build.stdout[-2000:], build.stderr[-2000:])
            return 2
        result = subprocess.run([f"{work}/stub/Verc_slice", "+seed=1"], capture_output=True, text=True,
                                timeout=600)
        failing = [line.split()[0] for line in result.stdout.splitlines() if " FAIL " in line]
        if result.returncode == 0:
            survivors.append(name)
            print(f"{name}: SURVIVED")
        else:
            print(f"{name}: killed by {', '.join(failing) if failing else 'exit ' + str(result.returncode)}")
            first = next((line for line in result.stdout.splitlines() if line.startswith("FAIL ")), "")
            if first:
                print(f"  first: {first[:160]}")
        shutil.rmtree(work)
    print(f"{len(survivors)} survivor(s)")
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())

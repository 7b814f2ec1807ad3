#!/usr/bin/env python3
import argparse
import pathlib
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]

# Each fault is (name, file, original text, faulty text); the bench must fail on every one.
MUTANTS = [
    ("hash", "erc_router.sv",
     "hash_shift13 = lookup_key ^ (lookup_key << 13)", "hash_shift13 = lookup_key ^ (lookup_key << 12)"),
    ("stride_two", "erc_router.sv",
     "assign index_twice = stride_two ? {index, 1'b0} : '0;", "assign index_twice = stride_two ? {1'b0, index} : '0;"),
    ("carry_select", "erc_router.sv",
     "low_sum[INDEX_W+2] ? high_base_plus_one : high_base;", "high_base;"),
    ("request_credits", "erc_router.sv",
     "credits[s] <= CREDIT_W'(REQ_QUEUE_DEPTH);", "credits[s] <= CREDIT_W'(REQ_QUEUE_DEPTH + 1);"),
    ("table_decode", "erc_lookup_port.sv",
     "table_select[lk_key[31:28]] = 1'b1;", "table_select[lk_key[30:27]] = 1'b1;"),
    ("skid_ready", "erc_skid_buffer.sv",
     "ready_q <= open & !spare_valid_next;", "ready_q <= open;"),
    ("skid_spare", "erc_skid_buffer.sv",
     "head_data <= spare_valid ? spare_data : in_data;", "head_data <= in_data;"),
    ("lookup_reset_gate", "erc_skid_buffer.sv",
     "assign in_ready = ready_q & rst_n;", "assign in_ready = ready_q;"),
    ("split_offset", "erc_read_manager.sv",
     "assign cross_two = (head_beats[s] == 2'd2) & (page_beat == 7'h7f);", "assign cross_two = (head_beats[s] == 2'd2) & (page_beat == 7'h7e);"),
    ("split_address", "erc_read_manager.sv",
     "ar_addr <= {ar_addr[ROW_ADDR_W-1:7] + 1'b1, 7'd0};", "ar_addr <= {ar_addr[ROW_ADDR_W-1:7], 7'd0};"),
    ("miss_credit", "erc_read_manager.sv",
     "miss_credit[s] <= ar_handshake & ar_last & (ar_id == 3'(s));",
     "miss_credit[s] <= ar_handshake & (ar_id == 3'(s));"),
    ("ar_reset_gate", "erc_read_manager.sv",
     "assign m_axi_arvalid = ar_offered & rst_pin_n & pin_reset_n;", "assign m_axi_arvalid = ar_valid & rst_pin_n;"),
    ("ar_pin_gate", "erc_read_manager.sv",
     "assign m_axi_arvalid = ar_offered & rst_pin_n & pin_reset_n;", "assign m_axi_arvalid = ar_offered & pin_reset_n;"),
    ("queue_pointer", "erc_miss_queue.sv",
     "read_pointer <= read_pointer ^ pop;", "read_pointer <= read_pointer;"),
    ("round_robin", "erc_round_robin.sv",
     "after_last <= ~((grant << 1) - 1'b1);", "after_last <= ~(grant - 1'b1);"),
    ("fill_credits", "erc_fill_router.sv",
     "credits[s] <= CREDIT_W'(FILL_BEATS);", "credits[s] <= CREDIT_W'(FILL_BEATS + 1);"),
    ("fill_without_credit", "erc_fill_router.sv",
     "assign forward = beat_valid & credit_available[beat_id];", "assign forward = beat_valid;"),
    ("fill_route", "erc_fill_router.sv",
     "forward_slice[beat_id] = forward;", "forward_slice[beat_id ^ 3'd1] = forward;"),
    ("format_rule", "erc_control.sv",
     "      if (!desc_enable[desc_table]) begin\n        desc_wide", "      if (1'b1) begin\n        desc_wide"),
    ("base_rule", "erc_control.sv",
     "assign base_write = desc_write & (desc_table == 4'(t)) & !desc_enable[t];",
     "assign base_write = desc_write & (desc_table == 4'(t));"),
    ("stride_decode", "erc_control.sv",
     "desc_stride_one[desc_table] <= (bus_write_data[3:2] == 2'd0) | (bus_write_data[3:2] == 2'd3);",
     "desc_stride_one[desc_table] <= (bus_write_data[3:2] == 2'd0);"),
    ("flush_drain", "erc_control.sv",
     "          if (!drained) begin\n            wait_count <= '0;", "          if (1'b0) begin\n            wait_count <= '0;"),
    ("flush_close", "erc_control.sv",
     "ports_open <= enable_next & !flush_busy_next;", "ports_open <= enable_next;"),
    ("miss_counter", "erc_control.sv",
     ".enable    (stat_miss[s] | !rst_n),", ".enable    (stat_miss[s] | stat_hit[s] | !rst_n),"),
    ("axil_clk_reset", "erc_axil_subordinate.sv",
     "assign port_enable = ctrl_rst_n & clk_port_open;", "assign port_enable = ctrl_rst_n;"),
    ("axil_response_gate", "erc_axil_subordinate.sv",
     "assign bvalid_offered = bvalid_q & ctrl_rst_n;", "assign bvalid_offered = bvalid_q & port_enable;"),
    ("bvalid_pin_gate", "erc_axil_subordinate.sv",
     "assign s_axil_bvalid = bvalid_offered & ctrl_rst_pin_n;", "assign s_axil_bvalid = bvalid_offered;"),
    ("rvalid_pin_gate", "erc_axil_subordinate.sv",
     "assign s_axil_rvalid = rvalid_offered & ctrl_rst_pin_n;", "assign s_axil_rvalid = rvalid_offered;"),
    ("short_reset_sequence", "erc_reset_sequence.sv",
     "assign domain_reset_n = test_mode ? pin_reset_n : domain_running;",
     "assign domain_reset_n = test_mode ? pin_reset_n : pin_running;"),
    ("early_port_open", "erc_reset_sequence.sv",
     "assign port_open = pin_running & domain_running & domain_settled;",
     "assign port_open = pin_running & domain_running;"),
    ("top_scan_out", "erc_top.sv",
     "assign scan_out[TOP_CHAINS-1:0] = '0;", "assign scan_out[TOP_CHAINS-1:0] = '1;"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "top" / "mutants"))
    parser.add_argument("--jobs", default="2")
    parser.add_argument("--seed", default="1")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    build = pathlib.Path(args.build).resolve()

    bench = [ROOT / "rtl/common/erc_pkg.sv", HERE / "tb_top_pkg.sv", ROOT / "rtl/common/erc_reset_sync.sv",
             ROOT / "rtl/common/erc_clock_gate.sv", ROOT / "tb/models/ICGx1_ASAP7_75t_R.sv",
             HERE / "erc_slice.sv", HERE / "tb_memory.sv"]
    survivors = []
    for name, file, original, faulty in MUTANTS:
        if args.names and name not in args.names:
            continue
        work = build / name
        shutil.rmtree(work, ignore_errors=True)
        shutil.copytree(ROOT / "rtl" / "top", work / "rtl")
        target = work / "rtl" / file
        text = target.read_text()
        if text.count(original) != 1:
            print(f"{name}: original text not found once in {file}")
            return 2
        target.write_text(text.replace(original, faulty))

        sources = bench + sorted((work / "rtl").glob("*.sv")) + [HERE / "tb_erc_top.sv"]
        build_run = subprocess.run(
            ["verilator", "--binary", "--timing", "-j", args.jobs, "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--x-initial", "unique", "--x-assign", "unique", "--timescale", "1ps/1ps",
             "-Mdir", str(work / "obj"), "--top-module", "tb_erc_top", "-o", "sim"] + [str(s) for s in sources],
            capture_output=True, text=True)
        if build_run.returncode != 0:
            print(f"{name}: build failed")
            print(build_run.stderr[-2000:])
            return 2

        sim_run = subprocess.run(
            [str(work / "obj" / "sim"), "+test=all", f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"],
            capture_output=True, text=True, cwd=work, timeout=900)
        lines = sim_run.stdout.splitlines()
        verdict = next((line for line in lines if line.startswith(("PASS", "FAIL"))), "no verdict")
        first_error = next((line for line in lines if line.startswith("ERROR")), "")
        print(f"{name:20s} {verdict:28s} {first_error[:100]}", flush=True)
        if verdict.startswith("PASS"):
            survivors.append(name)
        shutil.rmtree(work / "obj", ignore_errors=True)

    if survivors:
        print("SURVIVED: " + " ".join(survivors))
        return 1
    print("every fault was caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())

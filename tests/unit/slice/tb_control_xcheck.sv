// Four-state check of the slice control: no control output is unknown once reset has been applied.
module tb_control_xcheck;
  import erc_pkg::*;

  logic clk = 1'b0;
  logic rst_n_raw = 1'b0;
  logic rst_n;

  logic                  req0_valid = 1'b0;
  logic [HASH_W-1:0]     req0_hash = '0;
  logic [TAG_W-1:0]      req0_tag = '0;
  logic [ROW_ADDR_W-1:0] req0_addr = '0;
  logic                  req0_credit;
  logic                  req1_credit;
  logic                  miss_valid;
  logic [ROW_ADDR_W-1:0] miss_addr;
  logic [1:0]            miss_beats;
  logic                  miss_credit = 1'b0;
  logic                  fill_valid = 1'b0;
  logic [255:0]          fill_data = '0;
  logic [1:0]            fill_credit;
  logic                  idle;
  logic                  sweeping;
  logic                  stat_hit;
  logic                  stat_miss;

  logic [SET_W-1:0]      sram_address;
  logic                  tag_enable;
  logic                  tag_write;
  logic [127:0]          tag_write_data;
  logic [127:0]          tag_read_data;
  logic                  meta_enable;
  logic                  meta_write;
  logic [127:0]          meta_write_data;
  logic [127:0]          meta_read_data;
  logic [3:0]            bank_enable;
  logic [3:0]            bank_write;
  logic [511:0]          bank_write_data;
  logic [511:0]          bank_read_data;

  logic                  s1_capture;
  logic                  s2_write;
  logic                  s2_error;
  logic [1:0]            s2_start;
  logic [1:0]            s2_way;
  logic                  s2_wide;
  logic [1:0]            s2_length;
  logic [TAG_W-1:0]      s2_tag;
  logic                  s2_port;
  logic                  row_done = 1'b0;

  int errors = 0;
  int hits = 0;
  int misses = 0;
  int rows = 0;
  bit checking = 1'b0;

  always #5 clk = ~clk;

  erc_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n_raw),
    .test_mode   (1'b0),
    .reset_n_out (rst_n)
  );

  erc_sram u_tag_ram (
    .clk        (clk),
    .enable     (tag_enable),
    .write      (tag_write),
    .address    (sram_address),
    .write_data (tag_write_data),
    .read_data  (tag_read_data)
  );

  erc_sram u_meta_ram (
    .clk        (clk),
    .enable     (meta_enable),
    .write      (meta_write),
    .address    (sram_address),
    .write_data (meta_write_data),
    .read_data  (meta_read_data)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    erc_sram u_data_ram (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (sram_address),
      .write_data (bank_write_data[128*b +: 128]),
      .read_data  (bank_read_data[128*b +: 128])
    );
  end

  erc_slice_control u_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .req0_valid      (req0_valid),
    .req0_hash       (req0_hash),
    .req0_tag        (req0_tag),
    .req0_error      (1'b0),
    .req0_wide       (1'b1),
    .req0_length     (2'd1),
    .req0_addr       (req0_addr),
    .req0_credit     (req0_credit),
    .req1_valid      (1'b0),
    .req1_hash       ('0),
    .req1_tag        ('0),
    .req1_error      (1'b0),
    .req1_wide       (1'b0),
    .req1_length     (2'd0),
    .req1_addr       ('0),
    .req1_credit     (req1_credit),
    .sram_address    (sram_address),
    .tag_enable      (tag_enable),
    .tag_write       (tag_write),
    .tag_write_data  (tag_write_data),
    .tag_read_data   (tag_read_data),
    .meta_enable     (meta_enable),
    .meta_write      (meta_write),
    .meta_write_data (meta_write_data),
    .meta_read_data  (meta_read_data),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_write_data (bank_write_data),
    .s1_capture      (s1_capture),
    .s2_write        (s2_write),
    .s2_error        (s2_error),
    .s2_start        (s2_start),
    .s2_way          (s2_way),
    .s2_wide         (s2_wide),
    .s2_length       (s2_length),
    .s2_tag          (s2_tag),
    .s2_port         (s2_port),
    .row_done        (row_done),
    .miss_valid      (miss_valid),
    .miss_addr       (miss_addr),
    .miss_beats      (miss_beats),
    .miss_credit     (miss_credit),
    .fill_valid      (fill_valid),
    .fill_data       (fill_data),
    .fill_error      (1'b0),
    .fill_credit     (fill_credit),
    .flush_start     (1'b0),
    .idle            (idle),
    .sweeping        (sweeping),
    .stat_hit        (stat_hit),
    .stat_miss       (stat_miss)
  );

  // UNKNOWN CONTROL OUTPUTS
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({req0_credit, req1_credit, miss_valid, fill_credit, idle, sweeping, stat_hit, stat_miss,
                      s1_capture, s2_write, tag_enable, tag_write, meta_enable, meta_write, bank_enable,
                      bank_write})) begin
        errors++;
        if (errors < 5) $display("FAIL %0t: unknown control output", $time);
      end
      if (tag_enable && $isunknown(sram_address)) begin
        errors++;
        if (errors < 5) $display("FAIL %0t: unknown SRAM address while enabled", $time);
      end
      hits += stat_hit;
      misses += stat_miss;
      rows += s2_write;
    end
  end

  // Rows leave the row queue a few cycles after they are written.
  always @(posedge clk) begin
    row_done <= s2_write;
  end

  task automatic send_lookup(input logic [7:0] tag);
    @(posedge clk);
    req0_valid <= 1'b1;
    req0_hash <= 29'h0123_4567;
    req0_tag <= tag;
    req0_addr <= 43'h100;
    @(posedge clk);
    req0_valid <= 1'b0;
  endtask

  initial begin
    #100000;
    $display("FAILED: timeout");
    $finish;
  end

  initial begin
    repeat (8) @(posedge clk);
    rst_n_raw <= 1'b1;
    repeat (2) @(posedge clk);
    checking = 1'b1;
    wait (!sweeping);
    send_lookup(8'd1);
    wait (miss_valid);
    repeat (3) @(posedge clk);
    miss_credit <= 1'b1;
    @(posedge clk);
    miss_credit <= 1'b0;
    for (int beat = 0; beat < 2; beat++) begin
      fill_valid <= 1'b1;
      fill_data <= {8{32'h3C00_0000 + beat}};
      @(posedge clk);
    end
    fill_valid <= 1'b0;
    repeat (20) @(posedge clk);
    send_lookup(8'd2);
    repeat (20) @(posedge clk);
    if (hits != 1 || misses != 1 || rows != 2 || !idle) begin
      errors++;
      $display("FAIL: hits %0d misses %0d rows %0d idle %0d", hits, misses, rows, idle);
    end
    if (errors == 0) begin
      $display("PASSED: no unknown control output after reset, one miss then one hit");
    end else begin
      $display("FAILED: %0d error(s)", errors);
    end
    $finish;
  end

endmodule

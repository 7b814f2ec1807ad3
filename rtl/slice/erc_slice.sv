// One cache slice: tag, metadata and data arrays with their control and dequantize datapath.
module erc_slice
  import erc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,

  // REQUEST PORT 0
  input  logic                    req0_valid,
  input  logic [HASH_W-1:0]       req0_hash,
  input  logic [TAG_W-1:0]        req0_tag,
  input  logic                    req0_error,
  input  logic                    req0_wide,
  input  logic [1:0]              req0_length,
  input  logic [ROW_ADDR_W-1:0]   req0_addr,
  input  logic                    req0_spare,
  output logic                    req0_credit,

  // REQUEST PORT 1
  input  logic                    req1_valid,
  input  logic [HASH_W-1:0]       req1_hash,
  input  logic [TAG_W-1:0]        req1_tag,
  input  logic                    req1_error,
  input  logic                    req1_wide,
  input  logic [1:0]              req1_length,
  input  logic [ROW_ADDR_W-1:0]   req1_addr,
  output logic                    req1_credit,

  // RESPONSE
  output logic                    rsp_valid,
  input  logic                    rsp_ready,
  output logic [RSP_DATA_W-1:0]   rsp_data,
  output logic [LANES-1:0]        rsp_keep,
  output logic [TAG_W-1:0]        rsp_tag,
  output logic                    rsp_port,
  output logic                    rsp_last,
  output logic                    rsp_err,

  // MISS REQUEST
  output logic                    miss_valid,
  output logic [ROW_ADDR_W-1:0]   miss_addr,
  output logic [1:0]              miss_beats,
  input  logic                    miss_credit,

  // FILL
  input  logic                    fill_valid,
  input  logic [255:0]            fill_data,
  input  logic                    fill_error,
  output logic [1:0]              fill_credit,

  // STATUS
  input  logic                    flush_start,
  output logic                    idle,
  output logic                    sweeping,
  output logic                    stat_hit,
  output logic                    stat_miss
);

  logic             reset_n;

  logic [SET_W-1:0] sram_address;
  logic             tag_enable;
  logic             tag_write;
  logic [127:0]     tag_write_data;
  logic [127:0]     tag_read_data;
  logic             meta_enable;
  logic             meta_write;
  logic [127:0]     meta_write_data;
  logic [127:0]     meta_read_data;
  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [511:0]     bank_write_data;
  logic [511:0]     bank_read_data;

  logic             s1_capture;
  logic             s2_write;
  logic             s2_error;
  logic [1:0]       s2_start;
  logic [1:0]       s2_way;
  logic             s2_wide;
  logic [1:0]       s2_length;
  logic [TAG_W-1:0] s2_tag;
  logic             s2_port;
  logic             row_done;

  // Chains are stitched at scan insertion.
  assign scan_out = '0;

  // RESET
  erc_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (reset_n)
  );

  // ARRAYS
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

  erc_sram u_data_ram0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (sram_address),
    .write_data (bank_write_data[127:0]),
    .read_data  (bank_read_data[127:0])
  );

  erc_sram u_data_ram1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (sram_address),
    .write_data (bank_write_data[255:128]),
    .read_data  (bank_read_data[255:128])
  );

  erc_sram u_data_ram2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (sram_address),
    .write_data (bank_write_data[383:256]),
    .read_data  (bank_read_data[383:256])
  );

  erc_sram u_data_ram3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (sram_address),
    .write_data (bank_write_data[511:384]),
    .read_data  (bank_read_data[511:384])
  );

  // CONTROL
  // req0_spare is the reserved control bit and is not read in this revision.
  erc_slice_control u_control (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .req0_valid      (req0_valid),
    .req0_hash       (req0_hash),
    .req0_tag        (req0_tag),
    .req0_error      (req0_error),
    .req0_wide       (req0_wide),
    .req0_length     (req0_length),
    .req0_addr       (req0_addr),
    .req0_credit     (req0_credit),
    .req1_valid      (req1_valid),
    .req1_hash       (req1_hash),
    .req1_tag        (req1_tag),
    .req1_error      (req1_error),
    .req1_wide       (req1_wide),
    .req1_length     (req1_length),
    .req1_addr       (req1_addr),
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
    .fill_error      (fill_error),
    .fill_credit     (fill_credit),
    .flush_start     (flush_start),
    .idle            (idle),
    .sweeping        (sweeping),
    .stat_hit        (stat_hit),
    .stat_miss       (stat_miss)
  );

  // DATAPATH
  erc_slice_datapath u_datapath (
    .clk          (clk),
    .rst_n        (reset_n),
    .s1_capture   (s1_capture),
    .s1_bank_data (bank_read_data),
    .s1_meta_word (meta_read_data),
    .s2_write     (s2_write),
    .s2_error     (s2_error),
    .s2_start     (s2_start),
    .s2_way       (s2_way),
    .s2_wide      (s2_wide),
    .s2_length    (s2_length),
    .s2_tag       (s2_tag),
    .s2_port      (s2_port),
    .row_done     (row_done),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .rsp_data     (rsp_data),
    .rsp_keep     (rsp_keep),
    .rsp_tag      (rsp_tag),
    .rsp_port     (rsp_port),
    .rsp_last     (rsp_last),
    .rsp_err      (rsp_err)
  );

endmodule

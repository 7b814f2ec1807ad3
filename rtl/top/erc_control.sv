// Control registers, table descriptors, counters and the flush sequence, all in the clk domain.
module erc_control
  import erc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,               // synchronized
  input  logic                      scan_en,

  // REGISTER BUS
  input  logic                      bus_write_request,   // ctrl_clk register
  input  logic [11:2]               bus_write_address,
  input  logic [31:0]               bus_write_data,
  input  logic [11:2]               bus_read_address,
  output logic [31:0]               bus_read_data,

  // TABLE DESCRIPTORS
  output logic [15:0]               desc_enable,
  output logic [15:0]               desc_wide,
  output logic [31:0]               desc_length,
  output logic [16*ROW_ADDR_W-1:0]  desc_base,
  output logic [15:0]               desc_stride_one,     // stride includes one index
  output logic [15:0]               desc_stride_two,     // stride includes twice the index

  // PIPELINE
  output logic                      ports_open,
  input  logic                      lookups_drained,     // input stages, routers and request credits
  input  logic [SLICES-1:0]         slice_idle,
  input  logic [SLICES-1:0]         slice_sweeping,
  input  logic [SLICES-1:0]         stat_hit,
  input  logic [SLICES-1:0]         stat_miss,
  output logic                      flush_start
);

  typedef enum logic [2:0] {
    INIT_SETTLE,
    INIT_SWEEP,
    READY,
    CLOSING,
    DRAINING,
    SWEEP_SETTLE,
    SWEEP_WAIT
  } flush_state_t;

  localparam int BASE_LO_W = 27;                   // base bits 31:5
  localparam int BASE_HI_W = ROW_ADDR_W - BASE_LO_W;

  logic                          write_seen;
  logic                          write_strobe;
  logic                          ctrl_write;
  logic                          desc_write;
  logic [3:0]                    desc_table;
  logic [1:0]                    desc_field;

  logic                          enable;
  logic                          enable_next;
  logic                          flush_busy;
  logic                          flush_busy_next;
  logic                          flush_done;
  logic                          initializing;
  flush_state_t                  state;
  logic [3:0]                    wait_count;
  logic                          drained;
  logic                          any_sweeping;

  logic [SLICES-1:0][31:0]       hits;
  logic [SLICES-1:0][31:0]       misses;
  logic [31:0]                   read_word;
  logic [3:0]                    read_table;
  logic [2:0]                    read_slice;
  logic [ROW_ADDR_W-1:0]         read_base;
  logic [1:0]                    read_length;

  // WRITE STROBE
  // The strobe is the first clk cycle of the request, found against a copy that resets to one.
  // A ctrl_rst_n reset only ever clears the request, and a request already high when rst_n
  // releases is ignored, so neither reset can make a write out of nothing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_seen <= 1'b1;
      write_strobe <= 1'b0;
    end else begin
      write_seen <= bus_write_request;
      write_strobe <= bus_write_request & !write_seen;
    end
  end

  assign ctrl_write = write_strobe & (bus_write_address == 10'h000);
  assign desc_write = write_strobe & (bus_write_address[11:8] == 4'h1);
  assign desc_table = bus_write_address[7:4];
  assign desc_field = bus_write_address[3:2];

  // CONTROL WORD AND FLUSH REQUEST
  always_comb begin
    enable_next = enable;
    flush_busy_next = flush_busy;
    if (ctrl_write) begin
      enable_next = bus_write_data[0];
      if (bus_write_data[1]) begin
        flush_busy_next = 1'b1;
      end
    end
    if (flush_done) begin
      flush_busy_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      flush_busy <= 1'b0;
      ports_open <= 1'b0;
    end else begin
      enable <= enable_next;
      flush_busy <= flush_busy_next;
      ports_open <= enable_next & !flush_busy_next;
    end
  end

  // DESCRIPTORS
  // Format and base change only while the table is disabled. A write that finds the table
  // disabled may set its enable together with the new format. The stride terms (32, 64, 64 and
  // 96 bytes for length codes 0 to 3) are kept decoded for the router's address add.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_enable <= '0;
      desc_wide <= '0;
      desc_length <= '0;
      desc_stride_one <= '1;
      desc_stride_two <= '0;
    end else if (desc_write && (desc_field == 2'd0)) begin
      desc_enable[desc_table] <= bus_write_data[0];
      if (!desc_enable[desc_table]) begin
        desc_wide[desc_table] <= bus_write_data[1];
        // The length code is written through constant selects. A variable part-select on the
        // left becomes a shift by a negative amount in a flattened Yosys netlist, and Verilator
        // reads that shift wrongly, so a netlist simulation would keep every code but table 0's.
        for (int t = 0; t < 16; t++) begin
          if (desc_table == 4'(t)) begin
            desc_length[2*t +: 2] <= bus_write_data[3:2];
          end
        end
        desc_stride_one[desc_table] <= (bus_write_data[3:2] == 2'd0) | (bus_write_data[3:2] == 2'd3);
        desc_stride_two[desc_table] <= (bus_write_data[3:2] != 2'd0);
      end
    end
  end

  // Each half of a base is loaded only by its own write. Bases reset to zero like every other
  // register, so a read after reset is never unknown.
  for (genvar t = 0; t < 16; t++) begin : g_base
    logic                 base_write;
    logic [BASE_LO_W-1:0] base_lo;
    logic [BASE_HI_W-1:0] base_hi;

    assign base_write = desc_write & (desc_table == 4'(t)) & !desc_enable[t];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        base_lo <= '0;
      end else if (base_write & (desc_field == 2'd1)) begin
        base_lo <= bus_write_data[31:5];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        base_hi <= '0;
      end else if (base_write & (desc_field == 2'd2)) begin
        base_hi <= bus_write_data[BASE_HI_W-1:0];
      end
    end

    assign desc_base[t*ROW_ADDR_W +: ROW_ADDR_W] = {base_hi, base_lo};
  end

  // HIT AND MISS COUNTERS
  // Clocked only to count or to reset.
  for (genvar s = 0; s < SLICES; s++) begin : g_counter
    logic        hit_clk;
    logic        miss_clk;
    logic [31:0] hit_count;
    logic [31:0] miss_count;

    erc_clock_gate u_hit_gate (
      .clk       (clk),
      .enable    (stat_hit[s] | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (hit_clk)
    );

    erc_clock_gate u_miss_gate (
      .clk       (clk),
      .enable    (stat_miss[s] | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (miss_clk)
    );

    always_ff @(posedge hit_clk) begin
      if (!rst_n) begin
        hit_count <= '0;
      end else begin
        hit_count <= hit_count + 1'b1;
      end
    end

    always_ff @(posedge miss_clk) begin
      if (!rst_n) begin
        miss_count <= '0;
      end else begin
        miss_count <= miss_count + 1'b1;
      end
    end

    assign hits[s] = hit_count;
    assign misses[s] = miss_count;
  end

  // FLUSH SEQUENCE
  // The settle waits cover the strip registers and the slices' own registers on flush_start and
  // sweeping, so a sweep is never judged finished before it has been seen to start. The drain must
  // hold for four cycles because slice idle and request credits return over pipelines of their own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= 1'b0;
      any_sweeping <= 1'b1;
    end else begin
      drained <= lookups_drained & (&slice_idle);
      any_sweeping <= |slice_sweeping;
    end
  end

  assign flush_done = (state == SWEEP_WAIT) & !any_sweeping;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= INIT_SETTLE;
      wait_count <= '0;
      initializing <= 1'b1;
      flush_start <= 1'b0;
    end else begin
      flush_start <= 1'b0;
      case (state)
        INIT_SETTLE: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 4'd15) begin
            state <= INIT_SWEEP;
          end
        end
        INIT_SWEEP: begin
          if (!any_sweeping) begin
            state <= READY;
            initializing <= 1'b0;
          end
        end
        READY: begin
          wait_count <= '0;
          if (flush_busy) begin
            state <= CLOSING;
          end
        end
        CLOSING: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 4'd3) begin
            state <= DRAINING;
            wait_count <= '0;
          end
        end
        DRAINING: begin
          if (!drained) begin
            wait_count <= '0;
          end else if (wait_count == 4'd3) begin
            state <= SWEEP_SETTLE;
            wait_count <= '0;
            flush_start <= 1'b1;
          end else begin
            wait_count <= wait_count + 1'b1;
          end
        end
        SWEEP_SETTLE: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 4'd15) begin
            state <= SWEEP_WAIT;
          end
        end
        SWEEP_WAIT: begin
          if (!any_sweeping) begin
            state <= READY;
          end
        end
        default: begin
          state <= READY;
        end
      endcase
    end
  end

  // REGISTER READ
  assign read_table = bus_read_address[7:4];
  assign read_slice = bus_read_address[5:3];
  assign read_base = desc_base[read_table*ROW_ADDR_W +: ROW_ADDR_W];
  assign read_length = desc_length[2*read_table +: 2];

  always_comb begin
    read_word = '0;
    case (bus_read_address[11:8])
      4'h0: begin
        case (bus_read_address[7:2])
          6'd0: read_word = {30'd0, 1'b0, enable};
          6'd1: read_word = {29'd0, flush_busy, initializing, drained};
          6'd2: read_word = {16'd0, 4'(PORTS), 4'(SLICES), 8'(LANES)};
          default: read_word = '0;
        endcase
      end
      4'h1: begin
        case (bus_read_address[3:2])
          2'd0: read_word = {28'd0, read_length, desc_wide[read_table], desc_enable[read_table]};
          2'd1: read_word = {read_base[BASE_LO_W-1:0], 5'd0};
          2'd2: read_word = {{(32-BASE_HI_W){1'b0}}, read_base[ROW_ADDR_W-1:BASE_LO_W]};
          default: read_word = '0;
        endcase
      end
      4'h2: begin
        if (bus_read_address[7:6] == 2'd0) begin
          read_word = bus_read_address[2] ? misses[read_slice] : hits[read_slice];
        end
      end
      default: read_word = '0;
    endcase
  end

  // Sampled by ctrl_clk one ctrl_clk cycle after the read address was taken.
  always_ff @(posedge clk) begin
    bus_read_data <= read_word;
  end

endmodule

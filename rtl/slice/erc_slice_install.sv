// Atomic install of a filled row: set read, new tag and metadata words, then the write.
module erc_slice_install
  import erc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // START
  input  logic                 read_grant,
  input  logic [SET_W-1:0]     head_set,
  input  logic [WAY_TAG_W-1:0] head_way_tag,
  input  logic [1:0]           head_length,

  // SET WORDS AND ROW
  input  logic [127:0]         tag_word,
  input  logic [127:0]         meta_word,
  input  logic [511:0]         row_words,
  input  logic [31:0]          row_meta,
  output logic [1:0]           row_length,

  // WRITE
  output logic                 busy,
  output logic                 write_issue,
  output logic [SET_W-1:0]     set,
  output logic [127:0]         tag_write_data,
  output logic [127:0]         meta_write_data,
  output logic [3:0]           bank_write,
  output logic [511:0]         bank_write_data,
  output logic [1:0]           free_beats
);

  logic                 compute_stage;          // set words on the SRAM outputs
  logic                 write_stage;            // write on the SRAM pins
  logic [WAY_TAG_W-1:0] way_tag;
  logic [1:0]           length;
  logic [15:0]          word_select;            // one-hot row word k of bank b in bit 4b+k
  logic                 words_clk;

  logic [3:0]           way_valid;
  logic [3:0][1:0]      way_start;
  logic [3:0][1:0]      way_length;
  logic [3:0][1:0]      way_age;
  logic [3:0][1:0]      way_end;                // word after the way's last word
  logic [3:0][3:0]      way_words;              // words the way occupies
  logic [3:0]           youngest;
  logic [1:0]           free_start;             // word after the youngest way
  logic [3:0]           window;                 // new row's words from free_start
  logic [3:0]           evict;
  logic [3:0]           survive;
  logic [1:0]           evict_count;
  logic [1:0]           survive_count;
  logic [1:0]           new_start;
  logic [3:0]           new_slot;
  logic [3:0]           new_bank_write;
  logic [127:0]         new_tag_word;
  logic [127:0]         new_meta_word;

  function automatic logic [3:0] word_span(input logic [1:0] first, input logic [1:0] last_offset);
    logic [3:0] span;
    for (int k = 0; k < 4; k++) begin
      span[k] = 2'(2'(k) - first) <= last_offset;
    end
    return span;
  endfunction

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compute_stage <= 1'b0;
      write_stage <= 1'b0;
    end else begin
      compute_stage <= read_grant;
      write_stage <= compute_stage;
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      set <= head_set;
      way_tag <= head_way_tag;
      length <= head_length;
    end
  end

  assign busy = compute_stage | write_stage;
  assign write_issue = write_stage;
  assign row_length = length;

  // WAY FIELDS
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_valid[w] = tag_word[32*w];
      way_start[w] = tag_word[32*w+22 +: 2];
      way_length[w] = tag_word[32*w+24 +: 2];
      way_age[w] = tag_word[32*w+26 +: 2];
      way_end[w] = way_start[w] + way_length[w] + 2'd1;
      way_words[w] = word_span(way_start[w], way_length[w]);
    end
  end

  // EVICTION
  // Valid ways sit in age order around the set from the oldest way's start, so the words after
  // the youngest way hold first the free words and then the oldest ways. Evicting the oldest ways
  // until the row fits therefore evicts exactly the ways that overlap the row's words placed there.
  always_comb begin
    free_start = '0;
    for (int w = 0; w < 4; w++) begin
      youngest[w] = way_valid[w];
      for (int x = 0; x < 4; x++) begin
        if (x != w && way_valid[x] && way_age[x] > way_age[w]) begin
          youngest[w] = 1'b0;
        end
      end
      if (youngest[w]) begin
        free_start = way_end[w];
      end
    end
  end

  assign window = word_span(free_start, length);

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      evict[w] = way_valid[w] & |(way_words[w] & window);
    end
  end

  assign survive = way_valid & ~evict;

  // Ways are evicted oldest first, so a survivor's new age is its age minus the evictions.
  always_comb begin
    evict_count = '0;
    survive_count = '0;
    for (int w = 0; w < 4; w++) begin
      evict_count = evict_count + 2'(evict[w]);
      survive_count = survive_count + 2'(survive[w]);
    end
  end

  // PLACEMENT
  // With no survivor the row starts at word 0.
  always_comb begin
    if (|survive) begin
      new_start = free_start;
      new_bank_write = window;
    end else begin
      new_start = '0;
      new_bank_write = word_span(2'd0, length);
    end
  end

  always_comb begin
    new_slot = '0;
    for (int w = 3; w >= 0; w--) begin
      if (!survive[w]) begin
        new_slot = '0;
        new_slot[w] = 1'b1;
      end
    end
  end

  // NEW SET WORDS
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      if (new_slot[w]) begin
        new_tag_word[32*w +: 32] = {4'b0000, survive_count, length, new_start, way_tag, 1'b1};
        new_meta_word[32*w +: 32] = row_meta;
      end else if (survive[w]) begin
        new_tag_word[32*w +: 32] = {4'b0000, way_age[w] - evict_count, tag_word[32*w +: 26]};
        new_meta_word[32*w +: 32] = meta_word[32*w +: 32];
      end else begin
        new_tag_word[32*w +: 32] = '0;
        new_meta_word[32*w +: 32] = meta_word[32*w +: 32];
      end
    end
  end

  // WRITE REGISTERS
  erc_clock_gate u_words_gate (
    .clk       (clk),
    .enable    (compute_stage),
    .scan_en   (scan_en),
    .gated_clk (words_clk)
  );

  always_ff @(posedge words_clk) begin
    tag_write_data <= new_tag_word;
    meta_write_data <= new_meta_word;
  end

  always_ff @(posedge clk) begin
    if (compute_stage) begin
      bank_write <= new_bank_write;
      for (int b = 0; b < 4; b++) begin
        for (int k = 0; k < 4; k++) begin
          word_select[4*b+k] <= (2'(2'(b) - new_start) == 2'(k));
        end
      end
    end
  end

  // BANK WRITE DATA
  // Bank b takes row word (b - start) mod 4, selected by registered one-hot bits.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write_data[128*b +: 128] = '0;
      for (int k = 0; k < 4; k++) begin
        bank_write_data[128*b +: 128] = bank_write_data[128*b +: 128]
                                      | ({128{word_select[4*b+k]}} & row_words[128*k +: 128]);
      end
    end
  end

  // FILL SLOTS OF THE ROW
  always_comb begin
    case (length)
      2'd0: free_beats = 2'd1;
      2'd3: free_beats = 2'd3;
      default: free_beats = 2'd2;
    endcase
  end

endmodule

// AXI4 read subordinate of the testbench: random latency, ID interleaving and error responses.
module erc_tb_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         domain_reset_ahead,  // the design's clk domain is in reset at the next edge
  input  longint       cycle,
  input  logic         arvalid,
  output logic         arready,
  input  logic [47:0]  araddr,
  input  logic [2:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [2:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast
);

  timeunit 1ns;
  timeprecision 1ps;

  import erc_tb_pkg::*;

  // SETTINGS
  // Written by the test program between clock edges.
  int latency_min = 4;
  int latency_max = 30;
  int arready_percent = 100;
  bit arready_hold = 0;             // hold ARREADY low, so an AR waits
  int rvalid_percent = 100;
  bit interleave = 1;
  int error_percent = 0;
  bit reset_stress = 0;             // drive ARREADY and a stray RVALID while the design is in reset
  bit hold_data = 0;                // deliver nothing until cleared
  int max_outstanding = 24;
  int row_latency [logic [47:0]];   // fixed latency for a burst at this address
  bit row_hold [logic [47:0]];      // a burst at this address waits until its entry is deleted
  bit row_error [logic [47:0]];     // a burst at this address returns SLVERR on every beat
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  // OBSERVATIONS
  longint rvalid_stall_cycles = 0;  // RVALID high and RREADY low
  longint bursts_accepted = 0;

  // STATE
  typedef struct {
    int     log_index;
    int     next_beat;
    longint due_cycle;
    bit     error_burst;
    bit     error_sent;
  } pending_t;

  pending_t pending [8][$];
  int outstanding = 0;
  logic rvalid_register = 1'b0;
  bit ar_waiting = 0;
  logic [47:0] held_araddr = '0;
  logic [2:0] held_arid = '0;
  logic [7:0] held_arlen = '0;
  bit r_active = 0;
  int r_id = 0;
  bit r_error = 0;
  int current_id = -1;

  function automatic int random_below(input int bound);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    if (bound <= 1) begin
      return 0;
    end
    return int'(random_state[62:32] % 31'(bound));
  endfunction

  function automatic logic [255:0] beat_data(input logic [47:0] address);
    logic [255:0] data;
    for (int i = 0; i < 32; i++) begin
      data[8 * i +: 8] = memory_byte(address + 48'(i));
    end
    return data;
  endfunction

  function automatic int pending_total();
    int total;
    total = 0;
    for (int i = 0; i < 8; i++) begin
      total += pending[i].size();
    end
    return total;
  endfunction

  // The AXI reset rule asks for RVALID low during reset, so the pin gates it.
  assign rvalid = rvalid_register & rst_n;

  initial begin
    arready = 1'b0;
    rdata = '0;
    rid = '0;
    rresp = '0;
    rlast = 1'b0;
  end

  // The fabric port resets with ARESETn. Its state clears at every edge at which the pin is low, and
  // a manager may drop ARVALID then.
  always @(posedge clk) begin
    logic in_reset;
    logic [47:0] end_address;
    int id;
    int candidates [$];
    int pick;
    burst_t entry;
    pending_t item;
    logic [47:0] beat_address;
    bit beat_error;

    in_reset = !rst_n;

    if (r_active && rvalid && !rready) begin
      rvalid_stall_cycles++;
    end

    if (in_reset) begin
      for (int i = 0; i < 8; i++) begin
        pending[i].delete();
        burst_by_id[i].delete();
      end
      outstanding = 0;
      ar_waiting = 0;
      r_active = 0;
      current_id = -1;
    end

    // RESET STRESS
    // ARREADY and a stray beat are offered while the design's clk domain is in reset. The pin gate
    // hides the beat until rst_n rises, and the domain stays in reset for several edges after that.
    if (in_reset || (reset_stress && domain_reset_ahead)) begin
      if (reset_stress) begin
        arready <= 1'b1;
        rvalid_register <= domain_reset_ahead;
        rid <= 3'(random_below(8));
        rdata <= {8{random_state[31:0]}};
        rresp <= 2'b00;
        rlast <= 1'b1;
      end else begin
        arready <= 1'b0;
        rvalid_register <= 1'b0;
      end
    end else begin

      // AR PROTOCOL
      if (ar_waiting) begin
        if (!arvalid) begin
          fail("ARVALID withdrawn before ARREADY");
        end else if (araddr != held_araddr || arid != held_arid || arlen != held_arlen) begin
          fail($sformatf("AR changed while waiting: %h/%0d/%0d to %h/%0d/%0d", held_araddr,
                         held_arid, held_arlen, araddr, arid, arlen));
        end
      end
      ar_waiting = arvalid && !arready;
      held_araddr = araddr;
      held_arid = arid;
      held_arlen = arlen;

      // AR ACCEPT
      if (arvalid && arready) begin
        end_address = araddr + 48'((int'(arlen) + 1) * 32);
        if (arsize != 3'd5) begin
          fail($sformatf("ARSIZE %0d", arsize));
        end
        if (arburst != 2'b01) begin
          fail($sformatf("ARBURST %0d", arburst));
        end
        if (arlen > 8'd2) begin
          fail($sformatf("ARLEN %0d at %h", arlen, araddr));
        end
        if (araddr[4:0] != 5'd0) begin
          fail($sformatf("ARADDR %h not 32-byte aligned", araddr));
        end
        if (int'(araddr[11:0]) + (int'(arlen) + 1) * 32 > 4096) begin
          fail($sformatf("burst at %h of %0d beats crosses 4 KB", araddr, int'(arlen) + 1));
        end
        foreach (pending[arid][i]) begin
          if (burst_log[pending[arid][i].log_index].address == araddr) begin
            fail($sformatf("address %h fetched again on ID %0d while in flight", araddr, arid));
          end
        end
        entry.address = araddr;
        entry.beats = int'(arlen) + 1;
        entry.id = int'(arid);
        entry.accept_cycle = cycle;
        entry.delivered = 0;
        entry.finish_cycle = -1;
        entry.error = 0;
        entry.error_answered = 0;
        burst_log.push_back(entry);
        burst_by_id[arid].push_back(burst_log.size() - 1);
        item.log_index = burst_log.size() - 1;
        item.next_beat = 0;
        if (row_latency.exists(araddr)) begin
          item.due_cycle = cycle + longint'(row_latency[araddr]);
        end else begin
          item.due_cycle = cycle + longint'(latency_min + random_below(latency_max - latency_min + 1));
        end
        item.error_burst = random_below(100) < error_percent;
        if (row_error.exists(araddr)) begin
          item.error_burst = 1;
        end
        item.error_sent = 0;
        pending[arid].push_back(item);
        outstanding++;
        bursts_accepted++;
      end

      // R ACCEPT
      if (r_active && rvalid && rready) begin
        item = pending[r_id][0];
        burst_log[item.log_index].delivered++;
        if (r_error) begin
          burst_log[item.log_index].error = 1;
          item.error_sent = 1;
        end
        item.next_beat++;
        if (item.next_beat == burst_log[item.log_index].beats) begin
          burst_log[item.log_index].finish_cycle = cycle;
          void'(pending[r_id].pop_front());
          outstanding--;
          current_id = -1;
        end else begin
          pending[r_id][0] = item;
        end
        r_active = 0;
      end

      // R SELECT
      // A beat once offered stays until taken. Without interleaving a burst runs to its end.
      if (!r_active && !hold_data && random_below(100) < rvalid_percent) begin
        candidates.delete();
        for (int i = 0; i < 8; i++) begin
          // A held row also holds every later burst of its ID, as AXI4 ordering requires.
          if (pending[i].size() != 0 && pending[i][0].due_cycle <= cycle
              && !row_hold.exists(burst_log[pending[i][0].log_index].address)) begin
            if (interleave || current_id < 0 || current_id == i) begin
              candidates.push_back(i);
            end
          end
        end
        if (candidates.size() != 0) begin
          pick = candidates[random_below(candidates.size())];
          item = pending[pick][0];
          entry = burst_log[item.log_index];
          beat_address = entry.address + 48'(item.next_beat * 32);
          beat_error = 0;
          if (row_error.exists(entry.address)) begin
            beat_error = 1;
          end else if (item.error_burst) begin
            beat_error = (item.next_beat == entry.beats - 1 && !item.error_sent) || random_below(2) == 1;
          end
          r_active = 1;
          r_id = pick;
          r_error = beat_error;
          current_id = pick;
          rvalid_register <= 1'b1;
          rid <= 3'(pick);
          rdata <= beat_data(beat_address);
          if (row_error.exists(entry.address)) begin
            rresp <= 2'b10;
          end else begin
            rresp <= beat_error ? (random_below(2) == 1 ? 2'b10 : 2'b11) : 2'b00;
          end
          rlast <= item.next_beat == entry.beats - 1;
        end else begin
          rvalid_register <= 1'b0;
        end
      end else if (!r_active) begin
        rvalid_register <= 1'b0;
      end

      // AR READY
      arready <= !arready_hold && outstanding < max_outstanding && random_below(100) < arready_percent;
    end
  end

endmodule

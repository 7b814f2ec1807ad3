// AXI4-Lite subordinate on ctrl_clk, driving the register bus into the clk domain.
module erc_axil_subordinate (
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,          // synchronized, ctrl_clk domain
  input  logic        ctrl_rst_pin_n,      // the pin, for the response valids only
  input  logic        clk_port_open,       // clk domain out of reset, ctrl_clk register

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  output logic        bus_write_request,   // one ctrl_clk cycle per full-word write
  output logic [11:2] bus_write_address,
  output logic [31:0] bus_write_data,
  output logic [11:2] bus_read_address,
  input  logic [31:0] bus_read_data        // clk-domain register
);

  logic        port_enable;
  logic        bvalid_offered;
  logic        rvalid_offered;

  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic        aw_full;
  logic        w_full;
  logic        write_issue;
  logic        write_issued;
  logic        aw_full_next;
  logic        w_full_next;
  logic        bvalid_next;
  logic [11:2] write_address;
  logic [3:0]  write_strobe;
  logic        aw_handshake;
  logic        w_handshake;
  logic        b_handshake;

  logic        arready_q;
  logic        rvalid_q;
  logic        read_wait;
  logic        rvalid_next;
  logic [11:2] read_address;
  logic        ar_handshake;
  logic        r_handshake;

  logic [3:0]  unused_address_bits;

  // PORT ENABLE
  // The readies close while either domain is in reset. The clk domain's reset sequence closes the
  // port before any clk register resets and opens it after they have all left reset.
  // BVALID and RVALID are also gated by the ctrl_rst_n pin itself, so they are low at every edge
  // at which it is low. The handshakes inside use the valids without the pin, so no register
  // samples it.
  assign port_enable = ctrl_rst_n & clk_port_open;

  assign s_axil_awready = awready_q & port_enable;
  assign s_axil_wready = wready_q & port_enable;
  assign s_axil_arready = arready_q & port_enable;
  assign bvalid_offered = bvalid_q & ctrl_rst_n;
  assign rvalid_offered = rvalid_q & ctrl_rst_n;
  assign s_axil_bvalid = bvalid_offered & ctrl_rst_pin_n;
  assign s_axil_rvalid = rvalid_offered & ctrl_rst_pin_n;
  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // WRITE CHANNELS
  // Address and data are captured in either order. The bus request follows one cycle after both
  // are held, and the response one cycle after that, once the clk-domain register has been written.
  assign aw_handshake = s_axil_awvalid & s_axil_awready;
  assign w_handshake = s_axil_wvalid & s_axil_wready;
  assign b_handshake = bvalid_offered & s_axil_bready;
  assign write_issue = aw_full & w_full;
  assign aw_full_next = (aw_full | aw_handshake) & !write_issue;
  assign w_full_next = (w_full | w_handshake) & !write_issue;
  assign bvalid_next = (bvalid_q & !b_handshake) | write_issued;

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      write_issued <= 1'b0;
      bus_write_request <= 1'b0;
      bvalid_q <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      write_issued <= write_issue;
      bus_write_request <= write_issue & (write_strobe == 4'hf);
      bvalid_q <= bvalid_next;
      awready_q <= !(aw_full_next | write_issue | bvalid_next);
      wready_q <= !(w_full_next | write_issue | bvalid_next);
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (aw_handshake) begin
      write_address <= s_axil_awaddr[11:2];
    end
    if (w_handshake) begin
      bus_write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  assign bus_write_address = write_address;

  // READ CHANNELS
  // The clk domain registers the selected word every clk cycle, and the word is taken one
  // ctrl_clk cycle after the address.
  assign ar_handshake = s_axil_arvalid & s_axil_arready;
  assign r_handshake = rvalid_offered & s_axil_rready;
  assign rvalid_next = (rvalid_q & !r_handshake) | read_wait;

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      read_wait <= 1'b0;
      rvalid_q <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      read_wait <= ar_handshake;
      rvalid_q <= rvalid_next;
      arready_q <= !(ar_handshake | rvalid_next);
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (ar_handshake) begin
      read_address <= s_axil_araddr[11:2];
    end
    if (read_wait) begin
      s_axil_rdata <= bus_read_data;
    end
  end

  assign bus_read_address = read_address;
  assign unused_address_bits = {s_axil_awaddr[1:0], s_axil_araddr[1:0]};

endmodule

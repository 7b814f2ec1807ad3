include = ["signoff/erc_top.limits.toml", "signoff/erc_top.power.toml"]
design = "design.json"
related_clocks = [["clk", "ctrl_clk"]]

[files]
synth = "build/flow/erc_top/synth.v"
odb = "build/flow/erc_top/8_eco.odb"
gds = "build/flow/erc_top/erc_top.gds"

# Scan chains are stitched after global placement; the RTL ties scan_out low and leaves scan_in unread.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and chains stitched by placement"

[[mode]]
name = "func"
sdc = ["flow/sdc/erc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/erc_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "erc_slice"
lef = "build/flow/erc_slice/erc_slice.lef"
gds = "build/flow/erc_slice/erc_slice.gds"
lib = { slow = "build/flow/erc_slice/erc_slice_slow.lib", typical = "build/flow/erc_slice/erc_slice_typical.lib", fast = "build/flow/erc_slice/erc_slice_fast.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ctrl_rst_n"]
to = ["u_pin_reset_sync.stage1_n", "u_ctrl_reset_sync.stage1_n"]
modes = ["func"]
reason = "raw reset pins, sampled on both edges by each pin's two-flop reset synchronizer at the top; the clk domain and the slices take their reset from the reset sequence's ctrl_clk register, a timed path"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]",
         "m_axi_arlen[2]", "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]",
         "m_axi_arsize[0]", "m_axi_arsize[1]", "m_axi_arsize[2]", "m_axi_arburst[0]", "m_axi_arburst[1]",
         "s_axil_bresp[0]", "s_axil_bresp[1]", "s_axil_rresp[0]", "s_axil_rresp[1]"]
reason = "fixed AXI fields (doc/interface.rst): 32-byte aligned reads of one to three beats, ARSIZE 5, INCR bursts, responses always OKAY"

[[allow]]
what = "unread_input"
names = ["m_axi_rlast", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "the read manager counts beats itself, and the registers are 32-bit words, so the byte offset is not read (doc/interface.rst)"

# Scan ports carry nothing in function mode; a maximum of 0 fails the sdc check, so they take a small
# 10 ps outside, since slice 7's chains cross the die.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.01]
output_ns = [0.0, 0.01]

# Shift mode: every port gets 2 ns of the 10 ns shift period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

include = "signoff/erc_slice.limits.toml"
design = "designs/erc_slice_eco.json"

# The ECO revision: the base slice's routed database with the port 0 reserve patched in by
# flow/eco_functional.tcl. files.synth is the patched RTL's own netlist.
[files]
synth = "build/flow/eco/erc_slice/synth.v"
odb = "build/flow/eco/erc_slice/8_eco.odb"
gds = "build/flow/eco/erc_slice/erc_slice.gds"

# The base layout the ECO starts from. Its ports, pin shapes, outline, placed cells and clock tree
# stay. The exceptions are the new register on its clock leaf and the 24 gates of the arbiter and
# lookup stage that the patch leaves without loads.
[frozen]
start = "build/flow/erc_slice/8_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = []
except = [
  "u_control/u_miss_table/port1_hold$_SDFF_PN0_",
  "u_control/u_arbiter/_322_",
  "u_control/u_arbiter/_323_",
  "u_control/u_arbiter/_326_",
  "u_control/u_arbiter/_327_",
  "u_control/u_arbiter/_329_",
  "u_control/u_arbiter/_330_",
  "u_control/u_arbiter/_331_",
  "u_control/u_arbiter/_662_",
  "u_control/u_arbiter/_671_",
  "u_control/u_arbiter/_675_",
  "u_control/u_arbiter/_676_",
  "u_control/u_arbiter/_677_",
  "u_control/u_arbiter/_678_",
  "u_control/u_arbiter/_679_",
  "u_control/u_arbiter/_680_",
  "u_control/u_arbiter/_681_",
  "u_control/u_arbiter/_682_",
  "u_control/u_arbiter/_714_",
  "u_control/u_arbiter/_715_",
  "u_control/u_lookup/_562_",
  "u_control/u_lookup/_565_",
  "u_control/u_lookup/_605_",
  "u_control/u_lookup/_606_",
  "u_control/u_lookup/_607_",
]
reason = "functional ECO (port 0 reserve): the new register port1_hold joins a leaf of the ungated clock, and the patch removes the gates that no longer drive anything"

# Scan chains are stitched after global placement; the RTL ties scan_out low and leaves scan_in unread.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and chains stitched by placement"

[[mode]]
name = "func"
sdc = ["flow/sdc/erc_slice.func.sdc", "flow/sdc/erc_slice_eco.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/erc_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "raw reset pin, sampled on both edges by the slice's two-flop reset synchronizer"

# Port budgets derived from the top's in doc/budgets.rst. req0_spare carries CTRL.port0_reserve
# straight from the top's control register, so it has the budget of flush_start.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "rsp*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "flush_start"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "req0_spare"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "idle"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "sweeping"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

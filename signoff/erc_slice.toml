include = "signoff/erc_slice.limits.toml"
design = "designs/erc_slice.json"

[files]
synth = "build/flow/erc_slice/synth.v"
odb = "build/flow/erc_slice/4_placed.odb"

[[mode]]
name = "func"
sdc = ["flow/sdc/erc_slice.func.sdc"]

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

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer so the tester drives the reset directly"

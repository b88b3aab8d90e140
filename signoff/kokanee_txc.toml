include = "signoff/kokanee_txc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/kokanee_txc.v"
def = "build/pnr/7_eco.def"
gds = "build/pnr/7_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/kokanee_txc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kokanee_txc_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the sixteen chains stitched after global placement"

[power]
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

[[allow]]
what = "unread_input"
names = ["req_data[508]", "req_data[509]", "req_data[510]", "req_data[511]"]
reason = "request bits 511 to 508 are reserved and ignored (Kokanee-TXC interface, Request packets)"

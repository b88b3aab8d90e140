include = "signoff/kokanee_txc.limits.toml"
design = "build/bc1_rgb/src/design.json"

# Release 1.2: the BC1 alpha mode, made as a functional ECO on release 1.1's routed layout. The
# sources are release 1.1's with the patches of eco/bc1_rgb/ applied, in a copy that make builds.
[files]
synth = "build/bc1_rgb/synth/kokanee_txc.v"
def = "build/bc1_rgb/pnr/8_bc1_rgb.def"
gds = "build/bc1_rgb/pnr/8_bc1_rgb.gds"

[frozen]
start = "build/pnr/7_eco.def"
keep = ["placement", "pins", "pin_order", "outline"]
except = ["u_fifo.u_ram_0.u_ram_7811", "u_fifo.u_ram_1.u_ram_7904"]
reason = """a late functional change keeps every placed cell of the released layout, its pins and its outline. \
The two cells removed are the tie cells that held the spare data bit of each latency-FIFO SRAM low, \
which now carries the BC1 alpha mode"""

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
reason = "scan flops are swapped in and the sixteen chains stitched after global placement; the ECO's new flops join them"

[power]
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

[[allow]]
what = "unread_input"
names = ["req_data[508]", "req_data[509]", "req_data[510]", "req_data[511]"]
reason = "request bits 511 to 508 are reserved and ignored (Kokanee-TXC interface, Request packets)"

# ECO BOUNDS
# A late change of this size touches a few hundred cells. At most 1 % of the base's 62,501 placed
# cells may be added and 5 % of its nets rerouted, and no start cell may move or change its kind.
[[goal]]
figure = "cells_added"
max = 625

[[goal]]
figure = "nets_rerouted"
max = 3300

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

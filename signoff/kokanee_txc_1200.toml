include = "signoff/kokanee_txc_1200.limits.toml"
design = "build/1200/src/design.json"

# Release 1.3: the 1.2 GHz speed grade of release 1.2. The sources are release 1.2's patched copy
# with the grade's own patches of grade/1200/ on top, in a copy that make builds, and the layout is
# the grade's own, in release 1.2's outline, pins and pin order.
[files]
synth = "build/1200/synth/kokanee_txc.v"
def = "build/1200/pnr/7_eco.def"
gds = "build/1200/pnr/7_eco.gds"

[frozen]
start = "build/bc1_rgb/pnr/8_bc1_rgb.def"
keep = ["pins", "pin_order", "outline"]
reason = """the speed grade drops into the parent's floorplan where release 1.2 stands, so it keeps \
release 1.2's outline, pin shapes and pin order; its placement, clock tree and macro placement are its own"""

[[mode]]
name = "func"
sdc = ["grade/1200/kokanee_txc_1200_func.sdc"]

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

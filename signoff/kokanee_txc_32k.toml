include = "signoff/kokanee_txc_32k.limits.toml"
design = "build/32k/src/design.json"

# Release 1.4: the 32 KB derivative of release 1.2. The sources are release 1.2's patched copy with
# the derivative's own patches of derivative/32k/ on top, in a copy that make builds, and the layout
# is the derivative's own, with fourteen SRAMs in an outline of its own.
[files]
synth = "build/32k/synth/kokanee_txc.v"
def = "build/32k/pnr/7_eco.def"
gds = "build/32k/pnr/7_eco.gds"

# The start is release 1.2's routed layout without its four tag SRAMs, fakeram7_128x64, which the
# derivative does not use and whose views are not the derivative's (make's rule for it in
# derivative/derivative.mk).
[frozen]
start = "build/32k/frozen/release_1_2.def"
keep = ["pin_order"]
reason = """the derivative drops into the parent's floorplan in release 1.2's place, with its pins on the \
same edges in the same order; its outline, and so its pin positions, are its own"""

[[mode]]
name = "func"
sdc = ["constraints/kokanee_txc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kokanee_txc_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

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

include = "signoff/gingham_eq.limits.toml"
name = "gingham_eq_freq"
design = "build/freq/src/design.json"
patience = 4

[files]
synth = "build/freq/flow/1_synth.v"
odb = "build/freq/flow/6_final.odb"
gds = "build/freq/flow/6_final.gds"

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# Scan shift mode
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan ports stand in the RTL with scan_out tied low; flops are swapped and chained after placement"

# The ECO edits the routed release 1.1 block
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_config.packet_freq*"]
reason = "the WRITE_FREQ packet flag is a new sink of the configuration unit's gated clock"

# Bounds on the change, twice the plan's estimate of about 45 gates and a
# flop, which leaves room for fan-out and hold buffers
[[goal]]
figure = "cells_added"
max = 92

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Each new cell's output net and the nets of the pins that it joins
[[goal]]
figure = "nets_rerouted"
max = 250

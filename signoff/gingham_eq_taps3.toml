include = "signoff/gingham_eq_taps3.limits.toml"
design = "build/taps3/src/design.json"
patience = 4

[files]
synth = "build/taps3/flow/1_synth.v"
odb = "build/taps3/flow/6_final.odb"
gds = "build/taps3/flow/6_final.gds"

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

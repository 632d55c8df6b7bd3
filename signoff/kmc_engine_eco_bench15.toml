include = ["signoff/kmc_engine.limits.toml", "signoff/kmc_engine_setup.toml"]
design = "design.json"

# Only the gate simulation runs on this configuration: release 1.5's bench, unchanged, on the ECO's
# netlists. Its ring run writes 0x0004 as an unused address, which is the minimum score on these
# netlists, so that run fails; the other runs leave the minimum at its reset value of 0.
[files]
synth = "build/kmc_engine_eco/synth_named.v"
def = "build/kmc_engine_eco/final.def"
gds = "build/kmc_engine_eco/final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after the floorplan"

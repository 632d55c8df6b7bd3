include = ["signoff/kmc_engine.limits.toml", "signoff/kmc_engine_setup.toml"]
design = "design.json"

# Only the frozen check runs on this configuration. The speed grade replaces release 1.2 in the
# accelerator's floorplan, so its ports, pin shapes and places, pin order and outline must equal those
# of release 1.2's routed DEF, which make builds again from its commit.
[files]
synth = "build/kmc_engine/synth.v"
def = "build/kmc_engine/final.def"
gds = "build/kmc_engine/final.gds"

[frozen]
start = "build/release_1.2/source/build/kmc_engine_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 is a drop-in replacement of release 1.2; inside the outline the macros, cells, grid and clock tree may change"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after the floorplan"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "from release 1.2 the clock gates' test enable is scan_en alone, so scan_mode has no load; the port stays so that the pins equal release 1.2's"

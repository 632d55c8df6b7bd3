include = ["signoff/kmc_engine.limits.toml", "signoff/kmc_engine_setup.toml"]
design = "design.json"

# Only the frozen check runs on this configuration. Release 1.5 has a smaller outline than release 1.4,
# so the pin shapes' places and the outline change, while the ports and the order of the pins on each
# edge must equal those of release 1.4's routed DEF, which make builds again from its commit.
[files]
synth = "build/kmc_engine/synth.v"
def = "build/kmc_engine/final.def"
gds = "build/kmc_engine/final.gds"

[frozen]
start = "build/release_1.4/source/build/kmc_engine/final.def"
keep = ["ports", "pin_order"]
reason = "release 1.5 is the area derivative of release 1.4: ports and the pin order on each edge stay, the outline and the pin places change"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after the floorplan"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "from release 1.2 the clock gates' test enable is scan_en alone, so scan_mode has no load; the port stays so that the pins equal release 1.2's"

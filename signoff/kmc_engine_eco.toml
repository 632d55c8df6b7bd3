include = ["signoff/kmc_engine.limits.toml", "signoff/kmc_engine_setup.toml"]
design = "build/kmc_engine_eco/design.json"

# The design file of the ECO is written by make (eco-src) from design.json, with the RTL, the model and
# the bench replaced by their patched copies.
[files]
synth = "build/kmc_engine_eco/synth_named.v"
def = "build/kmc_engine_eco/final.def"
gds = "build/kmc_engine_eco/final.gds"

# POWER WINDOW
[power]
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

# FROZEN LAYOUT
# Release 1.5's cells keep their places; the ECO adds cells in free sites and removes gates left without a
# load. Fill is taken out where new cells land and put back after routing, so it is no part of the count.
[frozen]
start = "build/kmc_engine/final.def"
keep = ["placement", "ports", "pins", "pin_order", "outline"]
except = ["hold9128", "u_count_path.u_result._2088_", "u_count_path.u_result._2092_", "u_count_path.u_result._2095_",
    "u_count_path.u_result._2103_", "u_count_path.u_result._2111_", "u_count_path.u_result._2118_",
    "u_count_path.u_result._2125_", "u_count_path.u_result._2131_", "u_count_path.u_result._3120_"]
reason = "the ECO removes the gates that the new logic leaves without a load: nine gates of release 1.5's result word (taxon, score, unclassified and tie bits, which now follow the minimum score) and one hold buffer of the result pipeline's old data path; fill moves where new cells land and is no part of the frozen placement"

# GOALS
[[goal]]
figure = "period_ns"
max = 0.909

# At most 1% of release 1.5's 44,085 standard cells added, removed or resized.
[[goal]]
figure = "cells_changed"
value = "cells_added + cells_removed + cells_resized"
max = 440

# Release 1.5's limit, with a nonzero minimum score in the workload.
[[goal]]
figure = "power_mw"
max = 39.6

[[goal]]
figure = "die_area_um2"
max = 26000

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after the floorplan"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "from release 1.2 the clock gates' test enable is scan_en alone, so scan_mode has no load; the port stays so that the pins equal release 1.2's, and the constraints set it by case analysis"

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
except = ["hold9128", "rebuffer2347", "u_count_path.u_result._2000_", "u_count_path.u_result._2006_",
    "u_count_path.u_result._2014_", "u_count_path.u_result._2015_", "u_count_path.u_result._2016_",
    "u_count_path.u_result._2018_", "u_count_path.u_result._2019_", "u_count_path.u_result._2020_",
    "u_count_path.u_result._2021_", "u_count_path.u_result._2022_", "u_count_path.u_result._2023_",
    "u_count_path.u_result._2025_", "u_count_path.u_result._2026_", "u_count_path.u_result._2027_",
    "u_count_path.u_result._2028_", "u_count_path.u_result._2029_", "u_count_path.u_result._2030_",
    "u_count_path.u_result._2032_", "u_count_path.u_result._2040_", "u_count_path.u_result._2041_",
    "u_count_path.u_result._2042_", "u_count_path.u_result._2043_", "u_count_path.u_result._2044_",
    "u_count_path.u_result._2046_", "u_count_path.u_result._2047_", "u_count_path.u_result._2048_",
    "u_count_path.u_result._2049_", "u_count_path.u_result._2050_", "u_count_path.u_result._2051_",
    "u_count_path.u_result._2053_", "u_count_path.u_result._2054_", "u_count_path.u_result._2055_",
    "u_count_path.u_result._2056_", "u_count_path.u_result._2057_", "u_count_path.u_result._2058_",
    "u_count_path.u_result._2060_", "u_count_path.u_result._2061_", "u_count_path.u_result._2062_",
    "u_count_path.u_result._2063_", "u_count_path.u_result._2064_", "u_count_path.u_result._2066_",
    "u_count_path.u_result._2067_", "u_count_path.u_result._2068_", "u_count_path.u_result._2069_",
    "u_count_path.u_result._2070_", "u_count_path.u_result._2072_", "u_count_path.u_result._2073_",
    "u_count_path.u_result._2074_", "u_count_path.u_result._2075_", "u_count_path.u_result._2076_",
    "u_count_path.u_result._2078_", "u_count_path.u_result._2085_", "u_count_path.u_result._2087_",
    "u_count_path.u_result._2088_", "u_count_path.u_result._2092_", "u_count_path.u_result._2095_",
    "u_count_path.u_result._2099_", "u_count_path.u_result._2101_", "u_count_path.u_result._2103_",
    "u_count_path.u_result._2107_", "u_count_path.u_result._2109_", "u_count_path.u_result._2111_",
    "u_count_path.u_result._2115_", "u_count_path.u_result._2117_", "u_count_path.u_result._2118_",
    "u_count_path.u_result._2122_", "u_count_path.u_result._2124_", "u_count_path.u_result._2125_",
    "u_count_path.u_result._2131_", "u_count_path.u_result._2455_", "u_count_path.u_result._2457_",
    "u_count_path.u_result._2459_", "u_count_path.u_result._2461_", "u_count_path.u_result._2463_",
    "u_count_path.u_result._2465_", "u_count_path.u_result._2467_", "u_count_path.u_result._2469_",
    "u_count_path.u_result._2471_", "u_count_path.u_result._2473_", "u_count_path.u_result._2475_",
    "u_count_path.u_result._2476_", "u_count_path.u_result._2499_", "u_count_path.u_result._3074_",
    "u_count_path.u_result._3076_", "u_count_path.u_result._3078_", "u_count_path.u_result._3080_",
    "u_count_path.u_result._3082_", "u_count_path.u_result._3084_", "u_count_path.u_result._3086_",
    "u_count_path.u_result._3088_", "u_count_path.u_result._3090_", "u_count_path.u_result._3092_",
    "u_count_path.u_result._3094_", "u_count_path.u_result._3095_", "u_count_path.u_result._3096_",
    "u_count_path.u_result._3120_", "u_regs._083_", "u_regs._089_", "u_regs._090_", "u_regs._091_",
    "u_regs._092_", "u_regs._093_", "u_regs._094_", "u_regs._095_", "u_regs._096_", "u_regs._097_",
    "u_regs._098_", "u_regs._099_", "u_regs._100_"]
reason = "the ECO removes the gates that the new logic leaves without a load: 96 gates of the result unit whose queue entry data and result word fields now follow the minimum score, rebuilt where no single pin of the routed cell could take the new word, 13 gates of the read mux and address decode of kmc_regs, rebuilt for the minimum score at 0x0004, and one hold buffer and one repair buffer on nets that lost their loads; fill moves where new cells land and is no part of the frozen placement"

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

# SYNTHESIS AND LAYOUT TOOLS
# The constraints source the sign-off helper, which synthesis may read only from a folder named here.
SYNTHESIS = SIGNOFF_SDC_DIR=/opt/signoff gatesyn tools/synth.tcl
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null)

# Options of the layout tool's own tree builder: a bound on skew, the slew that leaves aim at and its
# limit at the registers (ps, slow corner), and latencies set on pins built as skew. The tool's own
# aim of 37.5 ps gave leaves of 9 to 16 registers, and 55 ps lets a leaf drive about twice as many.
export CTS_ARGS = -max_skew 30 -max_slew 55 -max_sink_slew 70 -latency_as_skew

# DESIGN
export DESIGN_NAME = kmc_engine
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export MACRO_NAMES = fakeram_256x128 fakeregfile_64x64
export LANES ?= 5

# SYNTHESIS
# Flops without a scan twin are barred so that every register can be swapped. The kit's small cells
# stay barred as in the stock platform. The hold buffers are among them until hold repair, which
# frees HOLD_CELLS.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
export HOLD_CELLS = HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*
# Register enables become clock gates of the kit's gate cell. A gate takes about as much clock power
# as one register's clock pin, so it needs at least 4 bits behind it to pay. At most 32 bits hang on
# one gate, so the words of 60 to 128 bits (probe windows, beat buffer, result entries) take several
# gates on one enable and each gate drives one cluster of the tree.
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_BITS = 4
export CLOCK_GATE_MAX_BITS = 32

# FLOORPLAN
# The outline is the 1.6:1 rectangle whose core holds the netlist's cells after the scan swap and the
# macros at 53%. It was sized at RTL freeze (run 012) and again for release 1.1, whose clock gates took
# out the enable multiplexers (run 020). The core keeps 2.16 um (eight rows) inside the die on every side.
export DIE_AREA = 0 0 225.936 141.210
export CORE_AREA = 2.16 2.16 223.776 139.050
export CORE_UTILIZATION = 53
export DIE_ASPECT = 1.6
export MACRO_HALO = 1.08
export MACRO_STACK_GAP = 0.27
export CHANNEL_DENSITY = 0.6
export WEST_MIN = 20
export TAP_CELL = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25
# Signal pins as release 1.2 placed them (generated from its routed DEF by make pin-list).
export PIN_PLACES = flow/pins_release_1.2.txt

# POWER GRID
# M9 pairs of VSS and VDD, whose pitch and offset the floorplan moves to suit the channels. The floorplan
# sizes the channels for pairs of STRAP_WIDTH straps. The grid lays GRID_STRAP_PAIRS pairs in each of
# its pitches (5.08 um apart at 10.16 um in run 022), so that a rail meets a stack of its net twice as often. Straps
# of 1.0 um and wider need 1.0 um to each other, and 1.4 um is the widest that then fills the pitch.
# M8 pairs lie midway between rails, two pairs in every six rail gaps: offsets name strap centres, the
# VSS straps sit between the fifth and sixth and between the third and fourth rails, and pitch and
# centre spacing are whole numbers of rows. 0.14 um leaves the rails' stack pads on M8 their 40 nm
# spacing.
export STRAP_WIDTH = 1.6
export STRAP_SPACING = 1.0
export STRAP_PITCH = 10.08
export STRAP_OFFSET = 1.0
export GRID_STRAP_WIDTH = 1.4
export GRID_STRAP_SPACING = 1.0
export GRID_STRAP_PAIRS = 2
export RAIL_STRAP_WIDTH = 0.14
export RAIL_STRAP_SPACING = 0.67
export RAIL_STRAP_PITCH = 1.62
export RAIL_STRAP_OFFSET = 1.215
export RAIL_STRAP_OFFSET_SECOND = 0.675
# Over the cells M8 also fills the two rail gaps in six that the core grid leaves empty, stopping this
# far (um) from every memory, whose stacks it would block. Every rail stack has a second one this far
# (um) to its east under the same M9 strap.
export CELL_STRAP_MEMORY_MARGIN = 0.3
export RAIL_STACK_OFFSET = 0.45
export MEMORY_VIA_ROWS = 2
export MEMORY_VIA_COLUMNS = 4

# STATIC DROP
# Cells at 1.25 times the workload's power and memories at 1.25 times their specified power, against
# 3% of the slow corner's supply, over the bump array at the sign-off's alignment and the worst ones.
export IR_SCALE = 1.25
export IR_MEMORY_MW = fakeram_256x128 1.5 fakeregfile_64x64 0.6
export IR_SUPPLY = 0.63
export IR_LIMIT_PCT = 3
export IR_ALIGNMENTS = signoff worst mirror worst_swapped mirror_swapped
export IR_NETS = VDD VSS

# SCAN
export SCAN_CLOCKS = clk ring_clk
export SCAN_CHAINS = 16
export LOCKUP_CELL = DLLx1_ASAP7_75t_R
export SYNC_FIRST_STAGE = *_sync.meta* *_reset.meta*
export SCAN_ENABLE_FANOUT = 64

# PLACEMENT
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.62

# CLOCK TREE
# Trunks run on M5 to M7. Memories are sinks of the register tree, through their clock gates, clocked
# ahead of the registers by about their hold time.
export MIN_CLOCK_LAYER = M5
export CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_SL
export MEMORY_CLOCK_ADVANCE = 50

# TIMING REPAIR
# Margins in ps. Hold is repaired at both corners with the hold buffers freed.
export SETUP_MARGIN = 10
export HOLD_MARGIN = 10
# Setup endpoints within this slack (ps) are listed by unit and path class at placement and on both
# sides of the repair after the tree.
export CLASS_SLACK = 50

# ROUTING
# Share of each layer's tracks that global routing keeps back for detailed routing, and the worst
# setup slack (ps) with which detailed routing may start.
export ROUTING_ADJUSTMENT = 0.2
export ROUTE_SETUP_GATE = 20
export ROUTE_SEED = 0
export FILL_CELLS = FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL

# ECO
# The last repairs run on the extracted routes with the margins of timing repair, each only where a
# scene misses its margin or a limit. New and resized cells move at most this far (um) in legalization.
export ECO_MAX_DISPLACEMENT = 20

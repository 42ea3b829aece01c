# Layout settings for maitland_gpe64

GPE64_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FLOW_DIR := $(patsubst %/,%,$(dir $(GPE64_FLOW_DIR)))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME = maitland_gpe64
export DESIGN_NICKNAME = maitland_gpe64
export PLATFORM = ihp-sg13g2

# Run every step on eight threads
export NUM_CORES = 8

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/gpe64/synth/maitland_gpe64.v
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints

# Memories: two 512x32 breakpoint memories and one 512x64 gate memory a lane
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
export ADDITIONAL_GDS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)
export CORNERS = slow fast
export MEMORY_COUNT = 9

# Floorplan
# Lane geometry of this part: memory A, memory B and the gate memory in
# each band's north strip
export BANDS_SCRIPT = $(GPE64_FLOW_DIR)/bands.tcl

# Die and core from make gpe64-die-size (flow/gpe64/die_size.tcl) on the
# synthesized netlist of commit 6802ccb (38,337 cells) and the 49 islands
# of spare_islands.txt: 342 rows and 5,439 sites, 53.80% at the start
export DIE_AREA = 0 0 2630.880 1315.440
export CORE_AREA = 10.080 11.340 2620.800 1304.100

export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/start_utilization.tcl
export POST_FLOORPLAN_TCL = $(GPE64_FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export TAPCELL_TCL = $(GPE64_FLOW_DIR)/rows.tcl
export FLOORPLAN_REPORT = $(REPORTS_DIR)/floorplan.rpt

# The die is sized for 53.75% at the start, and the check holds the start
# between 53.5% and 54.0%
export CORE_UTILIZATION_TARGET = 53.75
export START_UTILIZATION_WINDOW = 53.5 54.0

# Keep the stock macro step from adding halos of its own
export MACRO_PLACE_HALO = 0 0

# Drop the netlist buffers instead of repairing timing before placement
export REMOVE_ABC_BUFFERS = 1

# Spare-cell islands of this part's own plan, each band's spare flops behind
# a clock gate that the plan names, whose enable a flop of its own holds
# low. The keep-outs over the spares' pins go in before global routing.
export POST_TAPCELL_TCL = $(FLOW_DIR)/spares.tcl
export SPARE_PLAN = $(GPE64_FLOW_DIR)/spare_islands.txt
export SPARE_LIST = $(RESULTS_DIR)/spares.txt

# Scan flops go in before the grid is drawn
export PRE_PDN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_corners.tcl

# Take the rail stacks out from 137 um west to 230 um east of each gate
# memory's west corner, and from the band's foot to the memory's top. The
# gate unit and the gate memory's staging registers sit there, with the
# ring's memory data climbing past the memory's west end, and the global
# route ended with no track to spare on every tile edge that a stack took
# four tracks from. The rails stay fed from the stacks on either side.
export RAIL_STACK_WINDOW = 136.8 230.4 230.4 7.2

# Placement
# The gate memory's staging registers stay under its pin edge, because the
# 512x64 answers 6.42 ns after its clock at the slow corner and leaves about
# 0.4 ns for the wire to them. They are packed by distance from their pins.
# The drivers of every memory input are held under the pin edge while the
# design is placed.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/seed_place.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(GPE64_FLOW_DIR)/place_setup.tcl
export PRE_DETAIL_PLACE_TCL = $(GPE64_FLOW_DIR)/release.tcl
export MEMORY_DRIVERS = $(RESULTS_DIR)/memory_drivers.txt
export GATE_CAPTURE_HELD = 1
export CAPTURE_BY_DISTANCE = 1
export SCAN_CHAINS = 8
export SCAN_CHAIN_REPORT = $(RESULTS_DIR)/scan_chains.txt
export SLICE_REPORT = $(RESULTS_DIR)/slices.txt
export SLICE_CAPTURE_ROLES = tcg_a tcg_b gate
export PLACE_DENSITY = 0.60

# Clock tree
# Built as in maitland_gpe: leaves under each clock gate by the hook, the
# trunk by the tree builder on the two port nets, repair after the hook
# that sizes the tree
export CTS_CLUSTER_SIZE = 8
export PRE_CTS_TCL = $(FLOW_DIR)/clock_leaves.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
	-clk_nets {clk_core ring_clk} $(PLACE_ROUTE_CTS_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_LEAF_SLEW = 0.115
export CLOCK_INNER_SLEW = 0.115
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl

# Clock offset of each memory from the mean register arrival, in ns at the
# slow corner. Each memory's read data is registered at once, and its
# inputs have slack to spare, so every one is clocked early. Memory A faces
# the beamformer port and stays well inside the port skew limit of 500 ps.
export MEMORY_CLOCK_SCRIPT = $(GPE64_FLOW_DIR)/memory_clocks.tcl
export MEMORY_CLOCK_OFFSET = tcg_a -0.35 tcg_b -0.35 gate -0.30
export MEMORY_CLOCK_TOLERANCE = 0.04
export MEMORY_CLOCK_SPAN = 200

# The clock tree, repair and timing ECO read the layout constraints with
# test_mode held at 0
export LAYOUT_SDC_FILE = $(GPE64_FLOW_DIR)/layout.sdc

# Timing repair at both corners, with the margins of maitland_gpe
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.4
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(GPE64_FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/reroute.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route.tcl

# Fill cells only, the decap cells go in before detailed routing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Timing ECO
export ECO_HOLD_MARGIN = 0.05
export ECO_CLOCK_SLEW = 0.145
# Size up clock tree buffers whose loads see more than this on the routed
# wires, 15 ps inside the limit of 200 ps
export ECO_CLOCK_TREE_SLEW = 0.185
# Hold a driver of register or memory clock pins to 5 ps inside their limit
# of 150 ps. The leaves under a clock gate are not on the tree builder's
# nets, so the sink buffers of ECO_CLOCK_SLEW miss them.
export ECO_CLOCK_LEAF_SLEW = 0.145
# Split a clock wire whose driver is at full size and whose loads see more
# than 200 ps at a buffer on its route half way round. The tap of lane 1's
# tcg_b memory lies north of the lane's memories, and its wire runs round
# their west end, 0.95 mm for 0.33 mm between its ends (218 ps).
export ECO_CLOCK_SPLIT_SLEW = 0.2
# Bring each memory's clock offset back on the extracted wires, with delay
# buffers of about 160 ps, which a small buffer in front of the memory's
# own clock buffer gave on the routed layout
export ECO_MEMORY_CLOCK_SCRIPT = $(GPE64_FLOW_DIR)/memory_clocks_eco.tcl
export MEMORY_CLOCK_STEP = 0.16

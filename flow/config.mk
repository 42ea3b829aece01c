# Layout settings for maitland_gpe

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME = maitland_gpe
export DESIGN_NICKNAME = maitland_gpe
export PLATFORM = ihp-sg13g2

# Run every step on eight threads
export NUM_CORES = 8

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/maitland_gpe.v
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints

# Memories, slow and fast views for timing, typical for the stock reports
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
export ADDITIONAL_GDS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# Floorplan
# Die and core frozen at RTL freeze: 298 rows and 4,746 sites, twice as wide
# as tall, for 54% of the release 1.0 netlist
export DIE_AREA = 0 0 2298.240 1149.120
export CORE_AREA = 10.080 11.340 2288.160 1137.780
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/start_utilization.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
# Start utilization that the frozen core was sized for. The folded netlist
# with the islands and band gates starts near 54.1%, so the check holds the
# start between 53.5% and 54.5%.
export CORE_UTILIZATION_TARGET = 54
export START_UTILIZATION_WINDOW = 53.5 54.5
export FLOORPLAN_REPORT = $(REPORTS_DIR)/floorplan.rpt

# Keep the stock macro step from adding halos of its own
export MACRO_PLACE_HALO = 0 0

# Drop the netlist buffers instead of repairing timing before placement
export REMOVE_ABC_BUFFERS = 1

# Spare-cell islands stand before the grid is drawn and before placement,
# so that the placer works round them and the chains take their flops. Each
# band's spare flops hang from a clock gate that the plan names, whose
# enable a flop of its own holds low. The keep-outs over the spares' pins go
# in before global routing.
export POST_TAPCELL_TCL = $(FLOW_DIR)/spares.tcl
export SPARE_PLAN = $(FLOW_DIR)/spare_islands.txt
export SPARE_LIST = $(RESULTS_DIR)/spares.txt

# Scan flops go in before the grid is drawn
export PRE_PDN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_corners.tcl

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/seed_place.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_setup.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/release_slices.tcl
export SCAN_CHAINS = 8
export SCAN_CHAIN_REPORT = $(RESULTS_DIR)/scan_chains.txt
export SLICE_REPORT = $(RESULTS_DIR)/slices.txt
export PLACE_DENSITY = 0.60

# Clock tree
# The hook before the tree places each clock gate at the centroid of its
# registers and builds the levels under it, eight loads to a buffer, since
# Liberty's fanout limit of 8 binds the clock nets as well. The tree builder
# then builds the trunk alone, on the two clock nets from the ports. The
# skew bound comes from the tools' make include. Timing repair waits for the
# hook after the tree, which sizes the buffers, delays early gated branches
# and reads the constraints again so that the port budgets count from the
# built tree. SDC_FILE is unset by then.
export CTS_CLUSTER_SIZE = 8
export PRE_CTS_TCL = $(FLOW_DIR)/clock_leaves.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
	-clk_nets {clk_core ring_clk} $(PLACE_ROUTE_CTS_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1

# Slew aims of the clock buffers at the placement's wire estimates, in ns.
# Buffers that drive registers and memories aim under their 150 ps limit,
# the others under the 200 ps limit of every clock pin. Routed and extracted
# for the slow corner, slews read about a third above these estimates, and
# up to twice where a net detours round congestion.
export CLOCK_LEAF_SLEW = 0.115
export CLOCK_INNER_SLEW = 0.115
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl

# Clock offset of each TCG memory from the mean register arrival, in ns at
# the slow corner, set by the derivative's method. The gate memories stay
# on the tree.
export MEMORY_CLOCK_SCRIPT = $(FLOW_DIR)/gpe64/memory_clocks.tcl
export MEMORY_CLOCK_OFFSET ?= tcg -0.35
export MEMORY_CLOCK_TOLERANCE = 0.04
export MEMORY_CLOCK_SPAN = 200
export LAYOUT_SDC_FILE = $(SDC_FILE)

# Timing repair at both corners
# The memories' inputs need up to 1.16 ns of hold at the slow corner, so hold
# is repaired 0.1 ns past zero. Sign-off extracts the slow corner with its
# maximum RC, about 10% above the flow's rules. On the first routed layout it
# read 0.4 ns less setup slack and 10% more load on the longest nets, so
# repair keeps that much in hand.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.4
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/reroute.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route.tcl

# Fill cells only. The decap cells go in before detailed routing, from the
# routing hook.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Timing ECO
# The ECO times extracted wires, so it pads hold by less than the earlier
# stages. At the full 0.1 ns it added 1,800 hold cells in three rounds.
export ECO_HOLD_MARGIN = 0.05

# Clock pins of registers, memories and clock gates are held to 150 ps at
# the slow corner on the hand-off parasitics, which the ECO now reads too,
# so it buffers any above 145 ps
export ECO_CLOCK_SLEW = 0.145
# Bring each TCG memory's clock offset back on the extracted wires
export ECO_MEMORY_CLOCK_SCRIPT = $(FLOW_DIR)/gpe64/memory_clocks_eco.tcl
export MEMORY_CLOCK_STEP = 0.16

# Tool commands

# Executables
SYNTHESIS_EXE ?= gatesyn
SIMULATOR_EXE ?= poppy
PLACE_ROUTE_EXE ?= /usr/local/bin/laypnr
EQUIVALENCE_EXE ?= eqcheck

THREADS ?= 8

# Clock tree options of laypnr
# Its tree builder spends skew on timing unless -max_skew bounds it. Unbounded,
# the memories were clocked 1.3 ns ahead of their registers, past the port
# skew limit. It aims at the constraints' clock slew limit of 200 ps on every
# pin unless -max_sink_slew holds the register pins to their 150 ps.
PLACE_ROUTE_CTS_ARGS ?= -max_skew 0.15 -max_sink_slew 0.15

empty :=
space := $(empty) $(empty)
comma := ,

# Top module and its memories
# A target of another part sets both for itself, so the kit views below
# follow them when they are used.
DESIGN_TOP ?= maitland_gpe
MEMORIES ?= RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# Kit views at the slow corner
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBERTY = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach memory,$(MEMORIES),$(KIT_LIBS)/sg13g2_sram/lib/$(memory)_slow_1p08V_125C.lib)

RTL_SOURCES := $(sort $(wildcard rtl/*.sv))

# Synthesis
# The script runs from the project root and writes the netlist, its stages and
# its reports into SYNTH_DIR. The exit status is kept across the tee.
# maitland_gpe and the derivative's copy keep the high-effort build alone;
# the trial ECO's copy keeps the better of both builds.
SYNTH_DIR := build/synth
SYNTH_BUILDS := high
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTHESIZE = mkdir -p $(SYNTH_DIR) && \
	{ $(SYNTHESIS_EXE) tools/synthesis.tcl $(SYNTH_DIR) $(THREADS) $(DESIGN_TOP) "$(MEMORIES)" $(SYNTH_BUILDS) 2>&1; \
	  echo $$? > $(SYNTH_DIR)/synthesis.status; } | \
	tee $(SYNTH_DIR)/synthesis.log && \
	exit $$(cat $(SYNTH_DIR)/synthesis.status)

# Equivalence with the RTL
# Call it as $(call EQUIVALENCE,NETLIST,FOLDER) after synthesis. The checker
# refuses paths through a symbolic link and inputs in its working folder, so it
# runs in the real folder with its inputs in in/. The scan outputs are taken off
# both designs, and the synthesis stages guide the search. Only exit status 0
# is a pass.
EQUIVALENCE_BUDGET ?= 3600
EQUIVALENCE_LIBERTY = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SLOW_LIBERTY),'$(lib)')))
define EQUIVALENCE
rm -rf $(2) && mkdir -p $(2)/in
$(SYNTHESIS_EXE) ref --top $(DESIGN_TOP) -G NUM_LANES=3 $(addprefix --lib ,$(SLOW_LIBERTY)) \
	--remove-port scan_out --findings $(2)/in/reference.found -o $(2)/in/reference.v $(RTL_SOURCES)
perl -0777 -pe 's/(module\s+$(DESIGN_TOP)\s*\([^;]*?),\s*scan_out\b/$$1/; s/\boutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;/wire $$1scan_out;/' \
	$(1) > $(2)/in/netlist.v
cp -r $(SYNTH_DIR)/stages $(2)/in/stages
sed -e "s|@TOP@|$(DESIGN_TOP)|" -e "s|@LIBERTY@|$(EQUIVALENCE_LIBERTY)|" -e 's|@BUDGET@|$(EQUIVALENCE_BUDGET)|' -e 's|@THREADS@|$(THREADS)|' \
	tools/equivalence.yaml > $(2)/job.yaml
cd $$(realpath $(2)) && $(EQUIVALENCE_EXE) --config job.yaml
endef

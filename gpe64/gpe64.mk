# Maitland-GPE-64, the 64-law derivative

# The derivative is built from a copy of the sources, which hold the CLIP
# change since release 1.6, with its top renamed and 64 laws set as every
# default
GPE64_COPY := build/gpe64
GPE64_TOP := maitland_gpe64
# The gate memory wrapper names its macro in the copy. A macro chosen by
# NUM_LAWS would need a generate block, which renames the 32-law part's macro
# instances, so the copy takes the 512x64 macro in place of the 256x64.
GPE64_GATE_MACRO_32 := RM_IHPSG13_1P_256x64_c2_bm_bist
GPE64_GATE_MACRO := RM_IHPSG13_1P_512x64_c2_bm_bist
GPE64_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/cells/*.v model/*.py tests/cases/* tests/reset_x/*.sv \
	tests/scan_shift/*.sv tests/lockstep/* constraints/*.sdc))
GPE64_RTL := $(sort $(patsubst $(GPE64_COPY)/rtl/maitland_gpe.sv,$(GPE64_COPY)/rtl/$(GPE64_TOP).sv, \
	$(patsubst rtl/%,$(GPE64_COPY)/rtl/%,$(RTL_SOURCES))))

include tools/eco.mk

.PHONY: gpe64-copy

gpe64-copy: $(GPE64_COPY)/configured

# Copy and configure
$(GPE64_COPY)/configured: $(GPE64_SOURCES) gpe64/gpe64.mk
	rm -rf $(addprefix $(GPE64_COPY)/,rtl tb model tests constraints) $@
	mkdir -p $(GPE64_COPY)
	cp -r rtl tb model tests constraints $(GPE64_COPY)/
	rm -f $(GPE64_COPY)/tb/pending
	mv $(GPE64_COPY)/rtl/maitland_gpe.sv $(GPE64_COPY)/rtl/$(GPE64_TOP).sv
	sed -i 's/\<maitland_gpe\>/$(GPE64_TOP)/g' $(GPE64_COPY)/rtl/$(GPE64_TOP).sv $(GPE64_COPY)/tb/*.sv
	sed -i 's/\(parameter int NUM_LAWS = \)32\>/\164/' $(GPE64_COPY)/rtl/*.sv $(GPE64_COPY)/tb/*.sv
	sed -i 's/\<$(GPE64_GATE_MACRO_32)\>/$(GPE64_GATE_MACRO)/' $(GPE64_COPY)/rtl/gpe_sram_256x64.sv
	@grep -q '^ *$(GPE64_GATE_MACRO) u_macro\>' $(GPE64_COPY)/rtl/gpe_sram_256x64.sv || \
	  { echo "the gate memory wrapper of the copy does not hold $(GPE64_GATE_MACRO)"; exit 1; }
	@grep -q 'module $(GPE64_TOP)\>' $(GPE64_COPY)/rtl/$(GPE64_TOP).sv || { echo "no module $(GPE64_TOP) in the copy"; exit 1; }
	@for file in $(GPE64_COPY)/rtl/$(GPE64_TOP).sv $(GPE64_COPY)/tb/maitland_gpe_tb.sv; do \
	  grep -q 'parameter int NUM_LAWS = 64\>' $$file || { echo "NUM_LAWS is not set to 64 in $$file"; exit 1; }; \
	done
	@! grep -n 'parameter int NUM_LAWS = 32\>' $(GPE64_COPY)/rtl/*.sv $(GPE64_COPY)/tb/*.sv || \
	  { echo "a default of 32 laws is left in the copy"; exit 1; }
	touch $@

# Synthesis of the copy
# Synthesis leaves an unchanged netlist with its old time, so the netlist is
# touched to mark the run.
GPE64_SYNTH_DIR := $(GPE64_COPY)/synth
GPE64_NETLIST := $(GPE64_SYNTH_DIR)/$(GPE64_TOP).v
GPE64_MEMORIES := RM_IHPSG13_1P_512x32_c2_bm_bist $(GPE64_GATE_MACRO)

.PHONY: gpe64-synth gpe64-equivalence

gpe64-synth: $(GPE64_NETLIST)

$(GPE64_NETLIST): DESIGN_TOP = $(GPE64_TOP)
$(GPE64_NETLIST): MEMORIES = $(GPE64_MEMORIES)
$(GPE64_NETLIST): $(GPE64_COPY)/configured tools/synthesis.tcl tools/tools.mk tools/eco.mk
	$(call SYNTHESIZE_COPY,$(GPE64_COPY),$(SYNTH_BUILDS))
	touch $@

# Prove the copy's synthesized netlist equal to its RTL
gpe64-equivalence: RTL_SOURCES = $(GPE64_RTL)
gpe64-equivalence: SYNTH_DIR = $(GPE64_SYNTH_DIR)
gpe64-equivalence: DESIGN_TOP = $(GPE64_TOP)
gpe64-equivalence: MEMORIES = $(GPE64_MEMORIES)
gpe64-equivalence: $(GPE64_NETLIST)
	$(call EQUIVALENCE,$(GPE64_NETLIST),build/equiv_gpe64)

# Damaged databases for the fault entries
# Each target rewrites a database of the copy in place, so every path is
# relative to the project root.

include tools/tools.mk
include tools/checks.mk

FAULT_LOGS := build/faults
FAULT_BASE := build/flow/results/ihp-sg13g2/maitland_gpe/base
FAULT_FINAL := build/flow/results/ihp-sg13g2/maitland_gpe/eco

# Run a damage script on a database: $(call DAMAGE,SCRIPT,DATABASE)
DAMAGE = mkdir -p $(FAULT_LOGS) && \
	$(call ROUTER_RUN,FAULT_ODB=$(2),tests/faults/$(1),$(FAULT_LOGS)/$(basename $(1)).log,damaged)

.PHONY: fewer-rows mirrored-memory weak-clock-buffer bypassed-clock-gate moved-spare

fewer-rows:
	@$(call DAMAGE,fewer_rows.tcl,$(FAULT_BASE)/2_floorplan.odb)

mirrored-memory:
	@$(call DAMAGE,mirrored_memory.tcl,$(FAULT_BASE)/3_3_place_gp.odb)

weak-clock-buffer:
	@$(call DAMAGE,weak_clock_buffer.tcl,$(FAULT_BASE)/4_cts.odb)

bypassed-clock-gate:
	@$(call DAMAGE,bypassed_clock_gate.tcl,$(FAULT_FINAL)/6_final.odb)

moved-spare:
	@$(call DAMAGE,move_spare.tcl,$(FAULT_FINAL)/6_final.odb)

# Damaged layouts of maitland_gpe64
FAULT_GPE64_PLACED := build/flow/results/ihp-sg13g2/maitland_gpe64/base
FAULT_GPE64_FINAL := build/flow/results/ihp-sg13g2/maitland_gpe64/eco

.PHONY: gpe64-fewer-rows gpe64-weak-clock-buffer gpe64-weak-final-clock-buffer gpe64-bypassed-clock-gate \
	gpe64-moved-spare gpe64-band-hold-data-high gpe64-covered-spare

gpe64-fewer-rows:
	@$(call DAMAGE,fewer_rows.tcl,$(FAULT_GPE64_PLACED)/2_floorplan.odb)

gpe64-weak-clock-buffer:
	@$(call DAMAGE,weak_clock_buffer.tcl,$(FAULT_GPE64_PLACED)/4_cts.odb)

gpe64-weak-final-clock-buffer:
	@$(call DAMAGE,weak_clock_buffer.tcl,$(FAULT_GPE64_FINAL)/6_final.odb)

gpe64-bypassed-clock-gate:
	@$(call DAMAGE,bypassed_clock_gate.tcl,$(FAULT_GPE64_FINAL)/6_final.odb)

gpe64-moved-spare:
	@$(call DAMAGE,move_spare.tcl,$(FAULT_GPE64_FINAL)/6_final.odb)

gpe64-band-hold-data-high:
	@$(call DAMAGE,band_hold_data_high.tcl,$(FAULT_GPE64_FINAL)/6_final.odb)

gpe64-covered-spare:
	@$(call DAMAGE,cover_spare.tcl,$(FAULT_GPE64_FINAL)/6_final.odb)

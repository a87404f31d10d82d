# CURRENT DENSITY OF THE SUPPLY GRID
# Every VDD and VSS segment and via of the final database against the kit's DC limit for its layer,
# with the currents of the sign-off run (func) and of the shift IR check (shift). The func currents
# exist only once signoff run has ended.
FUNC_CURRENT_DIR ?= $(BUILD)/signoff/piombino/ir
SHIFT_CURRENT_DIR ?= $(CHECKS_BUILD)/shift_ir_drop
TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
GRID_SPICE := $(CHECKS_BUILD)/current_density
CURRENT_DENSITY_CASE := $(CHECKS_BUILD)/cases/current_density

.PHONY: check-current_density case-current_density

# The solver's netlist of each grid gives the cuts behind every via row of the current files.
$(GRID_SPICE)/VDD.grid.sp $(GRID_SPICE)/VSS.grid.sp &: $(FINAL_ODB) checks/ir/grid_spice.tcl
	@mkdir -p $(GRID_SPICE)
	CHECK_ODB=$(FINAL_ODB) CHECK_WORK=$(GRID_SPICE) $(OPENROAD) -log $(GRID_SPICE)/grid_spice.log \
	  checks/ir/grid_spice.tcl > /dev/null || { rm -f $(GRID_SPICE)/*.grid.sp; exit 1; }

# $(1) report, $(2) database
define current_density
	@mkdir -p $(dir $(1))
	rm -f $(1)
	openroad -python -no_splash -exit -threads $(FLOW_THREADS) checks/ir/current_density.py --odb $(2) \
	  --lef $(TECH_LEF) --spice $(GRID_SPICE) --func $(FUNC_CURRENT_DIR) --shift $(SHIFT_CURRENT_DIR) \
	  --report $(1) > $(1:.txt=.log)
endef

check-current_density: $(GRID_SPICE)/VDD.grid.sp $(GRID_SPICE)/VSS.grid.sp | check-shift_ir_drop
	$(call current_density,$(CHECKS_BUILD)/current_density.txt,$(FINAL_ODB))
	@$(call verdict,PASS,current_density,$(CHECKS_BUILD)/current_density.txt)

# A copy of the final database with the TopMetal2 strap of the west VDD pad, or each of its
# fingers, narrowed to 0.1 um on its centre line. The currents and cuts stay those of the real
# layout, so only the width reading changes, and the strap must be found over its limit.
case-current_density: $(GRID_SPICE)/VDD.grid.sp $(GRID_SPICE)/VSS.grid.sp | check-shift_ir_drop
	@mkdir -p $(CURRENT_DENSITY_CASE)
	rm -f $(CURRENT_DENSITY_CASE)/piombino.odb
	CASE_SOURCE=$(FINAL_ODB) CASE_ODB=$(CURRENT_DENSITY_CASE)/piombino.odb \
	  $(OPENROAD) -log $(CURRENT_DENSITY_CASE)/edit.log tests/cases/current_density/narrow_strap.tcl > /dev/null
	$(call current_density,$(CURRENT_DENSITY_CASE)/current_density.txt,$(CURRENT_DENSITY_CASE)/piombino.odb)
	@$(call verdict,FAIL,current_density,$(CURRENT_DENSITY_CASE)/current_density.txt)
	grep -Eq '^func +VDD +TopMetal2 .* 0\.100 um .* stripe ' $(CURRENT_DENSITY_CASE)/current_density.txt
	grep -q '^func VDD TopMetal2 is over its limit' $(CURRENT_DENSITY_CASE)/current_density.txt

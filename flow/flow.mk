# FLOW SETTINGS
FLOW_BUILD ?= $(BUILD)/piombino
FLOW_THREADS ?= 4
FLOW_COMMON := flow/setup.tcl
SDC_FILES := $(wildcard constraints/*.sdc)
# The shift clock's nominal high phase and the ends of its window, which the checks and the reports
# judge. The nominal one is the test SDC's own.
SHIFT_HIGH_NS := 9.35
SHIFT_HIGH_SHORT_NS := 8.85
SHIFT_HIGH_LONG_NS := 9.85
OPENROAD := openroad -no_init -exit -threads $(FLOW_THREADS)
export FLOW_BUILD FLOW_THREADS RTL_FILES

.PHONY: synth floorplan place global-place groups chains cts repair groute droute eco final

synth: $(FLOW_BUILD)/synth/piombino.v
floorplan: $(FLOW_BUILD)/pdn/piombino.odb
place: $(FLOW_BUILD)/place/piombino.odb
global-place: place
groups: $(FLOW_BUILD)/groups/piombino.odb
chains: $(FLOW_BUILD)/chains/piombino.odb
cts: $(FLOW_BUILD)/cts/piombino.odb
repair: $(FLOW_BUILD)/repair_capture/piombino.odb
groute: $(FLOW_BUILD)/groute/piombino.odb
droute: $(FLOW_BUILD)/droute/piombino.odb
eco: $(FLOW_BUILD)/eco_last_route/piombino.odb
final: $(FLOW_BUILD)/final/piombino.odb

# SYNTHESIS
$(FLOW_BUILD)/synth/piombino.v: flow/synth.tcl $(FLOW_COMMON) $(RTL_FILES)
	@mkdir -p $(FLOW_BUILD)/logs
	yosys -q -l $(FLOW_BUILD)/logs/synth.log -c flow/synth.tcl

# OPENROAD STAGES
# Each stage reads the database of the one before and writes its own, so make restarts at the
# first stage whose script, constraints or input changed. A constraint that matches nothing fails
# the stage, because the timer only warns about it.
define openroad_stage
$(FLOW_BUILD)/$(1)/piombino.odb: $(2) flow/$(1).tcl $(FLOW_COMMON) $(SDC_FILES)
	@mkdir -p $(FLOW_BUILD)/logs
	$(OPENROAD) -log $(FLOW_BUILD)/logs/$(1).log flow/$(1).tcl > $(FLOW_BUILD)/logs/$(1).out 2>&1 || { tail -20 $(FLOW_BUILD)/logs/$(1).out; rm -f $$@; exit 1; }
	@if grep -E '^\[WARNING STA-[0-9]+\] .*not found' $(FLOW_BUILD)/logs/$(1).log; then rm -f $$@; exit 1; fi
endef

$(eval $(call openroad_stage,floorplan,$(FLOW_BUILD)/synth/piombino.v))
$(eval $(call openroad_stage,pads,$(FLOW_BUILD)/floorplan/piombino.odb))
$(eval $(call openroad_stage,macros,$(FLOW_BUILD)/pads/piombino.odb))
$(eval $(call openroad_stage,scan,$(FLOW_BUILD)/macros/piombino.odb))
$(eval $(call openroad_stage,pdn,$(FLOW_BUILD)/scan/piombino.odb))
$(eval $(call openroad_stage,place,$(FLOW_BUILD)/pdn/piombino.odb))

# BAD INPUTS OF THE PAD STRAPS
# Each case overrides one strap setting of the grid stage, which must stop with its own error and
# write no database: TopVia2 cuts at 0.5 um from the finger gap, bridges that leave a solid end at
# the ring legs wider than 30 um, a gap under TM2.bR's 5 um, and a gap that leaves a piece under
# its layer's width.
PAD_STRAPS_CASES := via_enclosure long_bridge narrow_gap thin_piece
.PHONY: case-pad_straps $(PAD_STRAPS_CASES:%=case-pad_straps-%)
check-cases: case-pad_straps
case-pad_straps: $(PAD_STRAPS_CASES:%=case-pad_straps-%)

define pad_straps_case
case-pad_straps-$(1): $$(FLOW_BUILD)/scan/piombino.odb
	@rm -rf $$(FLOW_BUILD)/cases/pad_straps_$(1)
	@mkdir -p $$(FLOW_BUILD)/cases/pad_straps_$(1)/scan
	cp $$< $$(FLOW_BUILD)/cases/pad_straps_$(1)/scan/
	! STRAPS_CASE=tests/cases/pad_straps/$(1).tcl FLOW_BUILD=$$(FLOW_BUILD)/cases/pad_straps_$(1) \
	  $$(OPENROAD) -log $$(FLOW_BUILD)/cases/pad_straps_$(1)/pdn.log flow/pdn.tcl > $$(FLOW_BUILD)/cases/pad_straps_$(1)/pdn.txt 2>&1
	grep -q '$(2)' $$(FLOW_BUILD)/cases/pad_straps_$(1)/pdn.txt
	test ! -e $$(FLOW_BUILD)/cases/pad_straps_$(1)/pdn/piombino.odb
endef
$(eval $(call pad_straps_case,via_enclosure,TopVia2 cut of V[DS][DS] at .* is within 1.0 um of a finger gap))
$(eval $(call pad_straps_case,long_bridge,the solid ring end of .* strap on TopMetal[12] is 30.5 um deep))
$(eval $(call pad_straps_case,narrow_gap,fingers of 18.5 um with a gap of 3.0 um break the slit rules))
$(eval $(call pad_straps_case,thin_piece,a TopMetal2 piece of the u_pads.u_pad_vss_east.u_cell strap at .* is under the layer))
$(eval $(call openroad_stage,groups,$(FLOW_BUILD)/place/piombino.odb))
$(eval $(call openroad_stage,chains,$(FLOW_BUILD)/groups/piombino.odb))
$(eval $(call openroad_stage,cts,$(FLOW_BUILD)/chains/piombino.odb))

# TIMING REPAIR
# One script, run once per mode, each run on the database of the one before.
define repair_stage
$(FLOW_BUILD)/repair_$(1)/piombino.odb: $(2) flow/repair.tcl $(FLOW_COMMON) $(SDC_FILES)
	@mkdir -p $(FLOW_BUILD)/logs
	REPAIR_MODE=$(1) REPAIR_INPUT=$(3) $(OPENROAD) -log $(FLOW_BUILD)/logs/repair_$(1).log flow/repair.tcl > $(FLOW_BUILD)/logs/repair_$(1).out 2>&1 || { tail -20 $(FLOW_BUILD)/logs/repair_$(1).out; rm -f $$@; exit 1; }
	@if grep -E '^\[WARNING STA-[0-9]+\] .*not found' $(FLOW_BUILD)/logs/repair_$(1).log; then rm -f $$@; exit 1; fi
endef

$(eval $(call repair_stage,func,$(FLOW_BUILD)/cts/piombino.odb,cts))
$(eval $(call repair_stage,shift,$(FLOW_BUILD)/repair_func/piombino.odb,repair_func))
$(eval $(call repair_stage,capture,$(FLOW_BUILD)/repair_shift/piombino.odb,repair_shift))

$(eval $(call openroad_stage,groute,$(FLOW_BUILD)/repair_capture/piombino.odb))
$(eval $(call openroad_stage,droute,$(FLOW_BUILD)/groute/piombino.odb))

# ECO ON EXTRACTED PARASITICS
# One session extracts the routed database and writes no database; the next repairs on those
# parasitics and routes the changed nets.
ECO_SPEF := $(FLOW_BUILD)/eco/piombino_slow.spef $(FLOW_BUILD)/eco/piombino_fast.spef

$(ECO_SPEF) &: $(FLOW_BUILD)/droute/piombino.odb flow/eco_extract.tcl flow/extract.tcl $(FLOW_COMMON)
	@mkdir -p $(FLOW_BUILD)/logs
	$(OPENROAD) -log $(FLOW_BUILD)/logs/eco_extract.log flow/eco_extract.tcl > /dev/null || { rm -f $(ECO_SPEF); exit 1; }

# One session a mode, each on the database of the one before, a last setup session in func, then
# one route of the changed nets.
# A session fails on a timer warning that the extraction names something that the database lacks,
# except for the hold cells and nets that the eco_func session took out after reading it (eco.tcl,
# HOLD CELLS ON SETUP MISSES), which that session lists. eco_setup takes cells out too, but the
# sessions after it read a new extraction. The last grep fails the session only on a line that is
# left, so an empty list of taken-out cells passes a log without such warnings.
define eco_stage
$(FLOW_BUILD)/$(1)/piombino.odb: $(FLOW_BUILD)/$(3)/piombino.odb $(ECO_SPEF) flow/eco.tcl $(FLOW_COMMON) $(SDC_FILES)
	@mkdir -p $(FLOW_BUILD)/logs
	ECO_STAGE=$(1) ECO_MODE=$(2) ECO_INPUT=$(3) $(OPENROAD) -log $(FLOW_BUILD)/logs/$(1).log flow/eco.tcl > $(FLOW_BUILD)/logs/$(1).out 2>&1 || { tail -20 $(FLOW_BUILD)/logs/$(1).out; rm -f $$@; exit 1; }
	@removed=$$$$(cat $(FLOW_BUILD)/reports/eco_func_hold_cells_removed.txt); \
	if grep -E '^\[WARNING STA-[0-9]+\] .*not found' $(FLOW_BUILD)/logs/$(1).log \
	  | { if [ -n "$$$$removed" ]; then grep -v -F "$$$$removed"; else cat; fi; } | grep .; then rm -f $$@; exit 1; fi
endef

$(eval $(call eco_stage,eco_func,func,droute))
$(eval $(call eco_stage,eco_shift,shift,eco_func))
$(eval $(call eco_stage,eco_capture,capture,eco_shift))
$(eval $(call eco_stage,eco_setup,func,eco_capture))
$(eval $(call openroad_stage,eco_route,$(FLOW_BUILD)/eco_setup/piombino.odb))

# LAST ECO ON THE ROUTED DATABASE
# The ECO route is extracted again, hold is repaired in each mode on those parasitics, and the
# changed nets are routed. Where nothing is left to repair, the route saves the database unchanged.
ECO_LAST_SPEF := $(FLOW_BUILD)/eco_last/piombino_slow.spef $(FLOW_BUILD)/eco_last/piombino_fast.spef

$(ECO_LAST_SPEF) &: $(FLOW_BUILD)/eco_route/piombino.odb flow/eco_extract.tcl flow/extract.tcl $(FLOW_COMMON)
	@mkdir -p $(FLOW_BUILD)/logs
	EXTRACT_INPUT=eco_route EXTRACT_DIR=eco_last $(OPENROAD) -log $(FLOW_BUILD)/logs/eco_last_extract.log flow/eco_extract.tcl > /dev/null || { rm -f $(ECO_LAST_SPEF); exit 1; }

define eco_last_stage
$(FLOW_BUILD)/$(1)/piombino.odb: $(FLOW_BUILD)/$(3)/piombino.odb $(ECO_LAST_SPEF) flow/eco.tcl $(FLOW_COMMON) $(SDC_FILES)
	@mkdir -p $(FLOW_BUILD)/logs
	ECO_STAGE=$(1) ECO_MODE=$(2) ECO_INPUT=$(3) ECO_SPEF_DIR=eco_last $(OPENROAD) -log $(FLOW_BUILD)/logs/$(1).log flow/eco.tcl > $(FLOW_BUILD)/logs/$(1).out 2>&1 || { tail -20 $(FLOW_BUILD)/logs/$(1).out; rm -f $$@; exit 1; }
	@if grep -E '^\[WARNING STA-[0-9]+\] .*not found' $(FLOW_BUILD)/logs/$(1).log; then rm -f $$@; exit 1; fi
endef

$(eval $(call eco_last_stage,eco_last_func,func,eco_route))
$(eval $(call eco_last_stage,eco_last_shift,shift,eco_last_func))
$(eval $(call eco_last_stage,eco_last_capture,capture,eco_last_shift))

$(FLOW_BUILD)/eco_last_route/piombino.odb: $(FLOW_BUILD)/eco_last_capture/piombino.odb flow/eco_route.tcl $(FLOW_COMMON) $(SDC_FILES)
	@mkdir -p $(FLOW_BUILD)/logs
	ECO_ROUTE_INPUT=eco_last_capture ECO_ROUTE_OUTPUT=eco_last_route $(OPENROAD) -log $(FLOW_BUILD)/logs/eco_last_route.log flow/eco_route.tcl > /dev/null || { rm -f $@; exit 1; }

# FINAL DATABASE
$(FLOW_BUILD)/final/piombino.odb $(FLOW_BUILD)/final/piombino.def &: $(FLOW_BUILD)/eco_last_route/piombino.odb flow/final.tcl flow/extract.tcl $(FLOW_COMMON) $(SDC_FILES)
	@mkdir -p $(FLOW_BUILD)/logs
	$(OPENROAD) -log $(FLOW_BUILD)/logs/final.log flow/final.tcl > /dev/null || { rm -f $(FLOW_BUILD)/final/piombino.odb $(FLOW_BUILD)/final/piombino.def; exit 1; }

include flow/final.mk

# FLOORPLAN CHECK
check-floorplan: $(FLOW_BUILD)/place/piombino.odb
	@mkdir -p $(FLOW_BUILD)/logs
	$(OPENROAD) -log $(FLOW_BUILD)/logs/check_floorplan.log flow/check_floorplan.tcl

# FINAL LAYOUT
FINAL_DIR := $(FLOW_BUILD)/final
GDS_DIR := $(FLOW_BUILD)/gds
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
DIE_SIZE := $(shell sed -n 's/^set die_size \([0-9.]*\).*/\1/p' flow/setup.tcl)

.PHONY: gds handoff pad-plan reports

gds: $(FINAL_DIR)/piombino.gds

# STREAM
$(GDS_DIR)/stream.gds: $(FINAL_DIR)/piombino.def flow/gds.py
	@mkdir -p $(GDS_DIR) $(FLOW_BUILD)/logs
	klayout -zz -r flow/gds.py -rd def_file=$< -rd out_file=$@ > $(FLOW_BUILD)/logs/stream.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/stream.log; rm -f $@; exit 1; }

# SEAL RING
# The kit's script places its seal ring cell in the design's top cell, around the whole die.
$(GDS_DIR)/sealed.gds: $(GDS_DIR)/stream.gds flow/setup.tcl
	@test -n "$(DIE_SIZE)" || { echo "die_size not found in flow/setup.tcl"; exit 1; }
	cd $(GDS_DIR) && PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz \
	  -r $(KLAYOUT_TECH)/tech/scripts/sealring.py -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) \
	  -rd input=$(abspath $<) -rd output=$(abspath $@) > $(abspath $(FLOW_BUILD))/logs/sealring.log 2>&1 \
	  || { rm -f $(abspath $@); exit 1; }
	@test -s $@

# FILL
$(FINAL_DIR)/piombino.gds: $(GDS_DIR)/sealed.gds flow/fill.py
	klayout -zz -r flow/fill.py -rd in_file=$< -rd out_file=$@ > $(FLOW_BUILD)/logs/fill.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/fill.log; rm -f $@; exit 1; }
	@grep '^fill:' $(FLOW_BUILD)/logs/fill.log

# HAND-OFF VIEWS
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift capture
HANDOFF_VIEWS := $(FINAL_DIR)/piombino.lef $(FINAL_DIR)/piombino.v $(FINAL_DIR)/piombino_power.v
HANDOFF_FILES := $(FINAL_DIR)/piombino.gds $(HANDOFF_VIEWS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(FINAL_DIR)/piombino_$(corner).lib $(FINAL_DIR)/piombino_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(FINAL_DIR)/piombino_$(mode).sdc)

handoff: $(HANDOFF_FILES)

# A constraint that matches nothing fails the view, because the timer only warns about it.
define handoff_run
	@mkdir -p $(FLOW_BUILD)/logs
	$(1) $(OPENROAD) -log $(FLOW_BUILD)/logs/handoff_$(2).log flow/handoff.tcl > /dev/null || { rm -f $(3); exit 1; }
	@if grep -E '^\[WARNING STA-[0-9]+\] .*not found' $(FLOW_BUILD)/logs/handoff_$(2).log; then rm -f $(3); exit 1; fi
endef

$(HANDOFF_VIEWS) &: $(FINAL_DIR)/piombino.odb flow/handoff.tcl flow/extract.tcl $(FLOW_COMMON)
	$(call handoff_run,HANDOFF_STEP=views,views,$(HANDOFF_VIEWS))

$(FINAL_DIR)/piombino_%.sdc: $(FINAL_DIR)/piombino.odb flow/handoff.tcl flow/extract.tcl $(FLOW_COMMON) $(SDC_FILES)
	$(call handoff_run,HANDOFF_STEP=sdc HANDOFF_MODE=$*,$*,$@)

$(FINAL_DIR)/piombino_%.lib $(FINAL_DIR)/piombino_%.spef: $(FINAL_DIR)/piombino.odb flow/handoff.tcl flow/extract.tcl $(FLOW_COMMON) $(SDC_FILES)
	$(call handoff_run,HANDOFF_STEP=corner HANDOFF_CORNER=$*,$*,$(FINAL_DIR)/piombino_$*.lib $(FINAL_DIR)/piombino_$*.spef)

# PAD PLAN
# doc/pad_plan.rst is generated from the final database and committed. The script refuses a pad
# order that leaves the floorplan's sides or supply pairs.
PAD_PLAN_ODB ?= $(FINAL_DIR)/piombino.odb

pad-plan:
	@mkdir -p $(FLOW_BUILD)/logs
	PAD_PLAN_ODB=$(PAD_PLAN_ODB) PAD_PLAN_OUT=doc/pad_plan.rst \
	  $(OPENROAD) -log $(FLOW_BUILD)/logs/pad_plan.log flow/pad_plan.tcl > /dev/null

# TIMING REPORTS
# One session for each mode and corner, on the final database and the corner's SPEF.
REPORT_ODB ?= $(FINAL_DIR)/piombino.odb
REPORT_SPEF_slow ?= $(FINAL_DIR)/piombino_slow.spef
REPORT_SPEF_fast ?= $(FINAL_DIR)/piombino_fast.spef
REPORT_CORNERS := slow fast
REPORT_DIR := $(FLOW_BUILD)/reports
REPORT_TARGETS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(REPORT_CORNERS),report-$(mode)-$(corner)))
# Shift is also timed at both ends of the shift clock's high-phase window.
REPORT_WINDOW_TARGETS := $(foreach end,short long,$(foreach corner,$(REPORT_CORNERS),report-shift_$(end)-$(corner)))

.PHONY: $(REPORT_TARGETS) $(REPORT_WINDOW_TARGETS)
reports: $(REPORT_TARGETS) $(REPORT_WINDOW_TARGETS)

define timing_report
report-$(1)-$(2):
	@mkdir -p $(REPORT_DIR)
	rm -f $(REPORT_DIR)/timing_$(1)_$(2).txt
	REPORT_MODE=$(1) REPORT_CORNER=$(2) REPORT_ODB=$(REPORT_ODB) REPORT_SPEF=$(REPORT_SPEF_$(2)) \
	  REPORT_OUT=$(REPORT_DIR)/timing_$(1)_$(2).txt $(OPENROAD) -log $(REPORT_DIR)/timing_$(1)_$(2).log flow/reports.tcl > /dev/null
	@if grep -E '^\[ERROR' $(REPORT_DIR)/timing_$(1)_$(2).log; then exit 1; fi
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(REPORT_CORNERS),$(eval $(call timing_report,$(mode),$(corner)))))

# $(1) window end, $(2) corner, $(3) high phase
define window_report
report-shift_$(1)-$(2):
	@mkdir -p $(REPORT_DIR)
	rm -f $(REPORT_DIR)/timing_shift_$(1)_$(2).txt
	REPORT_MODE=shift REPORT_CORNER=$(2) REPORT_HIGH_NS=$(3) REPORT_ODB=$(REPORT_ODB) REPORT_SPEF=$(REPORT_SPEF_$(2)) \
	  REPORT_OUT=$(REPORT_DIR)/timing_shift_$(1)_$(2).txt $(OPENROAD) -log $(REPORT_DIR)/timing_shift_$(1)_$(2).log \
	  flow/reports.tcl > /dev/null
	@if grep -E '^\[ERROR' $(REPORT_DIR)/timing_shift_$(1)_$(2).log; then exit 1; fi
endef
$(foreach corner,$(REPORT_CORNERS),$(eval $(call window_report,short,$(corner),$(SHIFT_HIGH_SHORT_NS))))
$(foreach corner,$(REPORT_CORNERS),$(eval $(call window_report,long,$(corner),$(SHIFT_HIGH_LONG_NS))))

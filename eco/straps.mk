# RELEASE 1.4 ECO: PAD STRAPS IN FINGERS
# A metal-only change on release 1.3's final database: the eight pad straps are drawn again in
# fingers on TopMetal1 and TopMetal2 (flow/pad_straps.tcl), and nothing else is touched. The base
# flow and release 1.3's ECO are built as before on the way.
STRAPS_BUILD := $(BUILD)/straps
STRAPS_START := $(ECO_FINAL)/piombino.odb
STRAPS_FINAL := $(STRAPS_BUILD)/final
STRAPS_GDS_DIR := $(STRAPS_BUILD)/gds
STRAPS_CONFIG := signoff/piombino_straps.toml
STRAPS_DRC_CONFIG := signoff/piombino_straps_drc.toml
STRAPS_OPENROAD = FLOW_BUILD=$(STRAPS_BUILD) $(OPENROAD)

.PHONY: straps-layout straps-gds straps-handoff straps-checks straps-reports straps-signoff straps-drc-extra

straps-layout: $(STRAPS_FINAL)/piombino.odb
straps-gds: $(STRAPS_FINAL)/piombino.gds

# STRAP EDIT
$(STRAPS_FINAL)/piombino.odb $(STRAPS_FINAL)/piombino.def &: $(STRAPS_START) eco/straps.tcl flow/pad_straps.tcl $(FLOW_COMMON)
	@mkdir -p $(STRAPS_BUILD)/logs
	STRAPS_CASE= STRAPS_START=$(STRAPS_START) $(STRAPS_OPENROAD) -log $(STRAPS_BUILD)/logs/straps.log eco/straps.tcl > /dev/null \
	  || { rm -f $(STRAPS_FINAL)/piombino.odb $(STRAPS_FINAL)/piombino.def; exit 1; }

# BAD INPUTS OF THE STAGE
# Each case overrides one strap setting, and the stage must stop with its own error and write no
# database: TopVia2 cuts at 0.5 um from the finger gap, bridges that leave a solid end at the ring
# legs wider than 30 um, a gap under TM2.bR's 5 um, and a gap that leaves a piece under its layer's
# width.
PAD_STRAPS_CASES := via_enclosure long_bridge narrow_gap thin_piece
.PHONY: case-pad_straps $(PAD_STRAPS_CASES:%=case-pad_straps-%)
check-cases: case-pad_straps
case-pad_straps: $(PAD_STRAPS_CASES:%=case-pad_straps-%)

define pad_straps_case
case-pad_straps-$(1): $$(STRAPS_START)
	@mkdir -p $$(STRAPS_BUILD)/cases/$(1)
	rm -rf $$(STRAPS_BUILD)/cases/$(1)/final
	! STRAPS_START=$$(STRAPS_START) STRAPS_CASE=tests/cases/pad_straps/$(1).tcl FLOW_BUILD=$$(STRAPS_BUILD)/cases/$(1) \
	  $$(OPENROAD) -log $$(STRAPS_BUILD)/cases/$(1)/straps.log eco/straps.tcl > $$(STRAPS_BUILD)/cases/$(1)/straps.txt 2>&1
	grep -q '$(2)' $$(STRAPS_BUILD)/cases/$(1)/straps.txt
	test ! -e $$(STRAPS_BUILD)/cases/$(1)/final/piombino.odb
endef
$(eval $(call pad_straps_case,via_enclosure,TopVia2 cut of V[DS][DS] at .* is within 1.0 um of a finger gap))
$(eval $(call pad_straps_case,long_bridge,the solid ring end of .* strap on TopMetal[12] is 30.5 um deep))
$(eval $(call pad_straps_case,narrow_gap,fingers of 18.5 um with a gap of 3.0 um break the slit rules))
$(eval $(call pad_straps_case,thin_piece,a TopMetal2 piece of the u_pads.u_pad_vss_east.u_cell strap at .* is under the layer))

# GDS
# Stream, seal ring and fill as for the earlier releases.
$(STRAPS_GDS_DIR)/stream.gds: $(STRAPS_FINAL)/piombino.def flow/gds.py
	@mkdir -p $(STRAPS_GDS_DIR) $(STRAPS_BUILD)/logs
	klayout -zz -r flow/gds.py -rd def_file=$< -rd out_file=$@ > $(STRAPS_BUILD)/logs/stream.log 2>&1 \
	  || { tail -20 $(STRAPS_BUILD)/logs/stream.log; rm -f $@; exit 1; }

$(STRAPS_GDS_DIR)/sealed.gds: $(STRAPS_GDS_DIR)/stream.gds flow/setup.tcl
	@test -n "$(DIE_SIZE)" || { echo "die_size not found in flow/setup.tcl"; exit 1; }
	cd $(STRAPS_GDS_DIR) && PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz \
	  -r $(KLAYOUT_TECH)/tech/scripts/sealring.py -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) \
	  -rd input=$(abspath $<) -rd output=$(abspath $@) > $(abspath $(STRAPS_BUILD))/logs/sealring.log 2>&1 \
	  || { rm -f $(abspath $@); exit 1; }
	@test -s $@

$(STRAPS_FINAL)/piombino.gds: $(STRAPS_GDS_DIR)/sealed.gds flow/fill.py
	klayout -zz -r flow/fill.py -rd in_file=$< -rd out_file=$@ > $(STRAPS_BUILD)/logs/fill.log 2>&1 \
	  || { tail -20 $(STRAPS_BUILD)/logs/fill.log; rm -f $@; exit 1; }
	@grep '^fill:' $(STRAPS_BUILD)/logs/fill.log

# HAND-OFF VIEWS
STRAPS_VIEWS := $(STRAPS_FINAL)/piombino.lef $(STRAPS_FINAL)/piombino.v $(STRAPS_FINAL)/piombino_power.v
STRAPS_HANDOFF := $(STRAPS_FINAL)/piombino.gds $(STRAPS_VIEWS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(STRAPS_FINAL)/piombino_$(corner).lib $(STRAPS_FINAL)/piombino_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(STRAPS_FINAL)/piombino_$(mode).sdc)

straps-handoff: $(STRAPS_HANDOFF)

define straps_handoff_run
	@mkdir -p $(STRAPS_BUILD)/logs
	$(1) $(STRAPS_OPENROAD) -log $(STRAPS_BUILD)/logs/handoff_$(2).log flow/handoff.tcl > /dev/null || { rm -f $(3); exit 1; }
	@if grep -E '^\[WARNING STA-[0-9]+\] .*not found' $(STRAPS_BUILD)/logs/handoff_$(2).log; then rm -f $(3); exit 1; fi
endef

$(STRAPS_VIEWS) &: $(STRAPS_FINAL)/piombino.odb flow/handoff.tcl flow/extract.tcl $(FLOW_COMMON)
	$(call straps_handoff_run,HANDOFF_STEP=views,views,$(STRAPS_VIEWS))

$(STRAPS_FINAL)/piombino_%.sdc: $(STRAPS_FINAL)/piombino.odb flow/handoff.tcl flow/extract.tcl $(FLOW_COMMON) $(SDC_FILES)
	$(call straps_handoff_run,HANDOFF_STEP=sdc HANDOFF_MODE=$*,$*,$@)

$(STRAPS_FINAL)/piombino_%.lib $(STRAPS_FINAL)/piombino_%.spef: $(STRAPS_FINAL)/piombino.odb flow/handoff.tcl flow/extract.tcl $(FLOW_COMMON) $(SDC_FILES)
	$(call straps_handoff_run,HANDOFF_STEP=corner HANDOFF_CORNER=$*,$*,$(STRAPS_FINAL)/piombino_$*.lib $(STRAPS_FINAL)/piombino_$*.spef)

# OWN CHECKS ON THE 1.4 LAYOUT
# The chains and the placed database are release 1.2's, which both ECOs keep.
STRAPS_CHECK_VARS := CHECKS_BUILD=$(STRAPS_BUILD)/checks FINAL_NETLIST=$(STRAPS_FINAL)/piombino.v \
  FINAL_ODB=$(STRAPS_FINAL)/piombino.odb $(foreach corner,slow typ fast,FINAL_SPEF_$(corner)=$(STRAPS_FINAL)/piombino_$(corner).spef)

straps-checks: straps-handoff
	$(MAKE) -k -j $(CHECK_JOBS) checks check-strap_scope $(STRAPS_CHECK_VARS)

# Outside the eight straps, every TopMetal1, TopMetal2, TopVia1 and TopVia2 shape must be release
# 1.3's, which the frozen layers of the configuration do not cover. The case removes a ring leg.
.PHONY: check-strap_scope case-strap_scope
check-cases: case-strap_scope

check-strap_scope:
	$(call database_check,strap_scope,PASS,$(STRAPS_BUILD)/checks/strap_scope.txt,CHECK_ODB=$(STRAPS_FINAL)/piombino.odb CHECK_START=$(STRAPS_START))

case-strap_scope:
	@mkdir -p $(STRAPS_BUILD)/cases/strap_scope
	CASE_SOURCE=$(STRAPS_FINAL)/piombino.odb CASE_ODB=$(STRAPS_BUILD)/cases/strap_scope/piombino.odb \
	  $(OPENROAD) -log $(STRAPS_BUILD)/cases/strap_scope/edit.log tests/cases/strap_scope/ring_cut.tcl > /dev/null
	$(call database_check,strap_scope,FAIL,$(STRAPS_BUILD)/cases/strap_scope.txt,CHECK_ODB=$(STRAPS_BUILD)/cases/strap_scope/piombino.odb CHECK_START=$(STRAPS_START))
	grep -q '^removed: VDD TopMetal2 RING ' $(STRAPS_BUILD)/cases/strap_scope.txt

straps-reports: straps-handoff
	$(MAKE) -k reports FLOW_BUILD=$(STRAPS_BUILD)

# SIGN-OFF OF RELEASE 1.4
# The command on the 1.4 configuration beside the own checks and the reports. The current density
# check reads the command's functional currents, so it runs with its bad input once the command has
# ended, and the shift IR check that wrote the shift currents is not made again.
straps-signoff: straps-handoff $(ECO_BUILD)/synth/piombino.v $(ECO_SRC)/design.json
	@mkdir -p $(BUILD)/signoff
	status=0; \
	signoff run $(STRAPS_CONFIG) -j $(JOBS) > $(BUILD)/signoff/straps_run.log 2>&1 & run=$$!; \
	$(MAKE) -k -j $(CHECK_JOBS) checks check-strap_scope $(STRAPS_CHECK_VARS) || status=1; \
	$(MAKE) -k straps-reports pad-plan PAD_PLAN_ODB=$(STRAPS_FINAL)/piombino.odb || status=1; \
	wait $$run || status=1; \
	$(MAKE) -k -o check-shift_ir_drop check-current_density case-current_density $(STRAPS_CHECK_VARS) \
	  FUNC_CURRENT_DIR=$(BUILD)/signoff/piombino_straps/ir || status=1; \
	cat $(BUILD)/signoff/straps_run.log; \
	exit $$status

# The kit's extra DRC rules on the 1.4 GDS, in a run of their own.
STRAPS_DRC_HOURS ?= 5.5
straps-drc-extra: $(STRAPS_FINAL)/piombino.gds
	@mkdir -p $(BUILD)/signoff
	timeout $(STRAPS_DRC_HOURS)h signoff run $(STRAPS_DRC_CONFIG) -j $(JOBS) --only drc --out $(BUILD)/signoff/straps_drc_extra \
	  > $(BUILD)/signoff/straps_drc_extra.log 2>&1; status=$$?; tail -n 20 $(BUILD)/signoff/straps_drc_extra.log; exit $$status

# RELEASE 1.3 ECO: NO-DATA FDF
# The change is made on release 1.2's final database, which the flow above still builds. The RTL,
# model and bench patches go into a copy of the sources, and the layout into a build folder of
# its own.
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_START := $(FLOW_BUILD)/final/piombino.odb
ECO_CONFIG := signoff/piombino_eco.toml
ECO_DRC_CONFIG := signoff/piombino_eco_drc.toml
ECO_FINAL := $(ECO_BUILD)/final
ECO_GDS_DIR := $(ECO_BUILD)/gds
ECO_CELLS := 15
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_OPENROAD = FLOW_BUILD=$(ECO_BUILD) $(OPENROAD)
BENCH_SOURCES := $(wildcard tb/*.sv tb/*.svh model/*.sv)

.PHONY: eco-src eco-synth eco-layout eco-gds eco-handoff eco-bench eco-checks eco-reports eco-signoff eco-drc-extra

eco-src: $(ECO_SRC)/design.json
eco-synth: $(ECO_BUILD)/synth/piombino.v
eco-layout: $(ECO_FINAL)/piombino.odb
eco-gds: $(ECO_FINAL)/piombino.gds

# PATCHED SOURCES
$(ECO_SRC)/design.json: design.json eco/design_json.py $(ECO_PATCHES) $(RTL_FILES) $(BENCH_SOURCES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 eco/design_json.py design.json $(ECO_SRC) > $@.new
	mv $@.new $@

# The RTL checks of the patched copy: the bench alone, as CI runs it.
eco-bench: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) -j $(JOBS) --only lock,design,bench --out $(BUILD)/signoff/eco_bench

# SYNTHESIS OF THE PATCHED RTL
# The sign-off's equivalence proof compares the ECO netlist with this one. The flow's script is
# used as it is, on the copy.
$(ECO_BUILD)/synth/piombino.v: $(ECO_SRC)/design.json flow/synth.tcl $(FLOW_COMMON)
	@mkdir -p $(ECO_BUILD)/logs
	FLOW_BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" yosys -q -l $(ECO_BUILD)/logs/synth.log -c flow/synth.tcl

# ECO ON THE FINAL DATABASE
# The edit session adds and connects the cells and removes the touched nets' wires. The route
# session routes those nets with every other net held, and the routed nets are put back into the
# edited DEF, from which the final database is read.
$(ECO_BUILD)/eco_cells/piombino.odb $(ECO_BUILD)/eco_cells/piombino.def &: $(ECO_START) eco/nodata.tcl $(FLOW_COMMON)
	@mkdir -p $(ECO_BUILD)/logs
	ECO_START=$(ECO_START) $(ECO_OPENROAD) -log $(ECO_BUILD)/logs/eco_cells.log eco/nodata.tcl > /dev/null \
	  || { rm -f $(ECO_BUILD)/eco_cells/piombino.odb $(ECO_BUILD)/eco_cells/piombino.def; exit 1; }

$(ECO_BUILD)/eco_route/piombino.def: $(ECO_BUILD)/eco_cells/piombino.def eco/route_touched.py eco/splice_nets.py $(FLOW_COMMON)
	@mkdir -p $(ECO_BUILD)/logs
	rm -f $(ECO_BUILD)/eco_route/touched.def $(ECO_BUILD)/reports/eco_released_nets.txt
	for round in 1 2 3; do \
	  FLOW_BUILD=$(ECO_BUILD) openroad -python -no_init -exit -threads $(FLOW_THREADS) \
	    -log $(ECO_BUILD)/logs/eco_route_$$round.log eco/route_touched.py > $(ECO_BUILD)/logs/eco_route_$$round.txt || exit 1; \
	  test -e $(ECO_BUILD)/eco_route/touched.def && break; \
	done; \
	test -e $(ECO_BUILD)/eco_route/touched.def || { echo "ECO route: violations left after three rounds"; exit 1; }
	touch $(ECO_BUILD)/reports/eco_released_nets.txt
	cat $(ECO_BUILD)/reports/eco_nets.txt $(ECO_BUILD)/reports/eco_released_nets.txt > $(ECO_BUILD)/reports/eco_routed_nets.txt
	python3 eco/splice_nets.py $< $(ECO_BUILD)/eco_route/touched.def $(ECO_BUILD)/reports/eco_routed_nets.txt \
	  $(ECO_BUILD)/reports/eco_branches.txt $@.new
	mv $@.new $@

$(ECO_FINAL)/piombino.odb $(ECO_FINAL)/piombino.def &: $(ECO_BUILD)/eco_route/piombino.def eco/final.tcl flow/extract.tcl $(FLOW_COMMON) $(SDC_FILES)
	@mkdir -p $(ECO_BUILD)/logs
	$(ECO_OPENROAD) -log $(ECO_BUILD)/logs/final.log eco/final.tcl > /dev/null || { rm -f $(ECO_FINAL)/piombino.odb $(ECO_FINAL)/piombino.def; exit 1; }
	@if grep -E '^\[WARNING STA-[0-9]+\] .*not found' $(ECO_BUILD)/logs/final.log; then rm -f $(ECO_FINAL)/piombino.odb; exit 1; fi

# GDS
# Stream, seal ring and fill as for release 1.2.
$(ECO_GDS_DIR)/stream.gds: $(ECO_FINAL)/piombino.def flow/gds.py
	@mkdir -p $(ECO_GDS_DIR) $(ECO_BUILD)/logs
	klayout -zz -r flow/gds.py -rd def_file=$< -rd out_file=$@ > $(ECO_BUILD)/logs/stream.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/stream.log; rm -f $@; exit 1; }

$(ECO_GDS_DIR)/sealed.gds: $(ECO_GDS_DIR)/stream.gds flow/setup.tcl
	@test -n "$(DIE_SIZE)" || { echo "die_size not found in flow/setup.tcl"; exit 1; }
	cd $(ECO_GDS_DIR) && PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz \
	  -r $(KLAYOUT_TECH)/tech/scripts/sealring.py -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) \
	  -rd input=$(abspath $<) -rd output=$(abspath $@) > $(abspath $(ECO_BUILD))/logs/sealring.log 2>&1 \
	  || { rm -f $(abspath $@); exit 1; }
	@test -s $@

$(ECO_FINAL)/piombino.gds: $(ECO_GDS_DIR)/sealed.gds flow/fill.py
	klayout -zz -r flow/fill.py -rd in_file=$< -rd out_file=$@ > $(ECO_BUILD)/logs/fill.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/fill.log; rm -f $@; exit 1; }
	@grep '^fill:' $(ECO_BUILD)/logs/fill.log

# HAND-OFF VIEWS
ECO_VIEWS := $(ECO_FINAL)/piombino.lef $(ECO_FINAL)/piombino.v $(ECO_FINAL)/piombino_power.v
ECO_HANDOFF := $(ECO_FINAL)/piombino.gds $(ECO_VIEWS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(ECO_FINAL)/piombino_$(corner).lib $(ECO_FINAL)/piombino_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(ECO_FINAL)/piombino_$(mode).sdc)

eco-handoff: $(ECO_HANDOFF)

define eco_handoff_run
	@mkdir -p $(ECO_BUILD)/logs
	$(1) $(ECO_OPENROAD) -log $(ECO_BUILD)/logs/handoff_$(2).log flow/handoff.tcl > /dev/null || { rm -f $(3); exit 1; }
	@if grep -E '^\[WARNING STA-[0-9]+\] .*not found' $(ECO_BUILD)/logs/handoff_$(2).log; then rm -f $(3); exit 1; fi
endef

$(ECO_VIEWS) &: $(ECO_FINAL)/piombino.odb flow/handoff.tcl flow/extract.tcl $(FLOW_COMMON)
	$(call eco_handoff_run,HANDOFF_STEP=views,views,$(ECO_VIEWS))

$(ECO_FINAL)/piombino_%.sdc: $(ECO_FINAL)/piombino.odb flow/handoff.tcl flow/extract.tcl $(FLOW_COMMON) $(SDC_FILES)
	$(call eco_handoff_run,HANDOFF_STEP=sdc HANDOFF_MODE=$*,$*,$@)

$(ECO_FINAL)/piombino_%.lib $(ECO_FINAL)/piombino_%.spef: $(ECO_FINAL)/piombino.odb flow/handoff.tcl flow/extract.tcl $(FLOW_COMMON) $(SDC_FILES)
	$(call eco_handoff_run,HANDOFF_STEP=corner HANDOFF_CORNER=$*,$*,$(ECO_FINAL)/piombino_$*.lib $(ECO_FINAL)/piombino_$*.spef)

# OWN CHECKS ON THE ECO LAYOUT
# The same checks as release 1.2's, on the ECO's netlist, database and parasitics. The chains and
# the placed database are release 1.2's, which the ECO keeps.
ECO_CHECK_VARS := CHECKS_BUILD=$(ECO_BUILD)/checks FINAL_NETLIST=$(ECO_FINAL)/piombino.v \
  FINAL_ODB=$(ECO_FINAL)/piombino.odb $(foreach corner,slow typ fast,FINAL_SPEF_$(corner)=$(ECO_FINAL)/piombino_$(corner).spef)

eco-checks: eco-handoff
	$(MAKE) -k -j $(CHECK_JOBS) checks $(ECO_CHECK_VARS)

# TIMING REPORTS
# The flow's reports in every mode and corner, and the worst paths through the new cells.
ECO_SLACK_TARGETS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(REPORT_CORNERS),eco-slack-$(mode)-$(corner)))
.PHONY: $(ECO_SLACK_TARGETS)

define eco_slack
eco-slack-$(1)-$(2):
	@mkdir -p $(ECO_BUILD)/reports
	rm -f $(ECO_BUILD)/reports/new_cells_$(1)_$(2).txt
	REPORT_MODE=$(1) REPORT_CORNER=$(2) REPORT_ODB=$(ECO_FINAL)/piombino.odb REPORT_SPEF=$(ECO_FINAL)/piombino_$(2).spef \
	  REPORT_CELLS=$(ECO_CELLS) REPORT_OUT=$(ECO_BUILD)/reports/new_cells_$(1)_$(2).txt \
	  $(OPENROAD) -log $(ECO_BUILD)/reports/new_cells_$(1)_$(2).log eco/new_cell_slack.tcl > /dev/null
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(REPORT_CORNERS),$(eval $(call eco_slack,$(mode),$(corner)))))

eco-reports: eco-handoff
	$(MAKE) -k reports FLOW_BUILD=$(ECO_BUILD)
	$(MAKE) -k $(ECO_SLACK_TARGETS)
	grep -h -E ': (worst slack|no timed path)' $(ECO_BUILD)/reports/new_cells_*.txt

# SIGN-OFF OF THE ECO
# As make signoff: the command on the ECO configuration beside the own checks and the reports.
eco-signoff: eco-handoff $(ECO_BUILD)/synth/piombino.v $(ECO_SRC)/design.json
	@mkdir -p $(BUILD)/signoff
	status=0; \
	signoff run $(ECO_CONFIG) -j $(JOBS) > $(BUILD)/signoff/eco_run.log 2>&1 & run=$$!; \
	$(MAKE) -k -j $(CHECK_JOBS) checks $(ECO_CHECK_VARS) || status=1; \
	$(MAKE) -k eco-reports pad-plan PAD_PLAN_ODB=$(ECO_FINAL)/piombino.odb || status=1; \
	wait $$run || status=1; \
	$(MAKE) -k -o check-shift_ir_drop check-current_density case-current_density $(ECO_CHECK_VARS) \
	  FUNC_CURRENT_DIR=$(BUILD)/signoff/piombino_eco/ir || status=1; \
	cat $(BUILD)/signoff/eco_run.log; \
	exit $$status

# The kit's extra DRC rules on the ECO's GDS, in a run of their own with a time box of four hours.
ECO_DRC_HOURS ?= 4
eco-drc-extra: $(ECO_FINAL)/piombino.gds
	@mkdir -p $(BUILD)/signoff
	timeout $(ECO_DRC_HOURS)h signoff run $(ECO_DRC_CONFIG) -j $(JOBS) --only drc --out $(BUILD)/signoff/eco_drc_extra \
	  > $(BUILD)/signoff/eco_drc_extra.log 2>&1; status=$$?; tail -n 20 $(BUILD)/signoff/eco_drc_extra.log; exit $$status

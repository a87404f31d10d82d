# SIMULATIONS ON THE FINAL NETLIST
FINAL_NETLIST ?= $(BUILD)/piombino/final/piombino.v
CHAIN_LIST ?= $(BUILD)/piombino/chains/scan_chains.txt
CHECKS_BUILD ?= $(BUILD)/checks
SIM_BUILD := $(CHECKS_BUILD)/sim
SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SHIFT_VCD ?= $(CHECKS_BUILD)/shift_activity.vcd

.PHONY: checks check-cases check-scan_shift_sim check-bist_sim check-xprop_sim
.PHONY: case-scan_shift_sim case-scan_shift_gate case-scan_shift_enable case-bist_sim case-xprop_sim

checks: check-scan_shift_sim check-bist_sim check-xprop_sim
check-cases: case-scan_shift_sim case-scan_shift_gate case-scan_shift_enable case-bist_sim case-xprop_sim

# The kit's cell models have no delay, so in Icarus a flop deeper in the clock tree takes the new Q
# of a flop nearer the root in the same time step. A copy with 0.1 ns on every flop and latch output
# is compiled instead. Its specify blocks are dropped because Icarus cannot parse them, and the
# delayed pins of their timing checks become the pins themselves.
$(SIM_BUILD)/sg13g2_stdcell.v: $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	@mkdir -p $(@D)
	sed -e '/^\s*specify/,/^\s*endspecify/d' -e 's/delayed_//g' \
	  -e 's/^\(\s*\)buf (Q\(_N\)\?, int_fwire_IQ\(N\)\?);/\1buf #0.1 (Q\2, int_fwire_IQ\3);/' $< > $@

SIM_MODELS := checks/scan_shift/bondpad_70x70.v $(SIM_BUILD)/sg13g2_stdcell.v \
  $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(SIM_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Scan shift, with the activity of its last 100 shift cycles for the shift IR drop.
check-scan_shift_sim: $(SIM_BUILD)/sg13g2_stdcell.v
	python3 checks/scan_shift/scan_shift_sim.py --netlist $(FINAL_NETLIST) --chains $(CHAIN_LIST) \
	  --models $(SIM_MODELS) --work $(SIM_BUILD)/scan_shift_sim --report $(CHECKS_BUILD)/scan_shift_sim.txt \
	  --vcd $(SHIFT_VCD) --window 100

check-bist_sim: $(SIM_BUILD)/sg13g2_stdcell.v
	python3 checks/bist/bist_sim.py --netlist $(FINAL_NETLIST) --models $(SIM_MODELS) \
	  --work $(SIM_BUILD)/bist_sim --report $(CHECKS_BUILD)/bist_sim.txt

check-xprop_sim: $(SIM_BUILD)/sg13g2_stdcell.v
	python3 checks/xprop/xprop_sim.py --netlist $(FINAL_NETLIST) --models $(SIM_MODELS) \
	  --work $(SIM_BUILD)/xprop_sim --report $(CHECKS_BUILD)/xprop_sim.txt

# SIMULATION BAD INPUTS
# Each case is a copy of the final netlist edited by the sed script in its tests/cases folder. The
# copy must differ from the netlist, so that a script that matches nothing cannot pass as a fault,
# and the case passes only on the FAIL line of the check's own report.
# scan_shift_sim: the scan input of the scan output register of chain 5 is tied low, and in a second
# case the latch of the falling-edge gate is never cleared, as a kit clock gate would behave. In a
# third the test enable of one clock gate is tied low.
# bist_sim: bit 0 of the BIST write data of memory 5 (u_irx.u_bank1) is tied low.
# xprop_sim: the output enable of the spi_miso pad is left open.
CASES_BUILD := $(CHECKS_BUILD)/cases

case-scan_shift_sim: $(SIM_BUILD)/sg13g2_stdcell.v
	@mkdir -p $(CASES_BUILD)/scan_shift_sim
	sed -f tests/cases/scan_shift_sim/cut_link.sed $(FINAL_NETLIST) > $(CASES_BUILD)/scan_shift_sim/piombino.v
	! cmp -s $(FINAL_NETLIST) $(CASES_BUILD)/scan_shift_sim/piombino.v
	rm -f $(CASES_BUILD)/scan_shift_sim.txt
	-python3 checks/scan_shift/scan_shift_sim.py --netlist $(CASES_BUILD)/scan_shift_sim/piombino.v \
	  --chains $(CHAIN_LIST) --models $(SIM_MODELS) --work $(CASES_BUILD)/scan_shift_sim \
	  --report $(CASES_BUILD)/scan_shift_sim.txt
	tail -n 1 $(CASES_BUILD)/scan_shift_sim.txt | grep '^FAIL scan_shift_sim '

case-scan_shift_gate: $(SIM_BUILD)/sg13g2_stdcell.v
	@mkdir -p $(CASES_BUILD)/scan_shift_gate
	sed -f tests/cases/scan_shift_sim/sticky_gate.sed $(FINAL_NETLIST) > $(CASES_BUILD)/scan_shift_gate/piombino.v
	! cmp -s $(FINAL_NETLIST) $(CASES_BUILD)/scan_shift_gate/piombino.v
	rm -f $(CASES_BUILD)/scan_shift_gate.txt
	-python3 checks/scan_shift/scan_shift_sim.py --netlist $(CASES_BUILD)/scan_shift_gate/piombino.v \
	  --chains $(CHAIN_LIST) --models $(SIM_MODELS) --work $(CASES_BUILD)/scan_shift_gate \
	  --report $(CASES_BUILD)/scan_shift_gate.txt
	tail -n 1 $(CASES_BUILD)/scan_shift_gate.txt | grep '^FAIL scan_shift_sim '

case-scan_shift_enable: $(SIM_BUILD)/sg13g2_stdcell.v
	@mkdir -p $(CASES_BUILD)/scan_shift_enable
	sed -f tests/cases/scan_shift_sim/gate_enable_low.sed $(FINAL_NETLIST) > $(CASES_BUILD)/scan_shift_enable/piombino.v
	! cmp -s $(FINAL_NETLIST) $(CASES_BUILD)/scan_shift_enable/piombino.v
	rm -f $(CASES_BUILD)/scan_shift_enable.txt
	-python3 checks/scan_shift/scan_shift_sim.py --netlist $(CASES_BUILD)/scan_shift_enable/piombino.v \
	  --chains $(CHAIN_LIST) --models $(SIM_MODELS) --work $(CASES_BUILD)/scan_shift_enable \
	  --report $(CASES_BUILD)/scan_shift_enable.txt
	grep -q 'clock gates see SCE low before the first shift edge' $(CASES_BUILD)/scan_shift_enable.txt
	tail -n 1 $(CASES_BUILD)/scan_shift_enable.txt | grep '^FAIL scan_shift_sim '

case-bist_sim: $(SIM_BUILD)/sg13g2_stdcell.v
	@mkdir -p $(CASES_BUILD)/bist_sim
	sed -f tests/cases/bist_sim/stuck_data.sed $(FINAL_NETLIST) > $(CASES_BUILD)/bist_sim/piombino.v
	! cmp -s $(FINAL_NETLIST) $(CASES_BUILD)/bist_sim/piombino.v
	rm -f $(CASES_BUILD)/bist_sim.txt
	-python3 checks/bist/bist_sim.py --netlist $(CASES_BUILD)/bist_sim/piombino.v --models $(SIM_MODELS) \
	  --work $(CASES_BUILD)/bist_sim --report $(CASES_BUILD)/bist_sim.txt
	tail -n 1 $(CASES_BUILD)/bist_sim.txt | grep '^FAIL bist_sim '

case-xprop_sim: $(SIM_BUILD)/sg13g2_stdcell.v
	@mkdir -p $(CASES_BUILD)/xprop_sim
	sed -f tests/cases/xprop_sim/open_enable.sed $(FINAL_NETLIST) > $(CASES_BUILD)/xprop_sim/piombino.v
	! cmp -s $(FINAL_NETLIST) $(CASES_BUILD)/xprop_sim/piombino.v
	rm -f $(CASES_BUILD)/xprop_sim.txt
	-python3 checks/xprop/xprop_sim.py --netlist $(CASES_BUILD)/xprop_sim/piombino.v --models $(SIM_MODELS) \
	  --work $(CASES_BUILD)/xprop_sim --report $(CASES_BUILD)/xprop_sim.txt
	tail -n 1 $(CASES_BUILD)/xprop_sim.txt | grep '^FAIL xprop_sim '

# SHIFT IR DROP
FINAL_ODB ?= $(BUILD)/piombino/final/piombino.odb
FINAL_SPEF_typ ?= $(BUILD)/piombino/final/piombino_typ.spef
SHIFT_VCD_SCOPE ?= scan_shift_tb/dut
IR_CASES_BUILD := $(CHECKS_BUILD)/cases

.PHONY: check-shift_ir_drop case-shift_ir_drop
checks: check-shift_ir_drop
check-cases: case-shift_ir_drop

# $(1) report, $(2) settings that replace the check's own. The power is found in a session of its
# own, because the grid solver adds the timer's power to any that it is given. Where a feed point
# covers no node of the grid, the solver makes up sources of its own (PSM-0071 to 0073), and the
# run is void.
define shift_ir_drop
	@mkdir -p $(dir $(1))
	rm -f $(1) $(1:.txt=)/shift_power.txt
	FINAL_ODB=$(FINAL_ODB) FINAL_SPEF=$(FINAL_SPEF_typ) SHIFT_VCD=$(SHIFT_VCD) SHIFT_VCD_SCOPE=$(SHIFT_VCD_SCOPE) \
	  CHECK_WORK=$(1:.txt=) openroad -no_init -exit -threads 4 -log $(1:.txt=_power.log) checks/ir/shift_power.tcl > /dev/null
	FINAL_ODB=$(FINAL_ODB) SHIFT_VCD=$(SHIFT_VCD) SHIFT_IR_CASE=$(2) CHECK_REPORT=$(1) CHECK_WORK=$(1:.txt=) \
	  openroad -no_init -exit -threads 4 -log $(1:.txt=.log) checks/ir/shift_ir_drop.tcl > /dev/null
	! grep -E 'PSM-007[123]' $(1:.txt=.log)
endef

# The shift simulation writes the activity, so it runs first.
check-shift_ir_drop: | check-scan_shift_sim
	$(call shift_ir_drop,$(CHECKS_BUILD)/shift_ir_drop.txt,)
	tail -n 1 $(CHECKS_BUILD)/shift_ir_drop.txt | grep '^PASS shift_ir_drop '

# Only the south supply pair feeds the core. The case must fail on a rail over its limit, and not
# only on a missing input.
case-shift_ir_drop: | check-scan_shift_sim
	$(call shift_ir_drop,$(IR_CASES_BUILD)/shift_ir_drop.txt,tests/cases/shift_ir_drop/south_pads_only.tcl)
	grep -E '^V(DD|SS) .* over ' $(IR_CASES_BUILD)/shift_ir_drop.txt
	tail -n 1 $(IR_CASES_BUILD)/shift_ir_drop.txt | grep '^FAIL shift_ir_drop '

# LAYOUT CHECKS
PLACE_ODB ?= $(BUILD)/piombino/place/piombino.odb
FINAL_SPEF_slow ?= $(BUILD)/piombino/final/piombino_slow.spef
FINAL_SPEF_fast ?= $(BUILD)/piombino/final/piombino_fast.spef
INSERTION_LIMIT_NS ?= 3.5
STAGGER_STEP_NS ?= 2.0
STAGGER_SPAN_NS ?= 18.0
SHIFT_WINDOW := $(SHIFT_HIGH_NS) $(SHIFT_HIGH_SHORT_NS) $(SHIFT_HIGH_LONG_NS)
CLOCK_CORNERS := slow typ fast
LAYOUT_CHECKS := insertion_delay stagger_step chain_length hold_buffer_area utilization tm2_spacing routing_layer
LAYOUT_CASES := $(CHECKS_BUILD)/cases

.PHONY: $(LAYOUT_CHECKS:%=check-%) $(LAYOUT_CHECKS:%=case-%) FORCE
FORCE:
checks: $(LAYOUT_CHECKS:%=check-%)
check-cases: $(LAYOUT_CHECKS:%=case-%)

# A report passes when its last line is PASS with a figure. A bad input must give FAIL with a
# figure, so a check that stops without judging fails its case too.
verdict = tail -n 1 $(3) | grep -Eq '^$(1) $(2) [-0-9.]' || { echo "$(2): expected $(1), see $(3)"; exit 1; }

# CLOCK ARRIVAL TABLES
# $(1) mode, $(2) corner, $(3) the check that judges the table, $(4) the table's suffix and $(5) its
# high phase, for the ends of the shift clock's window. The nominal tables take the SDC's own
# waveform. The check's old report goes first, so that a table that cannot be made leaves no verdict
# behind.
define clock_arrivals
$(CHECKS_BUILD)/arrivals/$(1)_$(2)$(4).txt: FORCE
	@mkdir -p $$(@D)
	rm -f $(CHECKS_BUILD)/$(3).txt
	CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(FINAL_SPEF_$(2)) CHECK_OUT=$$@ \
	  $(if $(5),CHECK_HIGH_NS=$(5)) $(OPENROAD) -log $$(@:.txt=.log) checks/layout/clock_arrivals.tcl > /dev/null
endef
$(foreach corner,$(CLOCK_CORNERS),$(eval $(call clock_arrivals,func,$(corner),insertion_delay)))
$(foreach corner,$(CLOCK_CORNERS),$(eval $(call clock_arrivals,shift,$(corner),stagger_step)))
$(foreach corner,$(CLOCK_CORNERS),$(eval $(call clock_arrivals,shift,$(corner),stagger_step,_short,$(SHIFT_HIGH_SHORT_NS))))
$(foreach corner,$(CLOCK_CORNERS),$(eval $(call clock_arrivals,shift,$(corner),stagger_step,_long,$(SHIFT_HIGH_LONG_NS))))
SHIFT_TABLES := $(foreach phase,_short _long,$(CLOCK_CORNERS:%=shift_%$(phase).txt)) $(CLOCK_CORNERS:%=shift_%.txt)

# INSERTION DELAY AND STAGGER
check-insertion_delay: $(CLOCK_CORNERS:%=$(CHECKS_BUILD)/arrivals/func_%.txt)
	tclsh checks/layout/insertion_delay.tcl $(CHECKS_BUILD)/arrivals $(INSERTION_LIMIT_NS) > $(CHECKS_BUILD)/insertion_delay.txt
	@$(call verdict,PASS,insertion_delay,$(CHECKS_BUILD)/insertion_delay.txt)

check-stagger_step: $(SHIFT_TABLES:%=$(CHECKS_BUILD)/arrivals/%)
	tclsh checks/layout/stagger_step.tcl $(CHECKS_BUILD)/arrivals $(STAGGER_STEP_NS) $(STAGGER_SPAN_NS) \
	  $(SHIFT_WINDOW) > $(CHECKS_BUILD)/stagger_step.txt
	@$(call verdict,PASS,stagger_step,$(CHECKS_BUILD)/stagger_step.txt)

# CLOCK TRIALS AT GLOBAL ROUTE
# The same tables and judgements on the global-route database, with global-route parasitics, for
# trials of the clock tree before detailed routing. They report and are no part of the checks.
GROUTE_ODB ?= $(BUILD)/piombino/groute/piombino.odb
GROUTE_ARRIVALS := $(CHECKS_BUILD)/groute_arrivals
.PHONY: groute-clocks

define groute_arrivals
$(GROUTE_ARRIVALS)/$(1)_$(2)$(3).txt: $(GROUTE_ODB) checks/layout/clock_arrivals.tcl
	@mkdir -p $$(@D)
	CHECK_GROUTE=1 CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_ODB=$(GROUTE_ODB) CHECK_OUT=$$@ \
	  $(if $(4),CHECK_HIGH_NS=$(4)) $(OPENROAD) -log $$(@:.txt=.log) checks/layout/clock_arrivals.tcl > /dev/null
endef
$(foreach corner,$(CLOCK_CORNERS),$(eval $(call groute_arrivals,func,$(corner))))
$(foreach corner,$(CLOCK_CORNERS),$(eval $(call groute_arrivals,shift,$(corner))))
$(foreach corner,$(CLOCK_CORNERS),$(eval $(call groute_arrivals,shift,$(corner),_short,$(SHIFT_HIGH_SHORT_NS))))
$(foreach corner,$(CLOCK_CORNERS),$(eval $(call groute_arrivals,shift,$(corner),_long,$(SHIFT_HIGH_LONG_NS))))

groute-clocks: $(CLOCK_CORNERS:%=$(GROUTE_ARRIVALS)/func_%.txt) $(SHIFT_TABLES:%=$(GROUTE_ARRIVALS)/%)
	tclsh checks/layout/insertion_delay.tcl $(GROUTE_ARRIVALS) $(INSERTION_LIMIT_NS) > $(GROUTE_ARRIVALS)/insertion_delay.txt
	tclsh checks/layout/stagger_step.tcl $(GROUTE_ARRIVALS) $(STAGGER_STEP_NS) $(STAGGER_SPAN_NS) $(SHIFT_WINDOW) \
	  > $(GROUTE_ARRIVALS)/stagger_step.txt
	cat $(GROUTE_ARRIVALS)/insertion_delay.txt $(GROUTE_ARRIVALS)/stagger_step.txt

case-insertion_delay:
	@mkdir -p $(LAYOUT_CASES)
	tclsh checks/layout/insertion_delay.tcl tests/cases/insertion_delay $(INSERTION_LIMIT_NS) \
	  > $(LAYOUT_CASES)/insertion_delay.txt
	@$(call verdict,FAIL,insertion_delay,$(LAYOUT_CASES)/insertion_delay.txt)

# The step case has one step under its limit, and the span case only a span over its limit, both
# judged at the nominal high phase alone, so their tables stand for the window's ends too. The window
# case is r18's layout timed over a window from 8.30 to 10.39 ns, about 0.1 ns past the layout's limit
# at each end at slow, so that exactly the step into group 2 at the short end and the span at the long
# end fail.
define nominal_case
	rm -rf $(LAYOUT_CASES)/$(1) && mkdir -p $(LAYOUT_CASES)/$(1)
	for corner in $(CLOCK_CORNERS); do \
	  for table in shift_$$corner shift_$${corner}_short shift_$${corner}_long; do \
	    cp tests/cases/stagger_step/$(1)/shift_$$corner.txt $(LAYOUT_CASES)/$(1)/$$table.txt || exit 1; \
	  done; \
	done
endef

case-stagger_step:
	$(call nominal_case,step)
	tclsh checks/layout/stagger_step.tcl $(LAYOUT_CASES)/step $(STAGGER_STEP_NS) $(STAGGER_SPAN_NS) \
	  $(SHIFT_HIGH_NS) $(SHIFT_HIGH_NS) $(SHIFT_HIGH_NS) > $(LAYOUT_CASES)/stagger_step.txt
	@$(call verdict,FAIL,stagger_step,$(LAYOUT_CASES)/stagger_step.txt)
	grep -q ' ends at fast, nominal high phase .* under ' $(LAYOUT_CASES)/stagger_step.txt
	$(call nominal_case,span)
	tclsh checks/layout/stagger_step.tcl $(LAYOUT_CASES)/span $(STAGGER_STEP_NS) $(STAGGER_SPAN_NS) \
	  $(SHIFT_HIGH_NS) $(SHIFT_HIGH_NS) $(SHIFT_HIGH_NS) > $(LAYOUT_CASES)/stagger_span.txt
	@$(call verdict,FAIL,stagger_step,$(LAYOUT_CASES)/stagger_span.txt)
	grep -q '^span from group 0 to group 3 at slow, nominal .* over ' $(LAYOUT_CASES)/stagger_span.txt
	! grep -q ' under ' $(LAYOUT_CASES)/stagger_span.txt
	tclsh checks/layout/stagger_step.tcl tests/cases/stagger_step/window $(STAGGER_STEP_NS) $(STAGGER_SPAN_NS) \
	  $(SHIFT_HIGH_NS) 8.30 10.39 > $(LAYOUT_CASES)/stagger_window.txt
	@$(call verdict,FAIL,stagger_step,$(LAYOUT_CASES)/stagger_window.txt)
	grep -q '^group 2 starts .* ends at slow, short high phase 8.300 ns, under ' $(LAYOUT_CASES)/stagger_window.txt
	grep -q '^span from group 0 to group 3 at slow, long high phase 10.390 ns, is .* over ' $(LAYOUT_CASES)/stagger_window.txt
	test `grep -c ' over \| under \| not ' $(LAYOUT_CASES)/stagger_window.txt` -eq 2

# DATABASE CHECKS
# $(1) key, $(2) verdict, $(3) report, then the script's inputs. The old report goes first, except
# for utilization, whose report already holds the final figure.
define database_check
	@mkdir -p $(dir $(3))
	$(if $(filter utilization,$(1)),,rm -f $(3))
	$(4) CHECK_REPORT=$(3) $(OPENROAD) -log $(3:.txt=.log) checks/layout/$(1).tcl > /dev/null
	@$(call verdict,$(2),$(1),$(3))
endef

check-chain_length:
	$(call database_check,chain_length,PASS,$(CHECKS_BUILD)/chain_length.txt,CHECK_ODB=$(FINAL_ODB) CHAIN_LIST=$(CHAIN_LIST))

check-hold_buffer_area:
	$(call database_check,hold_buffer_area,PASS,$(CHECKS_BUILD)/hold_buffer_area.txt,CHECK_ODB=$(FINAL_ODB))

# The final figure is reported first, and the placed one is judged on the last line.
check-utilization:
	@mkdir -p $(CHECKS_BUILD)
	rm -f $(CHECKS_BUILD)/utilization.txt
	CHECK_STAGE=final CHECK_ODB=$(FINAL_ODB) CHECK_REPORT=$(CHECKS_BUILD)/utilization.txt \
	  $(OPENROAD) -log $(CHECKS_BUILD)/utilization_final.log checks/layout/utilization.tcl > /dev/null
	$(call database_check,utilization,PASS,$(CHECKS_BUILD)/utilization.txt,CHECK_STAGE=place CHECK_ODB=$(PLACE_ODB))

check-tm2_spacing:
	$(call database_check,tm2_spacing,PASS,$(CHECKS_BUILD)/tm2_spacing.txt,CHECK_ODB=$(FINAL_ODB))

check-routing_layer:
	$(call database_check,routing_layer,PASS,$(CHECKS_BUILD)/routing_layer.txt,CHECK_ODB=$(FINAL_ODB))

case-chain_length:
	$(call database_check,chain_length,FAIL,$(LAYOUT_CASES)/chain_length.txt,CHECK_ODB=tests/cases/chain_length/chains.def \
	  CHAIN_LIST=tests/cases/chain_length/scan_chains.txt)

case-hold_buffer_area:
	$(call database_check,hold_buffer_area,FAIL,$(LAYOUT_CASES)/hold_buffer_area.txt,CHECK_ODB=tests/cases/hold_buffer_area/cells.def)

case-utilization:
	rm -f $(LAYOUT_CASES)/utilization.txt
	$(call database_check,utilization,FAIL,$(LAYOUT_CASES)/utilization.txt,CHECK_STAGE=place CHECK_ODB=tests/cases/utilization/placed.def)

case-tm2_spacing:
	$(call database_check,tm2_spacing,FAIL,$(LAYOUT_CASES)/tm2_spacing.txt,CHECK_ODB=tests/cases/tm2_spacing/straps.def)

# The routing case edits a copy of the final database, adding a TopMetal1 wire to a clock net and
# a TopMetal2 wire that leaves the phy_lreq pads, and both must be found.
case-routing_layer:
	@mkdir -p $(LAYOUT_CASES)/routing_layer
	CASE_SOURCE=$(FINAL_ODB) CASE_ODB=$(LAYOUT_CASES)/routing_layer/piombino.odb \
	  $(OPENROAD) -log $(LAYOUT_CASES)/routing_layer/edit.log tests/cases/routing_layer/high_wires.tcl > /dev/null
	$(call database_check,routing_layer,FAIL,$(LAYOUT_CASES)/routing_layer.txt,CHECK_ODB=$(LAYOUT_CASES)/routing_layer/piombino.odb)
	grep -q '^phy_lreq .* TopMetal2 at ' $(LAYOUT_CASES)/routing_layer.txt
	grep -q ' TopMetal1 at ' $(LAYOUT_CASES)/routing_layer.txt

# PAD PLAN BAD INPUT
# A copy of the final database with the phy_lreq and sout0_start pads swapped and the north I/O
# ground pad removed. The pad plan must refuse it for both reasons.
.PHONY: case-pad_plan
check-cases: case-pad_plan

case-pad_plan:
	@mkdir -p $(LAYOUT_CASES)/pad_plan
	rm -f $(LAYOUT_CASES)/pad_plan/pad_plan.rst
	CASE_SOURCE=$(FINAL_ODB) CASE_ODB=$(LAYOUT_CASES)/pad_plan/piombino.odb \
	  $(OPENROAD) -log $(LAYOUT_CASES)/pad_plan/edit.log tests/cases/pad_plan/swap_sides.tcl > /dev/null
	! PAD_PLAN_ODB=$(LAYOUT_CASES)/pad_plan/piombino.odb PAD_PLAN_OUT=$(LAYOUT_CASES)/pad_plan/pad_plan.rst \
	  $(OPENROAD) -log $(LAYOUT_CASES)/pad_plan/pad_plan.log flow/pad_plan.tcl > /dev/null
	grep -q 'phy_lreq is on the south side' $(LAYOUT_CASES)/pad_plan/pad_plan.log
	grep -q 'north supply pads are' $(LAYOUT_CASES)/pad_plan/pad_plan.log
	test ! -e $(LAYOUT_CASES)/pad_plan/pad_plan.rst

include checks/phy_scan/phy_scan.mk
checks: check-phy_scan_sim
check-cases: case-phy_scan_sim
include checks/scan_shift_sdf.mk
include checks/ir/current_density.mk

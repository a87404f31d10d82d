# SHIFT WITH LAYOUT DELAYS
# scan_shift_sdf: the scan shift on the final netlist with the delays of the final layout, written as
# SDF at slow and at fast, through each high phase of the shift clock's window. The bad input is the
# slow SDF with the clock of one lockup latch 3 ns late, so that its hop races.
SDF_BUILD := $(CHECKS_BUILD)/scan_shift_sdf
SDF_CORNERS := slow fast
SDF_HIGH_NS ?= 9.35 8.85 9.85
SDF_CASE_HIGH_NS ?= 9.35
SDF_OPENROAD := openroad -no_init -exit -threads 2
SDF_MODELS := $(subst $(SIM_BUILD)/sg13g2_stdcell.v,$(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v,$(SIM_MODELS))

.PHONY: check-scan_shift_sdf case-scan_shift_sdf
.SECONDARY: $(SDF_CORNERS:%=$(SDF_BUILD)/piombino_%.sdf)
checks: check-scan_shift_sdf
check-cases: case-scan_shift_sdf

# Each corner's SDF is written by an OpenROAD run that loads that corner alone.
$(SDF_BUILD)/piombino_%.sdf: FORCE
	@mkdir -p $(@D)
	rm -f $@
	CHECK_CORNER=$* CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(FINAL_SPEF_$*) CHECK_OUT=$@ \
	  $(SDF_OPENROAD) -log $(@:.sdf=.log) checks/scan_shift/write_sdf.tcl > /dev/null || { rm -f $@; exit 1; }

# A corner that fails leaves its report, and the joined report judges both.
$(SDF_BUILD)/scan_shift_sdf_%.txt: $(SDF_BUILD)/piombino_%.sdf FORCE
	rm -f $@
	-python3 checks/scan_shift/scan_shift_sdf.py --corner $* --netlist $(FINAL_NETLIST) --chains $(CHAIN_LIST) \
	  --sdf $< --models $(SDF_MODELS) --high $(SDF_HIGH_NS) --work $(SDF_BUILD)/sim_$* --report $@

check-scan_shift_sdf: $(SDF_CORNERS:%=$(SDF_BUILD)/scan_shift_sdf_%.txt)
	python3 checks/scan_shift/scan_shift_sdf.py --join $^ $(CHECKS_BUILD)/scan_shift_sdf.txt
	tail -n 1 $(CHECKS_BUILD)/scan_shift_sdf.txt | grep -q '^PASS scan_shift_sdf '

# The race must show in chain 6 with every SDF entry annotated.
case-scan_shift_sdf: $(SDF_BUILD)/piombino_slow.sdf
	@mkdir -p $(CASES_BUILD)/scan_shift_sdf
	sed -f tests/cases/scan_shift_sdf/late_lockup_gate.sed $< > $(CASES_BUILD)/scan_shift_sdf/piombino_slow.sdf
	! cmp -s $< $(CASES_BUILD)/scan_shift_sdf/piombino_slow.sdf
	rm -f $(CASES_BUILD)/scan_shift_sdf.txt
	-python3 checks/scan_shift/scan_shift_sdf.py --corner slow --netlist $(FINAL_NETLIST) --chains $(CHAIN_LIST) \
	  --sdf $(CASES_BUILD)/scan_shift_sdf/piombino_slow.sdf --models $(SDF_MODELS) --high $(SDF_CASE_HIGH_NS) \
	  --work $(CASES_BUILD)/scan_shift_sdf/sim --report $(CASES_BUILD)/scan_shift_sdf.txt
	grep -q '^last SDF entry (marker cell) annotated: rise 1.234 ns, fall 2.345 ns$$' $(CASES_BUILD)/scan_shift_sdf.txt
	grep -Eq '^chain 6: .* ([1-9][0-9]* mismatches|[1-9][0-9]* wrong cell values)' $(CASES_BUILD)/scan_shift_sdf.txt
	tail -n 1 $(CASES_BUILD)/scan_shift_sdf.txt | grep '^FAIL scan_shift_sdf slow, .* 0 SDF errors'

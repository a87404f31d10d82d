# Piombino top-level make file: RTL checks, models, flow stages and sign-off.

SHELL := /bin/bash
BUILD ?= build
CONFIG := signoff/piombino.toml
JOBS ?= 8
# The own checks run beside signoff run, the two scan shift simulations with delays among them.
CHECK_JOBS ?= 4

.PHONY: all lint lint-case test bench mutants coverage model model-counterexamples early picture check-floorplan signoff drc-extra clean

all: place

# RTL
RTL_FILES := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

# Verilator on the RTL, with the kit's cell, pad and SRAM models as libraries; the waivers and
# their reasons are in checks/lint/waivers.vlt. lint-case runs it on a bad input that must fail.
LINT = verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
  --timescale 1ns/1ps -Wno-TIMESCALEMOD -Wno-SPECIFYIGN checks/lint/waivers.vlt \
  $(addprefix -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/,sg13g2_stdcell/verilog/sg13g2_udp.v \
    sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_io/verilog/sg13g2_io.v \
    sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
    sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v) \
  --top-module piombino

lint:
	$(LINT) $(RTL_FILES)

lint-case:
	@mkdir -p $(BUILD)/cases/lint/rtl
	sed -f tests/cases/lint/sync_bypass.sed rtl/sync_2ff.sv > $(BUILD)/cases/lint/rtl/sync_2ff.sv
	! cmp -s rtl/sync_2ff.sv $(BUILD)/cases/lint/rtl/sync_2ff.sv
	! $(LINT) $(patsubst rtl/sync_2ff.sv,$(BUILD)/cases/lint/rtl/sync_2ff.sv,$(RTL_FILES)) \
	  > $(BUILD)/cases/lint/lint.txt 2>&1
	grep -q "UNUSEDSIGNAL: .*sync_2ff.sv.*stage1_q" $(BUILD)/cases/lint/lint.txt

# SIGN-OFF GROUPS USED WHILE WORKING
test:
	signoff lock
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out $(BUILD)/signoff/test

bench:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench --out $(BUILD)/signoff/bench

coverage:
	signoff run $(CONFIG) -j $(JOBS) --only coverage --out $(BUILD)/signoff/coverage

model:
	$(MAKE) -C model BUILD=$(CURDIR)/$(BUILD)/model

model-counterexamples:
	$(MAKE) -C model BUILD=$(CURDIR)/$(BUILD)/model counterexamples

early: $(BUILD)/piombino/place/piombino.odb
	signoff run $(CONFIG) -j $(JOBS) --early $< --out $(BUILD)/signoff/early

include flow/flow.mk
include checks/checks.mk

# LAYOUT PICTURE
picture: $(FLOW_BUILD)/final/piombino.def
	klayout -zz -r flow/picture.py -rd def_file=$< -rd out_file=runs/layout.png -rd size=900

# SIGN-OFF
# The flow runs to the GDS and the hand-off views, then the command beside the project's own
# checks, the hand-off timing reports and the pad plan, which read the same final views and write
# to folders of their own. The current density check reads the command's functional currents, so
# it runs with its bad input once the command has ended, and the shift IR check that wrote the
# shift currents is not made again. The command's output is kept in a file and printed when it
# ends, so that its verdict is the target's last lines. Each part runs whatever the others give,
# and a failure of any fails the target.
signoff: gds handoff
	@mkdir -p $(BUILD)/signoff
	status=0; \
	signoff run $(CONFIG) -j $(JOBS) > $(BUILD)/signoff/run.log 2>&1 & run=$$!; \
	$(MAKE) -k -j $(CHECK_JOBS) checks || status=1; \
	$(MAKE) -k reports pad-plan || status=1; \
	wait $$run || status=1; \
	$(MAKE) -k -o check-shift_ir_drop check-current_density case-current_density \
	  FUNC_CURRENT_DIR=$(BUILD)/signoff/piombino/ir || status=1; \
	cat $(BUILD)/signoff/run.log; \
	exit $$status

# The kit's extra DRC rules on the final GDS, in a run of their own with a time box.
DRC_EXTRA_HOURS ?= 5.5
drc-extra: gds
	@mkdir -p $(BUILD)/signoff
	timeout $(DRC_EXTRA_HOURS)h signoff run signoff/piombino_drc.toml -j $(JOBS) --only drc --out $(BUILD)/signoff/drc_extra \
	  > $(BUILD)/signoff/drc_extra.log 2>&1; status=$$?; tail -n 20 $(BUILD)/signoff/drc_extra.log; exit $$status

clean:
	rm -rf $(BUILD)/piombino $(BUILD)/signoff

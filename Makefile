# Piombino top-level make file: RTL checks, models, flow stages and sign-off.

SHELL := /bin/bash
BUILD ?= build
CONFIG := signoff/piombino.toml
JOBS ?= 8

.PHONY: all lint test bench mutants coverage model model-counterexamples early picture check-floorplan signoff clean

all: place

# RTL
RTL_FILES := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
	  -y $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog \
	  --top-module piombino $(RTL_FILES)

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
picture: $(BUILD)/piombino/final/piombino.def
	klayout -zz -r flow/picture.py -rd def_file=$< -rd out_file=runs/layout.png -rd size=900

# SIGN-OFF
# The flow runs to the GDS and the hand-off views, then the command beside the project's own
# checks, the hand-off timing reports and the pad plan, which read the same final views and write
# to folders of their own. The command's output is kept in a file and printed when it ends, so that
# its verdict is the target's last lines. Each part runs whatever the others give, and a failure of
# any fails the target.
signoff: gds handoff
	@mkdir -p $(BUILD)/signoff
	status=0; \
	signoff run $(CONFIG) -j $(JOBS) > $(BUILD)/signoff/run.log 2>&1 & run=$$!; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) -k reports pad-plan || status=1; \
	wait $$run || status=1; \
	cat $(BUILD)/signoff/run.log; \
	exit $$status

clean:
	rm -rf $(BUILD)/piombino $(BUILD)/signoff

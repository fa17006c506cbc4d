SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build
THREADS ?= 4

.PHONY: all synth eq synth-lane synth-top eq-lane eq-top clean FORCE
all: synth eq
synth: synth-lane synth-top
eq: eq-lane eq-top

# SOURCES
# The RTL file lists are those of the design descriptions, so synthesis,
# equivalence and sign-off read the same files.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
LANE_RTL := $(call design_files,designs/tic_lane.json)
TOP_RTL := $(call design_files,designs/tic_top.json)
LANE_SDC := $(wildcard constraints/tic_lane/*.sdc)
TOP_SDC := $(wildcard constraints/tic_top/*.sdc)

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates. The
# stamp holds a hash of the files and settings, and is rewritten only when
# that hash differs, so make sees it as new only then.
# $(call content_stamp,stamp,files,settings)
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi
endef

FORCE:

# TOOLS AND FLOW
include tools/tools.mk
-include flow/flow.mk

clean:
	rm -rf $(BUILD)/tic_lane/synth $(BUILD)/tic_top/synth $(BUILD)/eq

# PROJECT CHECKS
-include checks/checks.mk

# SIGN-OFF
# Every level from a clean checkout to GDS, then the sign-off command at each
# level, the lane first because the top's run needs the lane's verdict, then
# the project's own checks.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_CORES ?= 12

.PHONY: signoff signoff-lane signoff-top ci ci-function ci-lane ci-top ci-early
signoff: signoff-lane signoff-top
	$(MAKE) checks

signoff-lane: lane
	signoff run signoff/tic_lane.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/tic_lane

signoff-top: top signoff-lane
	signoff run signoff/tic_top.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/tic_top

# CONTINUOUS INTEGRATION
# The function checks at both levels, the model's and the checks' own tests,
# the lane's flow through global placement with its floorplan check and the
# equivalence of that netlist, and the early sign-off of every level.
CI_OUT := $(BUILD)/ci
CI_FUNCTION := lock,design,bench,mutants

ci: ci-function ci-lane ci-top ci-early

ci-function:
	signoff lock
	signoff run signoff/tic_lane.toml --only $(CI_FUNCTION) -j $(SIGNOFF_CORES) --out $(CI_OUT)/tic_lane_function
	signoff run signoff/tic_top.toml --only $(CI_FUNCTION) -j $(SIGNOFF_CORES) --out $(CI_OUT)/tic_top_function
	python3 -m pytest -q model tests

ci-lane: pnr-ci
	$(MAKE) check-floorplan-lane
	$(MAKE) eq-lane EQ_LANE_NETLIST=$(LANE_PNR)/2_gpl.v

ci-top: synth-top
	$(MAKE) eq-top

ci-early: pnr-ci synth-top
	signoff run signoff/tic_lane.toml --early $(LANE_PNR)/2_gpl.def -j $(SIGNOFF_CORES) --out $(CI_OUT)/tic_lane_early
	signoff run signoff/tic_top.toml --early $(TOP_SYNTH)/tic_top.v -j $(SIGNOFF_CORES) --out $(CI_OUT)/tic_top_early

# HAND-OFF
# The views that chip integration takes: GDS, abstract, timing views, pin
# order, netlists, parasitics and the constraints of every mode.
HANDOFF := $(BUILD)/handoff

.PHONY: handoff
handoff: lane top
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/tic_lane $(HANDOFF)/tic_top
	cp $(LANE_PNR)/6_final.gds $(HANDOFF)/tic_lane/tic_lane.gds
	cp $(LANE_PNR)/6_final.v $(HANDOFF)/tic_lane/tic_lane.v
	cp $(LANE_PNR)/6_final.spef $(HANDOFF)/tic_lane/tic_lane.spef
	cp $(LANE_VIEWS) $(HANDOFF)/tic_lane/
	python3 flow/scripts/pin_order.py $(LANE_PNR)/tic_lane.lef --out $(HANDOFF)/tic_lane/tic_lane_pins.csv
	cp -r constraints/tic_lane $(HANDOFF)/tic_lane/constraints
	cp $(TOP_PNR)/6_final.gds $(HANDOFF)/tic_top/tic_top.gds
	cp $(TOP_PNR)/6_final.v $(HANDOFF)/tic_top/tic_top.v
	cp $(TOP_PNR)/6_final.spef $(HANDOFF)/tic_top/tic_top.spef
	cp $(TOP_PNR)/tic_top.lef $(HANDOFF)/tic_top/
	cp -r constraints/tic_top $(HANDOFF)/tic_top/constraints
	@ls -R $(HANDOFF)

# README PICTURE
# The small layout picture in the README, written from the top's final DEF.
.PHONY: readme-picture
readme-picture: $(TOP_PNR)/6_final.def
	mkdir -p doc/images
	PICTURE_LEFS="$(CELL_LEFS) $(LANE_PNR)/tic_lane.lef $(SRAM_LEFS)" PICTURE_DEF=$< \
	  PICTURE_FILE=doc/images/tic_top.png PICTURE_WIDTH=360 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/scripts/picture.tcl > $(BUILD)/readme_picture.log 2>&1 \
	  || { tail -n 20 $(BUILD)/readme_picture.log; exit 1; }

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

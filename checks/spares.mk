# SPARE CELLS
# Each level's final layout against its spare plan, the spare list that the
# spare stage wrote and the committed list of spares used by a fix, of which
# only the rows of the fixes in LANE_FIXES or TOP_FIXES count as used. The
# lane has no hard block, so its groups are judged by their logic alone.
SPARES_OUT ?= $(CHECKS_OUT)/spares
LANE_SPARES_DEF ?= $(LANE_PNR)/6_final.def
TOP_SPARES_DEF ?= $(TOP_PNR)/6_final.def

# The top's spare plan and the regions of its floorplan, by product
TOP_SPARE_PLAN ?= flow/tic_top/spares.txt
TOP_SPARE_REGIONS ?= north_band west_spine east_channel

.PHONY: check-spares check-spares-lane check-spares-top check-tests-spares

check-spares: check-spares-lane check-spares-top

check-spares-lane:
	$(CHECKS_PYTHON) checks/spares.py --level tic_lane --plan flow/tic_lane/spares.txt \
	  --inserted $(LANE_SPARES) --used $(LANE_SPARES_USED) $(call fix_options,$(LANE_FIXES)) \
	  --def $(LANE_SPARES_DEF) --lef $(KIT_LEFS) \
	  --regions window_diff correction estimator_outputs --out $(SPARES_OUT)/tic_lane

check-spares-top:
	@$(call unset_test,check-spares-top,$(TOP_SPARE_REGIONS))
	$(CHECKS_PYTHON) checks/spares.py --level tic_top --plan $(TOP_SPARE_PLAN) \
	  --inserted $(TOP_SPARES) --used $(TOP_SPARES_USED) $(call fix_options,$(TOP_FIXES)) \
	  --def $(TOP_SPARES_DEF) --lef $(KIT_LEFS) $(RAM_LEFS) $(LANE_PNR)/tic_lane.lef \
	  --regions $(TOP_SPARE_REGIONS) --out $(SPARES_OUT)/tic_top

check-tests-spares:
	$(CHECKS_PYTHON) -m pytest -q tests/test_spares.py

# ECO on the routed database, timed on sign-off's parasitics (flow/eco.tcl)
#
# The routed and filled database is extracted as sign-off extracts it and
# timed in both modes at both corners, one session each. With no miss it
# passes on unchanged. Otherwise the repair runs on the same parasitics,
# the ECO's own flow variant routes it again with the stock detailed-route
# and fill stages, and the result must then time clean in the same way.

ECO_VARIANT ?= $(FLOW_VARIANT)_eco
ECO_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/dsync/$(ECO_VARIANT)
ECO_DIR := $(FLOW_BUILD)/eco/$(ECO_VARIANT)
ECO_INPUTS = mk/eco.mk flow/eco.tcl flow/corner_slack.tcl scripts/spef_check.tcl \
	constraints/flow.sdc constraints/func.sdc constraints/shift.sdc
ECO_CORNERS := slow fast

# Targets at sign-off's parasitics: slack of 0 or more, as sign-off
# requires. A run may raise them to exercise the repair.
DSYNC_ECO_SETUP_TARGET ?= 0.0
DSYNC_ECO_HOLD_TARGET ?= 0.0
# Repaired endpoints get this much hold slack over the target, for the
# nets that the resizer changes, which it times on the wire load until
# they are routed, and for the detailed route of every net that follows
# (within 7 ps on an earlier reroute of this kind).
DSYNC_ECO_HOLD_MARGIN ?= 0.02
export DSYNC_ECO_SETUP_TARGET DSYNC_ECO_HOLD_TARGET DSYNC_ECO_HOLD_MARGIN

$(FLOW_STAMPS)/eco: FORCE
	$(call stamp,$(ECO_INPUTS))

# $(call eco_step,STEP,DATABASE,SETTINGS,LOG,VARIANT)
eco_step = ECO_STEP=$(1) ECO_DB=$(2) ECO_DIR=$(ECO_DIR) ECO_CORNERS="$(ECO_CORNERS)" $(3) \
	$(ORFS) FLOW_VARIANT=$(5) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco_$(4)

# $(call eco_check,DATABASE,NAME): extraction, then one session for each
# mode and corner; the misses are summed into ECO_DIR/NAME.misses.
define eco_check
	rm -f $(ECO_DIR)/misses_*.txt $(ECO_DIR)/$(2).misses
	$(call eco_step,extract,$(1),,$(2)_extract,$(FLOW_VARIANT))
	for mode in func shift; do for corner in $(ECO_CORNERS); do \
	  $(call eco_step,check,$(1),ECO_MODE=$$mode ECO_CORNER=$$corner,$(2)_$${mode}_$$corner,$(FLOW_VARIANT)) \
	    || exit 1; \
	  test -s $(ECO_DIR)/misses_$${mode}_$$corner.txt || { echo "eco: no result for $$mode $$corner"; exit 1; }; \
	done; done
	cat $(ECO_DIR)/misses_*.txt | tee $(ECO_DIR)/$(2).log | \
	  awk '$$3 != "misses" || $$4 !~ /^[0-9]+$$/ { bad = 1 } { sum += $$4 } \
	       END { if (bad || NR != 2 * $(words $(ECO_CORNERS))) exit 1; print sum }' > $(ECO_DIR)/$(2).misses
endef

# $(call eco_recipe,INPUT,OUTPUT): check; with no miss, copy; otherwise
# repair, route in the ECO's variant, check again and copy.
define eco_recipe
	rm -f $(2)
	mkdir -p $(ECO_DIR)
	$(call eco_check,$(1),before)
	@if [ "$$(cat $(ECO_DIR)/before.misses)" -eq 0 ]; then \
	  echo "eco: no miss at sign-off's parasitics, the routed database passes on unchanged"; \
	  cp $(1) $(2); \
	fi
	@if [ ! -f $(2) ]; then \
	  echo "eco: $$(cat $(ECO_DIR)/before.misses) misses at sign-off's parasitics, repairing"; \
	  rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS) && \
	  $(call eco_step,repair,$(1),,repair,$(ECO_VARIANT)) && \
	  $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-5_2_route do-5_3_fillcell || exit 1; \
	  $(MAKE) --no-print-directory eco-after ECO_VARIANT=$(ECO_VARIANT) && cp $(ECO_RESULTS)/5_3_fillcell.odb $(2); \
	fi
	test -f $(2)
endef

.PHONY: eco eco-trial eco-after
eco: $(FLOW_RESULTS)/5_4_eco.odb

$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_STAMPS)/eco
	$(call eco_recipe,$<,$@)

# A trial of the ECO on the routed database under other targets, for
# example 'make eco-trial ECO_VARIANT=trial_eco DSYNC_ECO_HOLD_TARGET=0.1'.
# Its result stays in its own variant, which then runs the stock finish
# and GDS stages, and the flow's own database is left as it is.
eco-trial: $(FLOW_RESULTS)/5_3_fillcell.odb
	test "$(ECO_VARIANT)" != "$(FLOW_VARIANT)_eco"
	$(call eco_recipe,$<,$(ECO_RESULTS)/5_4_eco.odb)
	cp $(ECO_RESULTS)/5_4_eco.odb $(ECO_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/5_route.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-finish do-gds

# The repaired and routed database, timed again; any miss fails the stage.
eco-after:
	$(call eco_check,$(ECO_RESULTS)/5_3_fillcell.odb,after)
	@misses=$$(cat $(ECO_DIR)/after.misses); \
	if [ "$$misses" -ne 0 ]; then echo "eco: $$misses misses left after the ECO"; exit 1; fi; \
	echo "eco: no miss left after the ECO"

# Aizawl-DSYNC

.PHONY: all
all: place

# ---------------------------------------------------------------------------
# Physical flow: OpenROAD-flow-scripts with our own settings and hooks.
# Everything it writes stays under build/flow. A stage reruns when the
# content of its inputs changes, which the hashes in build/flow/stamps
# record.
# ---------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
FLOW_VARIANT ?= base
FLOW_BUILD := $(CURDIR)/build/flow
RTL_FILES ?= $(sort $(wildcard $(CURDIR)/rtl/*.sv))

FLOW_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/dsync/$(FLOW_VARIANT)
FLOW_STAMPS := $(FLOW_BUILD)/stamps/$(FLOW_VARIANT)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	PROJECT_ROOT=$(CURDIR) \
	WORK_HOME=$(FLOW_BUILD) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	VERILOG_FILES="$(RTL_FILES)" \
	NUM_CORES=8

SYNTH_INPUTS = $(RTL_FILES) flow/config.mk flow/synth.mk \
	constraints/flow.sdc constraints/func.sdc
FLOORPLAN_INPUTS = flow/floorplan.mk flow/outline.tcl flow/post_floorplan.tcl \
	flow/macros.tcl flow/scan_replace.tcl flow/pins.tcl flow/tracks.tcl \
	flow/fastroute.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS = flow/place.mk flow/scan_stitch.tcl

# Rewrite a stamp only when the hashes differ, so that its time moves
# only with the content.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

$(FLOW_STAMPS)/synth: FORCE
	$(call stamp,$(SYNTH_INPUTS))
$(FLOW_STAMPS)/floorplan: FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))
$(FLOW_STAMPS)/place: FORCE
	$(call stamp,$(PLACE_INPUTS))

.PHONY: synth floorplan place
synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_3_place_gp.odb

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Placed timing in mode func, a picture of the placement, and the
# floorplan and scan check
FLOW_REPORTS := $(FLOW_BUILD)/reports/ihp-sg13g2/dsync/$(FLOW_VARIANT)
CHECK_DB ?= $(FLOW_RESULTS)/3_3_place_gp.odb
PDK_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach sram,2P_512x16 2P_256x16 2P_256x32 1P_256x64, \
		$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_$(sram)_c2_bm_bist.lef)

.PHONY: place-report place-congestion check-floorplan
place-report: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_place_report \
		> $(FLOW_REPORTS)/3_place_timing.rpt
	ODB_FILE=$< DEF_FILE=$(FLOW_RESULTS)/3_3_place_gp.def \
		openroad -no_splash -exit $(FLOW_HOME)/scripts/write_def.tcl > /dev/null
	klayout -b -r flow/layout_image.py -rd def_file=$(FLOW_RESULTS)/3_3_place_gp.def \
		-rd lef_files="$(PDK_LEFS)" -rd png_file=$(FLOW_REPORTS)/3_3_place_gp.png

place-congestion: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_congestion.tcl RUN_LOG_NAME_STEM=3_place_congestion \
		> $(FLOW_REPORTS)/3_place_congestion.log

check-floorplan:
	CHECK_DB=$(CHECK_DB) openroad -no_splash -exit scripts/check_floorplan.tcl

# ---------------------------------------------------------------------------
# Sign-off of the sources and the bench, and continuous integration
# ---------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/dsync.toml
SIGNOFF_BUILD := build/signoff

.PHONY: bench ci-function ci-early ci
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_BUILD)/bench

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j 8 --only lock,design,bench,mutants --out $(SIGNOFF_BUILD)/ci-function

ci-early: $(FLOW_RESULTS)/3_3_place_gp.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(SIGNOFF_BUILD)/ci-early

# Each step runs even when an earlier one fails, and the last line counts them.
CI_STEPS := ci-function place ci-early check-floorplan
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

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
FLOW_REPORTS := $(FLOW_BUILD)/reports/ihp-sg13g2/dsync/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_BUILD)/logs/ihp-sg13g2/dsync/$(FLOW_VARIANT)
FLOW_STAMPS := $(FLOW_BUILD)/stamps/$(FLOW_VARIANT)
VIEWS := $(CURDIR)/build/views
VIEW_CORNERS := slow fast typ
RUN_TABLES := $(CURDIR)/runs

# The flow variant of the last release's ECO (mk/release.mk)
RELEASE_VARIANT := clear_alarms

# Settings of the flow: the base settings, or a release's file that
# includes them and adds its own
FLOW_CONFIG ?= $(CURDIR)/flow/config.mk

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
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
PLACE_INPUTS = flow/place.mk flow/scan_stitch.tcl flow/parasitics.tcl scripts/clock_sinks.tcl
CTS_INPUTS = flow/cts.mk flow/clock_roots.tcl flow/clock_roots_setup.tcl flow/clock_roots_end.tcl flow/post_cts.tcl flow/balance_leaves.tcl \
	flow/sram_outputs.tcl flow/corner_slack.tcl scripts/clock_sinks.tcl constraints/shift.sdc
ROUTE_INPUTS = flow/route.mk flow/global_route_layers.tcl flow/global_route_slack.tcl flow/route_gate.tcl \
	flow/corner_slack.tcl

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
$(FLOW_STAMPS)/cts: FORCE
	$(call stamp,$(CTS_INPUTS))
$(FLOW_STAMPS)/route: FORCE
	$(call stamp,$(ROUTE_INPUTS))

.PHONY: synth floorplan place cts grt route final gds
synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_3_place_gp.odb
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.odb
gds: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts
	$(ORFS) do-cts

# Global route repairs timing and antennas. Detailed routing then starts
# only from a global route without overflow and with setup nearly met,
# which the gate in flow/route_gate.tcl judges from the global-route log.
ifneq ($(FLOW_VARIANT),$(RELEASE_VARIANT))
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/route
	$(ORFS) do-5_1_grt
endif

$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell

# The ECO of mk/eco.mk times the routed database on sign-off's parasitics
# and repairs what misses there; its result is the routed database.
include mk/eco.mk
include mk/release.mk
include mk/power.mk
include mk/power_count.mk
include mk/fifo_clear.mk
include mk/diodes.mk
include mk/mutants.mk
include mk/outline_2to1.mk
include mk/noedit_eco.mk

ifneq ($(FLOW_VARIANT),$(OUTLINE_VARIANT))
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_4_eco.odb
	cp $< $@
	$(ORFS) do-5_route.sdc
endif

ifeq ($(filter $(FLOW_VARIANT),$(FIFO_CLEAR_VARIANT) $(DIODES_VARIANT)),)
$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb
	$(ORFS) do-finish
endif

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(ORFS) do-gds

# Placed timing in mode func, a picture of the placement, and the
# floorplan and scan check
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

# The constraint check reads the kit's Liberty through the flow's
# settings, so both run inside the flow's environment, one session for
# each mode. Every part runs, and any failure fails the target.
check-floorplan:
	@failed=0; \
	CHECK_DB=$(abspath $(CHECK_DB)) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
		RUN_LOG_NAME_STEM=check_floorplan || failed=1; \
	for mode in func shift; do \
	  CHECK_DB=$(abspath $(CHECK_DB)) CHECK_MODE=$$mode $(ORFS) run \
	    RUN_SCRIPT=$(CURDIR)/scripts/check_constraints.tcl RUN_LOG_NAME_STEM=check_constraints_$$mode \
	    || failed=1; \
	done; \
	test $$failed -eq 0

# Clock targets after the tree and after routing, the skew schedule and
# the hold-buffer budget. The clock check runs one session for each mode
# and corner, so that no corner's arrivals mix with another's.
CLOCK_CHECKS := check-clocks-cts check-clocks-final skew-schedule hold-buffers
.PHONY: $(CLOCK_CHECKS) layout-image congestion-image place-congestion-image exceptions
define check_clocks
	@failed=0; \
	for mode in func shift; do for corner in slow fast; do \
	  CHECK_DB=$(1) CHECK_SPEF=$(2) CHECK_MODE=$$mode CHECK_CORNER=$$corner $(ORFS) run \
	    RUN_SCRIPT=$(CURDIR)/scripts/check_clocks.tcl RUN_LOG_NAME_STEM=check_clocks_$(3)_$${mode}_$$corner \
	    || failed=1; \
	done; done; \
	test $$failed -eq 0
endef

check-clocks-cts: $(FLOW_RESULTS)/4_cts.odb
	$(call check_clocks,$<,,cts)

check-clocks-final: $(FLOW_RESULTS)/6_final.odb $(VIEWS)/dsync_slow.lib $(VIEWS)/dsync_fast.lib
	$(call check_clocks,$<,$(VIEWS)/dsync_$$corner.spef,final)

skew-schedule: $(FLOW_RESULTS)/6_final.odb $(VIEWS)/dsync_slow.lib $(VIEWS)/dsync_fast.lib
	@mkdir -p $(RUN_TABLES)
	@failed=0; \
	for mode in func shift; do for corner in slow fast; do \
	  CHECK_DB=$< CHECK_SPEF=$(VIEWS)/dsync_$$corner.spef CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	    SCHEDULE_OUT=$(FLOW_REPORTS)/skew_schedule_$${mode}_$$corner.txt $(ORFS) run \
	    RUN_SCRIPT=$(CURDIR)/scripts/skew_schedule.tcl RUN_LOG_NAME_STEM=skew_schedule_$${mode}_$$corner \
	    || failed=1; \
	done; done; \
	tclsh scripts/skew_table.tcl $(FLOW_REPORTS) $(RUN_TABLES)/skew_schedule.rst || failed=1; \
	test $$failed -eq 0

hold-buffers: $(FLOW_RESULTS)/6_final.odb
	mkdir -p $(RUN_TABLES)
	CHECK_DB=$< HOLD_TABLE=$(RUN_TABLES)/hold_buffers.rst $(ORFS) run \
		RUN_SCRIPT=$(CURDIR)/scripts/hold_buffers.tcl RUN_LOG_NAME_STEM=hold_buffers

# Global-route congestion of the tree's database as a picture. The heat
# map belongs to the GUI, which runs without a display.
congestion-image: $(FLOW_RESULTS)/4_cts.odb
	CONGESTION_CSV=$(FLOW_REPORTS)/4_cts_congestion.csv QT_QPA_PLATFORM=offscreen $(ORFS) run \
		RUN_SCRIPT=$(CURDIR)/flow/congestion_map.tcl RUN_LOG_NAME_STEM=congestion_map OPENROAD_ARGS=-gui
	python3 flow/congestion_image.py $(FLOW_REPORTS)/4_cts_congestion.csv $(FLOW_REPORTS)/4_cts_congestion.png

# The same map of the placed database, the gate before the tree
place-congestion-image: $(FLOW_RESULTS)/3_3_place_gp.odb
	CONGESTION_DB=$< CONGESTION_CSV=$(FLOW_REPORTS)/3_3_place_congestion.csv QT_QPA_PLATFORM=offscreen $(ORFS) run \
		RUN_SCRIPT=$(CURDIR)/flow/congestion_map.tcl RUN_LOG_NAME_STEM=place_congestion_map OPENROAD_ARGS=-gui
	python3 flow/congestion_image.py $(FLOW_REPORTS)/3_3_place_congestion.csv $(FLOW_REPORTS)/3_3_place_congestion.png

# Timed endpoints of both modes by the exception that applies to them
exceptions: $(FLOW_RESULTS)/6_final.odb
	mkdir -p $(RUN_TABLES)
	CHECK_DB=$< EXCEPTIONS_RECORD=$(RUN_TABLES)/exceptions.rst $(ORFS) run \
		RUN_SCRIPT=$(CURDIR)/scripts/exceptions.tcl RUN_LOG_NAME_STEM=exceptions

layout-image: $(FLOW_RESULTS)/6_final.odb
	klayout -b -r flow/layout_image.py -rd def_file=$(FLOW_RESULTS)/6_final.def \
		-rd lef_files="$(PDK_LEFS)" -rd png_file=$(FLOW_REPORTS)/6_final.png

# ---------------------------------------------------------------------------
# Hand-off views under build/views
# ---------------------------------------------------------------------------

# The views are built from VIEW_DB, with the GDS and netlist that lie
# beside it under the same name: by default the database of the last
# release, the diodes variant of mk/diodes.mk.
VIEW_DB ?= $(DIODES_RESULTS)/6_final.odb
VIEW_GDS = $(basename $(VIEW_DB)).gds
VIEW_NETLIST = $(basename $(VIEW_DB)).v
VIEW_RUN = VIEWS_DIR=$(VIEWS) VIEW_DB=$(abspath $(VIEW_DB))

# One session a corner and mode, with only that corner's Liberty loaded.
# The func session extracts the corner's parasitics into
# dsync_CORNER.spef and then writes the timing model, so the Liberty file
# comes last. The shift session reads that SPEF.
$(VIEWS)/dsync_%.lib: $(VIEW_DB)
	mkdir -p $(VIEWS)
	$(VIEW_RUN) VIEW_PART=timing VIEW_MODE=func VIEW_CORNER=$* $(ORFS) run \
		RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$*

$(VIEWS)/dsync_shift_%.lib: $(VIEWS)/dsync_%.lib
	$(VIEW_RUN) VIEW_PART=timing VIEW_MODE=shift VIEW_CORNER=$* $(ORFS) run \
		RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_shift_$*

# The constraints read the slow and fast parasitics, and the last step
# holds each mode's fast view against its slow one.
.PHONY: views
views: $(VIEW_GDS) $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/dsync_$(corner).lib $(VIEWS)/dsync_shift_$(corner).lib)
	cp $(VIEW_GDS) $(VIEWS)/dsync.gds
	cp $(VIEW_NETLIST) $(VIEWS)/dsync.v
	rm -f $(VIEWS)/dsync.spef
	$(VIEW_RUN) VIEW_PART=abstract $(ORFS) run \
		RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_abstract
	for mode in func shift; do \
	  $(VIEW_RUN) VIEW_PART=sdc VIEW_MODE=$$mode $(ORFS) run \
	    RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode || exit 1; \
	done
	$(VIEW_RUN) VIEW_PART=compare $(ORFS) run \
		RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_compare

# ---------------------------------------------------------------------------
# Sign-off of the sources and the bench, and continuous integration
# ---------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/dsync.toml
SIGNOFF_BUILD := build/signoff

.PHONY: bench ci-function ci-early ci
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_BUILD)/bench

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j 8 --only lock,design,bench,coverage,mutants --out $(SIGNOFF_BUILD)/ci-function

ci-early: $(FLOW_RESULTS)/3_3_place_gp.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(SIGNOFF_BUILD)/ci-early

# Mutant 92 survives the bench. This proof shows that the loop filter's
# ports cannot tell it from the design, and fails on a mutant that they can.
FORMAL_BUILD := build/formal/mutant92
.PHONY: prove-mutant92
prove-mutant92:
	@failed=0; \
	for case in mutant negative; do \
	  rm -rf $(FORMAL_BUILD)/$$case && mkdir -p $(FORMAL_BUILD)/$$case && \
	  python3 scripts/mutant92_cut.py rtl/loop_filter.sv $(FORMAL_BUILD)/$$case $$case && \
	  cp formal/mutant92.sby formal/mutant92_miter.sv $(FORMAL_BUILD)/$$case/ || exit 1; \
	  (cd $(FORMAL_BUILD)/$$case && sby -f mutant92.sby > sby.log 2>&1); \
	  verdict=$$(grep -o 'DONE ([A-Z]*, rc=[0-9]*)' $(FORMAL_BUILD)/$$case/sby.log | tail -n 1); \
	  echo "prove-mutant92 $$case: $${verdict:-no verdict}"; \
	  if [ $$case = mutant ]; then want='DONE (PASS, rc=0)'; else want='DONE (FAIL, rc=2)'; fi; \
	  [ "$$verdict" = "$$want" ] || { echo "prove-mutant92 $$case: wanted $$want"; failed=1; }; \
	done; \
	test $$failed -eq 0

# Locked limits and design file of 3.0
.PHONY: outline-2to1-lock
outline-2to1-lock: $(FIFO_CLEAR_SOURCE)/applied
	signoff run signoff/dsync_2to1.toml --only lock,design --out $(SIGNOFF_BUILD)/outline-2to1-lock

# CI places release 3.0 and no longer 1.0, whose layout make signoff
# rebuilds byte for byte. The 2.1 bench serves 3.0 too, since both read the
# same RTL copy. Each step runs even when an earlier one fails, and the last
# line counts them.
CI_STEPS := ci-function release-bench power-bench fifo-clear-bench outline-2to1-lock prove-mutant92 \
	outline-2to1-place outline-2to1-early outline-2to1-check
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ---------------------------------------------------------------------------
# Whole sign-off: the flow to GDS and the views, the sign-off command's
# whole run, and our own checks of what it does not measure
# ---------------------------------------------------------------------------

include mk/verify.mk

SIGNOFF_OWN := check-floorplan check-clocks-cts check-clocks-final skew-schedule hold-buffers \
	exceptions verify-final
SIGNOFF_STEPS := gds views $(SIGNOFF_OWN) signoff-run

# The ECO has no placement or tree stage of its own, so its floorplan and
# tree are the release's, which the frozen check holds.
RELEASE_OWN := check-clocks-final skew-schedule hold-buffers exceptions verify-final
RELEASE_STEPS := gds views $(RELEASE_OWN) signoff-run

# Release 2.0 is implemented afresh, so it has every check of 1.0. The own
# count of its SRAM accesses comes last, since it adds sign-off's
# standard-cell power to its own SRAM figure.
POWER_STEPS := gds views $(SIGNOFF_OWN) signoff-run power-count

# Release 2.1 is a metal-only ECO on the final database of 2.0, so its
# placement and tree are 2.0's, which the frozen check holds. Its chains
# and used spares are new, so the floorplan and scan check runs on its
# final database, and the spare table is written again. Sign-off's
# equivalence needs the netlist of the patched RTL, which is built first.
FIFO_CLEAR_OWN := check-floorplan spare-table check-clocks-final skew-schedule hold-buffers exceptions verify-final
FIFO_CLEAR_STEPS := fifo-clear-synth gds views $(FIFO_CLEAR_OWN) signoff-run power-count

# Release 2.2 is an ECO that places diodes on the final database of 2.1,
# so its floorplan and scan check and its spare table run on its own final
# database, and the stricter antenna deck runs on its GDS.
DIODES_OWN := check-floorplan spare-table check-clocks-final skew-schedule hold-buffers exceptions verify-final \
	antenna-strict
DIODES_STEPS := gds views $(DIODES_OWN) signoff-run power-count

# Release 3.0 is implemented afresh and reads no database of an earlier
# release. It is not finished, so make signoff-3.0 runs it apart from the
# releases. Its views go to build/views/outline_2to1 and its tables to
# runs/outline_2to1.
OUTLINE_OWN := check-floorplan spare-table check-clocks-cts check-clocks-final skew-schedule hold-buffers \
	exceptions verify-final spare-leaves
OUTLINE_STEPS := gds views $(OUTLINE_OWN) signoff-run power-count
OUTLINE_RELEASE_MAKE = $(OUTLINE_MAKE) VIEW_DB=$(OUTLINE_RESULTS)/6_final.odb \
	VIEWS=$(CURDIR)/build/views/$(OUTLINE_VARIANT) RUN_TABLES=$(CURDIR)/runs/$(OUTLINE_VARIANT)

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-run
signoff-run: $(FLOW_RESULTS)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_BUILD)/$(basename $(notdir $(SIGNOFF_CONFIG)))

# Release 1.0 first, then the ECO of release 1.1 on its database, then
# release 2.0 from synthesis, the ECO of release 2.1 on the database of 2.0
# and last the ECO of release 2.2 on the database of 2.1, each with its
# views and tables under build/, but those of 2.2, the last release, whose
# views go to build/views and whose tables go to runs/.
BASE_MAKE = $(MAKE) --no-print-directory VIEW_DB=$(FLOW_RESULTS)/6_final.odb \
	VIEWS=$(CURDIR)/build/views/base RUN_TABLES=$(CURDIR)/build/tables/base
CLEAR_ALARMS_MAKE = $(RELEASE_MAKE) VIEW_DB=$(RELEASE_RESULTS)/6_final.odb \
	VIEWS=$(CURDIR)/build/views/$(RELEASE_VARIANT) RUN_TABLES=$(CURDIR)/build/tables/$(RELEASE_VARIANT)
POWER_RELEASE_MAKE = $(POWER_MAKE) VIEW_DB=$(POWER_RESULTS)/6_final.odb \
	VIEWS=$(CURDIR)/build/views/$(POWER_VARIANT) RUN_TABLES=$(CURDIR)/build/tables/$(POWER_VARIANT)

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(BASE_MAKE) $$step; then passed=$$((passed + 1)); echo "signoff 1.0: $$step passed"; \
	  else failed=$$((failed + 1)); echo "signoff 1.0: $$step FAILED"; fi; \
	done; \
	for step in $(RELEASE_STEPS); do \
	  if $(CLEAR_ALARMS_MAKE) $$step; then passed=$$((passed + 1)); echo "signoff 1.1: $$step passed"; \
	  else failed=$$((failed + 1)); echo "signoff 1.1: $$step FAILED"; fi; \
	done; \
	for step in $(POWER_STEPS); do \
	  if $(POWER_RELEASE_MAKE) $$step; then passed=$$((passed + 1)); echo "signoff 2.0: $$step passed"; \
	  else failed=$$((failed + 1)); echo "signoff 2.0: $$step FAILED"; fi; \
	done; \
	for step in $(FIFO_CLEAR_STEPS); do \
	  if $(FIFO_CLEAR_RELEASE_MAKE) $$step; then passed=$$((passed + 1)); echo "signoff 2.1: $$step passed"; \
	  else failed=$$((failed + 1)); echo "signoff 2.1: $$step FAILED"; fi; \
	done; \
	for step in $(DIODES_STEPS); do \
	  if $(DIODES_MAKE) $$step; then passed=$$((passed + 1)); echo "signoff 2.2: $$step passed"; \
	  else failed=$$((failed + 1)); echo "signoff 2.2: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Release 3.0 alone, every step even when an earlier one fails. It fails
# until 3.0 closes (README, section Release 3.0).
.PHONY: signoff-3.0
signoff-3.0:
	@passed=0; failed=0; \
	for step in $(OUTLINE_STEPS); do \
	  if $(OUTLINE_RELEASE_MAKE) $$step; then passed=$$((passed + 1)); echo "signoff 3.0: $$step passed"; \
	  else failed=$$((failed + 1)); echo "signoff 3.0: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

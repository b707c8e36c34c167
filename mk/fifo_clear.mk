# Release 2.1: the clear also clears the FIFO overflow alarm, as a
# metal-only ECO on the routed 2.0 database
#
# The patches of 2.0 and those of 2.1 are applied to a copy under
# build/release/fifo_clear. Its synthesis, with the settings of 2.0, is the
# netlist that equivalence holds the layout to. The layout itself is 2.0's
# final database with spare cells reconnected in metal.

FIFO_CLEAR_VARIANT := fifo_clear
FIFO_CLEAR_PATCHES := $(POWER_PATCHES) eco/fifo_clear_rtl.patch $(wildcard eco/fifo_clear_tb.patch)
FIFO_CLEAR_SOURCE := $(CURDIR)/build/release/$(FIFO_CLEAR_VARIANT)
FIFO_CLEAR_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/dsync/$(FIFO_CLEAR_VARIANT)
FIFO_CLEAR_REPORTS := $(FLOW_BUILD)/reports/ihp-sg13g2/dsync/$(FIFO_CLEAR_VARIANT)
FIFO_CLEAR_STAMPS := $(FLOW_BUILD)/stamps/$(FIFO_CLEAR_VARIANT)
FIFO_CLEAR_DIR := $(FLOW_BUILD)/eco/$(FIFO_CLEAR_VARIANT)
FIFO_CLEAR_RTL = $(addprefix $(FIFO_CLEAR_SOURCE)/rtl/,$(notdir $(RTL_FILES)))

FIFO_CLEAR_MAKE = $(MAKE) --no-print-directory FLOW_VARIANT=$(FIFO_CLEAR_VARIANT) RTL_FILES="$(FIFO_CLEAR_RTL)" \
	FLOW_CONFIG=$(POWER_CONFIG) SIGNOFF_CONFIG=signoff/dsync_$(FIFO_CLEAR_VARIANT).toml \
	XCHECK_RTL="$(FIFO_CLEAR_RTL)" VERIFY_BUILD=$(CURDIR)/build/verif/$(FIFO_CLEAR_VARIANT)

# Patched copy of the released sources
$(FIFO_CLEAR_STAMPS)/source: FORCE
	$(call stamp,$(FIFO_CLEAR_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/*.sv model/*.sv)))

$(FIFO_CLEAR_SOURCE)/applied: $(FIFO_CLEAR_STAMPS)/source
	rm -rf $(FIFO_CLEAR_SOURCE)
	mkdir -p $(FIFO_CLEAR_SOURCE)
	cp -r rtl tb model $(FIFO_CLEAR_SOURCE)/
	for patch in $(FIFO_CLEAR_PATCHES); do \
	  patch -p1 -s -d $(FIFO_CLEAR_SOURCE) < $$patch || exit 1; \
	done
	test -z "$$(find $(FIFO_CLEAR_SOURCE) -name '*.rej' -o -name '*.orig')"
	touch $@

# Synthesis of the patched RTL with the settings of 2.0, in a make of the
# variant, whose stamp then holds the patched RTL and these settings
ifeq ($(FLOW_VARIANT),$(FIFO_CLEAR_VARIANT))
SYNTH_INPUTS += flow/power/config.mk
$(FLOW_STAMPS)/synth: $(FIFO_CLEAR_SOURCE)/applied

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_STAMPS)/synth
	$(ORFS) do-yosys-canonicalize do-yosys
endif

.PHONY: fifo-clear-source fifo-clear-synth fifo-clear-bench
fifo-clear-source: $(FIFO_CLEAR_SOURCE)/applied
fifo-clear-synth: $(FIFO_CLEAR_SOURCE)/applied
	$(FIFO_CLEAR_MAKE) $(FIFO_CLEAR_RESULTS)/1_2_yosys.v

fifo-clear-bench: $(FIFO_CLEAR_SOURCE)/applied
	signoff run signoff/dsync_$(FIFO_CLEAR_VARIANT).toml --only lock,design,bench --out $(SIGNOFF_BUILD)/fifo-clear-bench

# The metal-only ECO on the final database of 2.0, written as the variant's
# filled database, from which the stock final-report and GDS stages run.
# The start database is followed by its hash, so that a make of this
# variant never rebuilds 2.0 with this variant's settings.
# The new nets are routed globally on Metal2 and Metal3, and the spare
# flip-flops take their clock, reset and scan enable from nets without
# wires above Metal3 where there is a choice (runs/eco-04-fifo-clear.rst
# gives the attempts).
FIFO_CLEAR_TOP_LAYER := Metal3
FIFO_CLEAR_HOLD_UPPER := 1

$(FIFO_CLEAR_STAMPS)/metal_eco: FORCE
	$(call stamp,$(POWER_RESULTS)/6_final.odb $(POWER_RESULTS)/6_final.def mk/fifo_clear.mk flow/fifo_clear/eco.tcl \
		flow/fastroute.tcl flow/global_route_layers.tcl flow/corner_slack.tcl flow/parasitics.tcl constraints/flow.sdc)

$(FIFO_CLEAR_RESULTS)/6_1_fill.odb: $(FIFO_CLEAR_STAMPS)/metal_eco
	mkdir -p $(FIFO_CLEAR_DIR)
	ECO_START=$(POWER_RESULTS)/6_final.odb ECO_START_DEF=$(POWER_RESULTS)/6_final.def ECO_DIR=$(FIFO_CLEAR_DIR) \
		ECO_TOP_LAYER=$(FIFO_CLEAR_TOP_LAYER) ECO_HOLD_UPPER=$(FIFO_CLEAR_HOLD_UPPER) \
		$(ORFS) FLOW_VARIANT=$(FIFO_CLEAR_VARIANT) DESIGN_CONFIG=$(POWER_CONFIG) run \
		RUN_SCRIPT=$(CURDIR)/flow/fifo_clear/eco.tcl RUN_LOG_NAME_STEM=6_0_metal_eco

ifeq ($(FLOW_VARIANT),$(FIFO_CLEAR_VARIANT))
$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_1_fill.odb
	$(ORFS) do-6_report
endif

# Masks of 2.1 against 2.0, by geometry, with the layers that the change
# leaves as they are. Via3 to Metal5 change as well (the sign-off
# configuration gives the reason).
FIFO_CLEAR_HELD_LAYERS := TopVia1 TopMetal1 TopVia2 TopMetal2

.PHONY: fifo-clear fifo-clear-masks fifo-clear-image
fifo-clear:
	$(FIFO_CLEAR_MAKE) gds

fifo-clear-masks: $(FIFO_CLEAR_RESULTS)/6_final.gds
	$(PYTHON_EXE) scripts/mask_diff.py $(POWER_RESULTS)/6_final.gds $< $(FIFO_CLEAR_HELD_LAYERS) \
		| tee $(FIFO_CLEAR_REPORTS)/mask_diff.txt

# The layout with the used spare cells marked
fifo-clear-image: $(FIFO_CLEAR_RESULTS)/6_final.odb
	cut -d ' ' -f 1 $(FIFO_CLEAR_DIR)/used_spares.txt > $(FIFO_CLEAR_REPORTS)/used_spares.txt
	klayout -b -r flow/layout_image.py -rd def_file=$(FIFO_CLEAR_RESULTS)/6_final.def \
		-rd lef_files="$(PDK_LEFS)" -rd png_file=$(FIFO_CLEAR_REPORTS)/6_final.png \
		-rd mark_file=$(FIFO_CLEAR_REPORTS)/used_spares.txt

# Views and our own checks of 2.1 alone, as make signoff runs them. Its
# views and tables go under build/, since 2.2 is the last release.
FIFO_CLEAR_RELEASE_MAKE = $(FIFO_CLEAR_MAKE) CHECK_DB=$(FIFO_CLEAR_RESULTS)/6_final.odb \
	VIEW_DB=$(FIFO_CLEAR_RESULTS)/6_final.odb VIEWS=$(CURDIR)/build/views/$(FIFO_CLEAR_VARIANT) \
	RUN_TABLES=$(CURDIR)/build/tables/$(FIFO_CLEAR_VARIANT)

.PHONY: fifo-clear-own
fifo-clear-own:
	@failed=0; \
	for step in views $(FIFO_CLEAR_OWN); do \
	  if $(FIFO_CLEAR_RELEASE_MAKE) $$step; then echo "2.1: $$step passed"; \
	  else failed=1; echo "2.1: $$step FAILED"; fi; \
	done; \
	test $$failed -eq 0

# Release 2.2: antenna diodes at the SRAMs, as an ECO on the routed 2.1
# database
#
# The RTL is that of 2.1: the copy under build/release/fifo_clear and its
# synthesis, which equivalence holds the layout to. The layout is 2.1's
# final database with a diode beside each SRAM input and beside each gate
# that an SRAM output drives, the nets that gain one routed again.

DIODES_VARIANT := diodes
DIODES_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/dsync/$(DIODES_VARIANT)
DIODES_REPORTS := $(FLOW_BUILD)/reports/ihp-sg13g2/dsync/$(DIODES_VARIANT)
DIODES_STAMPS := $(FLOW_BUILD)/stamps/$(DIODES_VARIANT)
DIODES_DIR := $(FLOW_BUILD)/eco/$(DIODES_VARIANT)

DIODES_MAKE = $(MAKE) --no-print-directory FLOW_VARIANT=$(DIODES_VARIANT) RTL_FILES="$(FIFO_CLEAR_RTL)" \
	FLOW_CONFIG=$(POWER_CONFIG) SIGNOFF_CONFIG=signoff/dsync_$(DIODES_VARIANT).toml \
	XCHECK_RTL="$(FIFO_CLEAR_RTL)" VERIFY_BUILD=$(CURDIR)/build/verif/$(DIODES_VARIANT) \
	CHECK_DB=$(DIODES_RESULTS)/6_final.odb

# The diode is the kit's antenna cell. Each must land within
# DSYNC_DIODE_REACH um of the place asked for it: the row beside the
# SRAM pin, or the gate's right edge. An SRAM input whose slew exceeds
# DSYNC_DIODE_SLEW_AIM ns at the slow corner on placement estimates gets a
# DSYNC_DIODE_BUFFER beside the SRAM.
DIODES_SETTINGS := DSYNC_DIODE_CELL=sg13g2_antennanp DSYNC_DIODE_MACROS=8 DSYNC_DIODE_REACH=40 \
	DSYNC_DIODE_SLEW_AIM=0.50 DSYNC_DIODE_BUFFER=sg13g2_buf_2

$(DIODES_STAMPS)/diode_eco: FORCE
	$(call stamp,$(FIFO_CLEAR_RESULTS)/6_final.odb mk/diodes.mk flow/diodes/eco.tcl \
		flow/fastroute.tcl flow/global_route_layers.tcl flow/route.mk flow/corner_slack.tcl flow/parasitics.tcl \
		constraints/flow.sdc)

$(DIODES_RESULTS)/6_0_diodes.odb: $(DIODES_STAMPS)/diode_eco
	mkdir -p $(DIODES_DIR)
	ECO_START=$(FIFO_CLEAR_RESULTS)/6_final.odb ECO_DIR=$(DIODES_DIR) $(DIODES_SETTINGS) \
		$(ORFS) FLOW_VARIANT=$(DIODES_VARIANT) DESIGN_CONFIG=$(POWER_CONFIG) run \
		RUN_SCRIPT=$(CURDIR)/flow/diodes/eco.tcl RUN_LOG_NAME_STEM=6_0_diodes

# The diodes' database is then timed at sign-off's parasitics in both modes
# and at both corners, and repaired there if it misses, by the ECO stage of
# mk/eco.mk, whose repairs go through the variant diodes_eco. The final
# report and GDS stages of the flow run on its result.
ifeq ($(FLOW_VARIANT),$(DIODES_VARIANT))
$(FLOW_RESULTS)/6_0_timed.odb: $(FLOW_RESULTS)/6_0_diodes.odb $(FLOW_STAMPS)/eco
	$(call eco_recipe,$<,$@)

$(FLOW_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_0_timed.odb
	cp $< $@
	cp $(FLOW_RESULTS)/6_0_diodes.sdc $(FLOW_RESULTS)/6_1_fill.sdc

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_1_fill.odb
	$(ORFS) do-6_report
endif

# The GDS of 2.2, the last release, and the stricter antenna deck on it
.PHONY: diodes diodes-own diodes-image
diodes:
	$(DIODES_MAKE) gds

# Views and our own checks of 2.2 alone, as make signoff runs them
diodes-own:
	@failed=0; \
	for step in views $(DIODES_OWN); do \
	  if $(DIODES_MAKE) $$step; then echo "2.2: $$step passed"; \
	  else failed=1; echo "2.2: $$step FAILED"; fi; \
	done; \
	test $$failed -eq 0

# The layout with the diodes marked
diodes-image: $(DIODES_RESULTS)/6_final.odb
	cut -d ' ' -f 1 $(DIODES_DIR)/diodes.txt > $(DIODES_REPORTS)/diodes.txt
	klayout -b -r flow/layout_image.py -rd def_file=$(DIODES_RESULTS)/6_final.def \
		-rd lef_files="$(PDK_LEFS)" -rd png_file=$(DIODES_REPORTS)/6_final.png \
		-rd mark_file=$(DIODES_REPORTS)/diodes.txt

# The stricter antenna deck on a final GDS that is already built: by default
# the variant's, with the DEF beside it to name the instance that holds each marked gate. The
# deck is written from the kit's at run time (scripts/antenna_deck.py) and
# runs on four threads. A metal ratio passes below 200, the technology
# LEF's cumulative limit, so every marker of the deck fails.
ANTENNA_GDS ?= $(FLOW_RESULTS)/6_final.gds
ANTENNA_OUT ?= $(CURDIR)/build/antenna/$(FLOW_VARIANT)
ANTENNA_BAR := 200
KIT_ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc

.PHONY: antenna-strict
antenna-strict:
	@test -f $(ANTENNA_GDS) || { echo "antenna: FAIL no GDS $(ANTENNA_GDS)"; exit 1; }
	rm -rf $(ANTENNA_OUT)
	mkdir -p $(ANTENNA_OUT) $(RUN_TABLES)
	python3 scripts/antenna_deck.py $(KIT_ANTENNA_DECK) $(ANTENNA_OUT)/strict.drc 4
	klayout -b -r $(ANTENNA_OUT)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=dsync \
		-rd report=$(ANTENNA_OUT)/antenna.lyrdb -rd log=$(ANTENNA_OUT)/deck.log > $(ANTENNA_OUT)/klayout.log 2>&1 \
		|| { tail -n 20 $(ANTENNA_OUT)/klayout.log; echo "antenna: FAIL the deck stopped"; exit 1; }
	python3 scripts/antenna_report.py --lyrdb $(ANTENNA_OUT)/antenna.lyrdb --def $(basename $(ANTENNA_GDS)).def \
		$(foreach lef,$(PDK_LEFS),--lef $(lef)) --bar $(ANTENNA_BAR) --table $(RUN_TABLES)/antenna_markers.txt

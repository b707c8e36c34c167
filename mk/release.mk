# Release 1.1: the clear-alarms change as an ECO on the routed 1.0 database
#
# The released RTL, bench and model stay as they are in rtl/, tb/ and
# model/, so that the base variant rebuilds the 1.0 database. The patches
# in eco/ are applied to a copy under build/, which is synthesized in the
# ECO's flow variant. flow/functional_eco.tcl then brings the changed
# cones into the routed 1.0 database and writes the variant's global-route
# database. From there a make of the variant (RELEASE_MAKE) runs the
# stock detailed-route and fill stages, the timing ECO of mk/eco.mk, the
# finish and GDS stages, and the views and checks, as for the base.

RELEASE_PATCHES := eco/clear_alarms_rtl.patch eco/clear_alarms_tb.patch
RELEASE_SOURCE := $(CURDIR)/build/release/$(RELEASE_VARIANT)
RELEASE_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/dsync/$(RELEASE_VARIANT)
RELEASE_STAMPS := $(FLOW_BUILD)/stamps/$(RELEASE_VARIANT)
RELEASE_BASE := $(FLOW_BUILD)/results/ihp-sg13g2/dsync/base
RELEASE_DIR := $(FLOW_BUILD)/eco/$(RELEASE_VARIANT)
RELEASE_RTL = $(addprefix $(RELEASE_SOURCE)/rtl/,$(notdir $(RTL_FILES)))

RELEASE_MAKE = $(MAKE) --no-print-directory FLOW_VARIANT=$(RELEASE_VARIANT) RTL_FILES="$(RELEASE_RTL)" \
	SIGNOFF_CONFIG=signoff/dsync_$(RELEASE_VARIANT).toml XCHECK_RTL="$(RELEASE_RTL)" \
	VERIFY_BUILD=$(CURDIR)/build/verif/$(RELEASE_VARIANT)

# Patched copy of the released sources
$(RELEASE_STAMPS)/source: FORCE
	$(call stamp,$(RELEASE_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/*.sv model/*.sv)))

$(RELEASE_SOURCE)/applied: $(RELEASE_STAMPS)/source
	rm -rf $(RELEASE_SOURCE)
	mkdir -p $(RELEASE_SOURCE)
	cp -r rtl tb model $(RELEASE_SOURCE)/
	for patch in $(RELEASE_PATCHES); do \
	  patch -p1 -s -d $(RELEASE_SOURCE) < $$patch || exit 1; \
	done
	test -z "$$(find $(RELEASE_SOURCE) -name '*.rej' -o -name '*.orig')"
	touch $@

# Synthesis of the patched RTL with the settings of the base variant
$(RELEASE_STAMPS)/synth: $(RELEASE_SOURCE)/applied FORCE
	$(call stamp,$(RELEASE_RTL) flow/config.mk flow/synth.mk constraints/flow.sdc constraints/func.sdc)

$(RELEASE_RESULTS)/1_2_yosys.v: $(RELEASE_STAMPS)/synth
	$(ORFS) FLOW_VARIANT=$(RELEASE_VARIANT) VERILOG_FILES="$(RELEASE_RTL)" do-yosys-canonicalize do-yosys

# Cones of the changed register inputs
RELEASE_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,2P_512x16 2P_256x16 2P_256x32 1P_256x64, \
		$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_$(sram)_c2_bm_bist_slow_1p08V_125C.lib)

$(RELEASE_DIR)/cones.tcl: $(RELEASE_BASE)/1_2_yosys.v $(RELEASE_RESULTS)/1_2_yosys.v scripts/eco_cones.py
	mkdir -p $(RELEASE_DIR)
	python3 scripts/eco_cones.py $(RELEASE_BASE)/1_2_yosys.v $(RELEASE_RESULTS)/1_2_yosys.v $@.new \
		$(RELEASE_LIBERTY) > $(RELEASE_DIR)/cones.log || { cat $(RELEASE_DIR)/cones.log; exit 1; }
	head -n 4 $(RELEASE_DIR)/cones.log
	mv $@.new $@

# Clock pads of the SRAMs, as pairs of a pad buffer and its new master.
# The plan puts wptr_ram's clock pins at the core registers' mean arrival.
# The leaf padding of 1.0 left them 91 ps ahead of it at the slow corner,
# near the skew schedule's tolerance of 100 ps, and in attempt 6 of this
# ECO the new wires beside the core tree's upper levels added 2 to 9 fF of
# coupling to its nets, which made the registers 10 ps later on average
# (101 ps). The middle buffer of wptr_ram's pad chain becomes the kit's
# smallest delay cell, of the same size. Timed in attempt 6's database, the
# views' parasitics then put the pins 11 ps (slow) and 6 ps (fast) ahead of
# the mean, and sign-off's gave wptr_ram's paths a worst hold slack of
# 0.121 ns (fast) and setup slack of 1.691 ns (slow).
DSYNC_ECO_CLOCK_PADS := clock_pad_2_1316890 sg13g2_dlygate4sd1_1

# The cones in the routed 1.0 database, placed, repaired and globally
# routed
$(RELEASE_STAMPS)/functional_eco: FORCE
	$(call stamp,mk/release.mk flow/functional_eco.tcl flow/corner_slack.tcl flow/parasitics.tcl \
		flow/place.mk flow/cts.mk constraints/flow.sdc constraints/func.sdc constraints/shift.sdc)

$(RELEASE_RESULTS)/5_1_grt.odb: $(RELEASE_BASE)/6_final.odb $(RELEASE_DIR)/cones.tcl $(RELEASE_STAMPS)/functional_eco
	ECO_START=$(RELEASE_BASE)/6_final.odb ECO_CONES=$(RELEASE_DIR)/cones.tcl ECO_DIR=$(RELEASE_DIR) \
		DSYNC_ECO_CLOCK_PADS="$(DSYNC_ECO_CLOCK_PADS)" \
		$(ORFS) FLOW_VARIANT=$(RELEASE_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/functional_eco.tcl \
		RUN_LOG_NAME_STEM=5_0_functional_eco

# The rest runs in a make of the variant, which has the stock rules for it
ifneq ($(FLOW_VARIANT),$(RELEASE_VARIANT))
$(RELEASE_RESULTS)/6_final.odb $(RELEASE_RESULTS)/6_final.gds: $(RELEASE_RESULTS)/5_1_grt.odb FORCE
	$(RELEASE_MAKE) gds
endif

.PHONY: release release-source release-synth release-bench
release-source: $(RELEASE_SOURCE)/applied
release-synth: $(RELEASE_RESULTS)/1_2_yosys.v
release: $(RELEASE_RESULTS)/6_final.gds

release-bench: $(RELEASE_SOURCE)/applied
	signoff run signoff/dsync_$(RELEASE_VARIANT).toml --only lock,design,bench --out $(SIGNOFF_BUILD)/release-bench

# The frozen exceptions of the ECO's sign-off configuration, written from
# the ECO's records into eco/ (committed, and held by the frozen check)
.PHONY: release-frozen
release-frozen: $(RELEASE_RESULTS)/5_1_grt.odb
	python3 scripts/frozen_except.py $(RELEASE_DIR) eco/$(RELEASE_VARIANT)_frozen.toml

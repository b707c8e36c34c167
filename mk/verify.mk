# Own checks beside sign-off: scan flush through every chain, four-state reset check, spare table

VERIFY_BUILD := $(CURDIR)/build/verif
VERIFY_JOBS := 4
FLOW_RESULTS ?= $(CURDIR)/build/flow/results/ihp-sg13g2/dsync/base

SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS := $(foreach macro,2P_512x16 2P_256x16 2P_256x32 1P_256x64, \
		$(SRAM_VERILOG)/RM_IHPSG13_$(macro)_c2_bm_bist.v) \
	$(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Scan flush
# Cells are simulated from their Liberty functions, which leave the
# integrated clock gate out, so scripts/scan_flush_cells.v supplies it.
SCAN_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_TIMEOUT := 600

# $(1) netlist, $(2) output folder
define scan_flush
	@mkdir -p $(2)
	yosys -q -p "read_liberty -ignore_miss_func $(SCAN_LIBERTY); write_verilog -noattr $(2)/liberty_cells.v" \
		> $(2)/liberty_cells.log 2>&1 || { cat $(2)/liberty_cells.log; exit 1; }
	python3 scripts/scan_flush_trace.py $(1) --header $(2)/scan_chains.svh \
		--models $(2)/liberty_cells.v scripts/scan_flush_cells.v $(SRAM_MODELS)
	verilator --binary --timing -j $(VERIFY_JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		+define+FUNCTIONAL --top-module scan_flush_tb -Mdir $(2)/obj -I$(2) \
		$(2)/liberty_cells.v scripts/scan_flush_cells.v $(SRAM_MODELS) $(1) scripts/scan_flush_tb.sv \
		> $(2)/build.log 2>&1 || { tail -n 40 $(2)/build.log; exit 1; }
	@status=0; \
	timeout $(SCAN_TIMEOUT) $(2)/obj/Vscan_flush_tb +verilator+rand+reset+2 +verilator+seed+1 \
		> $(2)/flush.log 2>&1 || status=$$?; \
	grep -v '^- ' $(2)/flush.log; \
	test $$status -eq 0 && grep -qx 'SCAN FLUSH PASS' $(2)/flush.log
endef

SCAN_NETLIST ?=
SCAN_OUT ?= $(VERIFY_BUILD)/scan/netlist

.PHONY: scan-flush scan-flush-final scan-flush-netlist
scan-flush: $(FLOW_RESULTS)/3_3_place_gp.odb
	@mkdir -p $(VERIFY_BUILD)/scan/placed
	SCAN_DB=$< SCAN_NETLIST=$(VERIFY_BUILD)/scan/placed/dsync.v \
		openroad -no_splash -exit scripts/scan_flush_netlist.tcl > $(VERIFY_BUILD)/scan/placed/netlist.log 2>&1
	$(call scan_flush,$(VERIFY_BUILD)/scan/placed/dsync.v,$(VERIFY_BUILD)/scan/placed)

scan-flush-final: $(FLOW_RESULTS)/6_final.odb
	@mkdir -p $(VERIFY_BUILD)/scan/final
	SCAN_DB=$< SCAN_NETLIST=$(VERIFY_BUILD)/scan/final/dsync.v \
		openroad -no_splash -exit scripts/scan_flush_netlist.tcl > $(VERIFY_BUILD)/scan/final/netlist.log 2>&1
	$(call scan_flush,$(VERIFY_BUILD)/scan/final/dsync.v,$(VERIFY_BUILD)/scan/final)

# Any netlist, for instance one edited to break a chain
scan-flush-netlist:
	@test -f "$(SCAN_NETLIST)" || { echo "scan-flush-netlist: SCAN_NETLIST '$(SCAN_NETLIST)' not found"; exit 1; }
	$(call scan_flush,$(SCAN_NETLIST),$(SCAN_OUT))

# Four-state reset check on the RTL
# Icarus drops the RTL's concurrent assertions and runs its immediate ones.
# An assertion message counts as a failure once the check has started,
# but not before, when the state is still unknown by design.
XCHECK_RTL ?= $(sort $(wildcard $(CURDIR)/rtl/*.sv))
XCHECK_OUT ?= $(VERIFY_BUILD)/xcheck
XCHECK_TIMEOUT := 600

.PHONY: xcheck
xcheck:
	@mkdir -p $(XCHECK_OUT)
	iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s xcheck_tb -o $(XCHECK_OUT)/xcheck.vvp \
		scripts/xcheck_tb.sv scripts/xcheck_cells.v $(SRAM_MODELS) $(XCHECK_RTL) \
		> $(XCHECK_OUT)/compile.log 2>&1 || { cat $(XCHECK_OUT)/compile.log; exit 1; }
	@status=0; \
	timeout $(XCHECK_TIMEOUT) vvp -n $(XCHECK_OUT)/xcheck.vvp > $(XCHECK_OUT)/xcheck.log 2>&1 || status=$$?; \
	awk '/^checking from/ {on = 1} \
		/^ERROR/ {if (on) late++; else early++; skip = !on || late > 10} \
		!/^ERROR|^       Time/ {skip = 0} \
		!skip {print} \
		END {if (early) print early " assertion messages before the check started"; \
		     if (late) print late " assertion messages after it started"}' \
		$(XCHECK_OUT)/xcheck.log; \
	test $$status -eq 0 && awk '/^checking from/ {on = 1} on && /^(ERROR|FATAL)/ {bad = 1} \
		/^XCHECK PASS$$/ {pass = 1} END {exit !(pass && !bad)}' $(XCHECK_OUT)/xcheck.log

.PHONY: verify verify-final
verify: scan-flush xcheck
verify-final: scan-flush-final xcheck

# Spare-cell islands of the final database, with the spares in use
RUN_TABLES ?= $(CURDIR)/runs

.PHONY: spare-table
spare-table: $(FLOW_RESULTS)/6_final.odb
	mkdir -p $(RUN_TABLES)
	CHECK_DB=$< SPARE_TABLE=$(RUN_TABLES)/spare_cells.rst openroad -no_splash -exit scripts/spare_table.tcl

# Mutants 8 and 27 of release 2.0 survive the bench. Each proof shows on
# the patched copy that the ports of the mutant's module cannot tell it from
# the design, and a bounded check finds a change that they can see. The
# rule reads POWER_SOURCE, so this file comes after mk/power.mk.

MUTANT_BUILD := build/formal

# Module of each mutant and the other RTL files that its proof reads
MUTANT_MODULE_8 := out_calendar
MUTANT_FILES_8 := nco_update.sv
MUTANT_MODULE_27 := loop_filter
MUTANT_FILES_27 := clock_gate.sv

.PHONY: prove-mutant8 prove-mutant27
prove-mutant8 prove-mutant27: prove-mutant%: $(POWER_SOURCE)/applied
	@rm -rf $(MUTANT_BUILD)/mutant$* && mkdir -p $(MUTANT_BUILD)/mutant$*
	python3 scripts/mutant_cut.py $* $(POWER_SOURCE)/rtl/$(MUTANT_MODULE_$*).sv $(MUTANT_BUILD)/mutant$*
	cp $(addprefix $(POWER_SOURCE)/rtl/,$(MUTANT_FILES_$*)) formal/mutant$*.sby formal/mutant$*_miter.sv \
		$(MUTANT_BUILD)/mutant$*/
	@failed=0; \
	for case in mutant negative; do \
	  (cd $(MUTANT_BUILD)/mutant$* && sby -f mutant$*.sby $$case > $$case.log 2>&1); \
	  verdict=$$(grep -o 'DONE ([A-Z]*, rc=[0-9]*)' $(MUTANT_BUILD)/mutant$*/$$case.log | tail -n 1); \
	  echo "prove-mutant$* $$case: $${verdict:-no verdict}"; \
	  if [ $$case = mutant ]; then want='DONE (PASS, rc=0)'; else want='DONE (FAIL, rc=2)'; fi; \
	  [ "$$verdict" = "$$want" ] || { echo "prove-mutant$* $$case: wanted $$want"; failed=1; }; \
	done; \
	test $$failed -eq 0

# Equivalence of the top's surviving mutants with release 1.2's RTL in eqcheck, included by tools.mk
#
# A copy of the one file that a mutant changes (scripts/mutant_copy.py) is built into the
# smallest design that the mutant's case needs, and that design is proved equal to its RTL from
# a reset of two clocks, the least that the top's reset synchronizer gives.
#
#   make eq-mutants      mutants 6, 9, 17 and 92 of sign-off's draw at the top (MUTANT_WALL=SECONDS for a longer budget)
#   make eq-mutant-bad   mutant 90, which a top case catches, must not be proved equal

MUTANT_DIR = build/eq/mutants
# the checker's time budget for each proof, in seconds
MUTANT_WALL ?= 1800
MUTANT_RTL = $(ECO_RTL_DIR)/rtl
MUTANT_LINK_FILES = $(filter-out $(MUTANT_RTL)/macro/%,$(call design_field,$(LINK_DESIGN_1_2),files))
MUTANT_PSC_FILES = $(MUTANT_RTL)/link/rll_pkg.sv $(MUTANT_RTL)/link/rll_psc.sv
MUTANT_CONV_FILES = $(MUTANT_RTL)/link/rll_pkg.sv $(MUTANT_RTL)/common/rll_clock_gate.sv $(MUTANT_RTL)/link/rll_rx_conv.sv

# $(call eq_mutant,NUMBER,TOP,FILES,FILE CHANGED,CLOCK,RESET,CONSTANTS)
define eq_mutant
	@mkdir -p $(MUTANT_DIR)/copies
	python3 scripts/mutant_copy.py $(1) $(4) $(MUTANT_DIR)/copies/$(1)_$(notdir $(4))
	tclsh tools/eq_mutant.tcl -top $(2) -files "$(3)" \
	    -mutant "$(patsubst $(4),$(MUTANT_DIR)/copies/$(1)_$(notdir $(4)),$(3))" \
	    -libs "$(TECH_LIB_SLOW) $(MACRO_LIBS)" -clock $(5) -reset "$(6)" -constants "$(7)" \
	    -threads 2 -wall $(MUTANT_WALL) -work $(MUTANT_DIR)/$(1)
endef

eq-mutant-6: $(ECO_RTL)
	$(call eq_mutant,6,rll_link,$(MUTANT_LINK_FILES),$(MUTANT_RTL)/link/rll_tx_select.sv,link_clk,rst_n 0,scan_en 0)

eq-mutant-9: $(ECO_RTL)
	$(call eq_mutant,9,rll_rx_conv,$(MUTANT_CONV_FILES),$(MUTANT_RTL)/link/rll_rx_conv.sv,clk,reset_n 0,)

eq-mutant-17: $(ECO_RTL)
	$(call eq_mutant,17,rll_link,$(MUTANT_LINK_FILES),$(MUTANT_RTL)/link/rll_link.sv,link_clk,rst_n 0,scan_en 0)

eq-mutant-92: $(ECO_RTL)
	$(call eq_mutant,92,rll_psc,$(MUTANT_PSC_FILES),$(MUTANT_RTL)/link/rll_psc.sv,clk,reset_n 0,)

# Each proof runs even when one before it failed, and the target fails if any did.
eq-mutants:
	@failed=0; for number in 6 9 17 92; do $(MAKE) --no-print-directory eq-mutant-$$number || failed=1; done; \
	exit $$failed

eq-mutant-bad: $(ECO_RTL)
	@mkdir -p $(MUTANT_DIR)
	@if $(MAKE) --no-print-directory eq-mutant-90-proof > $(MUTANT_DIR)/90.log 2>&1; then \
	    tail -n 1 $(MUTANT_DIR)/90.log; echo "eq-mutant-bad: mutant 90 was proved equal"; exit 1; \
	elif grep -q 'exit 1)' $(MUTANT_DIR)/90.log; then \
	    grep 'eq_mutant.tcl:' $(MUTANT_DIR)/90.log; echo "eq-mutant-bad: mutant 90 was found unequal, as it must"; \
	else \
	    tail -n 3 $(MUTANT_DIR)/90.log; echo "eq-mutant-bad: the proof of mutant 90 ended without a verdict"; exit 1; \
	fi

eq-mutant-90-proof:
	$(call eq_mutant,90,rll_psc,$(MUTANT_PSC_FILES),$(MUTANT_RTL)/link/rll_psc.sv,clk,reset_n 0,)

.PHONY: eq-mutants eq-mutant-bad eq-mutant-6 eq-mutant-9 eq-mutant-17 eq-mutant-92 eq-mutant-90-proof

# OWN LAYOUT CHECKS
FINAL_DB ?= $(OUT)/9_final.odb
SPEF_SS ?= $(OUT)/9_final_SS.spef
SPEF_FF ?= $(OUT)/9_final_FF.spef
# The weight-file report names the commit of the checkout that ran it.
RUN_COMMIT := $(shell git describe --always --dirty --abbrev=7 2>/dev/null)
export FINAL_DB SPEF_SS SPEF_FF RUN_COMMIT

OWN_CHECKS := utilization clock_tree_SS clock_tree_FF slvt_share weight_region pins
OWN_CHECK_TIMEOUT ?= 1800
CHECK_OPENROAD = timeout $(OWN_CHECK_TIMEOUT) $(OPENROAD)

# Errors are ignored here so that every check runs. own-checks then fails on
# any check that did not end with its PASS line.
.PHONY: own-checks own-checks-run
.IGNORE: own-checks-run
own-checks-run: $(FINAL_DB)
	$(call run,own_utilization,$(CHECK_OPENROAD) checks/utilization.tcl)
	$(call run,own_clock_tree_SS,CORNER=SS $(CHECK_OPENROAD) checks/clock_tree.tcl)
	$(call run,own_clock_tree_FF,CORNER=FF $(CHECK_OPENROAD) checks/clock_tree.tcl)
	$(call run,own_slvt_share,$(CHECK_OPENROAD) checks/slvt_share.tcl)
	$(call run,own_weight_region,$(CHECK_OPENROAD) checks/weight_region.tcl)
	$(call run,own_pins,$(CHECK_OPENROAD) checks/pins.tcl)

own-checks: own-checks-run
	@mkdir -p $(OUT)/reports
	@for name in $(OWN_CHECKS); do \
	  log=$(LOGS)/own_$$name.log; \
	  echo "== $$name"; \
	  grep -s '^FIGURE ' $$log; \
	  if grep -qs '^FAIL ' $$log; then grep '^FAIL ' $$log; \
	  elif grep -qsx "PASS $$name" $$log; then echo "PASS $$name"; \
	  else echo "FAIL $$name: no verdict in $$log"; fi; \
	done > $(OUT)/reports/own_checks.txt
	@grep -E '^(== |PASS|FAIL)' $(OUT)/reports/own_checks.txt
	@if grep -q '^FAIL' $(OUT)/reports/own_checks.txt; then \
	  echo "[own_checks] FAILED, figures in $(OUT)/reports/own_checks.txt"; exit 1; \
	fi
	@echo "[own_checks] passed, figures in $(OUT)/reports/own_checks.txt"

# PIN TABLES
# The pins check writes the pin tables of the final database to
# reports/pin_order.rst and fails while doc/pin_order.rst differs from
# them. This renews the copy after a change of the pin plan.
.PHONY: pin-doc
pin-doc: $(OUT)/reports/pin_order.rst
	cp $< doc/pin_order.rst

# BAD INPUTS
# Each check must reject a transformed copy of the final database, and for
# the reason given. The clock tree check must also refuse to run without its
# SPEF. Every run writes below $(BAD), so the hand-off reports stay intact.
BAD := $(OUT)/checks_bad

BAD_CHECK = RESULTS_DIR=$(BAD) $(CHECK_OPENROAD)

.PHONY: own-checks-bad
own-checks-bad: $(FINAL_DB)
	@mkdir -p $(BAD)
	$(call run,bad_die_grown,BAD_DB=$(BAD)/die_grown.odb $(OPENROAD) tests/cases/checks/die_grown.tcl)
	$(call expect_fail,bad_utilization,FINAL_DB=$(BAD)/die_grown.odb $(BAD_CHECK) checks/utilization.tcl,^FAIL utilization: die height)
	$(call run,bad_sram_clock_open,BAD_DB=$(BAD)/sram_clock_open.odb $(OPENROAD) tests/cases/checks/sram_clock_open.tcl)
	$(call expect_fail,bad_clock_tree,FINAL_DB=$(BAD)/sram_clock_open.odb CORNER=SS $(BAD_CHECK) checks/clock_tree.tcl,^FAIL clock_tree_SS: core_clk reaches 19 of the 20 SRAM clock pins)
	$(call run,bad_trunk_lowered,BAD_DB=$(BAD)/trunk_lowered.odb $(OPENROAD) tests/cases/checks/trunk_lowered.tcl)
	$(call expect_fail,bad_clock_trunk,FINAL_DB=$(BAD)/trunk_lowered.odb CORNER=SS $(BAD_CHECK) checks/clock_tree.tcl,^FAIL clock_tree_SS: core_clk_trunk has .* um of wire below M6)
	$(call expect_fail,bad_clock_tree_spef,ESTIMATE_PARASITICS=0 SPEF_SS=$(BAD)/missing.spef CORNER=SS $(BAD_CHECK) checks/clock_tree.tcl,^FAIL clock_tree_SS: SPEF_SS: .* not found)
	$(call run,bad_slvt_swap,BAD_DB=$(BAD)/slvt_swap.odb $(OPENROAD) tests/cases/checks/slvt_swap.tcl)
	$(call expect_fail,bad_slvt_share,FINAL_DB=$(BAD)/slvt_swap.odb $(BAD_CHECK) checks/slvt_share.tcl,^FAIL slvt_share: SLVT share .* is above 28%)
	$(call run,bad_weight_cell_far,BAD_DB=$(BAD)/weight_cell_far.odb $(OPENROAD) tests/cases/checks/weight_cell_far.tcl)
	$(call expect_fail,bad_weight_region,FINAL_DB=$(BAD)/weight_cell_far.odb $(BAD_CHECK) checks/weight_region.tcl,^FAIL weight_region: the bounding box holds)
	$(call run,bad_clock_pin_moved,BAD_DB=$(BAD)/clock_pin_moved.odb $(OPENROAD) tests/cases/checks/clock_pin_moved.tcl)
	$(call expect_fail,bad_pins,FINAL_DB=$(BAD)/clock_pin_moved.odb $(BAD_CHECK) checks/pins.tcl,^FAIL pins: core_clk is .* from the southwest die corner)
	$(call expect_fail,bad_pin_doc,FINAL_DB=$(BAD)/clock_pin_moved.odb $(BAD_CHECK) checks/pins.tcl,^FAIL pins: doc/pin_order.rst differs from the database at line)

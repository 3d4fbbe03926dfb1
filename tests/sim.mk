# SIMULATIONS
FINAL_NETLIST ?= $(OUT)/9_final.v
SIM_WORK ?= $(OUT)/sim
CELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS := $(foreach macro,$(MACRO_NAMES),model/macros/$(macro).v)
SCAN_SHIFT := python3 tests/scan_shift/scan_shift.py --cells $(CELL_MODELS) --macros $(MACRO_MODELS)
RESET_X := bash tests/reset_x/reset_x.sh
RESET_X_SOURCES := $(MACRO_MODELS) tests/reset_x/reset_x_tb.sv

.PHONY: scan-shift reset-x sim-bad

scan-shift:
	$(call run,scan_shift,$(SCAN_SHIFT) --netlist $(FINAL_NETLIST) --work $(SIM_WORK)/scan_shift)
	@grep -E "^(trace chain|chain [0-9])" $(LOGS)/scan_shift.log

reset-x:
	$(call run,reset_x,$(RESET_X) $(SIM_WORK)/reset_x $(RTL_FILES) $(RESET_X_SOURCES))
	@grep "^reset-x" $(LOGS)/reset_x.log

# BAD INPUTS
# One SI pin of the final netlist left open, and the AHB ready register
# without its reset.
SIM_BAD := $(SIM_WORK)/bad

sim-bad:
	@rm -rf $(SIM_BAD)
	@mkdir -p $(SIM_BAD)
	python3 tests/cases/sim/break_si_link.py $(FINAL_NETLIST) $(SIM_BAD)/open_si.v
	$(call expect_fail,scan_shift_bad,$(SCAN_SHIFT) --netlist $(SIM_BAD)/open_si.v --work $(SIM_BAD)/scan_shift,^FAIL: chain [0-8] is broken after)
	cp --parents $(RTL_FILES) $(SIM_BAD)/
	patch -d $(SIM_BAD) -p1 < tests/cases/sim/ahb_ready_without_reset.patch
	$(call expect_fail,reset_x_bad,$(RESET_X) $(SIM_BAD)/reset_x $(addprefix $(SIM_BAD)/,$(RTL_FILES)) $(RESET_X_SOURCES),^FAIL: ahb_hreadyout is x at fab_clk cycle)

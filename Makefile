SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

# The reference run's thread count: a layout stage repeats exactly only at
# the same count.
NUM_THREADS ?= 12
FLOW_HOME ?= /opt/orfs/flow
export NUM_THREADS FLOW_HOME

include flow/config.mk

ifneq ($(wildcard model/model.mk),)
include model/model.mk
endif

OUT := $(RESULTS_DIR)
LOGS := $(OUT)/logs

# RTL FILES
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES ?= rtl/erm_pkg.sv $(filter-out rtl/erm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
export RTL_FILES

OPENROAD := openroad -no_init -no_splash -threads $(NUM_THREADS) -exit
OPENROAD_IMAGE := QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp openroad -no_init -no_splash -threads $(NUM_THREADS) -exit
FLOW_COMMON := flow/common.tcl
COMMON_VARS := PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS VT_BASE VT_REPAIR LIB_GROUPS DONT_USE_CELLS MIN_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER MAX_ROUTING_LAYER
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/common.sdc constraints/crossings.sdc constraints/grade.tcl $(GRADE_LIMITS)

# Run a tool with its log in build, print the log's end on failure and the
# run time on success.
define run
@mkdir -p $(LOGS)
@echo "[$(1)] $(2)"
@start=$$(date +%s); \
 if $(2) > $(LOGS)/$(1).log 2>&1; then \
   echo "[$(1)] done in $$(( $$(date +%s) - start )) s, log $(LOGS)/$(1).log"; \
   echo "elapsed_s $$(( $$(date +%s) - start ))" >> $(LOGS)/$(1).log; \
 else \
   tail -n 40 $(LOGS)/$(1).log; echo "[$(1)] FAILED, log $(LOGS)/$(1).log"; exit 1; \
 fi
endef

# A stage reruns when the content of its inputs changes. Its stamp holds their
# hash and the stage settings, and is rewritten only when these change.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo "$(foreach name,$(2),$(name)=$($(name)))"; } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# LIBRARIES
$(LIB_CACHE)/unpacked:
	@mkdir -p $(@D)
	@for lib in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,SLVT}_{SS,FF,TT}_nldm_2*.lib.gz; do \
	  gunzip -c $$lib > $(@D)/$$(basename $$lib .gz); done
	@cp $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_{LVT,SLVT}_{SS,FF,TT}_nldm_220123.lib $(@D)/
	@touch $@

# 1 SYNTHESIS
SYNTH_VARS := RTL_FILES LIB_GROUPS DONT_USE_CELLS CLOCK_GATE_CELL TIE_HIGH TIE_LOW SYNTH_BUFFER ABC_PERIOD_PS
$(OUT)/1_synth.sha: FORCE | $(LIB_CACHE)/unpacked
	$(call stamp,$(RTL_FILES) flow/synth.tcl,$(COMMON_VARS) $(SYNTH_VARS))

$(OUT)/1_synth.v: $(OUT)/1_synth.sha
	$(call run,1_synth,yosys -c flow/synth.tcl)

.PHONY: synth
synth: $(OUT)/1_synth.v

# 2 FLOORPLAN
FLOORPLAN_VARS := CORE_UTILIZATION CORE_ASPECT CORE_MARGIN_X CORE_MARGIN_Y CORE_WIDTH CORE_HEIGHT MACRO_HALO TAP_CELL TAP_DISTANCE WEIGHT_FENCE_RATIO WEIGHT_FENCE_HEIGHT BANK_CHANNEL BANK_PAIR_GAP BANK_EAST_GAP PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL MIN_ROUTING_LAYER MAX_ROUTING_LAYER
$(OUT)/2_floorplan.sha: FORCE | $(OUT)/1_synth.v
	$(call stamp,$(OUT)/1_synth.v flow/floorplan.tcl flow/pin_order.tcl $(FLOW_COMMON),$(COMMON_VARS) $(FLOORPLAN_VARS))

$(OUT)/2_floorplan.odb: $(OUT)/2_floorplan.sha
	$(call run,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

.PHONY: floorplan
floorplan: $(OUT)/2_floorplan.odb

# 3 POWER GRID
$(OUT)/3_pdn.sha: FORCE | $(OUT)/2_floorplan.odb
	$(call stamp,$(OUT)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON),$(COMMON_VARS) SUPPLY_PIN_LAYER)

$(OUT)/3_pdn.odb: $(OUT)/3_pdn.sha
	$(call run,3_pdn,$(OPENROAD) flow/pdn.tcl)

.PHONY: pdn
pdn: $(OUT)/3_pdn.odb

# 4 SCAN
$(OUT)/4_scan.sha: FORCE | $(OUT)/3_pdn.odb
	$(call stamp,$(OUT)/3_pdn.odb flow/scan.tcl $(FLOW_COMMON),$(COMMON_VARS) SCAN_CORE_CHAINS PLACE_DENSITY)

$(OUT)/4_scan.odb: $(OUT)/4_scan.sha
	$(call run,4_scan,$(OPENROAD) flow/scan.tcl)

.PHONY: scan
scan: $(OUT)/4_scan.odb

# 5 PLACEMENT
$(OUT)/5_place.sha: FORCE | $(OUT)/4_scan.odb
	$(call stamp,$(OUT)/4_scan.odb flow/place.tcl $(SDC_FILES) $(FLOW_COMMON),$(COMMON_VARS) PLACE_DENSITY PLACE_SETUP_MARGIN TIMING_CORNER)

$(OUT)/5_place.odb: $(OUT)/5_place.sha
	$(call run,5_place,$(OPENROAD_IMAGE) flow/place.tcl)

.PHONY: place
place: $(OUT)/5_place.odb

# 6 CLOCK TREE
$(OUT)/6_cts.sha: FORCE | $(OUT)/5_place.odb
	$(call stamp,$(OUT)/5_place.odb flow/cts.tcl $(SDC_FILES) $(FLOW_COMMON),$(COMMON_VARS) CTS_TRUNK_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BALANCE_STEP CTS_BALANCE_BUFFER CTS_SRAM_BUFFER CTS_RELOCATE_GAIN SETUP_MARGIN HOLD_MARGIN)

$(OUT)/6_cts.odb: $(OUT)/6_cts.sha
	$(call run,6_cts,$(OPENROAD) flow/cts.tcl)

.PHONY: cts
cts: $(OUT)/6_cts.odb

# 7 GLOBAL ROUTE
$(OUT)/7_groute.sha: FORCE | $(OUT)/6_cts.odb
	$(call stamp,$(OUT)/6_cts.odb flow/groute.tcl $(SDC_FILES) $(FLOW_COMMON),$(COMMON_VARS) SETUP_MARGIN HOLD_MARGIN)

$(OUT)/7_groute.odb: $(OUT)/7_groute.sha
	$(call run,7_groute,$(OPENROAD) flow/groute.tcl)

.PHONY: groute
groute: $(OUT)/7_groute.odb

# 8 DETAILED ROUTE
$(OUT)/8_droute.sha: FORCE | $(OUT)/7_groute.odb
	$(call stamp,$(OUT)/7_groute.odb flow/droute.tcl flow/trunk_rule.tcl $(FLOW_COMMON),$(COMMON_VARS) DROUTE_END_ITERATION)

$(OUT)/8_droute.odb: $(OUT)/8_droute.sha
	$(call run,8_droute,$(OPENROAD) flow/droute.tcl)

.PHONY: droute
droute: $(OUT)/8_droute.odb

# 8 ECO
# Fixes on the routed database that sign-off called for, with only the
# touched nets routed again.
$(OUT)/8_eco.sha: FORCE | $(OUT)/8_droute.odb
	$(call stamp,$(OUT)/8_droute.odb flow/eco.tcl flow/trunk_rule.tcl $(SDC_FILES) $(FLOW_COMMON),$(COMMON_VARS) SETUP_MARGIN ECO_HOLD_MARGIN DROUTE_END_ITERATION)

$(OUT)/8_eco.odb: $(OUT)/8_eco.sha
	$(call run,8_eco_extract,ECO_EXTRACT=1 $(OPENROAD) flow/eco.tcl)
	$(call run,8_eco,$(OPENROAD) flow/eco.tcl)

.PHONY: eco
eco: $(OUT)/8_eco.odb

# 8 VT SWAP
# Drivers of slow nets take their SLVT twins, which moves no wire.
$(OUT)/8_vt.sha: FORCE | $(OUT)/8_eco.odb
	$(call stamp,$(OUT)/8_eco.odb flow/vt_swap.tcl $(SDC_FILES) $(FLOW_COMMON),$(COMMON_VARS) VT_SWAP_SLEW_PS)

$(OUT)/8_vt.odb: $(OUT)/8_vt.sha
	$(call run,8_vt_find,$(OPENROAD) flow/vt_swap.tcl)
	$(call run,8_vt,VT_SWAP_APPLY=1 $(OPENROAD) flow/vt_swap.tcl)

.PHONY: vt-swap
vt-swap: $(OUT)/8_vt.odb

# 8 SLEW REPAIR
# The ECO's route can leave nets over the slew limit. They are buffered
# with every placed cell locked, and only their nets are routed again.
$(OUT)/8_slew.sha: FORCE | $(OUT)/8_vt.odb
	$(call stamp,$(OUT)/8_vt.odb $(OUT)/8_vt_routed.spef flow/eco_slew.tcl flow/trunk_rule.tcl $(SDC_FILES) $(FLOW_COMMON),$(COMMON_VARS) ECO_SLEW_MARGIN ECO_SLEW_FANOUT ECO_SLEW_BUFFER ECO_LEAF_BUFFER ECO_LEAF_SLEW_PS SLEW_HOLD_MARGIN DROUTE_END_ITERATION)

$(OUT)/8_slew.odb: $(OUT)/8_slew.sha
	$(call run,8_slew,$(OPENROAD) flow/eco_slew.tcl)

.PHONY: eco-slew
eco-slew: $(OUT)/8_slew.odb

# 9 FILL AND FINAL DATABASE
$(OUT)/9_final.sha: FORCE | $(OUT)/8_slew.odb
	$(call stamp,$(OUT)/8_slew.odb flow/final.tcl $(FLOW_COMMON),$(COMMON_VARS) FILL_CELLS)

$(OUT)/9_final.odb: $(OUT)/9_final.sha
	$(call run,9_final,$(OPENROAD_IMAGE) flow/final.tcl)

.PHONY: final
final: $(OUT)/9_final.odb

# CHECKS
# Unconstrained endpoints, unmatched constraints, illegal macros and
# unconnected supplies fail the flow.
.PHONY: check-flow
check-flow: $(OUT)/5_place.odb
	$(call run,check_func,CHECK_MODE=func $(OPENROAD) flow/check.tcl)
	$(call run,check_shift,CHECK_MODE=shift $(OPENROAD) flow/check.tcl)

.PHONY: check-floorplan
check-floorplan: $(OUT)/5_place.odb
	$(call run,check_floorplan,$(OPENROAD) tests/check_floorplan.tcl)

# The floorplan check must reject a settings file that routes above M7, and
# for that reason alone.
.PHONY: check-floorplan-bad
check-floorplan-bad: $(OUT)/5_place.odb
	@mkdir -p $(LOGS)
	@echo "[check_floorplan_bad] tests/cases/layer_above_m7.mk"
	@if FLOORPLAN_SETTINGS=tests/cases/layer_above_m7.mk $(OPENROAD) tests/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	  echo "[check_floorplan_bad] FAILED, the bad settings passed"; exit 1; \
	elif grep -q "FAIL: MAX_ROUTING_LAYER is M9, above M7" $(LOGS)/check_floorplan_bad.log; then \
	  grep "^FAIL" $(LOGS)/check_floorplan_bad.log; echo "[check_floorplan_bad] rejected as expected"; \
	else \
	  tail -n 20 $(LOGS)/check_floorplan_bad.log; echo "[check_floorplan_bad] FAILED for another reason"; exit 1; \
	fi

.PHONY: ci-flow
ci-flow: check-flow check-floorplan check-floorplan-bad

# CELL COUNTS
.PHONY: channel-counts
channel-counts: | $(LIB_CACHE)/unpacked
	$(call run,channel_counts,tclsh flow/channel_counts.tcl)
	@cat build/channels/counts.txt

.PHONY: clean
clean:
	rm -rf $(OUT) build/channels

# DESIGN FILE
# design.json is the 1.125 GHz grade's. Any other grade's is made from it
# with that grade's period, and design.json must equal the one made for its
# own grade.
GRADE_DESIGN := $(if $(filter 1125,$(GRADE)),design.json,$(OUT)/design.json)

$(OUT)/design.json: FORCE
	@mkdir -p $(@D)
	python3 flow/grade_design.py design.json $(CORE_PERIOD_PS) $@

period_of = $$(echo 'source constraints/grade.tcl; puts [grade_period_ps core_clk func]' | GRADE_LIMITS=signoff/$(1).limits.toml tclsh)
check_design = python3 flow/grade_design.py design.json $(call period_of,$(1)) build/design/$(1).json --compare design.json

.PHONY: check-design check-design-bad
check-design:
	@mkdir -p build/design
	$(call check_design,$(DESIGN_NAME))

# The 1.25 GHz grade's file must not pass as design.json.
check-design-bad:
	@mkdir -p build/design
	$(call expect_fail,check_design_bad,$(call check_design,$(DESIGN_NAME)_1250),^FAIL: design.json differs)

# CONTINUOUS INTEGRATION
# Each signoff run gets its own folder, since a run empties its folder first.
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_JOBS ?= 8

.PHONY: ci ci-function ci-early
ci: check-design check-design-bad ci-function reset-x ci-flow ci-early

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j $(SIGNOFF_JOBS)

ci-early: $(OUT)/5_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(OUT)/5_place.odb --out build/signoff/ci-early -j $(SIGNOFF_JOBS)

# SIGN-OFF
# The command and the own checks and simulations all run, and the target
# fails at the end if any of them failed. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv after a change that moves the main figures.
SIGNOFF_FLAGS ?=

# A bad input must fail, and for the reason given.
define expect_fail
@mkdir -p $(LOGS)
@echo "[$(1)] $(2)"
@if $(2) > $(LOGS)/$(1).log 2>&1; then \
  echo "[$(1)] FAILED, the bad input passed"; exit 1; \
elif grep -q "$(3)" $(LOGS)/$(1).log; then \
  grep "$(3)" $(LOGS)/$(1).log | head -n 6; echo "[$(1)] rejected as expected"; \
else \
  tail -n 20 $(LOGS)/$(1).log; echo "[$(1)] FAILED for another reason"; exit 1; \
fi
endef

include checks/checks.mk tests/sim.mk
include flow/views.mk

.PHONY: signoff
signoff: $(OUT)/9_final.odb gds views $(GRADE_DESIGN)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(LEVEL) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory reset-x || status=1; \
	if [ $$status -ne 0 ]; then echo "[signoff] FAILED, see above"; exit 1; fi

# 9 EXTRACTION
$(OUT)/9_extract.sha: FORCE | $(OUT)/9_final.odb
	$(call stamp,$(OUT)/9_final.odb flow/extract.tcl $(FLOW_COMMON),$(COMMON_VARS))

$(OUT)/9_final_SS.spef $(OUT)/9_final_FF.spef $(OUT)/9_final.def &: $(OUT)/9_extract.sha
	$(call run,9_extract,$(OPENROAD) flow/extract.tcl)

.PHONY: extract
extract: $(OUT)/9_final_SS.spef $(OUT)/9_final_FF.spef $(OUT)/9_final.def

# 9 GDS
# The register file macros have no layout in the kit and stream as empty cells.
PYTHON_EXE ?= python3
export CELL_GDS = $(foreach vt,$(VT_BASE) $(VT_REPAIR),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_ALLOW_EMPTY = $(MACRO_NAMES)

$(OUT)/9_gds.sha: FORCE | $(OUT)/9_final.def
	$(call stamp,$(OUT)/9_final.def flow/gds.py,$(COMMON_VARS) CELL_GDS GDS_ALLOW_EMPTY)

$(OUT)/9_final.gds: $(OUT)/9_gds.sha
	$(call run,9_gds,$(PYTHON_EXE) flow/gds.py)

.PHONY: gds
gds: $(OUT)/9_final.gds

# 9 VIEWS
$(OUT)/9_abstract.sha: FORCE | $(OUT)/9_final.odb
	$(call stamp,$(OUT)/9_final.odb flow/views.tcl $(FLOW_COMMON),$(COMMON_VARS))

$(OUT)/9_final.lef $(OUT)/9_final.v $(OUT)/9_final_lvs.v &: $(OUT)/9_abstract.sha
	$(call run,9_abstract,VIEW=abstract $(OPENROAD) flow/views.tcl)

MODEL_CORNERS := SS FF

# Functional models are 9_final_SS.lib and 9_final_FF.lib, the scan shift
# models 9_final_shift_SS.lib and 9_final_shift_FF.lib.
$(MODEL_CORNERS:%=$(OUT)/9_model_%.sha): $(OUT)/9_model_%.sha: FORCE | $(OUT)/9_final_%.spef $(LIB_CACHE)/unpacked
	$(call stamp,$(OUT)/9_final.odb $(OUT)/9_final_$*.spef flow/views.tcl $(SDC_FILES) $(FLOW_COMMON),$(COMMON_VARS))

$(MODEL_CORNERS:%=$(OUT)/9_final_%.lib): $(OUT)/9_final_%.lib: $(OUT)/9_model_%.sha
	$(call run,9_model_$*,VIEW=$* MODE=func $(OPENROAD) flow/views.tcl)

$(MODEL_CORNERS:%=$(OUT)/9_model_shift_%.sha): $(OUT)/9_model_shift_%.sha: FORCE | $(OUT)/9_final_%.spef $(LIB_CACHE)/unpacked
	$(call stamp,$(OUT)/9_final.odb $(OUT)/9_final_$*.spef flow/views.tcl $(SDC_FILES) $(FLOW_COMMON),$(COMMON_VARS))

$(MODEL_CORNERS:%=$(OUT)/9_final_shift_%.lib): $(OUT)/9_final_shift_%.lib: $(OUT)/9_model_shift_%.sha
	$(call run,9_model_shift_$*,VIEW=$* MODE=shift $(OPENROAD) flow/views.tcl)

# Flat constraints, 9_final_func.sdc and 9_final_shift.sdc
SDC_MODES := func shift

$(SDC_MODES:%=$(OUT)/9_sdc_%.sha): $(OUT)/9_sdc_%.sha: FORCE | $(OUT)/9_final_SS.spef $(LIB_CACHE)/unpacked
	$(call stamp,$(OUT)/9_final.odb $(OUT)/9_final_SS.spef flow/views.tcl $(SDC_FILES) $(FLOW_COMMON),$(COMMON_VARS))

$(SDC_MODES:%=$(OUT)/9_final_%.sdc): $(OUT)/9_final_%.sdc: $(OUT)/9_sdc_%.sha
	$(call run,9_sdc_$*,VIEW=sdc MODE=$* $(OPENROAD) flow/views.tcl)

.PHONY: views
views: $(OUT)/9_final.lef $(OUT)/9_final.v $(OUT)/9_final_lvs.v \
  $(MODEL_CORNERS:%=$(OUT)/9_final_%.lib) $(MODEL_CORNERS:%=$(OUT)/9_final_shift_%.lib) \
  $(SDC_MODES:%=$(OUT)/9_final_%.sdc)

# REPAIR BUFFER REPORT
# Not part of make signoff: repair buffers by step and by source net.
.PHONY: buffer-report
buffer-report: $(OUT)/9_final.odb
	$(call run,buffer_report,$(OPENROAD) flow/buffer_report.tcl)

# PATH CLASS REPORT
# Not part of make signoff: worst setup slack at SS of each path class on
# one stage's database, with that stage's extraction, or with placement
# parasitics when CLASS_SPEF is empty.
CLASS_STAGE ?= 9_final
CLASS_SPEF ?= 9_final_SS.spef

.PHONY: path-classes
path-classes: | $(LIB_CACHE)/unpacked
	$(call run,path_classes_$(CLASS_STAGE),CLASS_ODB=$(OUT)/$(CLASS_STAGE).odb $(if $(CLASS_SPEF),CLASS_SPEF=$(OUT)/$(CLASS_SPEF)) $(OPENROAD) flow/path_classes.tcl)
	@grep '^CLASS' $(LOGS)/path_classes_$(CLASS_STAGE).log

# DESIGN
export DESIGN_NAME ?= shunde_erm
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# SPEED GRADE
# GRADE=1250 builds the 1.25 GHz grade shunde_erm_1250 in its own folder. The
# periods come from the grade's limits file (constraints/grade.tcl).
GRADE ?= 1125
export GRADE
export LEVEL := $(if $(filter 1125,$(GRADE)),$(DESIGN_NAME),$(DESIGN_NAME)_$(GRADE))
export GRADE_LIMITS := signoff/$(LEVEL).limits.toml
ifeq ($(wildcard $(GRADE_LIMITS)),)
$(error GRADE=$(GRADE): $(GRADE_LIMITS) not found)
endif
CORE_PERIOD_PS := $(shell echo 'source constraints/grade.tcl; puts [grade_period_ps core_clk func]' | GRADE_LIMITS=$(GRADE_LIMITS) tclsh)
ifeq ($(CORE_PERIOD_PS),)
$(error GRADE=$(GRADE): no core_clk period read from $(GRADE_LIMITS))
endif
export RESULTS_DIR ?= build/$(LEVEL)
export LIB_CACHE ?= build/lib

# LIBRARIES
# LVT gives the flops, clock cells and synthesized logic. SLVT is offered only
# to timing repair, so that it stays within the Vt limit of the specification.
export VT_BASE = L
export VT_REPAIR = SL
export LIB_GROUPS = AO INVBUF OA SIMPLE SEQ
export MACRO_NAMES = fakeregfile_128x64 fakeregfile_64x64
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# SYNTHESIS
export CLOCK_GATE_CELL = ICGx2_ASAP7_75t_L
export TIE_HIGH = TIEHIx1_ASAP7_75t_L H
export TIE_LOW = TIELOx1_ASAP7_75t_L L
export SYNTH_BUFFER = BUFx2_ASAP7_75t_L A Y
export ABC_PERIOD_PS = $(CORE_PERIOD_PS)

# FLOORPLAN
export CORE_UTILIZATION = 54
export CORE_ASPECT = 1.5
export CORE_MARGIN_X = 3.24
export CORE_MARGIN_Y = 2.16

# Frozen outline, 3:2 at 54.1% of the freeze netlist
export CORE_WIDTH = 162.000
export CORE_HEIGHT = 108.000
export DIE_WIDTH = 168.480
export DIE_HEIGHT = 112.320
export PLACE_SITE = asap7sc7p5t
export MACRO_HALO = 2.0
export TAP_CELL = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25
export WEIGHT_FENCE_RATIO = 1.6
export WEIGHT_FENCE_HEIGHT = 0.6
export BANK_CHANNEL = 14
export BANK_PAIR_GAP = 14
export BANK_EAST_GAP = 14
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5

# CLOCK TREE
export CTS_TRUNK_BUFFER = BUFx24_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 12
export CTS_CLUSTER_DIAMETER = 20
export CTS_BALANCE_STEP = 45
export CTS_BALANCE_BUFFER = BUFx8_ASAP7_75t_L
export CTS_SRAM_BUFFER = BUFx12f_ASAP7_75t_L
# A tree buffer moves to the centre of its loads when that shortens its input
# and output wires together by more than this many um of half-perimeter.
export CTS_RELOCATE_GAIN = 5

# TIMING REPAIR
export SETUP_MARGIN = 15
export HOLD_MARGIN = 10
# The ECO on the routed database repairs hold only where it fails. Its
# session times the new nets of a repair without a wire (EST-0027), and in
# Grade 02 a delay cell that it added for margin alone, on the net that feeds
# all 64 spk_data enables, took setup from +25.5 to +5.8 ps. The margin comes
# from the global route stage.
export ECO_HOLD_MARGIN = 0
# The slew stage repairs hold again, on the extraction of the ECO stage's
# route, to a margin of each grade's own.
# - 1.125 GHz: HOLD_MARGIN, which gave the release runs up to Route 10 their
#   +9.3 ps at FF. Setup has room for it: +32.8 ps in Route 11, and on that
#   run's VT swap database, run outside make, a 10 ps repair added 67 delay
#   cells and left setup at +32.8 ps on the old parasitics.
# - 1.25 GHz: 3 ps. Setup has less room, and a delay cell for margin alone
#   on spk_ready took setup from +25.5 to +5.8 ps in Grade 02. Our FF
#   extraction read the worst hold endpoint of Route 11 1.5 ps above the
#   command's (+1.6 against +0.1 ps) and that of Grade 03 0.7 ps below it
#   (+4.1 against +4.8 ps); 3 ps is twice the larger gap. On our FF
#   extraction of Grade 03 no endpoint lay under it before the ECO stage
#   (worst +3.6 ps) or after it (+4.1 ps).
SLEW_HOLD_MARGIN_1125 = $(HOLD_MARGIN)
SLEW_HOLD_MARGIN_1250 = 3
export SLEW_HOLD_MARGIN = $(SLEW_HOLD_MARGIN_$(GRADE))
ifeq ($(SLEW_HOLD_MARGIN),)
$(error GRADE=$(GRADE): no SLEW_HOLD_MARGIN_$(GRADE) in flow/config.mk)
endif

# ROUTING
export MIN_ROUTING_LAYER = M2
# The clock range applies only to clock nets that drive no register: the
# trunk, the gate tap's net and the tree's upper levels. The architecture
# plans the trunk on M6 and M7; with M4 as the lower end the global router
# put it on M4 and M5 (Route 09). Leaf clock nets take the signal range.
export MIN_CLOCK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER = M7
export DROUTE_END_ITERATION = 64
# Slew repair after the VT swap aims 20% under each pin's limit. Route 04's
# worst net read 304.3 ps on our extraction and 320.7 ps in the command's.
# A net over that target has its loads split into groups of at most
# ECO_SLEW_FANOUT, each driven by its own buffer: in Route 05 the router
# chained 84 scan enable pins on one net (5.9 kOhm in series), which no
# driver size mends.
export ECO_SLEW_MARGIN = 20
export ECO_SLEW_FANOUT = 16
export ECO_SLEW_BUFFER = BUFx4f_ASAP7_75t_L
# A flop's clock pin may see 60 ps of slew at TT. A clock buffer whose flop
# reads over that on the extraction of the last route gets a stronger
# driver. In Route 06 a margin of 3 ps sent a weight-file buffer at 59.7 ps
# to BUFx16f, and after its net was routed again the pin read 61.6 ps.
export ECO_LEAF_BUFFER = BUFx16f_ASAP7_75t_L
export ECO_LEAF_SLEW_PS = 60
export VT_SWAP_SLEW_PS = 290

# POWER GRID
export SUPPLY_PIN_LAYER = M7

# SCAN
export SCAN_CORE_CHAINS = 8

# PLACEMENT
export PLACE_DENSITY = 0.62
export PLACE_SETUP_MARGIN = 50
export TIMING_CORNER = SS

# FILL
# Each flavour needs its own fillers, since a filler must match the implant of
# its neighbours.
FILL_MASTERS = DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
export FILL_CELLS = $(foreach vt,$(VT_BASE) $(VT_REPAIR),$(foreach cell,$(FILL_MASTERS),$(cell)_ASAP7_75t_$(vt)))

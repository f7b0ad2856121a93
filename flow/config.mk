# Mulgara flow settings

# Design
export DESIGN_NAME = mulgara
export DESIGN_NICKNAME = mulgara
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
DESIGN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN_JSON ?= design.json
design_field = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[-1]) or []))' \
    $(DESIGN_ROOT)/$(DESIGN_JSON) $(1))
export VERILOG_FILES = $(addprefix $(DESIGN_ROOT)/,$(call design_field,files))
export VERILOG_INCLUDE_DIRS = $(addprefix $(DESIGN_ROOT)/,$(call design_field,inc))
export VERILOG_DEFINES = $(addprefix -D,$(call design_field,defines))
export SDC_FILE = $(DESIGN_ROOT)/constraints/mulgara.sdc

# Libraries
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
# The SRAMs' fast views are characterised at -55 C, the nearest to the cells' -40 C.
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export CORNERS = slow fast
# The platform's list, which the flow's own stages read too. The clock gate wrapper instantiates sg13g2_slgcp_1 itself.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# Synthesis
# Kept hierarchy leaves every cell under its unit's name, which the cell count by unit needs. On this kit the area
# script maps faster logic than the speed script. The SDC sets its periods through variables, which the platform's
# search for the clock period can't read, so the period is given here.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
# Modules estimated under 800 NAND2 equivalents are flattened into their parent unless listed below. That takes in the
# carry-save adders, quantizers, output rounders and the threshold multiplier, whose constant input bits a kept boundary
# hides from their logic. The tap step (1,058) stays whole, because flattened it came out larger.
export SYNTH_MINIMUM_KEEP_SIZE = 800
# Small modules that stay whole, by the name that the frontend gives each instance. The clock gate wrappers are left
# out, since each holds one cell whose name stays readable when flattened.
synth_instance = $(1)$$$(DESIGN_NAME).$(2)
SYNTH_KEEP_LANES = $(foreach group,0 1,$(foreach lane,0 1 2 3 4 5 6 7,\
    $(call synth_instance,mulgara_lane,u_corr.g_group[$(group)].u_group.g_lane[$(lane)].u_lane)))
export SYNTH_KEEP_MODULES = $(call synth_instance,mulgara_axi_slave,u_axi) \
    $(call synth_instance,mulgara_reset_sync,u_rst_core) $(call synth_instance,mulgara_reset_sync,u_rst_axi) \
    $(call synth_instance,mulgara_lane_group,u_corr.g_group[0].u_group) \
    $(call synth_instance,mulgara_lane_group,u_corr.g_group[1].u_group) \
    $(call synth_instance,mulgara_sample_fifo,u_corr.u_current_fifo) \
    $(call synth_instance,mulgara_sample_fifo,u_corr.u_delayed_fifo) \
    $(call synth_instance,mulgara_history,u_corr.u_raw_history) \
    $(call synth_instance,mulgara_history,u_corr.u_res_history) $(SYNTH_KEEP_LANES)
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8330
# The floorplan strips the buffers that ABC inserts, and measures the area without them.
export REMOVE_ABC_BUFFERS = 1

# Floorplan
export TIEHI_CELL_AND_PORT = sg13g2_tiehi L_HI
export TIELO_CELL_AND_PORT = sg13g2_tielo L_LO
export CORE_UTILIZATION = 46
export DIE_ASPECT_RATIO = 1.5
export CORE_MARGIN = 10
# Outline, frozen at RTL freeze
# The synthesis at 16 lanes gave 687,814 um2 of cells and the macros take 338,137 um2, so 46% needs a core of
# 2,230,327 um2. With margins of 10.08 um (21 sites) and 11.34 um (3 rows) and a 3:2 die, the core snaps to whole
# sites and rows at 1836.00 x 1213.38 um (46.05%), and the die is 1856.16 x 1236.06 um.
# The floorplan check holds the core to the utilization at freeze, since later releases keep the outline whatever
# their cells take.
export FREEZE_CELL_AREA = 687814
export CORE_WIDTH = 1836.00
export CORE_HEIGHT = 1213.38
export MACRO_GAP = 20
export MACRO_HALO = 10
# Each macro row runs west to east. The south row starts at the core's west edge and the north row ends at its east edge.
export MACROS_SOUTH = u_canc_hist u_raw_hist u_res_hist
export MACROS_NORTH = u_prof_raw u_prof_res
# Port patterns by side, with the clocks and resets in order at the west end of the north edge
export PINS_WEST = rx_* tx_*
export PINS_NORTH_CLOCKS = clk aclk rst_n aresetn
export PINS_NORTH = s_axi_* alarm_* irq
export PINS_SOUTH = scan_en test_mode scan_in* scan_out*
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# Scan
export SCAN_CHAINS = 8

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.60
# A tie cell serves up to 8 pins within 60 um, which loads it with about 0.11 pF of its 0.3 pF limit.
export TIE_MAX_FANOUT = 8
export TIE_MAX_DISTANCE = 60
# Nets of more than 16 loads get a balanced tree of 8 loads a buffer, with the cells below from the leaves up. Below
# that, repair_design needs fewer buffers than whole groups of 8.
export TREE_MIN_LOADS = 16
export TREE_FANOUT = 8
export TREE_BUFFERS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8

# Spare cells
# A 12 by 8 grid sets the clusters 153 um apart across the core and 152 um apart up it, so that a change anywhere
# finds a cluster within about 150 um, and 212 um at worst beside the macros, whose 15 grid cells hold none. The 81
# clusters take 10,582 um2, about 1.1% of the cell area, and their flops 1.2% of the flops. The clock buffer is the
# tree's smallest buffer, since the kit has no clock buffer of its own.
export SPARE_GRID = 12 8
export SPARE_CELLS = nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 mux2 sg13g2_mux2_1 \
    clkbuf sg13g2_buf_2 flop sg13g2_sdfrbpq_1
export SPARE_TIE_FANOUT = 8
export SPARE_CLOCK_PORT = clk

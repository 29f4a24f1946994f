# ============================================================================
# config.mk : RIM synthesis and physical flow settings
# ============================================================================

export DESIGN_NAME     = rim
export DESIGN_NICKNAME = rim
export PLATFORM        = ihp-sg13g2
export PLATFORM_DIR    = $(FLOW_HOME)/platforms/ihp-sg13g2

export RIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_SP   = RM_IHPSG13_1P_512x64_c2_bm_bist
export SRAM_DP   = RM_IHPSG13_2P_512x32_c2_bm_bist

# ============================================================================
# Design
# ============================================================================

RIM_DESIGN_JSON ?= $(RIM_ROOT)/design.json
ifeq ($(origin RIM_VERILOG_FILES),undefined)
RIM_VERILOG_FILES := $(if $(wildcard $(RIM_DESIGN_JSON)),$(addprefix $(RIM_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RIM_DESIGN_JSON))))
endif

export VERILOG_FILES      = $(RIM_VERILOG_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(RIM_ROOT)/constraints/rim.sdc
export RIM_MODE          ?= func

# ============================================================================
# Libraries and corners
# ============================================================================

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM_SP).lef \
                              $(SRAM_DIR)/lef/$(SRAM_DP).lef
export ADDITIONAL_LIBS      = $(SRAM_DIR)/lib/$(SRAM_SP)_typ_1p20V_25C.lib \
                              $(SRAM_DIR)/lib/$(SRAM_DP)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS  = $(ADDITIONAL_LIBS)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_SP)_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_DP)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_SP)_fast_1p32V_m55C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_DP)_fast_1p32V_m55C.lib

# ============================================================================
# Synthesis
# ============================================================================

# The speed script gave slower logic on this kit than the area script, which
# maps for delay as well.
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333

# Units above this size (NAND2 equivalents) keep their hierarchy, so cells
# can be counted by unit. Smaller wrappers are flattened into their parent.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 400

# The FFT twiddle table (256 x 24 bits) is constant and maps to logic, but
# the flow's 4,096-bit guard against flip-flop memories would stop it.
export SYNTH_MEMORY_MAX_BITS = 8192

export NUM_CORES   = 6
export SKIP_REPORT_METRICS = 1

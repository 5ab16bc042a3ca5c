export DESIGN_NAME = acq_engine
export PLATFORM = ihp-sg13g2

project_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
sram_dir := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
sram_macros := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
rf_dir := $(project_dir)/views/rf_frontend
corr_dir := $(project_dir)/build/acq_corr/abstract

# sources
# the partition's RTL stays out, so acq_corr is a black box taken from its abstract's Liberty
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(project_dir)/rtl/acq_pkg.sv \
                       $(sort $(wildcard $(project_dir)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(project_dir)/rtl/fft/*.sv)) \
                       $(sort $(wildcard $(project_dir)/rtl/top/*.sv)) \
                       $(rf_dir)/rf_frontend.sv

# constraints
export SDC_FILE = $(project_dir)/flow/constraints/acq_engine.sdc
export SDC_MODE = flow
export ABC_CLOCK_PERIOD_IN_PS = 8145

# views
export ADDITIONAL_LEFS = $(foreach macro,$(sram_macros),$(sram_dir)/lef/$(macro).lef) \
                         $(rf_dir)/rf_frontend.lef $(corr_dir)/acq_corr.lef
export ADDITIONAL_LIBS = $(foreach macro,$(sram_macros),$(sram_dir)/lib/$(macro)_slow_1p08V_125C.lib) \
                         $(rf_dir)/rf_frontend_slow.lib $(corr_dir)/acq_corr_slow.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(sram_macros),$(sram_dir)/lib/$(macro)_fast_1p32V_m55C.lib) \
                        $(rf_dir)/rf_frontend_fast.lib $(corr_dir)/acq_corr_fast.lib

# abc maps against the slow corner, which is the one that closes setup
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1

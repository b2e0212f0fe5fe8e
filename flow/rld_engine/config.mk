# Engine partition rld_engine

export DESIGN_NAME = rld_engine
export DESIGN_NICKNAME = rld_engine
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
include $(dir $(lastword $(MAKEFILE_LIST)))../engine.mk

# Outline from the first routed engine (runs/engine_outline.rst): at dd13107
# the routed cells take 351,442 um2 and the SRAMs 121,308 um2, which is 52 %
# of a core of 1,119.84 by 812.7 um (215 rows). The width stays that of the
# plan.
export DIE_AREA = 0 0 1140 836
export CORE_AREA = 9.6 11.34 1129.44 824.04

# Engine partition rld_engine_2k of the 2K-window derivative

export DESIGN_NAME = rld_engine_2k
export DESIGN_NICKNAME = rld_engine_2k
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
include $(dir $(lastword $(MAKEFILE_LIST)))../engine.mk

# The same RTL as rld_engine, with the window and directory sizes of the
# derivative
export VERILOG_DEFINES = -DRLD_2K

# The derivative is offered at 117.6 MHz alone, so it is closed at 8.5 ns and
# its port budgets.
export RLD_GRADE = 117

# Outline from the first routed engine (runs/engine_2k_outline.rst): the
# routed cells take 383,620 um2 and the SRAMs 138,490 um2, which at 52 % need
# 1,004,058 um2 of core, 237.2 rows over the width of the released engine.
# Rounded up to 238 rows, the core is 1,119.84 by 899.64 um, the outline
# of the plan.
export DIE_AREA = 0 0 1140 923
export CORE_AREA = 9.6 11.34 1129.44 910.98

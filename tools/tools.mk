# Team tools: gatesyn synthesizes, laypnr places and routes, poppy simulates
# and eqcheck proves equivalence. The flow itself is OpenROAD-flow-scripts.

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
GATESYN = gatesyn
LAYPNR = laypnr
EQCHECK = eqcheck

# laypnr runs every layout stage of the flow in place of openroad.
export OPENROAD_EXE := $(shell command -v $(LAYPNR))

# laypnr's tree builder spends skew on timing unless a limit bounds it, and by
# default it aims leaves at 84 ps. Its leaves aim at 180 ps at the slow
# corner, which is within sign-off's 150 ps at the typical one. The engine's
# skew limit is 40 ps: only below about 60 ps does the builder weigh the gate
# delay behind each tap, and at 80 ps the registers spread 0.162 ns at
# sign-off against 0.139 ns at 40 ps. The builder reports the gates' pins,
# not the registers, as within the limit either way (CTS-0912).
export ENGINE_CTS_TOOL_ARGS = -max_skew 0.04 -max_slew 0.18

# The derivative's top leaves its leaves to the libraries' pace otherwise,
# 84 ps, at which they drove 5.8 of their 8 sinks on average and the top's
# tree took 736 cells. They aim at 150 ps at the slow corner instead.
export SLICE_2K_CTS_TOOL_ARGS = -max_slew 0.15

# The released top's leaves aimed at 84 ps as well, and its tree took 742
# cells on the spare base, against 700 allowed. They aim at 150 ps at the slow
# corner too.
export SLICE_CTS_TOOL_ARGS = -max_slew 0.15

# The flow's make, with the synthesis and equivalence targets of orfs.mk
FLOW_HOME ?= /opt/orfs/flow
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(TOOLS_DIR)/orfs.mk -f $(abspath flow/targets.mk) \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath build/$(1)) NUM_CORES=$(2)

# Synthesis writes the stage netlist itself, so the flow's make is told to
# leave the netlist and its constraints alone.
synthesized = $(foreach file,1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc,\
  -o $(abspath build/$(1))/results/ihp-sg13g2/$(1)/base/$(file))

# Elbaite-TQ top synthesis

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = elbaite_tq
export DESIGN_NICKNAME = elbaite_tq

# The tile stands as a port-only black box, written from its RTL beforehand, because
# OpenSTA's Verilog reader takes no parameters on an instance and the black box
# of the tile's own source carries its local parameters.
TOP_TILE_PORTS ?= $(TOP_ROOT)/build/elbaite_tq/tq_shard_ports.v
export SYNTH_HDL_FRONTEND = slang
# The top's RTL: release 1.2's patched copies, which flow/top.mk names
TOP_RTL_DIR ?= $(TOP_ROOT)/build/eco/src/rtl
export VERILOG_FILES = $(TOP_RTL_DIR)/tq_pkg.sv \
  $(filter-out %/tq_pkg.sv %/tq_shard.sv,$(sort $(wildcard $(TOP_RTL_DIR)/*.sv))) \
  $(TOP_TILE_PORTS)
export SYNTH_BLACKBOXES = tq_shard
export SDC_FILE = $(TOP_ROOT)/constraints/elbaite_tq.func.sdc

# Spill SRAM from the platform
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Mapping
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ABC_CLOCK_PERIOD_IN_PS = 1111
export SYNTH_HIERARCHICAL = 0

# The platform's adder map builds ripple chains of half adders, which put the
# 32-bit event counters 330 ps over the core period. Without it the carry
# goes through the flow's lookahead unit.
export ADDER_MAP_FILE =

# Gate-level shift and reset simulations

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
SIM_BUILD ?= $(BUILD)/sim$(OWN_TOP_SUFFIX)
SIM_PYTHON ?= python3
SIM_TIMEOUT ?= 3600
SHIFT_SEED ?= 1
SHIFT_VCD ?= 0

SIM_CELLS := $(SIM_BUILD)/cells/asap7_cells.v
SIM_CELL_SUMMARY := $(SIM_BUILD)/cells/asap7_cells.json
SIM_SRAM_MODEL := tb/models/fakeram7_64x256.sv

# Final netlists and chain definitions of both levels
SIM_TILE_VIEWS ?= $(BUILD)/tq_shard/views
SIM_TOP_VIEWS ?= $(OWN_TOP_BUILD)/views
SHIFT_TILE_NETLIST ?= $(SIM_TILE_VIEWS)/tq_shard.v
SHIFT_TILE_CHAINS ?= $(SIM_TILE_VIEWS)/tq_shard.chains.json
SHIFT_TOP_NETLIST ?= $(SIM_TOP_VIEWS)/elbaite_tq.v
SHIFT_TOP_CHAINS ?= $(SIM_TOP_VIEWS)/elbaite_tq.chains.json
XCHECK_TILE_NETLIST ?= $(SIM_TILE_VIEWS)/tq_shard.v
XCHECK_TOP_NETLIST ?= $(SIM_TOP_VIEWS)/elbaite_tq.v
XCHECK_TOP_TILE_NETLIST ?= $(XCHECK_TILE_NETLIST)

.PHONY: shift-sim shift-sim-tile shift-sim-top xcheck-sim xcheck-sim-tile xcheck-sim-top xcheck-sim-synth sim-cells assert-sim

shift-sim: shift-sim-tile shift-sim-top
xcheck-sim: xcheck-sim-tile xcheck-sim-top

# Run a compiled testbench under a time limit, and pass only on its verdict line
define sim_run
	timeout $(SIM_TIMEOUT) vvp -n $(1) $(2) | tee $(3)
	@grep -q "^$(4) PASS" $(3) && ! grep -q "^$(4) FAIL" $(3) \
		|| { echo "$(4) FAIL: no passing verdict in $(3)"; exit 1; }
endef

# Seed of a shift run, and with SHIFT_VCD=1 a dump of its unload to the file given
shift_plusargs = +seed=$(SHIFT_SEED)$(if $(filter 1,$(SHIFT_VCD)), +vcd=$(1))

# Stop on a netlist that isn't there
define sim_require
	@for file in $(1); do test -f $$file || { echo "sim: missing file $$file"; exit 1; }; done
endef

# Cell models from the platform's Liberty files
sim-cells: $(SIM_CELLS)

$(SIM_CELLS): sim/cells/liberty_models.py
	@mkdir -p $(dir $@)
	$(SIM_PYTHON) sim/cells/liberty_models.py --platform $(FLOW_HOME)/platforms/asap7 \
		--verilog $@ --summary $(SIM_CELL_SUMMARY)

# Shift through every chain of the tile
shift-sim-tile: $(SIM_CELLS)
	rm -f $(SIM_BUILD)/shift/tile/shift.vcd
	PYTHONDONTWRITEBYTECODE=1 $(SIM_PYTHON) sim/shift/shift_setup.py --design tq_shard --netlist $(SHIFT_TILE_NETLIST) \
		--chains $(SHIFT_TILE_CHAINS) --cells $(SIM_CELL_SUMMARY) --hold-low clk --out $(SIM_BUILD)/shift/tile
	iverilog -g2012 -s shift_tb -I $(SIM_BUILD)/shift/tile -o $(SIM_BUILD)/shift/tile/shift.vvp \
		$(SIM_CELLS) $(SHIFT_TILE_NETLIST) sim/shift/shift_tb.sv
	$(call sim_run,$(SIM_BUILD)/shift/tile/shift.vvp,$(call shift_plusargs,$(SIM_BUILD)/shift/tile/shift.vcd),$(SIM_BUILD)/shift/tile/shift.log,SHIFT)

# Shift through every chain of the top, the tiles' chains included
shift-sim-top: $(SIM_CELLS)
	rm -f $(SIM_BUILD)/shift/top/shift.vcd
	PYTHONDONTWRITEBYTECODE=1 $(SIM_PYTHON) sim/shift/shift_setup.py --design elbaite_tq --netlist $(SHIFT_TOP_NETLIST) \
		--netlist $(SHIFT_TILE_NETLIST) --chains $(SHIFT_TOP_CHAINS) --block tq_shard=$(SHIFT_TILE_CHAINS) \
		--model fakeram7_64x256 --cells $(SIM_CELL_SUMMARY) --hold-low core_clk --hold-low hclk \
		--out $(SIM_BUILD)/shift/top
	iverilog -g2012 -s shift_tb -I $(SIM_BUILD)/shift/top -o $(SIM_BUILD)/shift/top/shift.vvp \
		$(SIM_CELLS) $(SIM_SRAM_MODEL) $(SHIFT_TILE_NETLIST) $(SHIFT_TOP_NETLIST) sim/shift/shift_tb.sv
	$(call sim_run,$(SIM_BUILD)/shift/top/shift.vvp,$(call shift_plusargs,$(SIM_BUILD)/shift/top/shift.vcd),$(SIM_BUILD)/shift/top/shift.log,SHIFT)

# Reset the tile from an unknown state
xcheck-sim-tile: $(SIM_CELLS)
	$(call sim_require,$(XCHECK_TILE_NETLIST))
	@mkdir -p $(SIM_BUILD)/xcheck/tile
	iverilog -g2012 -s tile_xcheck_tb -o $(SIM_BUILD)/xcheck/tile/xcheck.vvp \
		$(SIM_CELLS) $(XCHECK_TILE_NETLIST) sim/xcheck/tile_xcheck_tb.sv
	$(call sim_run,$(SIM_BUILD)/xcheck/tile/xcheck.vvp,,$(SIM_BUILD)/xcheck/tile/xcheck.log,XCHECK)

# Reset the top and its tiles from an unknown state
# Release 1.2's top reads the new ID, so its bench is the patched copy that eco-sources writes
XCHECK_TOP_BENCH ?= $(BUILD)/eco/src/sim/xcheck/top_xcheck_tb.sv

xcheck-sim-top: $(SIM_CELLS) eco-sources
	$(call sim_require,$(XCHECK_TOP_NETLIST) $(XCHECK_TOP_TILE_NETLIST))
	@mkdir -p $(SIM_BUILD)/xcheck/top
	iverilog -g2012 -s top_xcheck_tb -o $(SIM_BUILD)/xcheck/top/xcheck.vvp \
		$(SIM_CELLS) $(SIM_SRAM_MODEL) $(XCHECK_TOP_TILE_NETLIST) $(XCHECK_TOP_NETLIST) $(XCHECK_TOP_BENCH)
	$(call sim_run,$(SIM_BUILD)/xcheck/top/xcheck.vvp,,$(SIM_BUILD)/xcheck/top/xcheck.log,XCHECK)

# The same reset check on the synthesized netlists, before layout
xcheck-sim-synth: $(SIM_CELLS)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) xcheck-sim SIM_BUILD=$(SIM_BUILD)/synth SIM_CELLS=$(SIM_CELLS) SIM_CELL_SUMMARY=$(SIM_CELL_SUMMARY) \
		XCHECK_TILE_NETLIST=$(BUILD)/tq_shard/synth/1_synth.v XCHECK_TOP_NETLIST=$(OWN_TOP_BUILD)/synth/1_synth.v

# Every run of the top bench, with the sorter assertion bound in
ASSERT_DESIGN ?= designs/$(OWN_TOP_NAME).json
ASSERT_BUILD ?= $(SIM_BUILD)/assert
ASSERT_JOBS ?= 3
ASSERT_RUN_TIMEOUT ?= 600
ASSERT_BINDS := sim/assert/tq_sorter_assert.sv sim/assert/tq_shard_assert.sv
ASSERT_CASE ?=

# Release 1.2's bench and its error clear assertion are patched copies that eco-sources writes
ASSERT_CLEAR_BIND ?= $(BUILD)/eco/src/sim/assert/tq_ahb_clear_assert.sv
ASSERT_BINDS += $(ASSERT_CLEAR_BIND)

# Release 1.2's sorter span assertion, also a patched copy
ASSERT_SPAN_BIND ?= $(BUILD)/eco/src/sim/assert/tq_sorter_span_assert.sv
ASSERT_BINDS += $(ASSERT_SPAN_BIND)

assert-sim: eco-sources
	PYTHONDONTWRITEBYTECODE=1 $(SIM_PYTHON) sim/assert/bench_runs.py --design $(ASSERT_DESIGN) --model $(SIM_SRAM_MODEL) \
		$(addprefix --bind ,$(ASSERT_BINDS) $(ASSERT_CASE)) --jobs $(ASSERT_JOBS) --timeout $(ASSERT_RUN_TIMEOUT) \
		--out $(ASSERT_BUILD)

# Throughput at wide spreads, model and RTL
include sim/throughput/throughput.mk

# Peak-workload throughput at wide spreads, outside CI

THROUGHPUT_BUILD ?= $(BUILD)/throughput
THROUGHPUT_JOBS ?= 4
THROUGHPUT_SPREADS ?= 6144 8192
THROUGHPUT_SEEDS ?= 1 2 3 4 5 6 7 8
THROUGHPUT_BINARY := $(THROUGHPUT_BUILD)/obj/throughput

# Release 1.2's patched RTL, the package first
THROUGHPUT_RTL = $(ECO_SRC)/rtl/tq_pkg.sv \
  $(filter-out %/tq_pkg.sv,$(patsubst $(ECO_ROOT)/%,$(ECO_SRC)/%,$(filter $(ECO_ROOT)/rtl/%,$(ECO_SOURCES))))

.PHONY: throughput-spread

# Build the harness on one thread per run, since the runs go side by side
$(THROUGHPUT_BINARY): sim/throughput/throughput_tb.sv $(ECO_SRC)/sources.sum
	@mkdir -p $(THROUGHPUT_BUILD)
	verilator --binary --timing -O3 --threads 1 -j $(THROUGHPUT_JOBS) -Wno-fatal -Wno-lint -Wno-style \
		--top-module throughput_tb --Mdir $(THROUGHPUT_BUILD)/obj -o throughput \
		$(THROUGHPUT_RTL) $(ECO_SRC)/tb/models/fakeram7_64x256.sv sim/throughput/throughput_tb.sv \
		> $(THROUGHPUT_BUILD)/build.log 2>&1 || { tail -20 $(THROUGHPUT_BUILD)/build.log; exit 1; }

throughput-spread: $(THROUGHPUT_BINARY)
	PYTHONDONTWRITEBYTECODE=1 $(SIM_PYTHON) sim/throughput/spread_runs.py --binary $(THROUGHPUT_BINARY) \
		--model model/tq_model.py --out $(THROUGHPUT_BUILD) --jobs $(THROUGHPUT_JOBS) \
		--spreads $(THROUGHPUT_SPREADS) --seeds $(THROUGHPUT_SEEDS)

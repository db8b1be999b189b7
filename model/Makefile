# Elbaite-TQ models

BUILD := $(abspath $(CURDIR)/../build/model)
MURPHI_BUILD := $(BUILD)/murphi
RUMUR_FLAGS := --quiet --threads 1 --deadlock-detection off
CFLAGS := -O2 -mcx16
TIME_LIMIT := 300

# Each fault must give a counterexample. LIVE_STATE is expected to pass,
# because only one refill runs at a time and a refill outlasts the tree's lag.
# RELOCATION is expected to pass, because it falls back to waiting for a clear
# tail zone. ROOM passes at this size only: with two-entry blocks the entry
# that it lets in is always the last of its block, and that frees the slot.
PIPELINE_FAULTS := TAIL_ZONE RELOCATE_COLLIDE HELD_ENTRY CAPACITY ENTRY0 UNMERGED \
                   SPILL_FIRST COPY_AFTER_PICK STOP_HELD WHOLE_WHEN_FULL \
                   FIRST_PRIORITY STOP_ROTATION STOP_IN_COPY
PIPELINE_PASS := real LIVE_STATE RELOCATION ROOM
HANDSHAKE_FAULTS := DATA_RESET NO_RESEND CORE_IGNORES_FABRIC_RESET
HANDSHAKE_PASS := real

PASS_RUNS := $(PIPELINE_PASS:%=shard_pipeline-%) $(HANDSHAKE_PASS:%=water_handshake-%)
FAULT_RUNS := $(PIPELINE_FAULTS:%=shard_pipeline-%) $(HANDSHAKE_FAULTS:%=water_handshake-%)

.PHONY: model murphi test drain throughput clean
.SECONDARY:
.SECONDEXPANSION:

model: murphi

murphi: $(PASS_RUNS:%=$(MURPHI_BUILD)/%.pass) $(FAULT_RUNS:%=$(MURPHI_BUILD)/%.fail)
	@echo "murphi: $(words $(PASS_RUNS)) models pass, $(words $(FAULT_RUNS)) faults found"

test:
	python3 test_model.py

# Drain time of a full shard, which the deadline window's margin covers
drain:
	python3 drain.py

# variant with one fault switched on
$(MURPHI_BUILD)/%.m: murphi/$$(firstword $$(subst -, ,$$*)).m
	@mkdir -p $(MURPHI_BUILD)
	@command -v rumur > /dev/null || { echo "rumur is not installed (apt-get install rumur)"; exit 1; }
	sed 's/^  FAULT_$(lastword $(subst -, ,$*)) : false;/  FAULT_$(lastword $(subst -, ,$*)) : true;/' $< > $@
	@case "$*" in *-real) ;; *) grep -q "FAULT_$(lastword $(subst -, ,$*)) : true;" $@ || { echo "no fault $(lastword $(subst -, ,$*)) in $<"; exit 1; } ;; esac

$(MURPHI_BUILD)/%.exe: $(MURPHI_BUILD)/%.m
	rumur $(RUMUR_FLAGS) $< --output $(MURPHI_BUILD)/$*.c
	gcc $(CFLAGS) -o $@ $(MURPHI_BUILD)/$*.c -lpthread

$(MURPHI_BUILD)/%.log: $(MURPHI_BUILD)/%.exe
	@echo "running $*"
	@/usr/bin/time -f "elapsed %e s" timeout $(TIME_LIMIT) $< > $@ 2>&1; status=$$?; \
	  echo "status $$status" >> $@; \
	  if [ $$status -eq 124 ]; then mv $@ $@.cut; echo "$*: cut off after $(TIME_LIMIT) s"; exit 1; fi
	@echo "  $*: $$(grep -E -m1 'states, .* rules fired' $@ | sed 's/^[[:space:]]*//'), $$(grep '^elapsed' $@)"

$(MURPHI_BUILD)/%.pass: $(MURPHI_BUILD)/%.log
	@grep -q "No error found" $< || { echo "$*: expected no error"; grep -E "failed|violated|error" $< | head -3; exit 1; }
	@echo "  $*: no error, as expected"
	@touch $@

$(MURPHI_BUILD)/%.fail: $(MURPHI_BUILD)/%.log
	@grep -q "error(s) found" $< || { echo "$*: expected a counterexample"; exit 1; }
	@echo "  $*: counterexample, as expected: $$(grep -E -m1 'failed|violated|^	[A-Za-z]' $<)"
	@touch $@

# peak-workload settings of the throughput table in README.rst
PEAK_SETTINGS := "--seed 1" "--seed 2" "--seed 3" "--high 17 --low 1" "--high 46 --low 30" \
                 "--depth 64 --high 48 --low 8" "--depth 32 --high 17 --low 1" \
                 "--variant whole" "--fault relocation" \
                 "--window 4096" "--window 4096 --seed 2" "--window 4096 --seed 3" \
                 "--window 4096 --high 17 --low 1" "--window 4096 --high 46 --low 30" \
                 "--window 4096 --depth 64 --high 48 --low 8" "--window 4096 --depth 32 --high 17 --low 1" \
                 "--window 4096 --variant whole" "--window 4096 --fault relocation" \
                 "--window 2048" "--window 6144" "--window 8192"

throughput:
	@mkdir -p $(BUILD)
	@for setting in $(PEAK_SETTINGS); do \
	  name=peak_$$(echo $$setting | tr -d '-' | tr ' ' '_'); \
	  echo "peak workload, 30000 cycles, $$setting"; \
	  python3 tq_model.py --workload peak --cycles 30000 $$setting > $(BUILD)/$$name.txt || \
	    { grep ERROR $(BUILD)/$$name.txt; exit 1; }; \
	  grep FIGURE $(BUILD)/$$name.txt; \
	done

clean:
	rm -rf $(MURPHI_BUILD)

THREADS ?= 4
FLOW := $(MAKE) -f flow/Makefile THREADS=$(THREADS)
LEVELS := ldpc_partition ldpc_top

.PHONY: test model unit access bench mutants flow-ci early signoff clean

# continuous integration: the flow and the simulations run side by side, and
# the summary line counts every step
test:
	@tools/run_steps.sh \
	    "flow:$(MAKE) flow-ci" \
	    "early:$(MAKE) early" \
	    -- \
	    "model:$(MAKE) model" \
	    "unit:$(MAKE) unit" \
	    "access:$(MAKE) access" \
	    "bench:$(MAKE) bench" \
	    "mutants:$(MAKE) mutants"

model:
	python3 tests/model/test_model.py
	python3 -m unittest tests.model.test_cycle_model

unit:
	tests/unit/ring/run.sh
	tests/unit/payload/run.sh
	tests/unit/input/run.sh
	tests/unit/partition/run.sh
	tests/unit/sequencer/run.sh

access:
	tests/access/run.sh

bench:
	for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff/bench_$$level || exit 1; \
	done

mutants:
	for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml --only mutants --out build/signoff/mutants_$$level || exit 1; \
	done

# the partition through global placement with its checks and views, the top
# through synthesis
flow-ci:
	$(FLOW) LEVEL=ldpc_partition gpl check views
	$(FLOW) LEVEL=ldpc_top synth

early:
	signoff run signoff/ldpc_partition.toml --early build/ldpc_partition/gpl.odb --out build/signoff/early_ldpc_partition
	signoff run signoff/ldpc_top.toml --early build/ldpc_top/synth.v --out build/signoff/early_ldpc_top

clean:
	rm -rf build/*

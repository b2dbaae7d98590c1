THREADS ?= 4
FLOW := $(MAKE) -f flow/Makefile THREADS=$(THREADS)
LEVELS := ldpc_partition ldpc_top

.PHONY: test model unit access bench mutants flow-ci early signoff levels own-checks reset-x reset-edge scan-shift flat-timing final-checks clean

# continuous integration: groups of steps run side by side, the steps of a
# group one after another, and the summary line counts every step
# The partition's flow and its early check are the longest group, so the
# flow gets 8 threads and the two mutant runs share the other cores.
test:
	@tools/run_steps.sh \
	    "flow_partition:$(MAKE) -f flow/Makefile THREADS=8 LEVEL=ldpc_partition VIEW_STAGE=gpl gpl check views" \
	    "early_partition:$(MAKE) early-ldpc_partition" \
	    -- \
	    "mutants_top:$(MAKE) MUTANT_CORES=6 mutants-ldpc_top" \
	    -- \
	    "synth_top:$(FLOW) LEVEL=ldpc_top synth" \
	    "early_top:$(MAKE) early-ldpc_top" \
	    "mutants_partition:$(MAKE) MUTANT_CORES=4 mutants-ldpc_partition" \
	    -- \
	    "model:$(MAKE) model" \
	    "unit:$(MAKE) unit" \
	    "access:$(MAKE) access" \
	    "reset_x:$(MAKE) reset-x" \
	    "reset_edge:$(MAKE) reset-edge" \
	    "bench_partition:$(MAKE) bench-ldpc_partition" \
	    "bench_top:$(MAKE) bench-ldpc_top"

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

bench: $(addprefix bench-,$(LEVELS))

bench-%:
	signoff run signoff/$*.toml -j 4 --only lock,design,bench,coverage --out build/signoff/bench_$*

MUTANT_CORES ?= $(shell nproc)
mutants: $(addprefix mutants-,$(LEVELS))

mutants-%:
	signoff run signoff/$*.toml -j $(MUTANT_CORES) --only mutants --out build/signoff/mutants_$*

# the partition through global placement with its checks and views, the top
# through synthesis
flow-ci:
	$(FLOW) LEVEL=ldpc_partition VIEW_STAGE=gpl gpl check views
	$(FLOW) LEVEL=ldpc_top synth

early: $(addprefix early-,$(LEVELS))

early-ldpc_partition:
	signoff run signoff/ldpc_partition.toml --early build/ldpc_partition/gpl.odb --out build/signoff/early_ldpc_partition

early-ldpc_top:
	signoff run signoff/ldpc_top.toml --early build/ldpc_top/synth.v --out build/signoff/early_ldpc_top

# Sign-off of a release: both levels from their sources to GDS and hand-off
# views, the partition first because the top is placed and timed on its
# views, then the sign-off command on each level and the project's own
# checks. It takes hours. Each detailed route, sign-off run and the flat
# timing needs up to about 40 GB, so they run one after another, and BIG_JOB
# (a command prefix, such as flock on a lock file) can hold each of them
# back while other large jobs use the machine.
# Each level's flow runs at a fixed thread count (the router's result
# depends on it): PARTITION_THREADS and TOP_THREADS, THREADS unless given.
# TOP_ECO_ROUNDS and PARTITION_ECO_ROUNDS, when given, cap each level's ECO
# rounds (flow/Makefile's ECO_ROUNDS, four unless given). The partition's
# runs P16 and P17 kept their first round: the second read +0.945 ps against
# the first's +0.948 ps, and the third found nothing to repair.
PARTITION_RUN ?=
TOP_RUN ?=
BIG_JOB ?=
SIGNOFF_FLAGS ?=
PARTITION_THREADS ?= $(THREADS)
TOP_THREADS ?= $(THREADS)
PARTITION_ECO_ROUNDS ?=
PARTITION_FLOW = $(MAKE) -f flow/Makefile THREADS=$(PARTITION_THREADS) LEVEL=ldpc_partition $(if $(PARTITION_ECO_ROUNDS),ECO_ROUNDS=$(PARTITION_ECO_ROUNDS))
TOP_ECO_ROUNDS ?=
TOP_FLOW = $(MAKE) -f flow/Makefile THREADS=$(TOP_THREADS) LEVEL=ldpc_top $(if $(TOP_ECO_ROUNDS),ECO_ROUNDS=$(TOP_ECO_ROUNDS))
signoff:
	$(MAKE) levels
	$(BIG_JOB) signoff run signoff/ldpc_partition.toml $(SIGNOFF_FLAGS) --out build/signoff/ldpc_partition
	$(BIG_JOB) signoff run signoff/ldpc_top.toml $(SIGNOFF_FLAGS) --out build/signoff/ldpc_top
	$(BIG_JOB) $(MAKE) own-checks

levels:
	@test -n "$(PARTITION_RUN)" -a -n "$(TOP_RUN)" || (echo "levels: name the runs, as in PARTITION_RUN=P8 TOP_RUN=T7"; false)
	$(PARTITION_FLOW) grt
	$(BIG_JOB) $(PARTITION_FLOW) routed
	$(BIG_JOB) $(PARTITION_FLOW) route
	$(PARTITION_FLOW) gds
	$(PARTITION_FLOW) VIEW_STAGE=final RUN=$(PARTITION_RUN) views views-ideal handoff
	$(TOP_FLOW) grt
	$(BIG_JOB) $(TOP_FLOW) routed
	$(BIG_JOB) $(TOP_FLOW) route
	$(TOP_FLOW) gds
	$(TOP_FLOW) VIEW_STAGE=final RUN=$(TOP_RUN) views handoff
	$(TOP_FLOW) routed-picture
	$(PARTITION_FLOW) routed-picture

own-checks:
	@tools/run_steps.sh \
	    "access:$(MAKE) access" \
	    "reset_x:$(MAKE) reset-x" \
	    "reset_edge:$(MAKE) reset-edge" \
	    "scan_shift:$(MAKE) scan-shift" \
	    "final_checks:$(MAKE) final-checks" \
	    "flat_timing:$(MAKE) flat-timing"

reset-x:
	tests/reset_x/run.sh

reset-edge:
	tests/reset_edge/run.sh

scan-shift:
	tests/scan/run.sh ldpc_partition build/ldpc_partition/final.v
	tests/scan/run.sh ldpc_top build/ldpc_top/final.v build/ldpc_partition/final.v
	for level in $(LEVELS); do \
	    DB=build/$$level/final.odb openroad -no_init -no_splash -exit tests/scan/func_false_path.tcl || exit 1; \
	done

final-checks:
	for level in $(LEVELS); do \
	    LEVEL=$$level openroad -no_init -no_splash -exit flow/check_final.tcl || exit 1; \
	done

flat-timing:
	tools/flat_timing.sh

clean:
	rm -rf build/*

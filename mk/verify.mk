# ============================================================================
# MODEL, BENCH AND SIGN-OFF GROUPS THAT NEED ONLY SOURCES
# ============================================================================

PYTHON ?= python3
VERIFY := $(CURDIR)/build/verify
TILE_CASES := patterns swap flush fullscale gap_error cadence
ASAP7_SEQ_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TILE_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/txdfe_tile.json'))['files']))")

.PHONY: model-check taps-check taps-check-fails vectors-check tile-vectors tile-vectors-fails \
	signoff-top-function signoff-tile-function bench-limits-fail config-timing multicycle-claim-fails ci ci-verify ci-layout

model-check: taps-check taps-check-fails vectors-check
	$(PYTHON) model/test_model.py

taps-check:
	$(PYTHON) model/fit_interp.py --check rtl/txdfe_interp_pkg.sv

# The mask check must reject a set that breaks the mask.
taps-check-fails:
	! $(PYTHON) model/fit_interp.py --check tests/cases/interp_taps_bad.txt

vectors-check:
	$(PYTHON) model/gen_tile_vectors.py --check

# The model's golden vectors replayed on the tile's RTL.
$(VERIFY)/tile_vectors/Vtile_vectors_tb: $(TILE_RTL) tests/tile_vectors_tb.sv
	mkdir -p $(VERIFY)/tile_vectors
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tile_vectors_tb \
		-Mdir $(VERIFY)/tile_vectors -o Vtile_vectors_tb \
		$(TILE_RTL) $(ASAP7_SEQ_MODEL) tests/tile_vectors_tb.sv >$(VERIFY)/tile_vectors/build.log 2>&1 \
		|| { tail -30 $(VERIFY)/tile_vectors/build.log; exit 1; }

tile-vectors: $(VERIFY)/tile_vectors/Vtile_vectors_tb
	for name in $(TILE_CASES); do $< +case=$$name || exit 1; done

SIGNOFF_CORES ?= 6

# Lock, design, bench and coverage at the top, with the mutants. The goals
# item needs the die area, which only the full sign-off run measures, so it
# runs there; the bench checks its own three goals in every run.
signoff-top-function:
	signoff run signoff/txdfe_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
		--out $(VERIFY)/signoff_top

# The tile is tested where it stands, in the top's bench.
signoff-tile-function:
	signoff run signoff/txdfe_tile.toml --only lock,design,bench -j 2 --out $(VERIFY)/signoff_tile

# The replay must reject a wrong expectation (one digit changed on line 121 of the swap case).
tile-vectors-fails: $(VERIFY)/tile_vectors/Vtile_vectors_tb
	! $< +case=swap +expect=tests/cases/tile_swap_bad.exp

# ============================================================================
# BENCH LIMITS
# ============================================================================

BENCH_FILES = $(shell $(PYTHON) -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
BENCH := $(VERIFY)/bench/Vtxdfe_tb
BENCH_CORES ?= 2

# Built without optimisation, because the runs below take seconds and the C++ build takes minutes.
$(BENCH): $(BENCH_FILES) sim/fakeram_256x64.v
	mkdir -p $(VERIFY)/bench
	verilator --binary --timing -j $(BENCH_CORES) -Wno-fatal -Wno-lint -Wno-style --top-module txdfe_tb \
		-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir $(VERIFY)/bench -o Vtxdfe_tb \
		sim/fakeram_256x64.v $(ASAP7_SEQ_MODEL) $(BENCH_FILES) >$(VERIFY)/bench/build.log 2>&1 \
		|| { tail -30 $(VERIFY)/bench/build.log; exit 1; }

# A run that must fail on one limit check: plusargs, log name, text of the failure line.
# The bench ends with exit status 0 either way, so its verdict is read from the log.
define bench_must_fail
	$(BENCH) $(1) >$(VERIFY)/bench/$(2).log 2>&1; test -s $(VERIFY)/bench/$(2).log
	! grep -q "^BENCH PASS" $(VERIFY)/bench/$(2).log
	grep "^BENCH FAIL.*$(3)" $(VERIFY)/bench/$(2).log
endef

# The limits are tightened just past the figures of a passing run (3,200 MS/s in the workload, 17 cycles
# in the patterns run), and one chain is measured a cycle late to open a spread of 1.
bench-limits-fail: $(BENCH)
	$(call bench_must_fail,+test=workload +samples=300 +rate_limit_msps=3201,rate_limit,rate limit)
	$(call bench_must_fail,+test=patterns +latency_limit=16,latency_limit,latency limit)
	$(call bench_must_fail,+test=workload +samples=300 +skew_chain=5,spread_limit,latency differs by 1 cycles)

# ============================================================================
# CONFIGURATION TIMING
# ============================================================================

# Directed runs on the packet starts, NCO applies, resets and SRAM accesses
# through the column stages, each checked cycle by cycle at the tile ports.
CONFIG_TIMING := $(VERIFY)/config_timing/Vconfig_timing_tb
CONFIG_TIMING_RUNS := packets reset nco nco_pending sram

$(CONFIG_TIMING): $(BENCH_FILES) sim/fakeram_256x64.v tests/config_timing_tb.sv
	mkdir -p $(VERIFY)/config_timing
	verilator --binary --timing -j $(BENCH_CORES) -Wno-fatal -Wno-lint -Wno-style --top-module config_timing_tb \
		-MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" -Mdir $(VERIFY)/config_timing -o Vconfig_timing_tb \
		sim/fakeram_256x64.v $(ASAP7_SEQ_MODEL) $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
		tests/config_timing_tb.sv >$(VERIFY)/config_timing/build.log 2>&1 \
		|| { tail -30 $(VERIFY)/config_timing/build.log; exit 1; }

# The multicycle claim on the radio SRAMs' access registers, as the top's SDC gives it.
MULTICYCLE_CLAIM := $(shell sed -n 's/^ *set_multicycle_path \([0-9]*\) -setup .*command_held.*/\1/p' flow/sdc/txdfe_top.sdc)

config-timing: $(CONFIG_TIMING)
	test -n "$(MULTICYCLE_CLAIM)" || { echo "config-timing: no multicycle claim found in flow/sdc/txdfe_top.sdc"; exit 1; }
	for name in $(CONFIG_TIMING_RUNS); do $< +test=$$name +multicycle_claim=$(MULTICYCLE_CLAIM) \
		>$(VERIFY)/config_timing/$$name.log 2>&1 || { tail -20 $(VERIFY)/config_timing/$$name.log; exit 1; }; done
	grep "^multicycle claim" $(VERIFY)/config_timing/sram.log

# The held command changes three edges before the access registers load, so a
# claim of four cycles must fail.
multicycle-claim-fails: $(CONFIG_TIMING)
	! $< +test=sram +multicycle_claim=4 >$(VERIFY)/config_timing/sram_claim4.log 2>&1
	grep -q "FAIL.*multicycle claim 4: radio 0's access registers load 3 edges after" $(VERIFY)/config_timing/sram_claim4.log
	grep -q "FAIL.*multicycle claim 4: radio 1's access registers load 3 edges after" $(VERIFY)/config_timing/sram_claim4.log
	$< +test=sram +multicycle_claim=3 >$(VERIFY)/config_timing/sram_claim3.log 2>&1

# The start state of the stages that rewrite their inputs in place, on small
# files; then on a copy of the script that never puts the files back, which
# must fail.
.PHONY: stage-state-check stage-state-check-fails
stage-state-check:
	python3 tests/stage_state_test.py

stage-state-check-fails:
	mkdir -p $(VERIFY)/stage_state
	sed 's/shutil.copy2(saved \/ name, folder \/ name)/pass/' flow/scripts/stage_state.py \
		>$(VERIFY)/stage_state/no_put_back.py
	! cmp -s flow/scripts/stage_state.py $(VERIFY)/stage_state/no_put_back.py
	! python3 tests/stage_state_test.py $(VERIFY)/stage_state/no_put_back.py >$(VERIFY)/stage_state/no_put_back.log
	grep -q "^FAIL second start puts the first start's files back" $(VERIFY)/stage_state/no_put_back.log

# ============================================================================
# CONTINUOUS INTEGRATION
# ============================================================================

# Checks on sources and the flow through global placement run side by side:
# signoff takes SIGNOFF_CORES and the flow NUM_CORES.
ci-verify: model-check tile-vectors tile-vectors-fails bench-limits-fail config-timing multicycle-claim-fails signoff-top-function \
	signoff-tile-function stage-state-check stage-state-check-fails

ci-layout: ci-flow
	$(MAKE) --no-print-directory VARIANT=ci floorplan-check-fails

ci:
	$(MAKE) --no-print-directory -j2 --output-sync=target ci-verify ci-layout

# ============================================================================
# MODEL, BENCH AND SIGN-OFF GROUPS THAT NEED ONLY SOURCES
# ============================================================================

PYTHON ?= python3
VERIFY := $(CURDIR)/build/verify
TILE_CASES := patterns swap flush fullscale gap_error cadence
ASAP7_SEQ_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TILE_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/txdfe_tile.json'))['files']))")

.PHONY: model-check taps-check taps-check-fails vectors-check tile-vectors tile-vectors-fails \
	signoff-top-function signoff-tile-function ci ci-verify ci-layout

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

# Lock, design, bench, coverage and goals at the top, with the mutants.
signoff-top-function:
	signoff run signoff/txdfe_top.toml --only lock,design,bench,coverage,mutants,goals -j $(SIGNOFF_CORES) \
		--out $(VERIFY)/signoff_top

# The tile is tested where it stands, in the top's bench.
signoff-tile-function:
	signoff run signoff/txdfe_tile.toml --only lock,design,bench -j 2 --out $(VERIFY)/signoff_tile

# The replay must reject a wrong expectation (one digit changed on line 121 of the swap case).
tile-vectors-fails: $(VERIFY)/tile_vectors/Vtile_vectors_tb
	! $< +case=swap +expect=tests/cases/tile_swap_bad.exp

# ============================================================================
# CONTINUOUS INTEGRATION
# ============================================================================

# Checks on sources and the flow through global placement run side by side:
# signoff takes SIGNOFF_CORES and the flow NUM_CORES.
ci-verify: model-check tile-vectors tile-vectors-fails signoff-top-function signoff-tile-function

ci-layout: ci-flow
	$(MAKE) --no-print-directory VARIANT=ci floorplan-check-fails

ci:
	$(MAKE) --no-print-directory -j2 --output-sync=target ci-verify ci-layout

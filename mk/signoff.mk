# ============================================================================
# FULL SIGN-OFF
# ============================================================================

# Both levels from the checkout to GDS, each closed and then recovered to its Vt
# mix, the sign-off command on each of the four databases in every mode and
# corner, then the project's own checks on the recovered ones, which are the
# hand-off. A recovered level's run reads its closed database ([frozen]), and
# the top's runs read the tile's, so the tile goes first, and a failing run does
# not stop the rest. The target fails unless every run says SIGNOFF PASS and
# every own check passes.
SIGNOFF_OUT := $(CURDIR)/build/signoff
SIGNOFF_LOGS := $(SIGNOFF_OUT)/logs
SIGNOFF_RUNS := txdfe_tile txdfe_tile_leakage txdfe_top txdfe_top_leakage

.PHONY: signoff signoff-verdicts own-checks $(addprefix signoff-,$(SIGNOFF_RUNS))

# signoff_run NAME: the run's log keeps its last lines on the console.
# SIGNOFF_FLAGS = --release applies the release bars to every run.
SIGNOFF_FLAGS ?=
signoff_run = mkdir -p $(SIGNOFF_LOGS) && \
	signoff run signoff/$(1).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) >$(SIGNOFF_LOGS)/$(1).log 2>&1; \
	status=$$?; tail -40 $(SIGNOFF_LOGS)/$(1).log; exit $$status

signoff-txdfe_tile: tile-abstract
	$(call signoff_run,txdfe_tile)

signoff-txdfe_tile_leakage: tile-leakage
	$(call signoff_run,txdfe_tile_leakage)

signoff-txdfe_top: top-final
	$(call signoff_run,txdfe_top)

signoff-txdfe_top_leakage: top-leakage
	$(call signoff_run,txdfe_top_leakage)

signoff-verdicts:
	for run in $(SIGNOFF_RUNS); do \
		tail -1 $(SIGNOFF_LOGS)/$$run.log | grep -q '^SIGNOFF PASS' || { echo "$$run: not signed off"; exit 1; }; \
	done

# Scan shift and four-state reset simulations, flat timing, insertion delay,
# utilization and the tile's tree on the recovered databases and what their
# sign-off runs wrote; the Vt mix and leakage before and after recovery; and
# each check once on its bad input. The scan chains are those stitched in the
# closed flow, which the recovery keeps.
own-checks:
	$(MAKE) --no-print-directory -k scan-checks sta-checks sta-checks-fails vt-report \
		SCAN_TILE_DB=$(LEAK_RESULTS)/6_final.odb SCAN_TOP_DB=$(TOP_LEAK_RESULTS)/6_final.odb \
		STA_TILE_SIGNOFF=$(SIGNOFF_OUT)/txdfe_tile_leakage STA_TOP_SIGNOFF=$(SIGNOFF_OUT)/txdfe_top_leakage \
		STA_TILE_RESULTS=$(LEAK_RESULTS) STA_TOP_RESULTS=$(TOP_LEAK_RESULTS)

signoff: views
	-$(MAKE) --no-print-directory signoff-txdfe_tile
	-$(MAKE) --no-print-directory signoff-txdfe_tile_leakage
	-$(MAKE) --no-print-directory signoff-txdfe_top
	-$(MAKE) --no-print-directory signoff-txdfe_top_leakage
	$(MAKE) --no-print-directory -k own-checks signoff-verdicts

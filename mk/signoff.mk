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
#
# The tile is built and recovered alone; its two runs then go beside the top's
# flow (TILE_SIGNOFF_CORES each, one after the other), and the top's two runs
# beside each other once the top is closed and recovered. Each stage is built
# by one make only: the runs of a phase read what the phase before built.
SIGNOFF_OUT := $(CURDIR)/build/signoff
SIGNOFF_LOGS := $(SIGNOFF_OUT)/logs
SIGNOFF_RUNS := txdfe_tile txdfe_tile_leakage txdfe_top txdfe_top_leakage
TILE_SIGNOFF_CORES ?= $(SIGNOFF_CORES)

.PHONY: signoff signoff-verdicts own-checks signoff-tile-runs signoff-top-leakage-run \
	$(addprefix signoff-,$(SIGNOFF_RUNS)) $(addprefix signoff-run-,$(SIGNOFF_RUNS))

# signoff_run NAME: the run's log keeps its last lines on the console.
# SIGNOFF_FLAGS = --release applies the release bars to every run.
SIGNOFF_FLAGS ?=
signoff_run = mkdir -p $(SIGNOFF_LOGS) && \
	signoff run signoff/$(1).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) >$(SIGNOFF_LOGS)/$(1).log 2>&1; \
	status=$$?; tail -40 $(SIGNOFF_LOGS)/$(1).log; exit $$status

# signoff-NAME builds what the run reads and runs it; signoff-run-NAME only runs it.
signoff-txdfe_tile: tile-abstract
	$(call signoff_run,txdfe_tile)

signoff-txdfe_tile_leakage: tile-leakage
	$(call signoff_run,txdfe_tile_leakage)

signoff-txdfe_top: top-final
	$(call signoff_run,txdfe_top)

signoff-txdfe_top_leakage: top-leakage
	$(call signoff_run,txdfe_top_leakage)

$(addprefix signoff-run-,$(SIGNOFF_RUNS)): signoff-run-%:
	$(call signoff_run,$*)

signoff-tile-runs:
	-$(MAKE) --no-print-directory signoff-run-txdfe_tile SIGNOFF_CORES=$(TILE_SIGNOFF_CORES)
	-$(MAKE) --no-print-directory signoff-run-txdfe_tile_leakage SIGNOFF_CORES=$(TILE_SIGNOFF_CORES)

signoff-top-leakage-run:
	$(MAKE) --no-print-directory top-leakage
	$(MAKE) --no-print-directory signoff-run-txdfe_top_leakage

signoff-verdicts:
	for run in $(SIGNOFF_RUNS); do \
		tail -1 $(SIGNOFF_LOGS)/$$run.log | grep -q '^SIGNOFF PASS' || { echo "$$run: not signed off"; exit 1; }; \
	done

# Scan shift and four-state reset simulations, flat timing, insertion delay,
# utilization and the tile's tree on the recovered databases and what their
# sign-off runs wrote; the Vt mix and leakage before and after recovery; and
# each check once on its bad input. The scan chains are those stitched in the
# closed flow, which the recovery keeps: their stitch reports are read from the
# closed databases' report folders (LEAK_SOURCE, TOP_LEAK_SOURCE), whatever VARIANT is.
own-checks:
	$(MAKE) --no-print-directory -k scan-checks sta-checks sta-checks-fails vt-report \
		SCAN_TILE_DB=$(LEAK_RESULTS)/6_final.odb SCAN_TOP_DB=$(TOP_LEAK_RESULTS)/6_final.odb \
		SCAN_TILE_REPORT=$(subst /results/,/reports/,$(LEAK_SOURCE))/scan_chains.txt \
		SCAN_TOP_REPORT=$(subst /results/,/reports/,$(TOP_LEAK_SOURCE))/scan_chains.txt \
		STA_TILE_SIGNOFF=$(SIGNOFF_OUT)/txdfe_tile_leakage STA_TOP_SIGNOFF=$(SIGNOFF_OUT)/txdfe_top_leakage \
		STA_TILE_RESULTS=$(LEAK_RESULTS) STA_TOP_RESULTS=$(TOP_LEAK_RESULTS)

signoff:
	$(MAKE) --no-print-directory tile-abstract tile-leakage
	-$(MAKE) --no-print-directory -k -j2 signoff-tile-runs top-final
	-$(MAKE) --no-print-directory -k -j2 signoff-run-txdfe_top signoff-top-leakage-run
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory -k own-checks signoff-verdicts

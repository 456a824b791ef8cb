# ============================================================================
# SCAN SHIFT AND FOUR-STATE RESET CHECKS
# ============================================================================

# Both checks read the routed databases by default. SCAN_STAGE=3_place points
# them at the placed ones, which already carry the stitched chains.
PYTHON ?= python3
SCAN_CHECKS := $(CURDIR)/build/scan_checks/$(VARIANT)
SCAN_STAGE ?= 6_final
SCAN_TILE_DB ?= $(TILE_RESULTS)/$(SCAN_STAGE).odb
SCAN_TOP_DB ?= $(TOP_RESULTS)/$(SCAN_STAGE).odb
SCAN_TILE_REPORT ?= $(BUILD)/txdfe_tile/reports/asap7/txdfe_tile/$(VARIANT)/scan_chains.txt
SCAN_TOP_REPORT ?= $(BUILD)/txdfe_top/reports/asap7/txdfe_top/$(VARIANT)/scan_chains.txt
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --tile $(SCAN_TILE_DB)
X_CHECK = $(PYTHON) scripts/x_check.py --tile $(SCAN_TILE_DB)

.PHONY: scan-shift scan-shift-tile scan-shift-top scan-shift-fails \
	x-check x-check-tile x-check-top x-check-fails scan-checks

scan-shift-tile:
	$(SCAN_SHIFT) --level txdfe_tile --stitch-report $(SCAN_TILE_REPORT) --work $(SCAN_CHECKS)/scan_tile

# The top is simulated with the tile's own netlist in every copy, so its
# chains are shifted through all sixteen tiles.
scan-shift-top:
	$(SCAN_SHIFT) --level txdfe_top --top $(SCAN_TOP_DB) --stitch-report $(SCAN_TOP_REPORT) \
		--work $(SCAN_CHECKS)/scan_top

scan-shift: scan-shift-tile scan-shift-top

# The shift check must reject a tile with one flop looped out of its chain
# and one with a flop whose scan enable is tied low. The status must be 1, a
# failed check, and not 2, a check that could not run.
scan-shift-fails:
	$(SCAN_SHIFT) --level txdfe_tile --case tests/cases/scan_link_loop.txt \
		--work $(SCAN_CHECKS)/scan_fail_loop; test $$? -eq 1
	$(SCAN_SHIFT) --level txdfe_tile --case tests/cases/scan_enable_cut.txt \
		--work $(SCAN_CHECKS)/scan_fail_enable; test $$? -eq 1

x-check-tile:
	$(X_CHECK) --level txdfe_tile --work $(SCAN_CHECKS)/x_tile

# Four-state, at gate level with the tile's netlist in every copy, from the
# same database as the shift check. Scan muxes in func mode, clock gates, tie
# cells and the flow's buffers are then all in the run.
x-check-top:
	$(X_CHECK) --level txdfe_top --top $(SCAN_TOP_DB) --work $(SCAN_CHECKS)/x_top

x-check: x-check-tile x-check-top

# The reset check must reject a top whose tile 5 never sees rst_n.
x-check-fails:
	$(X_CHECK) --level txdfe_top --top $(SCAN_TOP_DB) --case tests/cases/xcheck_tile_reset_cut.txt \
		--work $(SCAN_CHECKS)/x_fail_reset; test $$? -eq 1

# One simulation at a time, since the shift builds already take three cores.
.NOTPARALLEL: scan-checks scan-shift x-check

scan-checks: scan-shift scan-shift-fails x-check x-check-fails

# ============================================================================
# NOTCH SECTION SIZING
# ============================================================================

# The tile is synthesized with one and with two notch sections from copies of
# rtl/ whose package differs only in NOTCH_SECTIONS; the plan keeps the count
# nearer 28,000 cells.
SIZING := $(CURDIR)/build/flow/sizing
SIZING_CORES ?= 2

.PHONY: tile-sizing sizing-force
sizing-force:

tile-sizing-%: sizing-force
	rm -rf $(SIZING)/ns$*
	mkdir -p $(SIZING)/ns$*
	cp -r rtl $(SIZING)/ns$*/rtl
	sed -i 's/localparam int NOTCH_SECTIONS = [0-9]*;/localparam int NOTCH_SECTIONS = $*;/' $(SIZING)/ns$*/rtl/txdfe_pkg.sv
	grep -q "NOTCH_SECTIONS = $*;" $(SIZING)/ns$*/rtl/txdfe_pkg.sv
	$(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile NUM_CORES=$(SIZING_CORES) \
		DONT_USE_CELLS="$(DONT_USE)" TMPDIR=/tmp DESIGN_CONFIG=$(CURDIR)/flow/txdfe_tile/config.mk \
		WORK_HOME=$(SIZING)/ns$* RTL_DIR=$(SIZING)/ns$*/rtl synth >$(SIZING)/ns$*/synth.log 2>&1
	grep -E "Number of cells|cells$$" $(SIZING)/ns$*/reports/asap7/txdfe_tile/base/synth_stat.txt | head -1 \
		| sed 's/^/NOTCH_SECTIONS=$* /' | tee $(SIZING)/ns$*/cells.txt

tile-sizing: tile-sizing-1 tile-sizing-2

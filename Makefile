# ============================================================================
# Makefile : synthesis, floorplan to placement, and their checks
# ============================================================================
SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

# Settings
THREADS  ?= 6
NUM_TAGS ?= 48
OUTLINE  ?= polygon
BUILD    := build/pnr
RTL      ?= $(sort $(wildcard rtl/*.sv))
SIGNOFF  := signoff/tarragon_peb.toml
PLACED   ?= $(BUILD)/3_dpl.odb

# DFFHQx4 has no scan twin. The platform assigns DONT_USE_CELLS with '=',
# so the list is given on the stock flow's command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD)/synth \
  NUM_CORES=$(THREADS) \
  NUM_TAGS=$(NUM_TAGS) \
  "DONT_USE_CELLS=$(DONT_USE)" \
  "VERILOG_FILES=$(abspath $(RTL))"

OPENROAD := PNR_DIR=$(CURDIR)/$(BUILD) THREADS=$(THREADS) OUTLINE=$(OUTLINE) \
  NETLIST=$(CURDIR)/$(BUILD)/1_synth.v \
  openroad -no_init -threads $(THREADS) -exit

SYNTH_RESULT := $(BUILD)/synth/results/asap7/tarragon_peb/base

.PHONY: all synth floorplan place cts route eco final signoff scan-shift flow-ci early check-floorplan picture picture-routed model formal test ci clean FORCE
all: place check-floorplan

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage reruns when the hash of its inputs changes, never for a date. Each
# stamp holds the hash of its own inputs and of the stage before, so a change
# anywhere upstream reaches every later stage.
# $(call stage,name,previous,files,settings)
define stage
$(BUILD)/stamps/$(1).sha: FORCE $(if $(2),$(BUILD)/stamps/$(2).sha)
	@mkdir -p $$(@D)
	@{ $(if $(2),cat $(BUILD)/stamps/$(2).sha;) sha256sum $(3); echo "$(4)"; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(eval $(call stage,synth,,$(RTL) flow/config.mk flow/scripts/1_synth.tcl,$(NUM_TAGS) $(DONT_USE)))

$(BUILD)/1_synth.v: $(BUILD)/stamps/synth.sha
	rm -rf $(BUILD)/synth
	mkdir -p $(BUILD)/logs
	export TMPDIR=/tmp TERM=xterm; $(ORFS) do-yosys-canonicalize do-yosys > $(BUILD)/logs/1_synth.log 2>&1
	cp $(SYNTH_RESULT)/1_2_yosys.v $@
	grep -E "Number of cells|Chip area for top" $(BUILD)/synth/reports/asap7/tarragon_peb/base/synth_stat.txt | tail -2

synth: $(BUILD)/1_synth.v

# ----------------------------------------------------------------------------
# Floorplan, macros, pins, grid, scan swap
# ----------------------------------------------------------------------------
SETUP := flow/scripts/setup.tcl constraints/flow.sdc

$(eval $(call stage,2_floorplan,synth,$(SETUP) flow/scripts/2_1_floorplan.tcl,$(OUTLINE)))
$(eval $(call stage,2_macros,2_floorplan,$(SETUP) flow/scripts/2_2_macros.tcl,))
$(eval $(call stage,2_pins,2_macros,$(SETUP) flow/scripts/2_3_pins.tcl,))
$(eval $(call stage,2_pdn,2_pins,$(SETUP) flow/scripts/2_4_pdn.tcl,))
$(eval $(call stage,2_scan_swap,2_pdn,$(SETUP) flow/scripts/2_5_scan_swap.tcl,))
$(eval $(call stage,3_gpl,2_scan_swap,$(SETUP) flow/scripts/3_1_global_place.tcl,))
$(eval $(call stage,3_scan,3_gpl,$(SETUP) flow/scripts/3_2_scan_chains.tcl,))
$(eval $(call stage,3_dpl,3_scan,$(SETUP) flow/scripts/3_3_detail_place.tcl,))

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/2_floorplan.sha | $(BUILD)/1_synth.v
	$(OPENROAD) flow/scripts/2_1_floorplan.tcl > $(BUILD)/logs/2_1_floorplan.log 2>&1

$(BUILD)/2_macros.odb: $(BUILD)/stamps/2_macros.sha | $(BUILD)/2_floorplan.odb
	$(OPENROAD) flow/scripts/2_2_macros.tcl > $(BUILD)/logs/2_2_macros.log 2>&1

$(BUILD)/2_pins.odb: $(BUILD)/stamps/2_pins.sha | $(BUILD)/2_macros.odb
	$(OPENROAD) flow/scripts/2_3_pins.tcl > $(BUILD)/logs/2_3_pins.log 2>&1

$(BUILD)/2_pdn.odb: $(BUILD)/stamps/2_pdn.sha | $(BUILD)/2_pins.odb
	$(OPENROAD) flow/scripts/2_4_pdn.tcl > $(BUILD)/logs/2_4_pdn.log 2>&1

$(BUILD)/2_scan_swap.odb: $(BUILD)/stamps/2_scan_swap.sha | $(BUILD)/2_pdn.odb
	$(OPENROAD) flow/scripts/2_5_scan_swap.tcl > $(BUILD)/logs/2_5_scan_swap.log 2>&1

floorplan: $(BUILD)/2_scan_swap.odb

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
$(BUILD)/3_gpl.odb: $(BUILD)/stamps/3_gpl.sha | $(BUILD)/2_scan_swap.odb
	$(OPENROAD) flow/scripts/3_1_global_place.tcl > $(BUILD)/logs/3_1_global_place.log 2>&1

$(BUILD)/3_scan.odb: $(BUILD)/stamps/3_scan.sha | $(BUILD)/3_gpl.odb
	$(OPENROAD) flow/scripts/3_2_scan_chains.tcl > $(BUILD)/logs/3_2_scan_chains.log 2>&1

$(BUILD)/3_dpl.odb: $(BUILD)/stamps/3_dpl.sha | $(BUILD)/3_scan.odb
	$(OPENROAD) flow/scripts/3_3_detail_place.tcl > $(BUILD)/logs/3_3_detail_place.log 2>&1

place: $(BUILD)/3_dpl.odb

# ----------------------------------------------------------------------------
# Clock trees, routing, fill and GDS
# ----------------------------------------------------------------------------
$(eval $(call stage,4_1_cts,3_dpl,$(SETUP) flow/scripts/4_1_cts.tcl,))
$(eval $(call stage,4_2_scan,4_1_cts,$(SETUP) flow/scripts/4_2_scan_order.tcl,))
$(eval $(call stage,4_cts,4_2_scan,$(SETUP) flow/scripts/4_3_cts_repair.tcl,))
$(eval $(call stage,5_1_grt,4_cts,$(SETUP) flow/scripts/5_1_global_route.tcl,))
$(eval $(call stage,5_1b_grt,5_1_grt,$(SETUP) flow/scripts/5_1b_grt_repair.tcl,))
$(eval $(call stage,5_2_route,5_1b_grt,$(SETUP) flow/scripts/5_2_detail_route.tcl,))
$(eval $(call stage,5_2b_spef,5_2_route,$(SETUP) flow/scripts/5_2b_extract.tcl,))
$(eval $(call stage,5_3_eco,5_2b_spef,$(SETUP) flow/scripts/5_3_eco_repair.tcl,))
$(eval $(call stage,6_final,5_3_eco,$(SETUP) flow/scripts/6_1_finish.tcl scripts/write_gds.sh,))

$(BUILD)/4_1_cts.odb: $(BUILD)/stamps/4_1_cts.sha | $(BUILD)/3_dpl.odb
	$(OPENROAD) flow/scripts/4_1_cts.tcl > $(BUILD)/logs/4_1_cts.log 2>&1

$(BUILD)/4_2_scan.odb: $(BUILD)/stamps/4_2_scan.sha | $(BUILD)/4_1_cts.odb
	$(OPENROAD) flow/scripts/4_2_scan_order.tcl > $(BUILD)/logs/4_2_scan_order.log 2>&1

$(BUILD)/4_cts.odb: $(BUILD)/stamps/4_cts.sha | $(BUILD)/4_2_scan.odb
	$(OPENROAD) flow/scripts/4_3_cts_repair.tcl > $(BUILD)/logs/4_3_cts_repair.log 2>&1

$(BUILD)/5_1_grt.odb: $(BUILD)/stamps/5_1_grt.sha | $(BUILD)/4_cts.odb
	$(OPENROAD) flow/scripts/5_1_global_route.tcl > $(BUILD)/logs/5_1_global_route.log 2>&1

$(BUILD)/5_1b_grt.odb: $(BUILD)/stamps/5_1b_grt.sha | $(BUILD)/5_1_grt.odb
	$(OPENROAD) flow/scripts/5_1b_grt_repair.tcl > $(BUILD)/logs/5_1b_grt_repair.log 2>&1

$(BUILD)/5_2_route.odb: $(BUILD)/stamps/5_2_route.sha | $(BUILD)/5_1b_grt.odb
	$(OPENROAD) flow/scripts/5_2_detail_route.tcl > $(BUILD)/logs/5_2_detail_route.log 2>&1

$(BUILD)/5_2b_routed.spef: $(BUILD)/stamps/5_2b_spef.sha | $(BUILD)/5_2_route.odb
	$(OPENROAD) flow/scripts/5_2b_extract.tcl > $(BUILD)/logs/5_2b_extract.log 2>&1

$(BUILD)/5_3_eco.odb: $(BUILD)/stamps/5_3_eco.sha | $(BUILD)/5_2b_routed.spef
	$(OPENROAD) flow/scripts/5_3_eco_repair.tcl > $(BUILD)/logs/5_3_eco_repair.log 2>&1

$(BUILD)/6_final.odb: $(BUILD)/stamps/6_final.sha | $(BUILD)/5_3_eco.odb
	$(OPENROAD) flow/scripts/6_1_finish.tcl > $(BUILD)/logs/6_1_finish.log 2>&1
	bash scripts/write_gds.sh $(CURDIR)/$(BUILD) > $(BUILD)/logs/6_2_gds.log 2>&1

cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_3_eco.odb
final: $(BUILD)/6_final.odb

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Every SDC name must match an object: OpenSTA only warns when one doesn't.
# STA-1111 is the kit's fast library lacking an arc of the slow one, which
# names no SDC object.
UNMATCHED := STA-[0-9]+.*(not found|matches nothing)

# Global placement leaves a few cells over the notch until legalization, so
# the floorplan check reads the legal placement.
flow-ci: $(BUILD)/3_dpl.odb
	! (grep -hE "$(UNMATCHED)" $(BUILD)/logs/2_*.log $(BUILD)/logs/3_*.log | grep -v "STA-1111")
	$(MAKE) --no-print-directory check-floorplan PLACED=$(BUILD)/3_dpl.odb

# Scan shift through every chain, on the legal placement
scan-shift: $(BUILD)/3_dpl.odb
	python3 scripts/scan_shift_sim.py --odb $(BUILD)/3_dpl.odb --chains $(BUILD)/reports/scan_chains.json \
	  --work $(BUILD)/shift_sim --threads $(THREADS)

check-floorplan: $(PLACED)
	openroad -no_init -threads $(THREADS) -python -exit scripts/check_floorplan.py \
	  --db $(PLACED) --scan-swap $(BUILD)/2_scan_swap.odb --reports $(BUILD)/reports

early: $(PLACED)
	signoff run $(SIGNOFF) -j $(THREADS) --early $(PLACED)

# The README's picture of the placed block
picture: $(PLACED)
	openroad -no_init -threads $(THREADS) -python -exit scripts/layout_picture.py $(PLACED) doc/layout_placed.png 0.6

# The README's picture of the routed block, metal layers of the GDS
picture-routed: $(BUILD)/6_final.odb
	$(PYTHON_EXE) scripts/gds_picture.py $(BUILD)/6_final.gds doc/layout_routed.png 600

# Sign-off of the final layout and the project's own checks
signoff: $(BUILD)/6_final.odb
	THREADS=$(THREADS) bash scripts/run_signoff.sh

# ----------------------------------------------------------------------------
# Models and tests
# ----------------------------------------------------------------------------
# The Murphi models take minutes and run outside CI.
model:
	bash model/murphi/run.sh
	bash model/murphi/run.sh --faults

# The frame store clear proof takes minutes and runs outside CI.
formal:
	bash tests/formal/run.sh

test:
	python3 -m pytest -q tests
	bash tests/xcheck/run.sh

ci:
	bash scripts/run_ci.sh

clean:
	rm -rf $(BUILD)

FORCE:

$(shell mkdir -p $(BUILD)/logs)

LANES ?= 8
THREADS ?= 8
BUILD ?= build
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/genet_fmt.toml

RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH := $(wildcard tb/*.sv)
SDC_FLOW := constraints/flow.sdc
SDC_ALL := $(wildcard constraints/*.sdc constraints/*.tcl)
OPENROAD := openroad -exit -no_init -threads $(THREADS)

SYNTH := $(BUILD)/synth
PNR := $(BUILD)/pnr

.PHONY: all synth floorplan power_grid place cts route eco finish gds mode-timing check-floorplan test test-model early ci signoff vectors clean FORCE

all: place

# CONTENT STAMPS
# A stage reruns when the content of its inputs or settings changes, not their dates, because a new checkout
# gives every file a new date while build/ may be kept.
STAMP_synth := $(RTL) flow/synth.tcl design.json
SET_synth := LANES=$(LANES)
STAMP_floorplan := $(SYNTH)/genet_fmt.v flow/common.tcl flow/floorplan.tcl flow/bondpad_70x70.lef $(SDC_ALL)
STAMP_power_grid := $(PNR)/1_floorplan.odb flow/common.tcl flow/power_grid.tcl
STAMP_place := $(PNR)/2_power_grid.odb flow/common.tcl flow/place.tcl flow/tie_share.tcl $(SDC_ALL)
SET_place := THREADS=$(THREADS)
STAMP_cts := $(PNR)/3_place.odb flow/common.tcl flow/cts.tcl flow/scan_order.tcl $(SDC_ALL)
STAMP_route := $(PNR)/4_cts.odb flow/common.tcl flow/route.tcl flow/macro_diodes.tcl $(SDC_ALL)
STAMP_eco := $(PNR)/5_route.odb flow/common.tcl flow/eco.tcl flow/macro_diodes.tcl flow/scan_timing.tcl $(SDC_ALL)
STAMP_finish := $(PNR)/5_eco.odb flow/common.tcl flow/finish.tcl $(SDC_ALL)
STAMP_gds := $(PNR)/6_final.def scripts/stream_gds.py scripts/fill_gds.py flow/bondpad_70x70.lef

# Each stamp first brings the stage before it up to date, then hashes it.
$(BUILD)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@{ cat $(STAMP_$*) | sha256sum; echo "$(SET_$*)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(BUILD)/stamps/floorplan.sha: | $(SYNTH)/genet_fmt.v
$(BUILD)/stamps/power_grid.sha: | $(PNR)/1_floorplan.odb
$(BUILD)/stamps/place.sha: | $(PNR)/2_power_grid.odb
$(BUILD)/stamps/cts.sha: | $(PNR)/3_place.odb
$(BUILD)/stamps/route.sha: | $(PNR)/4_cts.odb
$(BUILD)/stamps/eco.sha: | $(PNR)/5_route.odb
$(BUILD)/stamps/finish.sha: | $(PNR)/5_eco.odb
$(BUILD)/stamps/gds.sha: | $(PNR)/6_final.def

# SYNTHESIS
synth: $(SYNTH)/genet_fmt.v

$(SYNTH)/genet_fmt.v: $(BUILD)/stamps/synth.sha
	@mkdir -p $(SYNTH)
	SYNTH_DIR=$(SYNTH) LANES=$(LANES) yosys -q -c flow/synth.tcl -l $(SYNTH)/synth.log

# PLACE AND ROUTE
floorplan: $(PNR)/1_floorplan.odb
power_grid: $(PNR)/2_power_grid.odb
place: $(PNR)/3_place.odb

$(PNR)/1_floorplan.odb: $(BUILD)/stamps/floorplan.sha
	@mkdir -p $(PNR)/reports
	BUILD_DIR=$(PNR) NETLIST=$(SYNTH)/genet_fmt.v SDC=$(SDC_FLOW) $(OPENROAD) flow/floorplan.tcl -log $(PNR)/1_floorplan.log

$(PNR)/2_power_grid.odb: $(BUILD)/stamps/power_grid.sha
	BUILD_DIR=$(PNR) SDC=$(SDC_FLOW) $(OPENROAD) flow/power_grid.tcl -log $(PNR)/2_power_grid.log

$(PNR)/3_place.odb: $(BUILD)/stamps/place.sha
	BUILD_DIR=$(PNR) SDC=$(SDC_FLOW) $(OPENROAD) flow/place.tcl -log $(PNR)/3_place.log

# Placed timing of each sign-off mode with ideal clocks, one session a mode.
mode-timing: $(PNR)/3_place.odb
	for mode in func shift bist; do \
	  BUILD_DIR=$(PNR) MODE=$$mode $(OPENROAD) scripts/mode_timing.tcl -log $(PNR)/reports/3_place_$$mode.log || exit 1; \
	done

cts: $(PNR)/4_cts.odb
route: $(PNR)/5_route.odb
eco: $(PNR)/5_eco.odb
finish: $(PNR)/6_final.odb
gds: $(PNR)/6_final.gds

$(PNR)/4_cts.odb: $(BUILD)/stamps/cts.sha
	BUILD_DIR=$(PNR) SDC=$(SDC_FLOW) $(OPENROAD) flow/cts.tcl -log $(PNR)/4_cts.log

$(PNR)/5_route.odb: $(BUILD)/stamps/route.sha
	BUILD_DIR=$(PNR) SDC=$(SDC_FLOW) $(OPENROAD) flow/route.tcl -log $(PNR)/5_route.log

# The ECO in two passes: the second takes what the first one's rerouting
# leaves (hold at a clock net that got antenna diodes, a driver's load).
$(PNR)/5_eco.odb: $(BUILD)/stamps/eco.sha
	BUILD_DIR=$(PNR) SDC=$(SDC_FLOW) ECO_INPUT=5_route.odb ECO_NAME=5_eco_first $(OPENROAD) flow/eco.tcl \
	  -log $(PNR)/5_eco_first.log
	BUILD_DIR=$(PNR) SDC=$(SDC_FLOW) ECO_INPUT=5_eco_first.odb ECO_NAME=5_eco $(OPENROAD) flow/eco.tcl \
	  -log $(PNR)/5_eco.log

$(PNR)/6_final.odb $(PNR)/6_final.def: $(BUILD)/stamps/finish.sha
	BUILD_DIR=$(PNR) SDC=$(SDC_FLOW) $(OPENROAD) flow/finish.tcl -log $(PNR)/6_finish.log

# GDS
# The kit's own bond pad and seal ring generators, then the merge of the kit's
# layouts into the DEF, then tiled fill.
KLAYOUT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

$(PNR)/6_final.gds: $(BUILD)/stamps/gds.sha
	@mkdir -p $(PNR)/gds
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT) klayout -n sg13g2 -zz -r $(KLAYOUT_KIT)/tech/scripts/bondpad.py \
	  -rd diameter=70.0 -rd shape=square -rd output=$(PNR)/gds/bondpad_70x70.gds
	klayout -zz -rd def_file=$(PNR)/6_final.def -rd bondpad=$(PNR)/gds/bondpad_70x70.gds \
	  -rd output=$(PNR)/gds/6_merged.gds -r scripts/stream_gds.py
	side=$$(awk '/^DIEAREA/ {print $$7 / 1000}' $(PNR)/6_final.def); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT) klayout -n sg13g2 -zz -r $(KLAYOUT_KIT)/tech/scripts/sealring.py \
	  -rd width=$$side -rd height=$$side -rd input=$(PNR)/gds/6_merged.gds -rd output=$(PNR)/gds/6_sealed.gds
	klayout -zz -rd input=$(PNR)/gds/6_sealed.gds -rd output=$@ -r scripts/fill_gds.py

check-floorplan: $(PNR)/3_place.odb
	BUILD_DIR=$(PNR) $(OPENROAD) scripts/check_floorplan.tcl -log $(PNR)/check_floorplan.log

# CHECKS
test-model:
	$(PYTHON) -m unittest discover -s tests -p 'test_*.py'

vectors:
	$(PYTHON) tests/cases/make_vectors.py

test:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/test

early: $(PNR)/3_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(PNR)/3_place.odb --out $(BUILD)/signoff/early

ci: test-model test check-floorplan early

# Every stage to GDS and the hand-off views, then the sign-off command with
# the project's own checks beside it. Each check runs even when another failed, and the target fails
# if any did.
# The sign-off run records its figures in runs/signoff.csv, which is committed
# with the results.
signoff: gds views
	status=0; \
	$(SIGNOFF) run $(CONFIG) --record -j $(THREADS) --out $(BUILD)/signoff/full & sign_off=$$!; \
	for check in netlist-sims power-figures gating-check ir-budget antenna-strict wide-metal-space; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	wait $$sign_off || status=1; \
	exit $$status

# The release bars, in a run of their own on a build that make signoff has
# brought up to date and whose record is committed: the sign-off command
# refuses --release beside --record, and every item must pass.
.PHONY: release
release: gds views
	$(SIGNOFF) run $(CONFIG) --release -j $(THREADS) --out $(BUILD)/signoff/release

# NETLIST SIMULATIONS
# Each runs on NETLIST, the final netlist unless given. The self-tests break
# a copy of it (a cut scan input, a flop reset tied high, a macro's BIST data
# tied low) and pass only when the check then fails.
NETLIST ?= $(PNR)/6_final.v

.PHONY: scan-sim xcheck-sim bist-sim netlist-sims netlist-self-tests

scan-sim:
	scripts/scan_shift_sim $(NETLIST)

xcheck-sim:
	scripts/xcheck_sim $(NETLIST)

bist-sim:
	scripts/bist_netlist_sim $(NETLIST)

netlist-sims: scan-sim xcheck-sim bist-sim

# POWER AND GATING
# Each runs on the final database and netlist unless given others.
.PHONY: power-figures gating-check ir-budget signoff-ir-summary

power-figures:
	scripts/power_figures

gating-check:
	scripts/gating_check

ir-budget: power-figures
	scripts/ir_budget

# Per rail figures of the sign-off ir check, read from a sign-off run's folder.
SIGNOFF_FULL ?= $(BUILD)/signoff/full

signoff-ir-summary:
	scripts/signoff_ir_summary $(SIGNOFF_FULL)

netlist-self-tests:
	scripts/scan_shift_sim $(NETLIST) --self-test
	scripts/xcheck_sim $(NETLIST) --self-test
	scripts/bist_netlist_sim $(NETLIST) --self-test

# STRICT ANTENNA CHECK
# The kit's antenna deck on the final GDS, in a form that counts a diode for a
# layer only when metal up to that layer joins it to the gate, made from the
# kit's deck at run time. The self-test runs it on two one-gate layouts.
.PHONY: antenna-strict antenna-self-test

antenna-strict: $(PNR)/6_final.gds
	THREADS=$(THREADS) scripts/antenna_strict $(PNR)/6_final.gds genet_fmt $(BUILD)/antenna/final

antenna-self-test:
	THREADS=2 scripts/antenna_strict --self-test $(BUILD)/antenna/self_test

# WIDE TOPMETAL2 SPACE
# The kit's recommended rule TM2.bR on the final GDS, which the sign-off DRC
# leaves out. The self-test runs it on two pairs of rails.
.PHONY: wide-metal-space wide-metal-space-self-test

wide-metal-space: $(PNR)/6_final.gds
	$(PYTHON) scripts/wide_metal_space.py $(PNR)/6_final.gds genet_fmt

wide-metal-space-self-test:
	@mkdir -p $(BUILD)/wide_metal_space
	$(PYTHON) scripts/wide_metal_space.py --self-test $(BUILD)/wide_metal_space

# HOLD CELLS
# Where the final database's hold cells sit, by class of hold path, with the
# clock insertion behind them. It reads PNR, not NETLIST.
HOLD_REPORT ?= $(PNR)/reports/6_final_hold_cells.rpt

.PHONY: hold-cells

hold-cells:
	@mkdir -p $(dir $(HOLD_REPORT))
	BUILD_DIR=$(PNR) HOLD_REPORT=$(HOLD_REPORT) $(OPENROAD) scripts/hold_cells.tcl -log $(basename $(HOLD_REPORT)).log

# HAND-OFF VIEWS
# Built from the final database and GDS alone. The LEF, Liberty and SDC
# views are committed in views/ by views-commit; the GDS, netlists and SPEF
# are never committed, and views-record prints the sums of the GDS and SPEF.
VIEWS := $(BUILD)/views
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
MODES := func shift bist
SMALL_VIEWS := genet_fmt.lef $(CORNERS:%=genet_fmt_%.lib) $(MODES:%=genet_fmt_%.sdc)
VIEW_FILES := $(addprefix $(VIEWS)/,$(SMALL_VIEWS) genet_fmt.gds genet_fmt.v genet_fmt_pwr.v $(CORNERS:%=genet_fmt_%.spef))
SIGNOFF_REPORT ?= $(BUILD)/signoff/full/report.json

STAMP_views := $(PNR)/6_final.odb $(PNR)/6_final.gds flow/views.tcl flow/views_model.tcl $(SDC_ALL)
$(BUILD)/stamps/views.sha: | $(PNR)/6_final.odb $(PNR)/6_final.gds

.PHONY: views views-readback views-self-test views-commit views-record

views: $(VIEW_FILES)

# Each timing model in a session of its own, with only its corner loaded
$(VIEW_FILES) &: $(BUILD)/stamps/views.sha
	@mkdir -p $(VIEWS)
	rm -f $(VIEW_FILES)
	cp $(PNR)/6_final.gds $(VIEWS)/genet_fmt.gds
	BUILD_DIR=$(PNR) VIEWS_DIR=$(VIEWS) $(OPENROAD) flow/views.tcl -log $(VIEWS)/views.log
	for corner in $(CORNERS); do \
	  BUILD_DIR=$(PNR) VIEWS_DIR=$(VIEWS) CORNER=$$corner $(OPENROAD) flow/views_model.tcl \
	    -log $(VIEWS)/model_$$corner.log || exit 1; \
	done

# Reads what VIEWS holds, so run make views first. SIGNOFF_REPORT names the
# report.json whose slacks the read-back timing is set beside.
views-readback:
	scripts/views_readback $(VIEWS) $(SIGNOFF_REPORT)

# Passes only when the read-back fails on a truncated copy of the LEF
views-self-test:
	scripts/views_readback $(VIEWS) --self-test

views-commit: $(VIEW_FILES)
	@mkdir -p views
	cp $(addprefix $(VIEWS)/,$(SMALL_VIEWS)) views/

views-record: $(VIEW_FILES)
	@cd $(VIEWS) && for file in genet_fmt.gds $(CORNERS:%=genet_fmt_%.spef); do \
	  [ -s $$file ] || { echo "FAIL $$file: missing or empty"; exit 1; }; \
	  printf '%-32s %11s bytes  sha256 %s\n' $$file $$(stat -L -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	done

# PINOUT
# doc/pinout.rst from the final database, the floorplan's pad lists, the mode
# SDCs and the scan chain report. RUN names the run that made the database.
# The self-test swaps ring_in and ring_out in a copy of the lists and passes
# only when the table is refused on exactly those two pads.
RUN ?=

.PHONY: pinout pinout-self-test

pinout:
	BUILD_DIR=$(PNR) PINOUT_RUN="$(RUN)" $(OPENROAD) scripts/pinout.tcl -log $(PNR)/pinout.log

pinout-self-test:
	@mkdir -p $(BUILD)/pinout_test
	rm -f $(BUILD)/pinout_test/pinout.rst
	! BUILD_DIR=$(PNR) PINOUT_RUN=self-test PAD_LISTS=tests/cases/pinout_ring_in_out_swapped.tcl \
	  PINOUT=$(BUILD)/pinout_test/pinout.rst $(OPENROAD) scripts/pinout.tcl > $(BUILD)/pinout_test/swapped.log 2>&1
	test "$$(grep -c '^FAIL pad ' $(BUILD)/pinout_test/swapped.log)" = 2
	grep '^FAIL pad u_pad_ring_in: ' $(BUILD)/pinout_test/swapped.log
	grep '^FAIL pad u_pad_ring_out: ' $(BUILD)/pinout_test/swapped.log
	test ! -e $(BUILD)/pinout_test/pinout.rst

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/stamps $(BUILD)/signoff $(BUILD)/views

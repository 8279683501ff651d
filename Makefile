# Kutno-UWD build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
FLOW_HOME ?= /opt/orfs/flow
BUILD := build
STAGES := $(BUILD)/kutno_uwd
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
OPENROAD := openroad -no_init -exit -threads 4
STAMP := python3 scripts/stamp.py

RTL := rtl/uwd_pkg.sv $(filter-out rtl/uwd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SRAM_MASTERS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
VIEWS := $(foreach m,$(SRAM_MASTERS),$(BUILD)/views/$(m).lef $(BUILD)/views/$(m)_TT_1p8V_25C.lib)
ORFS_RESULTS := $(BUILD)/orfs/results/sky130hd/kutno_uwd/base
NETLIST := $(ORFS_RESULTS)/1_2_yosys.v
SDC := constraints/kutno_uwd_flow.sdc constraints/kutno_uwd_func.sdc
ORFS := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(BUILD)/orfs)

.PHONY: all views synth floorplan place report image checks ci-flow early clean test model-test function FORCE
all: place report

# Content stamps
$(STAMPS)/%.sum: FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# SRAM run-time views
$(STAMPS)/views.sum: scripts/make_sram_views.py
$(VIEWS) &: $(STAMPS)/views.sum
	python3 scripts/make_sram_views.py --out $(BUILD)/views
views: $(VIEWS)

# Synthesis through ORFS
$(STAMPS)/synth.sum: $(RTL) flow/config.mk $(VIEWS)
$(NETLIST): $(STAMPS)/synth.sum
	@mkdir -p $(LOGS)
	$(ORFS) clean_synth
	time $(ORFS) synth 2>&1 | tee $(LOGS)/synth.log > /dev/null
	grep -A60 "Chip area" $(BUILD)/orfs/reports/sky130hd/kutno_uwd/base/synth_stat.txt | head -3
synth: $(NETLIST)

# Stages in OpenROAD
# Each stage reads the database before it and writes its own, so a run can restart at any stage.
define stage
$(STAMPS)/$(1).sum: flow/$(2).tcl flow/setup.tcl $(SDC) $(VIEWS) $(3)
$(STAGES)/$(1).odb: $(STAMPS)/$(1).sum
	@mkdir -p $(LOGS)
	@echo "stage $(1)"
	@start=$$$$(date +%s); \
	$(OPENROAD) flow/$(2).tcl > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }; \
	echo "stage $(1) done in $$$$(( $$$$(date +%s) - start )) s"
endef

$(eval $(call stage,2_1_floorplan,floorplan,$(NETLIST)))
$(eval $(call stage,2_2_scan,scan_replace,$(STAGES)/2_1_floorplan.odb))
$(eval $(call stage,2_3_macros,macro_place,$(STAGES)/2_2_scan.odb))
$(eval $(call stage,2_4_pins,pin_place,$(STAGES)/2_3_macros.odb))
$(eval $(call stage,2_5_tapcell,tapcell,$(STAGES)/2_4_pins.odb))
$(eval $(call stage,2_6_pdn,pdn,$(STAGES)/2_5_tapcell.odb))
$(eval $(call stage,3_1_global_place,global_place,$(STAGES)/2_6_pdn.odb))
$(eval $(call stage,3_2_scan_stitch,scan_stitch,$(STAGES)/3_1_global_place.odb))
$(eval $(call stage,3_3_resize,resize,$(STAGES)/3_2_scan_stitch.odb))
$(eval $(call stage,3_4_place,detail_place,$(STAGES)/3_3_resize.odb))

floorplan: $(STAGES)/2_6_pdn.odb
place: $(STAGES)/3_4_place.odb

# Timing at placement
$(STAMPS)/report.sum: flow/report_timing.tcl flow/setup.tcl $(SDC) $(STAGES)/3_4_place.odb
$(STAGES)/reports/place_timing.rpt: $(STAMPS)/report.sum
	$(OPENROAD) flow/report_timing.tcl > $(LOGS)/report.log 2>&1 || { tail -20 $(LOGS)/report.log; exit 1; }
	head -6 $@
report: $(STAGES)/reports/place_timing.rpt

# Placement picture
$(STAMPS)/image.sum: $(STAGES)/3_4_place.odb scripts/layout_image.py
$(STAGES)/reports/placed.png: $(STAMPS)/image.sum
	openroad -python -exit scripts/layout_image.py 2>&1 | tee $(LOGS)/image.log | grep -v "^\[\|^OpenROAD\|^Features\|^This\|^Components"
image: $(STAGES)/reports/placed.png

# Floorplan, scan and constraint checks
checks: $(STAGES)/3_4_place.odb
	for sdc in constraints/kutno_uwd_flow.sdc constraints/kutno_uwd_func.sdc constraints/kutno_uwd_shift.sdc; do \
	    CHECK_SDC=$$sdc $(OPENROAD) scripts/check_constraints.tcl 2>&1 | tee $(LOGS)/check_constraints.log | grep -v "^\[\|^OpenROAD\|^Features\|^This\|^Components"; \
	done
	$(OPENROAD) scripts/check_supply.tcl 2>&1 | tee $(LOGS)/check_supply.log | grep -v "^\[\|^OpenROAD\|^Features\|^This\|^Components"
	openroad -python -exit scripts/check_floorplan.py 2>&1 | tee $(LOGS)/check_floorplan.log | grep -v "^\[\|^OpenROAD\|^Features\|^This\|^Components"

ci-flow: place report checks early

# Sign-off constraint pass on the placed database
early: $(STAGES)/3_4_place.odb
	signoff run signoff/kutno_uwd.toml --early $(STAGES)/3_4_place.odb

clean:
	rm -rf $(BUILD)/orfs $(STAGES) $(STAMPS) $(LOGS) $(BUILD)/views

# Tests
# The model's own tests, the bench and its mutants, and the flow through placement run side by side.
test:
	$(MAKE) -j 3 model-test function ci-flow

model-test:
	python3 model/test_model.py

function:
	signoff run signoff/kutno_uwd.toml --only lock,design,bench,mutants -j 8 --out $(BUILD)/signoff/function

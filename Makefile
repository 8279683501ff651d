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
# ORFS runs serially: its rule for 1_2_yosys.v and 1_2_yosys.sdc names two targets without grouping them,
# so under a parent's -j it starts synthesis twice into the same files.
ORFS := $(MAKE) -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(BUILD)/orfs)

.PHONY: all views synth floorplan place cts route gds report image checks ci-flow early clean test model-test function measure gate-checks full-signoff signoff handoff handoff-eco routed-image mutant-proofs FORCE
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
$(STAMPS)/synth.sum: $(RTL) flow/config.mk flow/synth_names.tcl $(VIEWS)
$(NETLIST): $(STAMPS)/synth.sum
	@mkdir -p $(LOGS)
	$(ORFS) clean_synth
	time $(ORFS) synth > $(LOGS)/synth.log 2>&1 || { tail -40 $(LOGS)/synth.log; exit 1; }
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
$(eval $(call stage,3_3_spares,spares,$(STAGES)/3_3_resize.odb))
$(eval $(call stage,3_4_place,detail_place,$(STAGES)/3_3_spares.odb))

$(eval $(call stage,4_1_cts,cts,$(STAGES)/3_4_place.odb))
$(eval $(call stage,4_2_repair,cts_repair,$(STAGES)/4_1_cts.odb))
$(eval $(call stage,5_1_grt,global_route,$(STAGES)/4_2_repair.odb))
$(eval $(call stage,5_2_route,detail_route,$(STAGES)/5_1_grt.odb))

# Antenna buffers on the routed design
# When the router stops on DRT-1231, the pin that it names goes into the stage's access file and the
# stage runs again, up to five tries in all (flow/route_access.tcl).
$(STAMPS)/5_2_antenna.sum: flow/route_antenna.tcl flow/antenna_buffers.tcl flow/route_access.tcl flow/setup.tcl $(SDC) $(VIEWS) $(STAGES)/5_2_route.odb
$(STAGES)/5_2_antenna.odb: $(STAMPS)/5_2_antenna.sum
	@mkdir -p $(LOGS) $(STAGES)/reports
	@echo "stage 5_2_antenna"
	@start=$$(date +%s); \
	rm -f $(STAGES)/reports/access_antenna.txt; \
	for attempt in 1 2 3 4 5; do \
	    if $(OPENROAD) flow/route_antenna.tcl > $(LOGS)/5_2_antenna.log 2>&1; then break; fi; \
	    pin=$$(sed -n 's/.*ERROR DRT-1231. Pin \(.*\) does not have access point.*/\1/p' $(LOGS)/5_2_antenna.log); \
	    if [ -z "$$pin" ] || [ $$attempt = 5 ]; then tail -20 $(LOGS)/5_2_antenna.log; exit 1; fi; \
	    echo "$$pin" >> $(STAGES)/reports/access_antenna.txt; \
	    echo "5_2_antenna: DRT-1231 at $$pin; the stage runs again with that pin's net"; \
	done; \
	echo "stage 5_2_antenna done in $$(( $$(date +%s) - start )) s"

$(eval $(call stage,5_3_repair,route_repair,$(STAGES)/5_2_antenna.odb))
$(eval $(call stage,6_final,finish,$(STAGES)/5_3_repair.odb))

floorplan: $(STAGES)/2_6_pdn.odb
place: $(STAGES)/3_4_place.odb
cts: $(STAGES)/4_2_repair.odb
route: $(STAGES)/6_final.odb

# GDS
# KLayout reads the DEF with the kit's cell and SRAM layouts; the LEF paths in the generated
# technology file are absolute, so the DEF's folder does not matter.
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
SRAM_GDS := $(foreach m,$(SRAM_MASTERS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(m).gds)
GDS := $(STAGES)/kutno_uwd.gds
$(STAMPS)/gds.sum: $(STAGES)/6_final.odb $(VIEWS)
# Stream a stage folder's DEF to GDS: $(1) is the folder, $(2) the log's name
define stream_gds
	@mkdir -p $(LOGS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM_DIR)/sky130hd.lyt \
	    --output $(1)/klayout.lyt \
	    --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(filter %.lef,$(VIEWS)) \
	    --reference-dir $(abspath $(1)) \
	    --map-files $(wildcard $(PLATFORM_DIR)/*map)
	klayout -zz \
	    -rd design_name=kutno_uwd \
	    -rd in_def=$(1)/kutno_uwd.def \
	    -rd in_files="$(wildcard $(PLATFORM_DIR)/gds/*.gds) $(SRAM_GDS)" \
	    -rd seal_file="" \
	    -rd out_file=$(1)/kutno_uwd_stream.gds \
	    -rd tech_file=$(1)/klayout.lyt \
	    -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/$(2).log 2>&1 || { tail -20 $(LOGS)/$(2).log; exit 1; }
	grep -q "All LEF cells have matching" $(LOGS)/$(2).log
	mv $(1)/kutno_uwd_stream.gds $(1)/kutno_uwd.gds
endef

$(GDS): $(STAMPS)/gds.sum
	$(call stream_gds,$(STAGES),gds)
gds: $(GDS)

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

$(STAMPS)/routed_image.sum: $(STAGES)/6_final.odb scripts/layout_image.py
$(STAGES)/reports/routed.png: $(STAMPS)/routed_image.sum
	IMAGE_DB=$(STAGES)/6_final.odb IMAGE_PNG=$@ openroad -python -exit scripts/layout_image.py 2>&1 | tee $(LOGS)/routed_image.log | grep -v "^\[\|^OpenROAD\|^Features\|^This\|^Components"
routed-image: $(STAGES)/reports/routed.png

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

# Hand-off views
# Each revision gets a folder of its own, and each corner an OpenROAD session of its own. The slow
# corner's session also copies the database, GDS and netlist, writes the abstract, and writes each mode's
# SDC with its reference registers named. A plain OpenSTA session then reads each SDC on the hand-off
# views alone at ss_100C_1v60. When that fails, the timing model of ff_n40C_1v95 is removed, so that make
# builds the views again.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
ECO_STAGES := $(BUILD)/kutno_uwd-eco
ECO_ROUTED := $(ECO_STAGES)/6_final.odb
ECO_FINAL := $(ECO_STAGES)/final
ECO_DB := $(ECO_FINAL)/6_final.odb
ECO_NETLIST := $(ECO_FINAL)/kutno_uwd.v
ECO_GDS := $(ECO_FINAL)/kutno_uwd.gds
ECO_PARASITICS := $(ECO_STAGES)/base_signoff/parasitics
ECO_SPEF := $(ECO_PARASITICS)/ss_100C_1v60.spef $(ECO_PARASITICS)/ff_n40C_1v95.spef

define handoff
$(STAMPS)/handoff_$(1).sum: flow/handoff.tcl scripts/insertion_table.tcl scripts/check_handoff_sdc.tcl $(2) $(5) $(6) $(VIEWS)
$(HANDOFF)/$(1)/kutno_uwd_ff_n40C_1v95.lib: $(STAMPS)/handoff_$(1).sum $(4)
	@mkdir -p $(LOGS) $(HANDOFF)/$(1)
	rm -f $(HANDOFF)/$(1)/kutno_uwd_insertion.csv
	@for corner in $(HANDOFF_CORNERS); do \
	    start=$$$$(date +%s); \
	    HANDOFF_CORNER=$$$$corner HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_DB=$(2) HANDOFF_NETLIST=$(3) HANDOFF_GDS=$(4) \
	    HANDOFF_FUNC_SDC=$(5) HANDOFF_SHIFT_SDC=$(6) BUILD_DIR=$(BUILD) \
	    $(OPENROAD) flow/handoff.tcl > $(LOGS)/handoff_$(1)_$$$$corner.log 2>&1 || { tail -20 $(LOGS)/handoff_$(1)_$$$$corner.log; exit 1; }; \
	    echo "hand-off $(1) $$$$corner done in $$$$(( $$$$(date +%s) - start )) s"; \
	done
	cat $(HANDOFF)/$(1)/kutno_uwd_insertion.csv
	@for mode in func shift; do \
	    CHECK_SDC=$(HANDOFF)/$(1)/kutno_uwd_$$$$mode.sdc CHECK_CORNER=ss_100C_1v60 BUILD_DIR=$(BUILD) \
	    sta -no_init -no_splash -threads 4 -exit scripts/check_handoff_sdc.tcl > $(LOGS)/handoff_$(1)_sdc_$$$$mode.log 2>&1 \
	        || { tail -20 $(LOGS)/handoff_$(1)_sdc_$$$$mode.log; rm -f $$@; exit 1; }; \
	    tail -1 $(LOGS)/handoff_$(1)_sdc_$$$$mode.log; \
	done
endef

$(eval $(call handoff,kutno_uwd,$(STAGES)/6_final.odb,$(STAGES)/kutno_uwd.v,$(GDS),constraints/kutno_uwd_func.sdc,constraints/kutno_uwd_shift.sdc))
$(eval $(call handoff,kutno_uwd-eco,$(ECO_DB),$(ECO_NETLIST),$(ECO_GDS),constraints/kutno_uwd_func_eco.sdc,constraints/kutno_uwd_shift_eco.sdc))

handoff: $(HANDOFF)/kutno_uwd/kutno_uwd_ff_n40C_1v95.lib
handoff-eco: $(HANDOFF)/kutno_uwd-eco/kutno_uwd_ff_n40C_1v95.lib

# Own measurements on the final database
# Utilization, clock insertion and skew over every sink (SRAM clock pins included) and the hold
# buffers' share of the cell area; the clock report and the hold share fail on the specification's limits,
# and the transition check on the SDC's.
measure: $(STAGES)/6_final.odb $(HANDOFF)/kutno_uwd/kutno_uwd_ff_n40C_1v95.lib $(ECO_SPEF)
	@mkdir -p $(LOGS)
	CHECK_DB=$(STAGES)/6_final.odb $(OPENROAD) scripts/utilization.tcl > $(LOGS)/utilization.log 2>&1 || { tail -20 $(LOGS)/utilization.log; exit 1; }
	tail -1 $(LOGS)/utilization.log
	CHECK_DB=$(STAGES)/6_final.odb $(OPENROAD) scripts/hold_buffers.tcl > $(LOGS)/hold_buffers.log 2>&1 || { tail -20 $(LOGS)/hold_buffers.log; exit 1; }
	tail -1 $(LOGS)/hold_buffers.log
	CHECK_DB=$(STAGES)/6_final.odb SPEF=$(HANDOFF)/kutno_uwd/kutno_uwd_ ARRIVALS=$(STAGES)/reports/arrivals.csv \
	    $(OPENROAD) scripts/clock_report.tcl > $(LOGS)/clock_report.log 2>&1 || { tail -30 $(LOGS)/clock_report.log; exit 1; }
	tail -1 $(LOGS)/clock_report.log
	$(call transition_check,kutno_uwd,$(STAGES)/6_final.odb,$(ECO_PARASITICS)/,constraints/kutno_uwd_func.sdc,constraints/kutno_uwd_shift.sdc)
	CHECK_DB=$(STAGES)/6_final.odb openroad -python -exit scripts/wide_wire_spacing.py 2>&1 | tee $(LOGS)/kutno_uwd_wide_wire_spacing.log | grep "^FAIL\|^wide wire"
	IMAGE_DB=$(STAGES)/6_final.odb IMAGE_PNG=$(STAGES)/reports/clock_tree.png ARRIVALS=$(STAGES)/reports/arrivals.csv \
	    openroad -python -exit scripts/clock_image.py > $(LOGS)/clock_image.log 2>&1 || { tail -20 $(LOGS)/clock_image.log; exit 1; }

# Transitions on the sign-off's extraction against each mode's SDC limits
# The clock-path limit of the SDC binds the clock trees, which the sign-off's electrical check does not
# judge. $(1) names the log, $(2) is the database, $(3) the extraction's path prefix, and $(4) and $(5)
# the functional and shift SDC. Both modes run even when the first fails.
define transition_check
	@mkdir -p $(LOGS)
	@failed=0; \
	for mode in func shift; do \
	    sdc=$$([ $$mode = func ] && echo $(4) || echo $(5)); \
	    CHECK_DB=$(2) SPEF=$(3) CHECK_SDC=$$sdc CHECK_MODE=$$mode $(OPENROAD) scripts/transition_check.tcl \
	        > $(LOGS)/$(1)_transition_$$mode.log 2>&1 || { grep "^FAIL" $(LOGS)/$(1)_transition_$$mode.log | head -10; failed=1; }; \
	    tail -1 $(LOGS)/$(1)_transition_$$mode.log; \
	done; \
	exit $$failed
endef

# Gate-level checks on the final netlist
# A pattern is shifted through every scan chain, and a four-state run checks that no control output is
# unknown after reset.
gate-checks: $(STAGES)/6_final.odb
	python3 scripts/scan_shift.py --design $(STAGES)/6_final.odb --chains $(STAGES)/scan_chains.txt --work $(BUILD)/gate/scan_shift
	python3 scripts/x_check.py --design $(STAGES)/6_final.odb --work $(BUILD)/gate/x_check

# Full sign-off
# Every own script runs even when another fails, and the target fails if any of them did.
# A whole sign-off run's own process holds up to 20 GB, so the two revisions' runs take turns through a
# lock: beside each other and an ECO, they ran a 47 GB machine out of memory.
SIGNOFF_LOCK := flock $(BUILD)/signoff.lock
full-signoff: $(GDS) $(STAGES)/power_sources.toml
	$(SIGNOFF_LOCK) signoff run signoff/kutno_uwd.toml -j 8 --record

# Supply check of the final database, which writes the feed points that sign-off compares with the
# committed power configuration
$(STAGES)/power_sources.toml: $(STAGES)/6_final.odb scripts/check_supply.tcl
	@mkdir -p $(LOGS)
	CHECK_DB=$(STAGES)/6_final.odb $(OPENROAD) scripts/check_supply.tcl > $(LOGS)/check_supply_final.log 2>&1 || { tail -20 $(LOGS)/check_supply_final.log; exit 1; }
	tail -1 $(LOGS)/check_supply_final.log

# The two ECOs and their sign-off runs are the longest chains, so they start first, side by side; four
# targets run at a time, and the whole sign-off runs take turns through the lock.
signoff: $(GDS)
	$(MAKE) -k -j 4 eco a1 full-signoff handoff measure gate-checks eco-compare handoff-eco eco-measure eco-signoff \
	    a1-compare handoff-a1 a1-measure a1-signoff

# Tests
# The model's own tests, the bench and its mutants, and the flow through placement run side by side.
# Synthesis runs first, beside the light model tests and mutant proofs, and not beside the bench's
# parallel compiles, whose memory a smaller CI machine may not have room for.
test:
	$(MAKE) -j 3 synth model-test mutant-proofs
	$(MAKE) -j 4 function ci-flow

model-test:
	python3 model/test_model.py

# Formal proofs that surviving mutants are equivalent, and traces of those that are not
mutant-proofs:
	python3 scripts/mutants/prove_equivalent.py --work $(BUILD)/mutant_proofs -j 2

function:
	signoff run signoff/kutno_uwd.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/function

# Hold and transition ECO, B stepping
include eco.mk

# QUEUE_PEAK patch, its copy and the copy's synthesis, A1 stepping
include eco/a1_source.mk

# Metal-only functional ECO, A1 stepping
include a1.mk

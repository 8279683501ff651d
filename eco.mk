# Kutno-UWD hold and transition ECO, B stepping

# ECO_STAGES, ECO_ROUTED, ECO_FINAL, ECO_DB, ECO_GDS and the base's ECO_SPEF come from the Makefile,
# whose hand-off and measurement rules use them first. The ECO stage writes ECO_ROUTED; the touch-up
# writes the final database, DEF, netlist and GDS into ECO_FINAL.

.PHONY: eco eco-compare eco-measure eco-signoff

# Parasitics of the frozen base
# The sign-off's own extraction is run alone into a folder of the ECO, so that a later sign-off
# run, which empties its folder first, cannot take the files away.
$(STAMPS)/eco_parasitics.sum: $(STAGES)/6_final.odb signoff/kutno_uwd.toml
$(ECO_SPEF) &: $(STAMPS)/eco_parasitics.sum
	@mkdir -p $(LOGS)
	signoff run signoff/kutno_uwd.toml --only parasitics -j 4 --out $(ECO_STAGES)/base_signoff > $(LOGS)/eco_parasitics.log 2>&1 || { tail -20 $(LOGS)/eco_parasitics.log; exit 1; }
	tail -1 $(LOGS)/eco_parasitics.log

# ECO stage on the routed base
# The stage repairs and rips up every signal net but the clock nets; their wiring is then held FIXED
# for the route, in a session of its own, and set back to ROUTED, as in the A stepping, after it.
ECO_ROUTE := flow/eco_route.tcl flow/antenna_buffers.tcl flow/eco_clock_rip.tcl flow/a1_wires.py scripts/wire_codec.py
define eco_route
	openroad -python -exit flow/a1_wires.py hold $(1)_ripped.odb $(1)_held.odb - > $(LOGS)/$(2)_hold.log 2>&1 || { tail -20 $(LOGS)/$(2)_hold.log; exit 1; }
	tail -2 $(LOGS)/$(2)_hold.log
	@start=$$(date +%s); \
	ECO_ROUTE_IN=$(1)_held.odb ECO_ROUTE_OUT=$(1)_routed_held.odb ECO_ROUTE_NAME=$(2) \
	    $(OPENROAD) flow/eco_route.tcl > $(LOGS)/$(2)_route.log 2>&1 || { tail -20 $(LOGS)/$(2)_route.log; exit 1; }; \
	echo "$(2) route done in $$(( $$(date +%s) - start )) s"
	grep -E "^([0-9]+ nets held|held wiring attached|antenna round|antenna buffer|saved)" $(LOGS)/$(2)_route.log
	openroad -python -exit flow/a1_wires.py release $(1)_routed_held.odb $(3)/6_final.odb $(3)/kutno_uwd.def $(3)/kutno_uwd.v \
	    > $(LOGS)/$(2)_release.log 2>&1 || { tail -20 $(LOGS)/$(2)_release.log; exit 1; }
	tail -2 $(LOGS)/$(2)_release.log
	$(MAKE) --no-print-directory eco-spacing SPACING_DIR=$(3) SPACING_NAME=$(2)
endef

# Spacing to the wide wires of the held trunks
# The router does not keep a layer's spacing to the wide segments of a held trunk, nor report it
# (run E17's touch-up: outq_ack 0.23 um from clk_center_2_net on met3). After each route the check
# reads the released database; the nets that it names are routed again clear of the shapes
# (flow/eco_spacing.tcl), and the check runs again. The stamps of the two routes do not list these
# two files, so a change to them alone reruns no route.
SPACING_DIR ?= $(ECO_FINAL)
SPACING_NAME ?= eco_touchup
SPACING_CHECK = CHECK_DB=$(SPACING_DIR)/6_final.odb openroad -python -exit scripts/wide_wire_spacing.py
.PHONY: eco-spacing
eco-spacing:
	@mkdir -p $(LOGS)
	@if $(SPACING_CHECK) > $(LOGS)/$(SPACING_NAME)_spacing_check.log 2>&1; then \
	    tail -1 $(LOGS)/$(SPACING_NAME)_spacing_check.log; exit 0; \
	fi; \
	grep -q "^FAIL  " $(LOGS)/$(SPACING_NAME)_spacing_check.log || { tail -5 $(LOGS)/$(SPACING_NAME)_spacing_check.log; exit 1; }; \
	grep "^FAIL  " $(LOGS)/$(SPACING_NAME)_spacing_check.log; \
	grep "^FAIL  " $(LOGS)/$(SPACING_NAME)_spacing_check.log | awk '{print $$3}' | sort -u > $(ECO_STAGES)/$(SPACING_NAME)_spacing_nets.txt; \
	openroad -python -exit flow/a1_wires.py hold $(SPACING_DIR)/6_final.odb $(ECO_STAGES)/$(SPACING_NAME)_spacing_held.odb \
	    $(ECO_STAGES)/$(SPACING_NAME)_spacing_nets.txt > $(LOGS)/$(SPACING_NAME)_spacing_hold.log 2>&1 \
	    || { tail -20 $(LOGS)/$(SPACING_NAME)_spacing_hold.log; exit 1; }; \
	ECO_SPACING_IN=$(ECO_STAGES)/$(SPACING_NAME)_spacing_held.odb ECO_SPACING_REPORT=$(LOGS)/$(SPACING_NAME)_spacing_check.log \
	ECO_SPACING_OUT=$(ECO_STAGES)/$(SPACING_NAME)_spacing_routed_held.odb ECO_SPACING_NAME=$(SPACING_NAME) \
	    $(OPENROAD) flow/eco_spacing.tcl > $(LOGS)/$(SPACING_NAME)_spacing.log 2>&1 || { tail -20 $(LOGS)/$(SPACING_NAME)_spacing.log; exit 1; }; \
	grep -E "^(obstruction|spacing route)" $(LOGS)/$(SPACING_NAME)_spacing.log; \
	openroad -python -exit flow/a1_wires.py release $(ECO_STAGES)/$(SPACING_NAME)_spacing_routed_held.odb $(SPACING_DIR)/6_final.odb \
	    $(SPACING_DIR)/kutno_uwd.def $(SPACING_DIR)/kutno_uwd.v > $(LOGS)/$(SPACING_NAME)_spacing_release.log 2>&1 \
	    || { tail -20 $(LOGS)/$(SPACING_NAME)_spacing_release.log; exit 1; }; \
	tail -2 $(LOGS)/$(SPACING_NAME)_spacing_release.log; \
	$(SPACING_CHECK) > $(LOGS)/$(SPACING_NAME)_spacing_check_after.log 2>&1 || { grep "^FAIL\|fail" $(LOGS)/$(SPACING_NAME)_spacing_check_after.log; exit 1; }; \
	tail -1 $(LOGS)/$(SPACING_NAME)_spacing_check_after.log

$(STAMPS)/eco.sum: flow/eco.tcl flow/setup.tcl constraints/kutno_uwd_func_eco.sdc $(VIEWS) $(STAGES)/6_final.odb $(ECO_SPEF) $(ECO_ROUTE)
$(ECO_ROUTED): $(STAMPS)/eco.sum
	@mkdir -p $(LOGS)
	@echo "stage eco"
	@start=$$(date +%s); \
	$(OPENROAD) flow/eco.tcl > $(LOGS)/eco.log 2>&1 || { tail -20 $(LOGS)/eco.log; exit 1; }; \
	echo "stage eco done in $$(( $$(date +%s) - start )) s"
	grep -E "^(base|transition repair|hold repair|setup repair|legalization|global route|cells added|ripped up|saved)" $(LOGS)/eco.log
	$(call eco_route,$(ECO_STAGES)/eco,eco,$(ECO_STAGES))

# Parasitics of the routed ECO
# The sign-off's own extraction, of the ECO stage's database, into a folder of the touch-up.
ECO_ROUTED_SPEF := $(ECO_STAGES)/route_signoff/parasitics/ss_100C_1v60.spef $(ECO_STAGES)/route_signoff/parasitics/ff_n40C_1v95.spef
$(STAMPS)/eco_route_parasitics.sum: $(ECO_ROUTED) signoff/kutno_uwd-eco.toml
$(ECO_ROUTED_SPEF) &: $(STAMPS)/eco_route_parasitics.sum
	@mkdir -p $(LOGS)
	signoff run signoff/kutno_uwd-eco.toml --only parasitics -D eco_dir=$(ECO_STAGES) -j 4 --out $(ECO_STAGES)/route_signoff > $(LOGS)/eco_route_parasitics.log 2>&1 || { tail -20 $(LOGS)/eco_route_parasitics.log; exit 1; }
	tail -1 $(LOGS)/eco_route_parasitics.log

# Touch-up of the nets near the transition limit on those parasitics
# When no pin is within 10% of the limit, the stage copies the routed ECO and routes nothing.
$(STAMPS)/eco_touchup.sum: flow/eco_touchup.tcl flow/setup.tcl constraints/kutno_uwd_func_eco.sdc $(VIEWS) $(ECO_ROUTED) $(ECO_ROUTED_SPEF) $(ECO_ROUTE)
$(ECO_DB): $(STAMPS)/eco_touchup.sum
	@mkdir -p $(LOGS) $(ECO_FINAL)
	@echo "stage eco touch-up"
	@start=$$(date +%s); \
	$(OPENROAD) flow/eco_touchup.tcl > $(LOGS)/eco_touchup.log 2>&1 || { tail -20 $(LOGS)/eco_touchup.log; exit 1; }; \
	echo "stage eco touch-up done in $$(( $$(date +%s) - start )) s"
	grep -E "^(routed ECO|no pin|round|repair|[0-9]+ cells new|ripped up|saved)" $(LOGS)/eco_touchup.log
	if [ -f $(ECO_STAGES)/touchup_ripped.odb ]; then $(MAKE) --no-print-directory eco-touchup-route; fi

# The touch-up's route, when it ripped up
.PHONY: eco-touchup-route
eco-touchup-route:
	$(call eco_route,$(ECO_STAGES)/touchup,eco_touchup,$(ECO_FINAL))

# ECO GDS, made as the base's
$(STAMPS)/eco_gds.sum: $(ECO_DB) $(VIEWS)
$(ECO_GDS): $(STAMPS)/eco_gds.sum
	$(call stream_gds,$(ECO_FINAL),eco_gds)
eco: $(ECO_GDS)

# Frozen-design comparison
eco-compare: $(ECO_DB)
	@mkdir -p $(LOGS)
	ECO_DB=$(ECO_DB) openroad -python -exit scripts/compare_frozen.py 2>&1 | tee $(LOGS)/compare_frozen.log | grep -v "^\[\|^OpenROAD\|^Features\|^This\|^Components"

# The sign-off's own extraction of the B database, run alone into a folder of its own, for the
# transition check
ECO_FINAL_PARASITICS := $(ECO_STAGES)/final_signoff/parasitics
ECO_FINAL_SPEF := $(ECO_FINAL_PARASITICS)/ss_100C_1v60.spef $(ECO_FINAL_PARASITICS)/ff_n40C_1v95.spef
$(STAMPS)/eco_final_parasitics.sum: $(ECO_DB) signoff/kutno_uwd-eco.toml
$(ECO_FINAL_SPEF) &: $(STAMPS)/eco_final_parasitics.sum
	@mkdir -p $(LOGS)
	signoff run signoff/kutno_uwd-eco.toml --only parasitics -j 4 --out $(ECO_STAGES)/final_signoff > $(LOGS)/eco_final_parasitics.log 2>&1 || { tail -20 $(LOGS)/eco_final_parasitics.log; exit 1; }
	tail -1 $(LOGS)/eco_final_parasitics.log

# Own measurements on the B database
# The ECO and its touch-up route the clock nets again, so the clock report reads the B stepping's own
# hand-off parasitics. It reads the A stepping's functional SDC, whose clocks the B stepping keeps. Scan
# shift follows the A stepping's chain list, since the ECO moves no flop and restitches no chain. The
# transition check reads the B stepping's own SDC.
eco-measure: $(ECO_DB) $(HANDOFF)/kutno_uwd-eco/kutno_uwd_ff_n40C_1v95.lib $(ECO_FINAL_SPEF)
	@mkdir -p $(LOGS) $(ECO_STAGES)/reports
	CHECK_DB=$(ECO_DB) SPEF=$(HANDOFF)/kutno_uwd-eco/kutno_uwd_ ARRIVALS=$(ECO_STAGES)/reports/arrivals.csv \
	    $(OPENROAD) scripts/clock_report.tcl > $(LOGS)/eco_clock_report.log 2>&1 || { tail -30 $(LOGS)/eco_clock_report.log; exit 1; }
	tail -1 $(LOGS)/eco_clock_report.log
	$(call transition_check,kutno_uwd-eco,$(ECO_DB),$(ECO_FINAL_PARASITICS)/,constraints/kutno_uwd_func_eco.sdc,constraints/kutno_uwd_shift_eco.sdc)
	CHECK_DB=$(ECO_DB) openroad -python -exit scripts/wide_wire_spacing.py 2>&1 | tee $(LOGS)/kutno_uwd-eco_wide_wire_spacing.log | grep "^FAIL\|^wide wire"
	python3 scripts/scan_shift.py --design $(ECO_DB) --chains $(STAGES)/scan_chains.txt --work $(BUILD)/gate/eco_scan_shift
	python3 scripts/x_check.py --design $(ECO_DB) --work $(BUILD)/gate/eco_x_check

# ECO sign-off
eco-signoff: $(ECO_GDS)
	$(SIGNOFF_LOCK) signoff run signoff/kutno_uwd-eco.toml -j 8 --record

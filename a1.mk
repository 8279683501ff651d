# Kutno-UWD QUEUE_PEAK metal-only ECO, A1 stepping

# The mapping stage puts the change on the A stepping's spare cells; the route stage routes the
# touched nets and mends antennas with spare diodes, into A1_FINAL.
A1_STAGES := $(BUILD)/kutno_uwd-a1
A1_MAPPED := $(A1_STAGES)/a1_mapped.odb
A1_FINAL := $(A1_STAGES)/final
A1_DB := $(A1_FINAL)/6_final.odb
A1_NETLIST := $(A1_FINAL)/kutno_uwd.v
A1_GDS := $(A1_FINAL)/kutno_uwd.gds

.PHONY: a1 a1-signoff a1-compare handoff-a1

# Map the change onto spares
$(STAMPS)/a1_map.sum: flow/a1_map.py $(STAGES)/6_final.odb
$(A1_MAPPED): $(STAMPS)/a1_map.sum
	@mkdir -p $(LOGS)
	@echo "stage a1 map"
	openroad -python -exit flow/a1_map.py > $(LOGS)/a1_map.log 2>&1 || { tail -20 $(LOGS)/a1_map.log; exit 1; }
	grep -E "^(queue level|net a1_|repeaters added|heaviest|spares used|worst distance|[0-9]+ nets touched|saved)" $(LOGS)/a1_map.log

# Route the touched nets
# The kept nets' wiring is made FIXED first, so that the router cannot rip it up, and ROUTED again after.
# Each round of the route is a session of its own (flow/a1_route.tcl), at most six.
A1_HELD := $(A1_STAGES)/a1_held.odb
A1_ROUTED := $(A1_STAGES)/a1_routed.odb
$(STAMPS)/a1_route.sum: flow/a1_route.tcl flow/route_access.tcl flow/a1_markers.tcl flow/a1_wires.py flow/setup.tcl constraints/kutno_uwd_func.sdc $(VIEWS) $(A1_MAPPED)
$(A1_DB): $(STAMPS)/a1_route.sum
	@mkdir -p $(LOGS) $(A1_FINAL)
	@echo "stage a1 route"
	@start=$$(date +%s); \
	openroad -python -exit flow/a1_wires.py hold $(A1_MAPPED) $(A1_HELD) $(A1_STAGES)/touched_nets.txt \
	    > $(LOGS)/a1_hold.log 2>&1 || { tail -20 $(LOGS)/a1_hold.log; exit 1; }; \
	rm -f $(LOGS)/a1_route.log $(A1_STAGES)/reports/access_*.txt; \
	for round in 0 1 2 3 4 5; do \
	    if [ $$round != 0 ]; then \
	        openroad -python -exit flow/a1_wires.py hold $(A1_STAGES)/a1_round_$$((round - 1)).odb \
	            $(A1_STAGES)/a1_round_$$((round - 1))_held.odb - >> $(LOGS)/a1_hold.log 2>&1 \
	            || { tail -20 $(LOGS)/a1_hold.log; exit 1; }; \
	    fi; \
	    for attempt in 1 2 3 4 5; do \
	        if A1_ROUND=$$round $(OPENROAD) flow/a1_route.tcl > $(LOGS)/a1_route_$$round.log 2>&1; then break; fi; \
	        pin=$$(sed -n 's/.*ERROR DRT-1231. Pin \(.*\) does not have access point.*/\1/p' $(LOGS)/a1_route_$$round.log); \
	        if [ -z "$$pin" ] || [ $$attempt = 5 ]; then tail -20 $(LOGS)/a1_route_$$round.log; exit 1; fi; \
	        echo "$$pin" >> $(A1_STAGES)/reports/access_$$round.txt; \
	        echo "round $$round: DRT-1231 at $$pin; the round runs again with that pin's net"; \
	    done; \
	    cat $(LOGS)/a1_route_$$round.log >> $(LOGS)/a1_route.log; \
	    grep -E "^round $$round: [0-9]+ router markers" $(LOGS)/a1_route_$$round.log; \
	    if grep -q "^round $$round: clean" $(LOGS)/a1_route_$$round.log; then break; fi; \
	    if [ $$round = 5 ]; then echo "a1 route: not clean after round 5"; exit 1; fi; \
	done; \
	openroad -python -exit flow/a1_wires.py release $(A1_ROUTED) $@ $(A1_FINAL)/kutno_uwd.def $(A1_NETLIST) \
	    > $(LOGS)/a1_release.log 2>&1 || { tail -20 $(LOGS)/a1_release.log; exit 1; }; \
	echo "stage a1 route done in $$(( $$(date +%s) - start )) s"
	grep -E "^(hold|release):" $(LOGS)/a1_hold.log $(LOGS)/a1_release.log
	grep -E "^(round [0-9]+: (kept net|touched net|net .* routed again|.* takes)|nets_rerouted)" $(LOGS)/a1_route.log

# Rule check of the final database
# The router's own rule check over the whole die, in a session of its own, with every wire ROUTED
# again (flow/a1_check.tcl): first on the A stepping's final database, whose markers it lists, then on
# A1's, where a marker that the base does not have fails it. The GDS, the comparison and the
# sign-off wait on it.
A1_CHECKED := $(A1_STAGES)/reports/a1_check.txt
$(STAMPS)/a1_check.sum: flow/a1_check.tcl flow/a1_markers.tcl flow/setup.tcl $(STAGES)/6_final.odb $(A1_DB)
$(A1_CHECKED): $(STAMPS)/a1_check.sum
	@mkdir -p $(LOGS) $(A1_STAGES)/reports
	A1_CHECK_DB=$(STAGES)/6_final.odb A1_CHECK_REPORT=$(A1_STAGES)/reports/check_drc_base.rpt $(OPENROAD) flow/a1_check.tcl \
	    > $(LOGS)/a1_check_base.log 2>&1 || { tail -20 $(LOGS)/a1_check_base.log; exit 1; }
	A1_CHECK_DB=$(A1_DB) A1_CHECK_REPORT=$(A1_STAGES)/reports/check_drc.rpt A1_CHECK_BASE=$(A1_STAGES)/reports/check_drc_base.rpt \
	    $(OPENROAD) flow/a1_check.tcl > $(LOGS)/a1_check.log 2>&1 || { grep "^a1 check\|ERROR" $(LOGS)/a1_check.log; exit 1; }
	grep -h "^a1 check" $(LOGS)/a1_check_base.log $(LOGS)/a1_check.log | tee $@

# A1 GDS, made as the base's
$(STAMPS)/a1_gds.sum: $(A1_DB) $(A1_CHECKED) $(VIEWS)
$(A1_GDS): $(STAMPS)/a1_gds.sum
	$(call stream_gds,$(A1_FINAL),a1_gds)
a1: $(A1_GDS)

# A1 sign-off
# The configuration reads the patched copy's design file, which nothing else in make signoff builds.
a1-signoff: $(A1_GDS) a1-synth $(A1_DESIGN)
	$(SIGNOFF_LOCK) signoff run signoff/kutno_uwd-a1.toml -j 8 --record

# Metal-only comparison with the A stepping
a1-compare: $(A1_DB) $(A1_CHECKED)
	@mkdir -p $(LOGS)
	A1_DB=$(A1_DB) openroad -python -exit scripts/compare_metal.py 2>&1 | tee $(LOGS)/compare_metal.log | grep -v "^\[\|^OpenROAD\|^Features\|^This\|^Components"

# Hand-off views
$(eval $(call handoff,kutno_uwd-a1,$(A1_DB),$(A1_NETLIST),$(A1_GDS),constraints/kutno_uwd_func.sdc,constraints/kutno_uwd_shift.sdc))
handoff-a1: $(HANDOFF)/kutno_uwd-a1/kutno_uwd_ff_n40C_1v95.lib

# The sign-off's own extraction of the A1 database, run alone into a folder of its own, for the
# transition check
A1_PARASITICS := $(A1_STAGES)/final_signoff/parasitics
A1_SPEF := $(A1_PARASITICS)/ss_100C_1v60.spef $(A1_PARASITICS)/ff_n40C_1v95.spef
$(STAMPS)/a1_parasitics.sum: $(A1_DB) signoff/kutno_uwd-a1.toml
$(A1_SPEF) &: $(STAMPS)/a1_parasitics.sum $(A1_DESIGN)
	@mkdir -p $(LOGS)
	signoff run signoff/kutno_uwd-a1.toml --only parasitics -j 4 --out $(A1_STAGES)/final_signoff > $(LOGS)/a1_parasitics.log 2>&1 || { tail -20 $(LOGS)/a1_parasitics.log; exit 1; }
	tail -1 $(LOGS)/a1_parasitics.log

# Own measurements on the A1 database
# Utilization, the clock report on A1's hand-off parasitics, scan shift through every chain and the
# four-state reset run and the transition check, as for the A stepping; and the output queue's worst
# setup path on A's and on A1's hand-off views, before and after the change's taps on the queue level.
a1-measure: $(A1_DB) $(HANDOFF)/kutno_uwd-a1/kutno_uwd_ff_n40C_1v95.lib $(HANDOFF)/kutno_uwd/kutno_uwd_ff_n40C_1v95.lib $(A1_SPEF)
	@mkdir -p $(LOGS) $(A1_STAGES)/reports
	CHECK_DB=$(A1_DB) $(OPENROAD) scripts/utilization.tcl > $(LOGS)/a1_utilization.log 2>&1 || { tail -20 $(LOGS)/a1_utilization.log; exit 1; }
	tail -1 $(LOGS)/a1_utilization.log
	CHECK_DB=$(A1_DB) SPEF=$(HANDOFF)/kutno_uwd-a1/kutno_uwd_ ARRIVALS=$(A1_STAGES)/reports/arrivals.csv \
	    $(OPENROAD) scripts/clock_report.tcl > $(LOGS)/a1_clock_report.log 2>&1 || { tail -30 $(LOGS)/a1_clock_report.log; exit 1; }
	tail -1 $(LOGS)/a1_clock_report.log
	$(call transition_check,kutno_uwd-a1,$(A1_DB),$(A1_PARASITICS)/,constraints/kutno_uwd_func.sdc,constraints/kutno_uwd_shift.sdc)
	CHECK_DB=$(A1_DB) openroad -python -exit scripts/wide_wire_spacing.py 2>&1 | tee $(LOGS)/kutno_uwd-a1_wide_wire_spacing.log | grep "^FAIL\|^wide wire"
	python3 scripts/scan_shift.py --design $(A1_DB) --chains $(STAGES)/scan_chains.txt --work $(BUILD)/gate/a1_scan_shift
	python3 scripts/x_check.py --design $(A1_DB) --work $(BUILD)/gate/a1_x_check
	@for rev in kutno_uwd kutno_uwd-a1; do \
	    QUEUE_FOLDER=$(HANDOFF)/$$rev BUILD_DIR=$(BUILD) sta -no_init -no_splash -exit scripts/queue_path.tcl \
	        > $(LOGS)/queue_path_$$rev.log 2>&1 || { tail -20 $(LOGS)/queue_path_$$rev.log; exit 1; }; \
	    tail -1 $(LOGS)/queue_path_$$rev.log; \
	done

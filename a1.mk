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
	grep -E "^(queue level|spares used|worst distance|[0-9]+ nets touched|saved)" $(LOGS)/a1_map.log

# Route the touched nets
$(STAMPS)/a1_route.sum: flow/a1_route.tcl flow/setup.tcl constraints/kutno_uwd_func.sdc $(VIEWS) $(A1_MAPPED)
$(A1_DB): $(STAMPS)/a1_route.sum
	@mkdir -p $(LOGS)
	@echo "stage a1 route"
	@start=$$(date +%s); \
	$(OPENROAD) flow/a1_route.tcl > $(LOGS)/a1_route.log 2>&1 || { tail -20 $(LOGS)/a1_route.log; exit 1; }; \
	echo "stage a1 route done in $$(( $$(date +%s) - start )) s"
	grep -E "^(routed in|antenna rounds|nets_rerouted|saved)" $(LOGS)/a1_route.log

# A1 GDS, made as the base's
$(STAMPS)/a1_gds.sum: $(A1_DB) $(VIEWS)
$(A1_GDS): $(STAMPS)/a1_gds.sum
	$(call stream_gds,$(A1_FINAL),a1_gds)
a1: $(A1_GDS)

# A1 sign-off
a1-signoff: $(A1_GDS) a1-synth
	$(SIGNOFF_LOCK) signoff run signoff/kutno_uwd-a1.toml -j 8 --record

# Metal-only comparison with the A stepping
a1-compare: $(A1_DB)
	@mkdir -p $(LOGS)
	A1_DB=$(A1_DB) openroad -python -exit scripts/compare_metal.py 2>&1 | tee $(LOGS)/compare_metal.log | grep -v "^\[\|^OpenROAD\|^Features\|^This\|^Components"

# Hand-off views
$(eval $(call handoff,kutno_uwd-a1,$(A1_DB),$(A1_NETLIST),$(A1_GDS),constraints/kutno_uwd_func.sdc,constraints/kutno_uwd_shift.sdc))
handoff-a1: $(HANDOFF)/kutno_uwd-a1/kutno_uwd_ff_n40C_1v95.lib

# Own measurements on the A1 database
# Utilization, the clock report on A1's hand-off parasitics, scan shift through every chain and the
# four-state reset run, as for the A stepping.
a1-measure: $(A1_DB) $(HANDOFF)/kutno_uwd-a1/kutno_uwd_ff_n40C_1v95.lib
	@mkdir -p $(LOGS) $(A1_STAGES)/reports
	CHECK_DB=$(A1_DB) $(OPENROAD) scripts/utilization.tcl > $(LOGS)/a1_utilization.log 2>&1 || { tail -20 $(LOGS)/a1_utilization.log; exit 1; }
	tail -1 $(LOGS)/a1_utilization.log
	CHECK_DB=$(A1_DB) SPEF=$(HANDOFF)/kutno_uwd-a1/kutno_uwd_ ARRIVALS=$(A1_STAGES)/reports/arrivals.csv \
	    $(OPENROAD) scripts/clock_report.tcl > $(LOGS)/a1_clock_report.log 2>&1 || { tail -30 $(LOGS)/a1_clock_report.log; exit 1; }
	tail -1 $(LOGS)/a1_clock_report.log
	python3 scripts/scan_shift.py --design $(A1_DB) --chains $(STAGES)/scan_chains.txt --work $(BUILD)/gate/a1_scan_shift
	python3 scripts/x_check.py --design $(A1_DB) --work $(BUILD)/gate/a1_x_check

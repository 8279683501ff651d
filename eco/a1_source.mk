# Kutno-UWD QUEUE_PEAK change, A1 stepping

# The A stepping's sources stay as they are, so that make rebuilds its database. The change is a
# patch, applied to a copy in a folder of its own, which is synthesized and signed off apart.
A1_BUILD := $(BUILD)/kutno_uwd-a1
A1_SRC := $(A1_BUILD)/src
A1_SOURCE_STAMPS := $(A1_BUILD)/stamps
A1_SOURCE_LOGS := $(A1_BUILD)/logs
A1_PATCH := eco/queue_peak.patch
A1_DESIGN := $(A1_BUILD)/design.json
A1_COPIED := $(RTL) $(wildcard model/*.py tb/*.sv tb/*.svh tb/models/*.v tb/gate/*) $(sort $(wildcard tests/cases/*/*)) \
             flow/config.mk flow/synth_names.tcl $(wildcard constraints/*.sdc) doc/interface.rst doc/plan.rst design.json
A1_SYNTH_NETLIST := $(A1_BUILD)/orfs/results/sky130hd/kutno_uwd/base/1_2_yosys.v
# Serial, as the main synthesis is (see the Makefile).
A1_ORFS := $(MAKE) -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(A1_SRC)/flow/config.mk) WORK_HOME=$(abspath $(A1_BUILD)/orfs) \
           SRAM_VIEWS=$(abspath $(BUILD)/views)

.PHONY: a1-source a1-synth

$(A1_SOURCE_STAMPS)/%.sum: FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# Patched copy
$(A1_SOURCE_STAMPS)/source.sum: $(A1_PATCH) $(A1_COPIED)
$(A1_SRC)/patched: $(A1_SOURCE_STAMPS)/source.sum
	rm -rf $(A1_SRC)
	mkdir -p $(A1_SRC)
	cp --parents $(A1_COPIED) $(A1_SRC)
	cd $(A1_SRC) && patch -p1 --batch --no-backup-if-mismatch < $(abspath $(A1_PATCH))
	touch $@

# Design file of the copy
$(A1_SOURCE_STAMPS)/design.sum: eco/a1_design.py design.json
$(A1_DESIGN): $(A1_SOURCE_STAMPS)/design.sum $(A1_SRC)/patched
	python3 eco/a1_design.py --source $(A1_SRC) --out $@
a1-source: $(A1_DESIGN)

# Synthesis of the copy, as the A stepping's
# The copy's flow settings would look for the SRAM views inside the copy, so they are pointed at the
# A stepping's views.
A1_SYNTH_INPUTS := $(addprefix $(A1_SRC)/,$(RTL) flow/config.mk flow/synth_names.tcl)
$(A1_SYNTH_INPUTS): $(A1_SRC)/patched ;
$(A1_SOURCE_STAMPS)/synth.sum: $(A1_SYNTH_INPUTS) $(VIEWS)
$(A1_SYNTH_NETLIST): $(A1_SOURCE_STAMPS)/synth.sum
	@mkdir -p $(A1_SOURCE_LOGS)
	$(A1_ORFS) clean_synth
	time $(A1_ORFS) synth > $(A1_SOURCE_LOGS)/synth.log 2>&1 || { tail -40 $(A1_SOURCE_LOGS)/synth.log; exit 1; }
	grep -A60 "Chip area" $(A1_BUILD)/orfs/reports/sky130hd/kutno_uwd/base/synth_stat.txt | head -3
a1-synth: $(A1_SYNTH_NETLIST)

# Physical flow of mctf, synthesis through clock tree synthesis

THREADS ?= 4
BUILD ?= build/mctf
RTL_FILES ?= rtl/files.f
FLOW_HOME ?= /opt/orfs/flow
export THREADS BUILD RTL_FILES FLOW_HOME

YOSYS = TMPDIR=/tmp yosys
OPENROAD = openroad -no_init -exit
STAMPS = $(BUILD)/stamps

RTL_SOURCES = $(shell cat $(RTL_FILES) 2>/dev/null)
SETTINGS = flow/settings.tcl flow/load.tcl

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:
.PHONY: synth floorplan scan pdn global_place place cts groute check-floorplan test-floorplan check-vt-share ci-flow size-core clean-flow FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/2_scan.odb
pdn: $(BUILD)/3_pdn.odb
global_place: $(BUILD)/4_global_place.odb
place: $(BUILD)/5_place.odb
	$(CHECK_FLOORPLAN)
cts: $(BUILD)/6_cts.odb
groute: $(BUILD)/7_groute.odb

# A stage reruns when the content of its inputs changes. Each stamp holds the
# sha256 of the inputs and is rewritten only when that list changes, so a
# touched but unchanged file leaves the checkpoints alone.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

$(STAMPS)/synth.sha: FORCE
	@test -f $(RTL_FILES) || { echo "missing $(RTL_FILES)"; exit 1; }
	$(call content_stamp,$(RTL_FILES) $(RTL_SOURCES) flow/synth.tcl flow/abc.script flow/cell_count.py flow/settings.tcl,)

$(STAMPS)/floorplan.sha: $(BUILD)/1_synth.v FORCE
	$(call content_stamp,$(BUILD)/1_synth.v flow/floorplan.tcl $(SETTINGS))

$(STAMPS)/scan.sha: $(BUILD)/2_floorplan.odb FORCE
	$(call content_stamp,$(BUILD)/2_floorplan.odb flow/scan_replace.tcl $(SETTINGS))

$(STAMPS)/pdn.sha: $(BUILD)/2_scan.odb FORCE
	$(call content_stamp,$(BUILD)/2_scan.odb flow/pdn.tcl $(SETTINGS))

$(STAMPS)/global_place.sha: $(BUILD)/3_pdn.odb FORCE
	$(call content_stamp,$(BUILD)/3_pdn.odb flow/global_place.tcl constraints/func.sdc $(SETTINGS))

$(STAMPS)/place.sha: $(BUILD)/4_global_place.odb FORCE
	$(call content_stamp,$(BUILD)/4_global_place.odb flow/detail_place.tcl constraints/func.sdc $(SETTINGS))

$(STAMPS)/cts.sha: $(BUILD)/5_place.odb FORCE
	$(call content_stamp,$(BUILD)/5_place.odb flow/cts.tcl constraints/func.sdc $(SETTINGS))

$(STAMPS)/groute.sha: $(BUILD)/6_cts.odb FORCE
	$(call content_stamp,$(BUILD)/6_cts.odb flow/global_route.tcl constraints/func.sdc $(SETTINGS))

# Stages
$(BUILD)/1_synth.v: $(STAMPS)/synth.sha
	$(YOSYS) -c flow/synth.tcl > $(BUILD)/1_synth.log 2>&1 || { tail -20 $(BUILD)/1_synth.log; exit 1; }
	python3 flow/cell_count.py $(BUILD)/1_synth_named.v mctf | tee $(BUILD)/1_synth_units.rpt

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(OPENROAD) -log $(BUILD)/2_floorplan.log flow/floorplan.tcl > /dev/null || { tail -20 $(BUILD)/2_floorplan.log; exit 1; }

$(BUILD)/2_scan.odb: $(STAMPS)/scan.sha
	$(OPENROAD) -log $(BUILD)/2_scan.log flow/scan_replace.tcl > /dev/null || { tail -20 $(BUILD)/2_scan.log; exit 1; }

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.sha
	$(OPENROAD) -log $(BUILD)/3_pdn.log flow/pdn.tcl > /dev/null || { tail -20 $(BUILD)/3_pdn.log; exit 1; }

$(BUILD)/4_global_place.odb: $(STAMPS)/global_place.sha
	$(OPENROAD) -log $(BUILD)/4_global_place.log flow/global_place.tcl > /dev/null || { grep -E '^FAIL|ERROR' $(BUILD)/4_global_place.log; exit 1; }

$(BUILD)/5_place.odb: $(STAMPS)/place.sha
	$(OPENROAD) -log $(BUILD)/5_place.log flow/detail_place.tcl > /dev/null || { tail -20 $(BUILD)/5_place.log; exit 1; }
	@grep -E '^(tns|wns)|^Design area' $(BUILD)/5_place.log

$(BUILD)/6_cts.odb: $(STAMPS)/cts.sha
	$(OPENROAD) -log $(BUILD)/6_cts.log flow/cts.tcl > /dev/null || { tail -20 $(BUILD)/6_cts.log; exit 1; }
	@grep -E '^(tns|wns|cts:)|^Design area' $(BUILD)/6_cts.log

$(BUILD)/7_groute.odb: $(STAMPS)/groute.sha
	$(OPENROAD) -log $(BUILD)/7_groute.log flow/global_route.tcl > /dev/null || { tail -20 $(BUILD)/7_groute.log; exit 1; }
	@grep -E '^(worst slack|tns)|GRT-0018' $(BUILD)/7_groute.log

# Checks
CHECK_FLOORPLAN = PLACED_DB=$(BUILD)/5_place.odb FLOORPLAN_DB=$(BUILD)/3_pdn.odb $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/5_place.odb $(BUILD)/3_pdn.odb
	$(CHECK_FLOORPLAN)

test-floorplan: $(BUILD)/5_place.odb $(BUILD)/3_pdn.odb
	bash tests/cases/floorplan/run.sh $(BUILD)

check-vt-share: $(BUILD)/5_place.odb
	PLACED_DB=$(BUILD)/5_place.odb $(OPENROAD) scripts/check_vt_share.tcl
	bash tests/cases/vt_share/run.sh $(BUILD)

# CI runs through global placement, whose checks stop at the first broken constraint, macro or supply
ci-flow:
	$(MAKE) --no-print-directory global_place

size-core: $(BUILD)/1_synth.v
	$(OPENROAD) flow/size_core.tcl

clean-flow:
	rm -rf $(BUILD)

include sim.mk
include ci.mk

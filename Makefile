# Physical flow of mctf, synthesis through clock tree synthesis

# A recipe fails when any command of a pipe fails, not only the last
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

THREADS ?= 4
# Detailed routing needs about 38 GB and runs alone, so it takes 12 threads whatever THREADS is.
ROUTE_THREADS = 12
# The other stages that write the layout or its parasitics run at a pinned count too. Their databases
# depend on it: at 8 and 12 threads the clock tree stage mirrored one hold buffer differently.
LAYOUT_THREADS = 8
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
.PHONY: synth floorplan scan pdn global_place place cts groute route eco final gds views congestion-map check-vt-share-final check-floorplan test-floorplan check-vt-share ci-flow size-core clean-flow FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/2_scan.odb
pdn: $(BUILD)/3_pdn.odb
global_place: $(BUILD)/4_global_place.odb
place: $(BUILD)/5_place.odb
	$(CHECK_FLOORPLAN)
cts: $(BUILD)/6_cts.odb
groute: $(BUILD)/7_groute.odb
route: $(BUILD)/8_route.odb
eco: $(BUILD)/8_1_eco.odb
final: $(BUILD)/reports/9_final_ss.rpt $(BUILD)/reports/9_final_ff.rpt
gds: $(BUILD)/9_final.gds
views: $(addprefix $(BUILD)/views/mctf,.lef .v .spef .sdc _ss.lib _ff.lib _ss_min.lib _ff_min.lib)

# A stage reruns when the content of its inputs changes. Each stamp holds the
# sha256 of the inputs and is rewritten only when that list changes, so a
# touched but unchanged file leaves the checkpoints alone. The layout stages'
# stamps also hold their thread count.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

$(STAMPS)/synth.sha: FORCE
	@test -f $(RTL_FILES) || { echo "missing $(RTL_FILES)"; exit 1; }
	$(call content_stamp,$(RTL_FILES) $(RTL_SOURCES) flow/synth.tcl flow/abc.script flow/cell_count.py flow/settings.tcl,)

$(STAMPS)/floorplan.sha: $(BUILD)/1_synth.v FORCE
	$(call content_stamp,$(BUILD)/1_synth.v flow/floorplan.tcl $(SETTINGS),threads $(LAYOUT_THREADS))

$(STAMPS)/scan.sha: $(BUILD)/2_floorplan.odb FORCE
	$(call content_stamp,$(BUILD)/2_floorplan.odb flow/scan_replace.tcl $(SETTINGS),threads $(LAYOUT_THREADS))

$(STAMPS)/pdn.sha: $(BUILD)/2_scan.odb FORCE
	$(call content_stamp,$(BUILD)/2_scan.odb flow/pdn.tcl $(SETTINGS),threads $(LAYOUT_THREADS))

$(STAMPS)/global_place.sha: $(BUILD)/3_pdn.odb FORCE
	$(call content_stamp,$(BUILD)/3_pdn.odb flow/global_place.tcl constraints/func.sdc $(SETTINGS),threads $(LAYOUT_THREADS))

$(STAMPS)/place.sha: $(BUILD)/4_global_place.odb FORCE
	$(call content_stamp,$(BUILD)/4_global_place.odb flow/detail_place.tcl constraints/func.sdc $(SETTINGS),threads $(LAYOUT_THREADS))

$(STAMPS)/cts.sha: $(BUILD)/5_place.odb FORCE
	$(call content_stamp,$(BUILD)/5_place.odb flow/cts.tcl constraints/func.sdc $(SETTINGS) flow/load_corners.tcl,threads $(LAYOUT_THREADS))

$(STAMPS)/groute.sha: $(BUILD)/6_cts.odb FORCE
	$(call content_stamp,$(BUILD)/6_cts.odb flow/global_route.tcl constraints/func.sdc $(SETTINGS) flow/load_corners.tcl,threads $(LAYOUT_THREADS))

$(STAMPS)/route.sha: $(BUILD)/7_groute.odb FORCE
	$(call content_stamp,$(BUILD)/7_groute.odb flow/detail_route.tcl $(SETTINGS),threads $(ROUTE_THREADS))

$(STAMPS)/eco.sha: $(BUILD)/8_route.odb FORCE
	$(call content_stamp,$(BUILD)/8_route.odb $(BUILD)/reports/8_route_drc.rpt flow/eco_extract.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_route.sh constraints/func.sdc $(SETTINGS) flow/load_corners.tcl,threads $(ROUTE_THREADS))

# The final stage reads the ECO database; ECO=0 takes the routed database as it is
ECO ?= 1
FINAL_INPUT = $(if $(filter 1,$(ECO)),8_1_eco.odb,8_route.odb)
export FINAL_INPUT

$(STAMPS)/final.sha: $(BUILD)/$(FINAL_INPUT) FORCE
	$(call content_stamp,$(BUILD)/$(FINAL_INPUT) flow/final.tcl $(SETTINGS),$(FINAL_INPUT))

$(STAMPS)/final_timing.sha: $(BUILD)/9_final.spef FORCE
	$(call content_stamp,$(BUILD)/9_final.odb $(BUILD)/9_final.spef flow/final_timing.tcl constraints/func.sdc flow/settings.tcl)

$(STAMPS)/gds.sha: $(BUILD)/9_final.spef FORCE
	$(call content_stamp,$(BUILD)/9_final.def $(BUILD)/reports/9_final_cuts.rpt flow/gds.py)

$(STAMPS)/views.sha: $(BUILD)/9_final.spef $(BUILD)/reports/9_final_ss.rpt $(BUILD)/reports/9_final_ff.rpt FORCE
	$(call content_stamp,$(BUILD)/9_final.odb $(BUILD)/9_final.spef $(BUILD)/reports/9_final_ss_clock_ports.txt $(BUILD)/reports/9_final_ff_clock_ports.txt flow/views.tcl constraints/func.sdc flow/settings.tcl)

# Stages
$(BUILD)/1_synth.v: $(STAMPS)/synth.sha
	$(YOSYS) -c flow/synth.tcl > $(BUILD)/1_synth.log 2>&1 || { tail -20 $(BUILD)/1_synth.log; exit 1; }
	python3 flow/cell_count.py $(BUILD)/1_synth_named.v mctf | tee $(BUILD)/1_synth_units.rpt

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	THREADS=$(LAYOUT_THREADS) $(OPENROAD) flow/floorplan.tcl > $(BUILD)/2_floorplan.log 2>&1 || { tail -20 $(BUILD)/2_floorplan.log; exit 1; }

$(BUILD)/2_scan.odb: $(STAMPS)/scan.sha
	THREADS=$(LAYOUT_THREADS) $(OPENROAD) flow/scan_replace.tcl > $(BUILD)/2_scan.log 2>&1 || { tail -20 $(BUILD)/2_scan.log; exit 1; }

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.sha
	THREADS=$(LAYOUT_THREADS) $(OPENROAD) flow/pdn.tcl > $(BUILD)/3_pdn.log 2>&1 || { tail -20 $(BUILD)/3_pdn.log; exit 1; }

$(BUILD)/4_global_place.odb: $(STAMPS)/global_place.sha
	THREADS=$(LAYOUT_THREADS) $(OPENROAD) flow/global_place.tcl > $(BUILD)/4_global_place.log 2>&1 || { grep -E '^FAIL|ERROR' $(BUILD)/4_global_place.log; exit 1; }

$(BUILD)/5_place.odb: $(STAMPS)/place.sha
	THREADS=$(LAYOUT_THREADS) $(OPENROAD) flow/detail_place.tcl > $(BUILD)/5_place.log 2>&1 || { tail -20 $(BUILD)/5_place.log; exit 1; }
	@grep -E '^(tns|wns)|^Design area' $(BUILD)/5_place.log

$(BUILD)/6_cts.odb: $(STAMPS)/cts.sha
	THREADS=$(LAYOUT_THREADS) $(OPENROAD) flow/cts.tcl > $(BUILD)/6_cts.log 2>&1 || { tail -20 $(BUILD)/6_cts.log; exit 1; }
	@grep -E '^(tns|wns|cts:)|^Design area' $(BUILD)/6_cts.log

$(BUILD)/7_groute.odb: $(STAMPS)/groute.sha
	THREADS=$(LAYOUT_THREADS) $(OPENROAD) flow/global_route.tcl > $(BUILD)/7_groute.log 2>&1 || { tail -20 $(BUILD)/7_groute.log; exit 1; }
	@grep -E '^groute:|GRT-0018' $(BUILD)/7_groute.log

$(BUILD)/8_route.odb: $(STAMPS)/route.sha
	THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/detail_route.tcl > $(BUILD)/8_route.log 2>&1 || { tail -20 $(BUILD)/8_route.log; exit 1; }
	@grep -E 'DRT-0198|Design area|violations' $(BUILD)/8_route.log | tail -5

$(BUILD)/8_1_eco.odb: $(STAMPS)/eco.sha
	THREADS=$(LAYOUT_THREADS) $(OPENROAD) flow/eco_extract.tcl > $(BUILD)/8_1_eco_extract.log 2>&1 || { tail -20 $(BUILD)/8_1_eco_extract.log; exit 1; }
	THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/eco.tcl > $(BUILD)/8_1_eco.log 2>&1 || { tail -20 $(BUILD)/8_1_eco.log; exit 1; }
	THREADS=$(ROUTE_THREADS) bash flow/eco_route.sh $(BUILD)
	@grep -hE '^eco:|^eco_route:|DRT-0199|Design area' $(BUILD)/8_1_eco.log $(BUILD)/8_1_eco_route.log | tail -8

# final.tcl writes 9_final.odb, .def, .lef, .v, _logic.v and reports/9_final_cuts.rpt ahead of
# the SPEF, so the SPEF stands for the whole set.
$(BUILD)/9_final.spef: $(STAMPS)/final.sha
	THREADS=$(LAYOUT_THREADS) $(OPENROAD) flow/final.tcl > $(BUILD)/9_final.log 2>&1 || { tail -20 $(BUILD)/9_final.log; exit 1; }
	@grep -E 'RCX-0(040|107)' $(BUILD)/9_final.log

$(BUILD)/9_final.odb $(BUILD)/9_final.def $(BUILD)/9_final.v: $(BUILD)/9_final.spef
	@test -f $@

$(BUILD)/reports/9_final_%.rpt: $(STAMPS)/final_timing.sha
	CORNER=$* $(OPENROAD) flow/final_timing.tcl > $(BUILD)/9_final_$*.log 2>&1 || { tail -20 $(BUILD)/9_final_$*.log; exit 1; }
	@grep -E '^(worst|tns) ' $(BUILD)/9_final_$*.log

$(BUILD)/9_final.gds: $(STAMPS)/gds.sha
	klayout -zz -r flow/gds.py > $(BUILD)/9_final_gds.log 2>&1 || { tail -20 $(BUILD)/9_final_gds.log; exit 1; }
	@cat $(BUILD)/reports/9_final_gds.rpt

$(BUILD)/views/mctf_%.lib: $(STAMPS)/views.sha
	CORNER=$* $(OPENROAD) flow/views.tcl > $(BUILD)/views_$*.log 2>&1 || { tail -20 $(BUILD)/views_$*.log; exit 1; }

# The early library of each corner comes from the same session as the late one
$(BUILD)/views/mctf_%_min.lib: $(BUILD)/views/mctf_%.lib
	@test -f $@

$(BUILD)/views/mctf.lef: $(BUILD)/9_final.spef
	@mkdir -p $(@D)
	cp $(BUILD)/9_final.lef $@

# The hand-off netlist leaves out taps, fillers and decaps, which have no Liberty
$(BUILD)/views/mctf.v: $(BUILD)/9_final.spef
	@mkdir -p $(@D)
	cp $(BUILD)/9_final_logic.v $@

$(BUILD)/views/mctf.spef: $(BUILD)/9_final.spef
	@mkdir -p $(@D)
	cp $< $@

# Functional constraints as timed at SS, with units and reference pins written out
$(BUILD)/views/mctf.sdc: $(BUILD)/reports/9_final_ss.rpt
	@mkdir -p $(@D)
	cp $(BUILD)/9_final_ss.sdc $@

.PHONY: integration-figures

# Clock latency, port register latency and leakage of the final layout for doc/integration.rst
# (six sessions one at a time, about 6 minutes)
integration-figures: $(BUILD)/9_final.odb $(BUILD)/9_final.spef $(addprefix $(BUILD)/views/mctf,_ss.lib _ff.lib _ss_min.lib _ff_min.lib)
	@mkdir -p $(BUILD)/reports
	LAYOUT_DB=$(BUILD)/9_final.odb SPEF=$(BUILD)/9_final.spef VIEWS=$(BUILD)/views REPORT=$(BUILD)/reports/integration_figures.rpt \
	  $(OPENROAD) scripts/integration_figures.tcl > $(BUILD)/reports/integration_figures.log 2>&1 \
	  || { tail -5 $(BUILD)/reports/integration_figures.log; exit 1; }
	@cat $(BUILD)/reports/integration_figures.rpt

.PHONY: check-views test-views

# Hand-off views against the final layout: the LEF against the die, the keep-out and the pin settings, and each Liberty
# model's port slack against flat timing at its corner (four sessions, 4 threads, about 3 minutes)
check-views: $(addprefix $(BUILD)/views/mctf,.lef _ss.lib _ff.lib _ss_min.lib _ff_min.lib)
	WORK=$(BUILD)/check_views LAYOUT_DB=$(BUILD)/9_final.odb SPEF=$(BUILD)/9_final.spef VIEWS=$(BUILD)/views \
	  $(OPENROAD) scripts/check_views.tcl > $(BUILD)/check_views.log 2>&1 \
	  || { grep -E '^FAIL|worst slack|Error' $(BUILD)/check_views.log; exit 1; }
	@grep -E 'worst slack|^check_views' $(BUILD)/check_views.log

# Failing case: the views with a taller LEF, a pin on the wrong edge, an obstructed keep-out, a gap in the obstruction
# and slower and faster clock-to-output arcs (about 3 minutes)
test-views: $(addprefix $(BUILD)/views/mctf,.lef _ss.lib _ff.lib _ss_min.lib _ff_min.lib)
	bash tests/cases/views/run.sh $(BUILD)

# Checks
CHECK_FLOORPLAN = PLACED_DB=$(BUILD)/5_place.odb FLOORPLAN_DB=$(BUILD)/3_pdn.odb $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/5_place.odb $(BUILD)/3_pdn.odb
	$(CHECK_FLOORPLAN)

test-floorplan: $(BUILD)/5_place.odb $(BUILD)/3_pdn.odb
	bash tests/cases/floorplan/run.sh $(BUILD)

check-vt-share: $(BUILD)/5_place.odb
	PLACED_DB=$(BUILD)/5_place.odb $(OPENROAD) scripts/check_vt_share.tcl
	bash tests/cases/vt_share/run.sh $(BUILD)

# Congestion map of the register file region, committed as runs/mctf_regfile_congestion.png
congestion-map: $(BUILD)/6_cts.odb
	CTS_DB=$(BUILD)/6_cts.odb IMAGE=runs/mctf_regfile_congestion.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -exit -log $(BUILD)/congestion_map.log scripts/congestion_map.tcl > /dev/null
	@grep -E 'GRT-0018|written' $(BUILD)/congestion_map.log

SIGNOFF_OUT ?= build/signoff/mctf
MAX_SKEW_PS ?=

.PHONY: check-clock-tree test-clock-tree check-sram-power test-sram-power power-sources check-power-sources

# Clock tree at SS and FF on the routed layout. MAX_SKEW_PS empty means no skew limit.
check-clock-tree: $(BUILD)/9_final.odb $(BUILD)/9_final.spef
	@mkdir -p $(BUILD)/reports
	LAYOUT_DB=$(BUILD)/9_final.odb SPEF=$(BUILD)/9_final.spef MAX_SKEW_PS=$(MAX_SKEW_PS) \
	  REPORT=$(BUILD)/reports/clock_tree.rpt $(OPENROAD) scripts/clock_tree_report.tcl > $(BUILD)/reports/clock_tree.log 2>&1 \
	  || { tail -30 $(BUILD)/reports/clock_tree.log; exit 1; }
	@cat $(BUILD)/reports/clock_tree.rpt

# Failing cases: a 1 ps skew limit on 6_cts.odb and a database with no tree (5_place.odb). About 6 minutes, 2 GB.
test-clock-tree: $(BUILD)/6_cts.odb $(BUILD)/5_place.odb
	bash tests/cases/clock_tree/run.sh $(BUILD)

# SRAM power floors (R10) from signoff's power run; run `signoff run signoff/mctf.toml --only power` first
check-sram-power:
	python3 scripts/check_sram_power.py $(SIGNOFF_OUT)/power/instances.tsv signoff/mctf.power.toml $(SIGNOFF_OUT)/report.json

test-sram-power:
	bash tests/cases/sram_power/run.sh $(BUILD)

# IR feed points, regenerated only by hand after a change of the M7 pins; the file is committed
power-sources: $(BUILD)/3_pdn.odb
	LAYOUT_DB=$(BUILD)/3_pdn.odb POWER_SOURCES=signoff/mctf.power.toml $(OPENROAD) scripts/power_sources.tcl

# The committed feed points still fit the layout's M7 pins
check-power-sources: $(BUILD)/3_pdn.odb
	LAYOUT_DB=$(BUILD)/3_pdn.odb POWER_SOURCES=$(BUILD)/mctf.power.toml $(OPENROAD) scripts/power_sources.tcl > /dev/null
	diff signoff/mctf.power.toml $(BUILD)/mctf.power.toml

.PHONY: scan-shift scan-shift-cts test-scan-shift reset-xsim test-reset-xsim

# Shift through every chain of the final netlist (Verilator, 4 threads, about 2.5 min)
scan-shift: $(BUILD)/9_final.v
	python3 scripts/scan_shift.py $(BUILD)/9_final.v --work $(BUILD)/scan_shift --threads 4

test-scan-shift: $(BUILD)/9_final.v
	bash tests/cases/scan_shift/run.sh $(BUILD)/9_final.v $(BUILD)/tests/scan_shift

# The same check on the clock tree database, before a final netlist exists
$(BUILD)/scan_shift_cts/6_cts.v: $(BUILD)/6_cts.odb scripts/scan_shift_netlist.tcl
	@mkdir -p $(@D)
	SCAN_DB=$< SCAN_NETLIST=$@ $(OPENROAD) scripts/scan_shift_netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -5 $(@D)/netlist.log; exit 1; }

scan-shift-cts: $(BUILD)/scan_shift_cts/6_cts.v
	python3 scripts/scan_shift.py $< --work $(BUILD)/scan_shift_cts --threads 4

# Outputs known after reset (Icarus, four-state, gate level; under a minute)
# The payload outputs are undefined until their first transfer (doc/interface.rst, Resets)
reset-xsim: $(BUILD)/1_synth.v
	RESET_XSIM_WAIVE="m_axis_tdata m_axis_tuser mv_data apb_prdata" bash scripts/reset_xsim.sh $(BUILD)/1_synth.v $(BUILD)/reset_xsim

# Resynthesizes a mutated RTL copy with flow/synth.tcl, about 3 min
test-reset-xsim:
	bash tests/cases/reset_xsim/run.sh $(BUILD)/tests/reset_xsim

# Whole sign-off of the final layout, then the project's own checks of what the command does not measure.
# Every step runs and its verdict is counted at the end, so one miss does not hide the others.
SIGNOFF_THREADS ?= 8
.PHONY: signoff signoff-run signoff-checks layout-picture

# Picture of the routed block: outline, keep-out, SRAMs and the signal layers M2 to M7 (KLayout, a few minutes)
ROUTED_LAYERS = OUTLINE PLACEMENT_BLK M2 M3 M4 M5 M6 M7
layout-picture: $(BUILD)/9_final.def
	klayout -zz -rd def_file=$(BUILD)/9_final.def -rd png_file=runs/mctf_route.png -rd width=1600 \
	  -rd layers="$(ROUTED_LAYERS)" \
	  -rd lefs="$$(tclsh flow/lef_list.tcl)" -r flow/layout_image.py

# The layout and checks that sign-off takes; tests/cases/signoff_status replaces them
SIGNOFF_INPUTS = $(BUILD)/9_final.gds views
SIGNOFF_CHECKS = check-floorplan check-vt-share-final check-sram-power check-clock-tree scan-shift reset-xsim

# Only the verdict SIGNOFF PASS passes, whatever the command's exit status
signoff-run: $(SIGNOFF_INPUTS)
	signoff run signoff/mctf.toml -j $(SIGNOFF_THREADS) --record --out $(SIGNOFF_OUT) 2>&1 | tee $(BUILD)/signoff.log
	@awk '/^SIGNOFF / { verdicts++; if ($$2 != "PASS") failed++ } END { exit !(verdicts > 0 && !failed) }' $(BUILD)/signoff.log \
	  || { echo "signoff-run: the verdict in $(BUILD)/signoff.log is not SIGNOFF PASS"; exit 1; }

signoff-checks: $(SIGNOFF_INPUTS)
	@mkdir -p $(BUILD)
	@: > $(BUILD)/checks_results.txt
	@for check in $(SIGNOFF_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then echo "pass $$check"; else echo "fail $$check"; fi >> $(BUILD)/checks_results.txt; \
	done
	@cat $(BUILD)/checks_results.txt
	@! grep -q '^fail' $(BUILD)/checks_results.txt

signoff:
	$(if $(SIGNOFF_INPUTS),$(MAKE) --no-print-directory THREADS=8 $(SIGNOFF_INPUTS))
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	exit $$status

# SLVT share of the final layout, fill aside
check-vt-share-final: $(BUILD)/9_final.gds
	PLACED_DB=$(BUILD)/9_final.odb $(OPENROAD) scripts/check_vt_share.tcl

# CI runs through global placement, whose checks stop at the first broken constraint, macro or supply
ci-flow:
	$(MAKE) --no-print-directory global_place

size-core: $(BUILD)/1_synth.v
	$(OPENROAD) flow/size_core.tcl

clean-flow:
	rm -rf $(BUILD)

include sim.mk
include ci.mk
include tests/formal/formal.mk

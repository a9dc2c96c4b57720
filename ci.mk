# Continuous integration: model test, function sign-off, flow through detailed placement and its checks

SIGNOFF = signoff run signoff/mctf.toml
CI_OUT = build/signoff

.PHONY: model-test ci ci-function ci-early ci-floorplan ci-checks ci-formal

model-test:
	verilator --binary -j $(THREADS) -Wno-fatal --top-module mctf_model_test -Mdir build/model_test \
	  model/mctf_model_pkg.sv tests/model/mctf_model_test.sv > build/model_test.log 2>&1 || { tail -20 build/model_test.log; exit 1; }
	build/model_test/Vmctf_model_test

# Lock, design, bench, coverage and mutants
ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/ci_function

# Constraints and taps on the placed database
ci-early: $(BUILD)/5_place.odb
	$(SIGNOFF) --early $(BUILD)/5_place.odb -j 4 --out $(CI_OUT)/ci_early

# Global placement leaves cells over the keep-out and outside the region until legalization, so the
# floorplan targets are judged on the legalized database
ci-floorplan: $(BUILD)/5_place.odb $(BUILD)/3_pdn.odb
	bash tests/cases/floorplan/run.sh $(BUILD)
	$(MAKE) --no-print-directory check-vt-share

# Reset X simulation of the synthesized netlist, the SRAM power check's failing cases, the ECO
# router's stop handling against a stand-in router and make signoff's exit status against a stand-in command
ci-checks: $(BUILD)/1_synth.v
	$(MAKE) --no-print-directory reset-xsim
	$(MAKE) --no-print-directory test-sram-power
	bash tests/cases/eco_route/run.sh build/tests/eco_route
	bash tests/cases/signoff_status/run.sh build/tests/signoff_status

# Proofs of the surviving mutants, and their failing case
ci-formal:
	$(MAKE) --no-print-directory formal-mutants
	$(MAKE) --no-print-directory test-formal-mutants

# The function checks and the proofs run beside the flow; each step's verdict is counted at the end
ci:
	@mkdir -p build
	@rm -f build/ci_results.txt
	@{ $(MAKE) --no-print-directory ci-function > build/ci_function.log 2>&1 && echo "pass ci-function" || echo "fail ci-function"; } >> build/ci_results.txt & \
	{ $(MAKE) --no-print-directory ci-formal > build/ci_formal.log 2>&1 && echo "pass ci-formal" || echo "fail ci-formal"; } >> build/ci_results.txt & \
	{ $(MAKE) --no-print-directory model-test && echo "pass model-test" || echo "fail model-test"; } >> build/ci_results.txt; \
	{ $(MAKE) --no-print-directory THREADS=8 place && echo "pass ci-flow" || echo "fail ci-flow"; } >> build/ci_results.txt; \
	{ $(MAKE) --no-print-directory ci-floorplan && echo "pass ci-floorplan" || echo "fail ci-floorplan"; } >> build/ci_results.txt; \
	{ $(MAKE) --no-print-directory ci-early && echo "pass ci-early" || echo "fail ci-early"; } >> build/ci_results.txt; \
	{ $(MAKE) --no-print-directory ci-checks && echo "pass ci-checks" || echo "fail ci-checks"; } >> build/ci_results.txt; \
	wait; \
	cat build/ci_function.log; \
	tail -15 build/ci_formal.log; \
	cat build/ci_results.txt; \
	passed=$$(grep -c '^pass' build/ci_results.txt); \
	failed=$$(grep -c '^fail' build/ci_results.txt); \
	echo "$$passed passed, $$failed failed"; \
	test "$$failed" -eq 0

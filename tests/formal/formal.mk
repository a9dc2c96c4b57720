# Proofs that control mutants 97, 98, 104 and 110 change no output of mctf (SymbiYosys, yices,
# about 5 minutes, 2 threads)
FORMAL_BUILD ?= build/formal

.PHONY: formal-mutants test-formal-mutants

formal-mutants:
	bash tests/formal/run.sh $(FORMAL_BUILD)/mutants

# Failing case: the 104 proof on a copy whose whole running-minimum reload is stuck at 0
test-formal-mutants:
	bash tests/formal/run.sh $(FORMAL_BUILD)/broken broken

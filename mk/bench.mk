# Reference model, generated test programs and the top-level testbench

VERIFY_OUT ?= $(BUILD)/verify
BENCH_JOBS ?= 3
PYTEST ?= python3 -m pytest

.PHONY: bench model-test cases cases-check bench-signoff

# Every run of the testbench under Verilator, as the sign-off bench check runs them
bench:
	python3 tb/run_bench.py --design designs/cattail_mic.json --out $(VERIFY_OUT)/bench --jobs $(BENCH_JOBS)

# Unit tests of the reference model, then the committed programs against a fresh generation
model-test: cases-check
	cd model && $(PYTEST) -q test_mic_model.py

cases:
	python3 tests/cases/gen_cases.py

cases-check:
	python3 tests/cases/gen_cases.py --check

# Design and bench checks of the top through the sign-off command
bench-signoff:
	signoff run signoff/cattail_mic.toml -j $(BENCH_JOBS) --only lock,design,bench --out $(VERIFY_OUT)/signoff

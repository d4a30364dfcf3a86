# Reference model, generated test programs and the top-level testbench

VERIFY_OUT ?= $(BUILD)/verify
BENCH_JOBS ?= 3
PYTEST ?= python3 -m pytest

.PHONY: bench model-test cases cases-check bench-signoff stamp-unit stamp-unit-bad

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

# Unit bench of the cycle counter's wrap and the modular stamp, which the top-level bench cannot reach
stamp-unit:
	BUILD_DIR=$(abspath $(VERIFY_OUT)/stamp_unit) bash tb/unit/run_stamp.sh

# The same unit bench on a copy of mic_ahb_config.sv whose stamp offset is 6 in place of 7. The run must fail
# on its checks, not on the build, so that a unit bench blind to the offset is caught here.
STAMP_BAD := $(VERIFY_OUT)/stamp_unit_bad

stamp-unit-bad:
	rm -rf $(STAMP_BAD) && mkdir -p $(STAMP_BAD)/rtl
	sed 's/STAMP_OFFSET = DATA_W.(7)/STAMP_OFFSET = DATA_W'"'"'(6)/' rtl/mic_ahb_config.sv > $(STAMP_BAD)/rtl/mic_ahb_config.sv
	! cmp -s rtl/mic_ahb_config.sv $(STAMP_BAD)/rtl/mic_ahb_config.sv
	RTL_DIR=$(abspath $(STAMP_BAD)/rtl) BUILD_DIR=$(abspath $(STAMP_BAD)/build) bash tb/unit/run_stamp.sh \
	  > $(STAMP_BAD)/run.out 2>&1; code=$$?; cat $(STAMP_BAD)/run.out; [ $$code -ne 0 ]
	grep -q 'BENCH FAIL: [0-9]* of [0-9]* checks failed' $(STAMP_BAD)/run.out
	@echo "stamp-unit-bad: the unit bench failed with a stamp offset of 6, as it must"

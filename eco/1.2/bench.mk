# The bench of release 1.2 on the RTL of release 1.1 must fail the registers run on the new ID and on
# IRQ_STATUS bit 4. The configuration is the shipping one with the design description of that copy.
ECO12_BENCH_BAD = build/eco12/bench_bad

eco12-bench-bad:
	rm -rf $(ECO12_BENCH_BAD)
	mkdir -p $(ECO12_BENCH_BAD)/src/tests
	cp -R rtl tb $(ECO12_BENCH_BAD)/src/
	cp -R tests/fourstate $(ECO12_BENCH_BAD)/src/tests/
	for patch in $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) $(ECO12_BENCH_PATCH); do \
	  patch -d $(ECO12_BENCH_BAD)/src -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 eco/design_json.py design.json $(ECO12_BENCH_BAD)/src > $(ECO12_BENCH_BAD)/design.json
	printf '%s\n' 'include = ["signoff/dddc.limits.toml", "signoff/dddc_common.toml", "signoff/modes.toml"]' 'name = "dddc-bench12-bad"' \
	  'design = "$(ECO12_BENCH_BAD)/design.json"' '[vars]' 'variant = "base"' 'build = "$(BUILD)"' > $(ECO12_BENCH_BAD)/bench.toml
	! signoff run $(ECO12_BENCH_BAD)/bench.toml -j 4 --out $(ECO12_BENCH_BAD)/signoff --only design,bench > $(ECO12_BENCH_BAD)/result.txt
	grep -q "register 0 reads dddc0002, expected dddc0003" $(ECO12_BENCH_BAD)/signoff/bench/run.test=registers.log
	grep -q "register c after the first refusal reads a, expected 1a" $(ECO12_BENCH_BAD)/signoff/bench/run.test=registers.log

.PHONY: eco12-bench-bad

SORT_TEST_RTL ?= rtl
SORT_TEST_WORK ?= build/sort_test/run
sort_test_case_dir = build/sort_test/case
sort_test_threads = 2
sort_test_patch = tests/cases/sort_slot1_lane3.patch
sort_test_sources = tests/scan/icg_model.v tests/sort/tile_sort_tb.sv
sort_test_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/jet_tile.json)

# sort_test_build RTL WORKDIR
# unrolled, the bench's reference loops grow to tens of megabytes of C++, so
# verilator unrolls nothing and the C++ is built without optimisation
sort_test_build = rm -rf $(2) && mkdir -p $(2) && \
  verilator --binary --timing -j $(sort_test_threads) --unroll-count 1 --unroll-stmts 1 \
    --top-module tile_sort_tb -Wno-fatal --Mdir $(2)/obj -o tile_sort \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    $(patsubst rtl/%,$(1)/%,$(sort_test_rtl)) $(sort_test_sources) > $(2)/build.log 2>&1 || \
  { tail -n 20 $(2)/build.log; echo "sort-test: the bench did not build on $(1)"; exit 1; }

# sort_test_run WORKDIR: the run's exit status is left in status
sort_test_run = timeout 60 $(1)/obj/tile_sort > $(1)/run.log 2>&1; status=$$?; \
  grep -E '^(ERROR|  entry)' $(1)/run.log | head -n 30; grep -E '^(checked|coverage|SORT)' $(1)/run.log

.PHONY: sort-test sort-test-case

sort-test: $(sort_test_sources) designs/jet_tile.json
	$(call sort_test_build,$(SORT_TEST_RTL),$(SORT_TEST_WORK))
	$(call sort_test_run,$(SORT_TEST_WORK)); \
	if [ $$status -ne 0 ] || ! grep -qx 'SORT PASS' $(SORT_TEST_WORK)/run.log || grep -q '^ERROR' $(SORT_TEST_WORK)/run.log; then \
		echo "sort-test: FAIL on $(SORT_TEST_RTL) (exit $$status)"; exit 1; \
	fi
	@echo "sort-test: PASS on $(SORT_TEST_RTL)"

# the mutant never gathers lane 3 into slot 1, and the bench must fail on a list it loses
sort-test-case: $(sort_test_sources) designs/jet_tile.json $(sort_test_patch)
	rm -rf $(sort_test_case_dir)
	mkdir -p $(sort_test_case_dir)/rtl
	cp $(sort_test_rtl) $(sort_test_case_dir)/rtl/
	patch -s -p1 -d $(sort_test_case_dir) < $(sort_test_patch)
	$(call sort_test_build,$(sort_test_case_dir)/rtl,$(sort_test_case_dir)/run)
	$(call sort_test_run,$(sort_test_case_dir)/run); \
	log=$(sort_test_case_dir)/run/run.log; \
	if [ $$status -ne 0 ] || grep -qx 'SORT PASS' $$log || ! grep -q '^SORT FAIL: [0-9]* errors' $$log || \
		! grep -q '^ERROR cycle [0-9]*: list_out of crossing [0-9]* differs' $$log || grep -q '^ERROR cycle [0-9]*: bench:' $$log; then \
		echo "sort-test-case: the bench did not fail on the mutant as it should (exit $$status)"; exit 1; \
	fi
	@echo "sort-test-case: PASS, the bench fails on the mutant of slot 1 and lane 3"

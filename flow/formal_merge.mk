merge_proof = tests/formal/merge_equiv.sby
merge_sources = rtl/jet_pkg.sv rtl/tile_top_four.sv tests/formal/merge_equiv.sv

.PHONY: formal-merge formal-merge-case

formal-merge: $(merge_proof) $(merge_sources)
	mkdir -p build/formal
	sby -f -j 1 -d build/formal/merge $(merge_proof) design
	grep -q '^PASS' build/formal/merge/status

# The planted fault drops a kept entry that all three sorted entries outrank,
# which only the merge of four and three reaches, so the proof must fail on
# the equal-merge assertion.
formal-merge-case: $(merge_proof) $(merge_sources) tests/cases/merge_all_sorted_above.patch
	rm -rf build/formal/merge_case
	mkdir -p build/formal/merge_case/rtl
	cp rtl/tile_top_four.sv build/formal/merge_case/rtl/
	patch -s -p1 -d build/formal/merge_case < tests/cases/merge_all_sorted_above.patch
	if sby -f -j 1 -d build/formal/merge_case/proof $(merge_proof) wrong_case; then exit 1; fi
	grep -q '^FAIL' build/formal/merge_case/proof/status
	grep -q 'failed assertion merge_equiv.same_merge' build/formal/merge_case/proof/logfile.txt

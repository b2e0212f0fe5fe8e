# Release 1.1 ECO: the released sources with the patches of eco/series and
# their regenerated case files, under build/eco/src, and a design description
# of that copy in build/eco/rld_slice.json
.PHONY: eco-sources eco-tests
eco-sources:
	sh eco/sources.sh

# own tests of the patched copy that the sign-off command does not make
eco-tests: eco-sources
	python3 build/eco/src/model/test_rld_model.py
	bash build/eco/src/tests/dispatch_counters/run.sh

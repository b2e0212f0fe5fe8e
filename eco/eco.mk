# Release 1.6 ECO, the no-prior flag: the released sources with the patches of
# eco/series and their regenerated case files, under build/eco/src, and
# design descriptions of that copy for both designs
ECO_SRC = build/eco/src

.PHONY: eco-sources eco-tests
eco-sources:
	sh eco/sources.sh

# Own tests of the patched copy whose outcome the change can touch: the
# model's self-test, and the two tests that build the whole slice with the
# changed merger. The four-state run replays the committed cases, since it
# checks no result against them.
eco-tests: eco-sources
	python3 $(ECO_SRC)/model/test_rld_model.py
	bash $(ECO_SRC)/tests/slice_read_bound/run.sh
	bash $(ECO_SRC)/tests/slice_read_bound/run.sh _2k
	XSTATE_OUT=build/eco/xstate bash tools/xstate.sh $(ECO_SRC)/rtl
	XSTATE_OUT=build/eco/xstate_2k bash tools/xstate.sh _2k $(ECO_SRC)/rtl

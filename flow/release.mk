# The released revisions rebuild unchanged: the digests of the base's, the 1.10 GHz and the 1.15 GHz revisions'
# final netlists, DEFs, SPEF (without its date) and GDS (without dates) in a build folder, against release 1.1's
# (tests/cases/release11_digests.txt). Needs make final, make eco and make eco115 first. It holds for the RTL
# of release 1.1 and 1.2 (commit d8c2a49 and before); the disable mend changed the RTL, so the layout differs
# from then on, and neither make signoff nor CI runs it.
RELEASE_BUILD ?= build
RELEASE11_DIGESTS := tests/cases/release11_digests.txt
.PHONY: release11_equal release11_equal_bad
release11_equal:
	$$PYTHON_EXE scripts/release_digests.py $(RELEASE_BUILD) > $(RELEASE_BUILD)/release11_digests.txt
	grep -v '^#' $(RELEASE11_DIGESTS) | diff - $(RELEASE_BUILD)/release11_digests.txt
	@echo "release11_equal: $$(wc -l < $(RELEASE_BUILD)/release11_digests.txt) digests equal to release 1.1's"

# The comparison seen to fail: the same build against a record with one digest changed. Must fail.
release11_equal_bad:
	mkdir -p $(RELEASE_BUILD)/bad
	sed '/^base netlist/s/ [0-9a-f]/ x/' $(RELEASE11_DIGESTS) > $(RELEASE_BUILD)/bad/release11_digests.txt
	! $(MAKE) --no-print-directory release11_equal RELEASE11_DIGESTS=$(RELEASE_BUILD)/bad/release11_digests.txt
	@echo "release11_equal failed on a changed digest"

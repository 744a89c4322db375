# Documentation check

DOCS_PATHS := README.rst doc runs
DOCS_BAD := tests/cases/docs_bad.rst
DOCS_DIR ?= $(BUILD)/docs

.PHONY: doc-check doc-check-bad

doc-check: doc-check-bad
	@echo "docs: parsing $(DOCS_PATHS)"
	@$(PYTHON) scripts/check_docs.py $(DOCS_PATHS)

# The check must fail on a file whose only faults are warnings: a title underline that is too short
# and a list that ends without a blank line.
doc-check-bad: scripts/check_docs.py $(DOCS_BAD)
	@mkdir -p $(DOCS_DIR)
	@echo "docs: parsing $(DOCS_BAD), which must fail"
	@$(PYTHON) scripts/check_docs.py $(DOCS_BAD) > $(DOCS_DIR)/bad.log 2>&1; status=$$?; \
	  cat $(DOCS_DIR)/bad.log; \
	  if [ $$status -ne 1 ]; then echo "docs: the broken file ended with status $$status, not 1"; exit 1; fi; \
	  for fault in 'Title underline too short' 'Bullet list ends without a blank line'; do \
	    grep -q "$$fault" $(DOCS_DIR)/bad.log \
	      || { echo "docs: the broken file did not fail on '$$fault'"; exit 1; }; \
	  done
	@echo "docs: the broken file failed as expected"

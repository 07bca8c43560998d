# Watermark ECO sources and function checks

ECO_PATCH := eco/watermark.patch
ECO_SRC := $(BUILD)/eco/src
ECO_STAMP := $(ECO_SRC)/.patched
ECO_PATCHED_DIRS := rtl tb model tests

# The copy holds the patched folders and the macro models that the bench
# reads. The list of copied files is rewritten only when it changes, so that
# an added or removed file renews the copy as an edited one does.
ECO_COPIED_DIRS := $(ECO_PATCHED_DIRS) sim
ECO_SOURCES := $(shell find $(ECO_COPIED_DIRS) -type f -not -path '*/__pycache__/*' -not -name '*.pyc' | sort)
ECO_LIST := $(BUILD)/eco/sources.txt

# The bench reads case files from tests/cases unless +cases= names the copy's
ECO_CASES_PATCHED = grep -q '^diff --git a/tests/cases/[^ ]*\.hex ' $(ECO_PATCH)
ECO_CASES_ARGUMENT := +cases=build/eco/src/tests/cases
ECO_CASES_READ = { grep -q -- '$(ECO_CASES_ARGUMENT)' eco/design.json && \
  grep -q -- '$(ECO_CASES_ARGUMENT)' signoff/pibc_watermark.toml; }

.PHONY: eco-src eco-patch ci-eco-function eco-list

# List of copied files
$(ECO_LIST): eco-list
	@mkdir -p $(dir $@)
	@printf '%s\n' $(ECO_SOURCES) | cmp -s - $@ || printf '%s\n' $(ECO_SOURCES) > $@

# Patched copy. Fuzz 0 turns a hunk that would need fuzz into a reject, and
# patch then exits with 1.
eco-src: $(ECO_STAMP)

$(ECO_STAMP): $(ECO_PATCH) $(ECO_SOURCES) $(ECO_LIST) eco/eco.mk
	@echo "eco-src: copying $(words $(ECO_SOURCES)) files of $(ECO_COPIED_DIRS) to $(ECO_SRC)"
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	@cp --parents $(ECO_SOURCES) $(ECO_SRC)
	@echo "eco-src: applying $(ECO_PATCH)"
	patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --directory=$(ECO_SRC) \
	  --input=$(ROOT)/$(ECO_PATCH) < /dev/null | tee $(ECO_SRC)/patch.log || \
	  { echo "eco-src: FAIL $(ECO_PATCH) does not apply to HEAD's sources"; exit 1; }
	touch $@
	@echo "eco-src: $(ECO_SRC) holds the patched design"

# Patch from an edited tree (make eco-patch ECO_TREE=dir), against HEAD. A
# scratch index takes the edited files, so that new files are in the diff and
# the repository's own index is left alone. Binary changes are refused, since
# patch can't apply them.
ECO_INDEX := $(BUILD)/eco/patch.index
ECO_NEW_PATCH := $(BUILD)/eco/watermark.patch
ECO_TREE ?=

eco-patch:
	@test -n "$(ECO_TREE)" || { echo "eco-patch: give ECO_TREE=dir, the edited tree"; exit 1; }
	@for dir in $(ECO_PATCHED_DIRS); do \
	  test -d "$(ECO_TREE)/$$dir" || { echo "eco-patch: FAIL $(ECO_TREE) has no $$dir folder"; exit 1; }; \
	done
	@echo "eco-patch: comparing $(ECO_PATCHED_DIRS) of $(ECO_TREE) with HEAD"
	mkdir -p $(dir $(ECO_INDEX))
	rm -f $(ECO_INDEX)
	GIT_INDEX_FILE=$(ECO_INDEX) git read-tree HEAD
	GIT_INDEX_FILE=$(ECO_INDEX) git -c core.excludesFile=$(ROOT)/.gitignore --work-tree=$(ECO_TREE) \
	  add --all -- $(ECO_PATCHED_DIRS)
	GIT_INDEX_FILE=$(ECO_INDEX) git diff --cached --no-renames --no-color --no-ext-diff \
	  --src-prefix=a/ --dst-prefix=b/ HEAD -- $(ECO_PATCHED_DIRS) > $(ECO_NEW_PATCH)
	rm -f $(ECO_INDEX)
	@test -s $(ECO_NEW_PATCH) || \
	  { echo "eco-patch: FAIL $(ECO_TREE) does not differ from HEAD"; rm -f $(ECO_NEW_PATCH); exit 1; }
	@! grep '^Binary files\|^GIT binary patch' $(ECO_NEW_PATCH) || \
	  { echo "eco-patch: FAIL the edited tree changes a binary file"; rm -f $(ECO_NEW_PATCH); exit 1; }
	@git apply --numstat $(ECO_NEW_PATCH) | awk '{ print "eco-patch: " $$3 " +" $$1 " -" $$2 }'
	@if cmp -s $(ECO_NEW_PATCH) $(ECO_PATCH); then \
	  rm $(ECO_NEW_PATCH); echo "eco-patch: $(ECO_PATCH) is unchanged"; \
	else \
	  mv $(ECO_NEW_PATCH) $(ECO_PATCH); echo "eco-patch: wrote $(ECO_PATCH)"; \
	fi
	@if $(ECO_CASES_PATCHED) && ! $(ECO_CASES_READ); then \
	  echo "eco-patch: the patch changes case files, so the runs of eco/design.json and the extra bench need $(ECO_CASES_ARGUMENT)"; \
	fi

# The patched model, its cases, then bench, coverage and mutants
ci-eco-function: eco-src
	@if $(ECO_CASES_PATCHED) && ! $(ECO_CASES_READ); then \
	  echo "ci-eco-function: FAIL $(ECO_PATCH) changes case files, but the bench would read the root's"; exit 1; \
	fi
	python3 -m pytest $(ECO_SRC)/model -q -p no:cacheprovider
	python3 $(ECO_SRC)/model/gen_cases.py --check --out $(ECO_SRC)/tests/cases
	signoff run signoff/pibc_watermark.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_THREADS) \
	  --out $(BUILD)/signoff/ci-eco-function

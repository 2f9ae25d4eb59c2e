# Eresma-RMP respin patches

# Each variant is a copy of the base sources (the work tree's tracked files) with its patches
# applied in order. The base sources are never patched in place.
RESPIN_WORK := build/respin
RESPIN_SOURCES := rtl tb model tests doc design.json
RESPIN_CONFIG := signoff/rmp_respin.toml
RESPIN_VARIANTS := hash stray both
RESPIN_PATCHES_hash := eco/hash.patch
RESPIN_PATCHES_stray := eco/stray.patch
RESPIN_PATCHES_both := eco/hash.patch eco/stray.patch
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: respin respin-markers-bad respin-ci respin-cases respin-bench respin-coverage respin-mutants $(RESPIN_VARIANTS:%=$(RESPIN_WORK)/%)

respin: $(RESPIN_VARIANTS:%=$(RESPIN_WORK)/%)

# Copy and patch one variant
# The copy takes the sources' tracked files as they are in the work tree, uncommitted changes
# included; files that git does not track are left out. Each patch is applied with git's
# repository search stopped at the copy's parent, so that its paths resolve in the copy wherever
# the copy lies (inside the checkout, git would take them from the checkout's top and skip them).
# A patch that does not apply stops the step, and so does a copy that lacks a patch's marker.
# signoff reads the paths in design.json from the project's root, so the copy's paths are moved
# under the copy. The flow configuration and constraints stay the base's.
$(RESPIN_VARIANTS:%=$(RESPIN_WORK)/%): $(RESPIN_WORK)/%:
	@echo "respin: $* from $(RESPIN_PATCHES_$*) on the work tree's tracked files"
	@git diff --quiet HEAD -- $(RESPIN_SOURCES) || \
	  { echo "respin: the copy takes these uncommitted changes:"; git status --short --untracked-files=no -- $(RESPIN_SOURCES); }
	@untracked=$$(git ls-files --others --exclude-standard -- $(RESPIN_SOURCES)); \
	  [ -z "$$untracked" ] || { echo "respin: the copy leaves out these untracked files:"; echo "$$untracked"; }
	rm -rf $@
	mkdir -p $@
	set -o pipefail; git ls-files -z -- $(RESPIN_SOURCES) | tar --null --ignore-failed-read -T - -cf - | tar -xf - -C $@
	for patch in $(RESPIN_PATCHES_$*); do \
	  (cd $@ && GIT_CEILING_DIRECTORIES="$$(cd .. && pwd -P)" git apply $(CURDIR)/$$patch) \
	    || { echo "respin: $$patch does not apply to $@"; exit 1; }; \
	done
	bash scripts/respin_markers.sh $@ $(RESPIN_PATCHES_$*)
	sed -i -e 's#"\(rtl\|tb\|model\|tests\|doc\)/#"$@/\1/#' -e 's#+case=tests/#+case=$@/tests/#g' $@/design.json

# The marker check fails on copies that lack a patch
respin-markers-bad: respin
	bash tests/cases/respin_markers_bad.sh $(RESPIN_WORK)

# The respin's checks in CI: the delivered copy, the marker check's planted failures, and the
# lock, design and bench of both changes
respin-ci: respin-markers-bad
	@echo "respin: lock, design and bench of both changes"
	$(SIGNOFF) run $(RESPIN_CONFIG) --only lock,design,bench --out build/signoff/respin-ci -j 4

# Check each patched model, and that each patched generator writes the copy's case files again
respin-cases: respin
	@set -o pipefail; for variant in $(RESPIN_VARIANTS); do \
	  echo "respin: model and cases of $$variant"; \
	  (cd $(RESPIN_WORK)/$$variant && export PYTHONDONTWRITEBYTECODE=1 \
	    && $(PYTHON) model/rmp_model.py --self-check | tail -1 \
	    && $(PYTHON) model/gen_cases.py --check | tail -1) || exit 1; \
	done

# Run the patched bench on the delivered respin, then on each change alone
respin-bench: respin-cases
	@echo "respin: lock, design and bench of both changes"
	$(SIGNOFF) run $(RESPIN_CONFIG) --only lock,design,bench --out build/signoff/respin-bench -j 4
	@echo "respin: lock, design and bench of the hash alone"
	$(SIGNOFF) run $(RESPIN_CONFIG) -D variant=hash --only lock,design,bench --out build/signoff/respin-bench-hash -j 4
	@echo "respin: lock, design and bench of the stray flag alone"
	$(SIGNOFF) run $(RESPIN_CONFIG) -D variant=stray --only lock,design,bench --out build/signoff/respin-bench-stray -j 4

# Measure coverage and plant mutants in the delivered respin
respin-coverage: $(RESPIN_WORK)/both
	@echo "respin: coverage"
	$(SIGNOFF) run $(RESPIN_CONFIG) --only coverage --out build/signoff/respin-coverage -j 4

respin-mutants: $(RESPIN_WORK)/both
	@echo "respin: mutants"
	$(SIGNOFF) run $(RESPIN_CONFIG) --only mutants --out build/signoff/respin-mutants -j 4

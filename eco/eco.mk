# Eresma-RMP respin patches

# Each variant is a copy of the committed base sources with its patches applied in order. The base
# sources are never patched in place.
RESPIN_WORK := build/respin
RESPIN_SOURCES := rtl tb model tests doc design.json
RESPIN_CONFIG := signoff/rmp_respin.toml
RESPIN_VARIANTS := hash stray both
RESPIN_PATCHES_hash := eco/hash.patch
RESPIN_PATCHES_stray := eco/stray.patch
RESPIN_PATCHES_both := eco/hash.patch eco/stray.patch
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: respin respin-cases respin-bench respin-coverage respin-mutants $(RESPIN_VARIANTS:%=$(RESPIN_WORK)/%)

respin: $(RESPIN_VARIANTS:%=$(RESPIN_WORK)/%)

# Copy and patch one variant
# signoff reads the paths in design.json from the project's root, so the copy's paths are moved
# under the copy. The flow configuration and constraints stay the base's.
$(RESPIN_VARIANTS:%=$(RESPIN_WORK)/%): $(RESPIN_WORK)/%:
	@echo "respin: $* from $(RESPIN_PATCHES_$*)"
	rm -rf $@
	mkdir -p $@
	git archive HEAD $(RESPIN_SOURCES) | tar -x -C $@
	for patch in $(RESPIN_PATCHES_$*); do \
	  (cd $@ && git apply $(CURDIR)/$$patch) || { echo "respin: $$patch does not apply to $@"; exit 1; }; \
	done
	sed -i -e 's#"\(rtl\|tb\|model\|tests\|doc\)/#"$@/\1/#' -e 's#+case=tests/#+case=$@/tests/#g' $@/design.json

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

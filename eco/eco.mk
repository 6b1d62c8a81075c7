# WRITE-BACK ECO
ECO := $(BUILD)/eco
# The patched bench and designs/*_eco.json name the copy as build/eco/src, so BUILD keeps its default here
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/nsu_writeback.patch eco/model.patch eco/nsu_tb.patch
ECO_SOURCES = $(shell find rtl model tb tests -type f -not -path '*/__pycache__/*' | sort)
ECO_DESIGNS := designs/nsu_partition.json designs/nsu_top.json designs/nsu_partition_eco.json designs/nsu_top_eco.json
ECO_CASES := eco_writeback/ties eco_writeback/limits
ECO_CONFIGS ?= signoff/nsu_partition_eco.toml signoff/nsu_top_eco.toml
ECO_CORES ?= 4

.PHONY: eco-rtl eco-vectors eco-cases eco-designs eco-model eco-bench

eco-rtl: $(ECO)/src.done
eco-vectors: $(ECO)/vectors.done

# COPY AND PATCH
$(ECO)/src.sha: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES) $(ECO_DESIGNS))
$(ECO)/src.done: $(ECO)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests $(ECO_SRC)/
	rm -rf $(ECO_SRC)/model/__pycache__
	for patch in $(ECO_PATCHES); do \
		patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done
	for design in nsu_partition nsu_top; do \
		$(call eco_design,$$design) | cmp -s - designs/$${design}_eco.json || \
			{ echo "designs/$${design}_eco.json does not follow designs/$$design.json: run make eco-designs"; exit 1; }; \
	done
	touch $@

# DESIGNS
# The ECO's designs are the frozen ones read from the copy, with the rounding run in place of the precision run,
# which it repeats, so that the bench keeps its twelve runs.
define eco_design
	jq --arg root $(ECO_SRC)/ '.files |= map($$root + .) | .bench.files |= map($$root + .) \
		| .bench.data |= map($$root + .) | .model = $$root + .model \
		| .bench.plusargs |= map(if . == "+test=precision" then "+test=rounding" else . end)' designs/$(1).json
endef

eco-designs:
	$(call eco_design,nsu_partition) > designs/nsu_partition_eco.json
	$(call eco_design,nsu_top) > designs/nsu_top_eco.json

# VECTORS
# Every case is written again in the copy, because the rounding moves the expected voltages of the frozen cases
# too. The ECO's own cases must then equal the ones in tests/cases.
$(ECO)/vectors.done: $(ECO)/src.done
	cd $(ECO_SRC) && python3 model/gen_vectors.py
	for case in $(ECO_CASES); do \
		diff -r -q $(ECO_SRC)/tests/cases/$$case tests/cases/$$case || \
			{ echo "tests/cases/$$case is not what the patched model writes: run make eco-cases"; exit 1; }; \
	done
	touch $@

# Writes only the ECO's own cases into tests/cases, never a frozen one
eco-cases: $(ECO)/src.done
	python3 $(ECO_SRC)/model/gen_vectors.py --out tests/cases $(ECO_CASES)

eco-model: $(ECO)/vectors.done
	cd $(ECO_SRC) && python3 -m pytest -q -p no:cacheprovider model/test_model.py

# BENCH, MUTANTS AND COVERAGE
eco-bench: $(ECO)/vectors.done
	@failed=""; for config in $(ECO_CONFIGS); do \
		signoff run $$config --only lock,design,bench,mutants,coverage -j $(ECO_CORES) \
			--out $(BUILD)/signoff/eco-bench-$$(basename $$config .toml) || failed="$$failed $$config"; \
	done; \
	if [ -n "$$failed" ]; then echo "make eco-bench: failed:$$failed"; exit 1; fi

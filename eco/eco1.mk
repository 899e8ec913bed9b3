# ECO 1: release 1.0's sources patched in a copy under the build folder; rtl/ stays as released
ECO1 = $(BUILD)/eco1
ECO1_SRC = $(ECO1)/src
ECO1_PATCHES = $(sort $(wildcard eco/eco1/*.patch))
ECO1_SOURCES = $(shell find rtl tb model tests/cases -type f -not -name '*.pyc' | sort) design.json eco/relocate.py

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/design.json

$(BUILD)/stamps/eco1.src: FORCE
	@$(STAMP) $@ $(ECO1_PATCHES) $(ECO1_SOURCES)

# the patches apply in their numbered order: rtl, reference model, testbench, cases
$(ECO1_SRC)/design.json: $(BUILD)/stamps/eco1.src
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model tests design.json $(ECO1_SRC)/
	find $(ECO1_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) <$$patch || exit 1; done
	python3 eco/relocate.py $@ $(ECO1_SRC)

# ECO 3 (release 1.5): release 1.0's sources with the patches of ECO 1, ECO 2 and then those of
# ECO 3, applied in a copy under the build folder; rtl/, eco/eco1/ and eco/eco2/ stay as released
ECO3 = $(BUILD)/eco3
ECO3_SRC = $(ECO3)/src
ECO3_PATCHES = $(ECO2_PATCHES) $(sort $(wildcard eco/eco3/*.patch))

.PHONY: eco3-src
eco3-src: $(ECO3_SRC)/design.json

$(BUILD)/stamps/eco3.src: FORCE
	@$(STAMP) $@ $(ECO3_PATCHES) $(ECO1_SOURCES)

# each release's patches apply in their numbered order: rtl, reference model, testbench, cases
$(ECO3_SRC)/design.json: $(BUILD)/stamps/eco3.src
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r rtl tb model tests design.json $(ECO3_SRC)/
	find $(ECO3_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO3_PATCHES); do patch -s -p1 -d $(ECO3_SRC) <$$patch || exit 1; done
	python3 eco/relocate.py $@ $(ECO3_SRC)

# ECO 2 (release 1.3): release 1.0's sources with the patches of ECO 1 and then those of ECO 2,
# applied in a copy under the build folder; rtl/ and eco/eco1/ stay as released
ECO2 = $(BUILD)/eco2
ECO2_SRC = $(ECO2)/src
ECO2_PATCHES = $(ECO1_PATCHES) $(sort $(wildcard eco/eco2/*.patch))

.PHONY: eco2-src
eco2-src: $(ECO2_SRC)/design.json

$(BUILD)/stamps/eco2.src: FORCE
	@$(STAMP) $@ $(ECO2_PATCHES) $(ECO1_SOURCES)

# each release's patches apply in their numbered order: rtl, reference model, testbench, cases
$(ECO2_SRC)/design.json: $(BUILD)/stamps/eco2.src
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb model tests design.json $(ECO2_SRC)/
	find $(ECO2_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SRC) <$$patch || exit 1; done
	python3 eco/relocate.py $@ $(ECO2_SRC)

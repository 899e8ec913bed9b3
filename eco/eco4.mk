# ECO 4 (release 1.6): release 1.0's sources with the patches of ECO 1, ECO 2 and ECO 3 and then
# those of ECO 4, applied in a copy under the build folder; rtl/ and the earlier patches stay as
# released
ECO4 = $(BUILD)/eco4
ECO4_SRC = $(ECO4)/src
ECO4_PATCHES = $(ECO3_PATCHES) $(sort $(wildcard eco/eco4/*.patch))

.PHONY: eco4-src
eco4-src: $(ECO4_SRC)/design.json

$(BUILD)/stamps/eco4.src: FORCE
	@$(STAMP) $@ $(ECO4_PATCHES) $(ECO1_SOURCES)

# each release's patches apply in their numbered order: rtl, reference model, testbench, cases
$(ECO4_SRC)/design.json: $(BUILD)/stamps/eco4.src
	rm -rf $(ECO4_SRC)
	mkdir -p $(ECO4_SRC)
	cp -r rtl tb model tests design.json $(ECO4_SRC)/
	find $(ECO4_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO4_PATCHES); do patch -s -p1 -d $(ECO4_SRC) <$$patch || exit 1; done
	python3 eco/relocate.py $@ $(ECO4_SRC)

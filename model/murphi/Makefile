ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MODELS := $(ROOT)/model/murphi
BUILD ?= $(ROOT)/build/murphi

RUMUR ?= rumur
THREADS ?= 4
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck
MODEL_CFLAGS := -O2 -mcx16 -std=gnu11
MODEL_LIBS := -lpthread

GOOD := dispatch_protocol averager_pipeline averager_shared_store averager_read_data_room
NEGATIVE := dispatch_release_by_gap dispatch_short_reset \
	averager_store_without_write_room averager_no_read_room \
	averager_bypass_during_park_read averager_bypass_without_write_room

# variants: base model, constants changed, message that the run must report
averager_shared_store.base := averager_pipeline
averager_shared_store.set := STORE=2

averager_read_data_room.base := averager_pipeline
averager_read_data_room.set := STORE=1

dispatch_release_by_gap.base := dispatch_protocol
dispatch_release_by_gap.set := IN_ORDER_RELEASE=false
dispatch_release_by_gap.expect := fan written into a slot that a segment reads

dispatch_short_reset.base := dispatch_protocol
dispatch_short_reset.set := RESET_HOLD=1
dispatch_short_reset.expect := result word without a ticket

averager_store_without_write_room.base := averager_pipeline
averager_store_without_write_room.set := STORE=3
averager_store_without_write_room.expect := liveness property "the averager drains" violated

averager_no_read_room.base := averager_pipeline
averager_no_read_room.set := DISPATCH_NEEDS_READ_ROOM=false
averager_no_read_room.expect := read request lost

averager_bypass_during_park_read.base := averager_pipeline
averager_bypass_during_park_read.set := BYPASS_WAITS_FOR_PARK_READS=false
averager_bypass_during_park_read.expect := writes out of order

averager_bypass_without_write_room.base := averager_pipeline
averager_bypass_without_write_room.set := BYPASS_NEEDS_WRITE_ROOM=false
averager_bypass_without_write_room.expect := write queue overflow

VARIANTS := averager_shared_store averager_read_data_room $(NEGATIVE)

.PHONY: all clean
.NOTPARALLEL:
.SECONDARY:

all: $(GOOD:%=$(BUILD)/%.pass) $(NEGATIVE:%=$(BUILD)/%.fail)
	@echo "murphi: $(words $(GOOD)) models passed, $(words $(NEGATIVE)) negative variants failed as expected"

$(BUILD):
	mkdir -p $@

$(BUILD)/dispatch_protocol.m $(BUILD)/averager_pipeline.m: $(BUILD)/%.m: $(MODELS)/%.m | $(BUILD)
	cp $< $@

const_name = $(firstword $(subst =, ,$(1)))
const_value = $(lastword $(subst =, ,$(1)))

define variant
$(BUILD)/$(1).m: $(MODELS)/$($(1).base).m $(MODELS)/Makefile | $(BUILD)
	sed $(foreach s,$($(1).set),-e 's/^  $(call const_name,$(s)) : [^;]*;/  $(call const_name,$(s)) : $(call const_value,$(s));/') $$< > $$@
	$(foreach s,$($(1).set),grep -q '^  $(call const_name,$(s)) : $(call const_value,$(s));' $$@ &&) true
endef
$(foreach v,$(VARIANTS),$(eval $(call variant,$(v))))

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< $(MODEL_LIBS)

$(BUILD)/%.pass: $(BUILD)/%.bin
	$< > $(BUILD)/$*.log 2>&1 || (grep -v "explored\|further liveness" $(BUILD)/$*.log | tail -n 60; false)
	grep -q "No error found" $(BUILD)/$*.log
	@echo "$*: $$(grep -m1 'states, ' $(BUILD)/$*.log | sed 's/^[[:space:]]*//')"
	touch $@

# a negative variant must stop with its own violation
$(BUILD)/%.fail: $(BUILD)/%.bin
	! $< > $(BUILD)/$*.log 2>&1
	grep -qF '$($*.expect)' $(BUILD)/$*.log
	@echo "$*: found as expected: $($*.expect)"
	touch $@

clean:
	rm -rf $(BUILD)

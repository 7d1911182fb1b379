RUMUR = rumur
CC = gcc
CFLAGS = -O2 -mcx16
THREADS = 2
BUILD = ../../build/murphi

# generate, compile and run one verifier; $(1) is the name, $(2) the model
define verify
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) is missing; install the Debian package rumur"; exit 1; }
	mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $(BUILD)/$(1).c $(2)
	$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	$(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 || { grep -A 2 "error trace for" $(BUILD)/$(1).log; grep "not hit" $(BUILD)/$(1).log; echo "$(1) failed, see $(BUILD)/$(1).log"; exit 1; }
	grep -A 2 "State Space Explored" $(BUILD)/$(1).log
endef

.PHONY: all table_protocol bank_pipeline broken broken-clear-first broken-write-edge broken-busy-register broken-stash-clear broken-ready

all: table_protocol bank_pipeline

table_protocol bank_pipeline:
	$(call verify,$@,$@.m)

# each broken variant must fail with the error named in README.rst
broken: broken-clear-first broken-write-edge broken-busy-register broken-stash-clear broken-ready

broken-%: THREADS = 1

broken-clear-first:
	mkdir -p $(BUILD)
	sed 's/^  WRITE_BEFORE_CLEAR : 1;/  WRITE_BEFORE_CLEAR : 0;/' table_protocol.m > $(BUILD)/$@.m
	grep -q "WRITE_BEFORE_CLEAR : 0;" $(BUILD)/$@.m
	$(call verify,$@,$(BUILD)/$@.m)

broken-write-edge:
	mkdir -p $(BUILD)
	sed 's/^  WRITE_EDGE : 9;/  WRITE_EDGE : 8;/' bank_pipeline.m > $(BUILD)/$@.m
	grep -q "WRITE_EDGE : 8;" $(BUILD)/$@.m
	$(call verify,$@,$(BUILD)/$@.m)

broken-busy-register:
	mkdir -p $(BUILD)
	sed 's/^  BUSY_EDGE : 5;/  BUSY_EDGE : 6;/' bank_pipeline.m > $(BUILD)/$@.m
	grep -q "BUSY_EDGE : 6;" $(BUILD)/$@.m
	$(call verify,$@,$(BUILD)/$@.m)

broken-stash-clear:
	mkdir -p $(BUILD)
	sed 's/^  STASH_CLEAR_EDGE : 8;/  STASH_CLEAR_EDGE : 5;/' bank_pipeline.m > $(BUILD)/$@.m
	grep -q "STASH_CLEAR_EDGE : 5;" $(BUILD)/$@.m
	$(call verify,$@,$(BUILD)/$@.m)

broken-ready:
	mkdir -p $(BUILD)
	sed 's/^  READY_COUNTS_KEY_PORT : 1;/  READY_COUNTS_KEY_PORT : 0;/' bank_pipeline.m > $(BUILD)/$@.m
	grep -q "READY_COUNTS_KEY_PORT : 0;" $(BUILD)/$@.m
	$(call verify,$@,$(BUILD)/$@.m)

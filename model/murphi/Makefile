BUILD ?= ../../build/murphi
THREADS ?= 4
LIMIT ?= 300
CC ?= cc
CFLAGS = -O2 -mcx16

STATIC = RESULT_DEPTH=1 PERIOD_STARTS=false FIRST_ERRORS=4 PROVE_PROGRESS=true
STALE_READ = result applied on a syndrome that has changed since its read
SYNDROME_DRIFT = every stored syndrome follows the hard decisions

.PHONY: all messages pipeline pipeline-static counterexamples tools clean
.NOTPARALLEL:

all: messages pipeline pipeline-static

# rumur comes from the Debian package of that name, installed here when it is missing (as root, or
# through sudo without a password)
tools:
	@command -v rumur >/dev/null || { \
	  echo "rumur is not installed: apt-get install -y rumur"; \
	  if [ "$$(id -u)" = 0 ]; then sudo=; elif sudo -n true 2>/dev/null; then sudo=sudo; else sudo=none; fi; \
	  [ "$$sudo" != none ] && $$sudo apt-get update -qq && \
	    DEBIAN_FRONTEND=noninteractive $$sudo apt-get install -y -qq rumur > /dev/null 2>&1 || true; }
	@command -v rumur >/dev/null || { echo "rumur is not installed and could not be installed"; exit 1; }
	@command -v $(CC) >/dev/null || { echo "$(CC), which compiles rumur's output, is not installed"; exit 1; }

# build NAME from MODEL with constant overrides: $(call build,NAME,MODEL,OVERRIDES,RUMUR_FLAGS)
define build
	@mkdir -p $(BUILD)
	@cp $(2) $(BUILD)/$(1).m
	@for pair in $(3); do \
	  name=$${pair%%=*}; value=$${pair#*=}; \
	  sed -i "s/^  $$name: .*;$$/  $$name: $$value;/" $(BUILD)/$(1).m; \
	  grep -q "^  $$name: $$value;$$" $(BUILD)/$(1).m || { echo "$(1): no constant $$name"; exit 1; }; \
	done
	@rumur --quiet --threads $(THREADS) $(4) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	@$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
endef

# run NAME and require a clean result
define verify
	$(call build,$(1),$(2),$(3),$(4))
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(BUILD)/$(1).log); \
	if [ $$status -eq 124 ]; then echo "$(1): FAIL, over $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$(1).log; then \
	  grep -E 'failed|violated|deadlock|undefined|not hit' $(BUILD)/$(1).log | head -5; \
	  echo "$(1): FAIL, see $(BUILD)/$(1).log"; exit 1; fi; \
	echo "$(1): pass, $$states in $$seconds s"
endef

# run NAME and require the given error, the spec-literal rule it stands for being wrong
define refute
	$(call build,$(1),$(2),$(3),$(4))
	@timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -q '$(5)' $(BUILD)/$(1).log; then \
	  echo "$(1): FAIL, expected: $(5)"; exit 1; fi; \
	echo "$(1): counterexample found ($(5))"
endef

messages: tools
	$(call verify,messages,syndrome_messages.m,,)

pipeline: tools
	$(call verify,pipeline,syndrome_pipeline.m,,)

# without period starts the window never returns to idle by itself
pipeline-static: tools
	$(call verify,pipeline-static,syndrome_pipeline.m,$(STATIC),--deadlock-detection off)

counterexamples: tools
	$(call refute,messages-step-words,syndrome_messages.m,MARK_STEP_WORDS=false,,$(STALE_READ))
	$(call refute,messages-dropped-words,syndrome_messages.m,MARK_DROPPED_WORDS=false DROP_AT_BOUNDARY=false,,$(STALE_READ))
	$(call refute,messages-apply-stale,syndrome_messages.m,DROP_STALE=false,,a correct bit is flipped)
	$(call refute,messages-wait-taken,syndrome_messages.m,WAIT_FOR_WRITE=false,,update reaches a word that the SRAM does not hold)
	$(call refute,messages-bank-left,syndrome_messages.m,BOUNDARY_WAITS_FOR_BANK=false,,update reaches a bank entry of another group)
	$(call refute,messages-boundary-flips,syndrome_messages.m,DROP_FLIPS_AT_BOUNDARY=false,,$(SYNDROME_DRIFT))
	$(call refute,pipeline-step-words,syndrome_pipeline.m,MARK_STEP_WORDS=false,,$(STALE_READ))
	$(call refute,pipeline-same-cycle,syndrome_pipeline.m,MARK_SAME_CYCLE=false,,$(STALE_READ))
	$(call refute,pipeline-dropped-words,syndrome_pipeline.m,MARK_DROPPED_WORDS=false DROP_AT_BOUNDARY=false,,$(STALE_READ))
	$(call refute,pipeline-transfer-port,syndrome_pipeline.m,WAIT_FOR_TRANSFER_END=false,,transfer write waits behind an update)
	$(call refute,pipeline-overlap,syndrome_pipeline.m,WAIT_SAME_WORD=false,,two updates to one word overlap)
	$(call refute,pipeline-no-merge,syndrome_pipeline.m,MERGE_ROWS=false,,every hard-decision row follows the accepted flips)
	$(call refute,pipeline-join-read,syndrome_pipeline.m,$(STATIC) JOIN_CHECKS_START=false,--deadlock-detection off,every hard-decision row follows the accepted flips)
	$(call refute,pipeline-boundary-flips,syndrome_pipeline.m,DROP_FLIPS_AT_BOUNDARY=false,,$(SYNDROME_DRIFT))

clean:
	rm -rf $(BUILD)

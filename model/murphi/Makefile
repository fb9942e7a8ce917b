# Murphi models of the ordering protocol

RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 8
TIME_LIMIT ?= 900
BUILD ?= ../../build/murphi

# Second scheduler run: STOREs of both cores and their service bound
STORE_RUN := OTHER_STORES=true COUNT_STORES=true TRACK_DATA=false ROWS=2 PIN_GRANTS=2

# Rules turned off one at a time, each with the error it must cause
MESSAGE_MUTANTS := \
  RESERVE_AFTER_LANDED:one_reservation_per_slot \
  RESERVE_AFTER_GRANT:reads_the_wrong_beat \
  RESERVE_AFTER_STORE:overtakes_an_earlier_STORE \
  STORE_AFTER_BEATS:before_the_L2_has_served \
  UPDATE_AFTER_DRAIN:exactly_the_earlier_updates \
  READ_AFTER_PULSE:beat_with_no_reservation \
  CREDIT_AT_REQUEST:row_without_a_credit
SCHEDULER_MUTANTS := \
  VICTIM_NOT_GRANTED:victim_granted_in_the_cycle \
  BLOCK_VICTIM:granted_to_a_bank_under_swap \
  GRANT_AFTER_SWAP:granted_to_a_bank_under_swap \
  SWAP_AFTER_UPDATES:before_its_last_update_has_landed \
  SWAP_AFTER_DRAIN:drain_reads_a_row_of_another_context \
  STORE_AFTER_UPDATES:exactly_the_earlier_updates \
  UPDATE_AFTER_DRAIN:exactly_the_earlier_updates \
  SERVICE_BOUND=20:within_the_service_bound

.PHONY: all check messages scheduler scheduler-stores mutants clean

all: check

check: messages scheduler scheduler-stores

messages:
	@$(call verify,messages,messages.m,)

scheduler:
	@$(call verify,scheduler,scheduler.m,)

scheduler-stores:
	@$(call verify,scheduler-stores,scheduler.m,$(STORE_RUN))

# Expect every mutant to fail with its own error.
mutants:
	@failed=0; \
	for entry in $(MESSAGE_MUTANTS:%=messages:%) $(SCHEDULER_MUTANTS:%=scheduler:%); do \
	  model=$${entry%%:*}; rest=$${entry#*:}; setting=$${rest%%:*}; \
	  case $$setting in *=*) ;; *) setting=$$setting=false ;; esac; \
	  expected=$$(echo $${rest#*:} | tr _ ' '); \
	  name=mutant-$$model-$${setting%%=*}; \
	  if $(MAKE) --no-print-directory run NAME=$$name SOURCE=$$model.m SETTINGS="$$setting" > /dev/null 2>&1; then \
	    echo "mutant $$name: no error found"; failed=1; \
	  elif grep -q "$$expected" $(BUILD)/$$name.log; then \
	    echo "mutant $$name: failed as expected ($$expected)"; \
	  else \
	    echo "mutant $$name: wrong failure, see $(BUILD)/$$name.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

run:
	@$(call verify,$(NAME),$(SOURCE),$(SETTINGS))

clean:
	rm -rf $(BUILD)

# Generate, compile and run one verifier: name, source, NAME=VALUE settings
define verify
mkdir -p $(BUILD); \
echo "model $(1): generating the verifier"; \
cp $(2) $(BUILD)/$(1).m || exit 1; \
for setting in $(3); do \
  constant=$${setting%%=*}; value=$${setting#*=}; \
  sed -i "s/^  $$constant: .*;/  $$constant: $$value;/" $(BUILD)/$(1).m; \
  grep -q "^  $$constant: $$value;" $(BUILD)/$(1).m || { echo "model $(1): no constant $$constant"; exit 1; }; \
done; \
$(RUMUR) --quiet --colour off --threads $(THREADS) --pack-state off --output $(BUILD)/$(1).c $(BUILD)/$(1).m || exit 1; \
echo "model $(1): compiling"; \
$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread || exit 1; \
echo "model $(1): checking, at most $(TIME_LIMIT) s"; \
start=$$(date +%s); \
timeout $(TIME_LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
grep -E "states, .* rules fired" $(BUILD)/$(1).log | sed "s/^[[:space:]]*/model $(1): /"; \
if [ $$status -eq 124 ]; then echo "model $(1): FAILED, not finished in $(TIME_LIMIT) s"; exit 1; fi; \
if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$(1).log; then \
  grep -m1 -A2 "error trace for" $(BUILD)/$(1).log | tail -1 | sed "s/^[[:space:]]*/model $(1): /"; \
  echo "model $(1): FAILED after $$seconds s, trace in $(BUILD)/$(1).log"; exit 1; \
fi; \
echo "model $(1): passed in $$seconds s"
endef

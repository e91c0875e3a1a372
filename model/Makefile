# Murphi models of the channel protocol, checked with rumur outside CI

RUMUR ?= rumur
CC ?= cc
THREADS ?= 3
TIME_LIMIT ?= 300
FAULT_TIME_LIMIT ?= 600
BUILD ?= ../build/model
RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection off --pack-state off --quiet

# configuration name, constant and value
CONFIGS = \
  dmc_messages.traffic:CONFIG=1 \
  dmc_messages.critical:CONFIG=2 \
  dmc_messages.reset:CONFIG=3 \
  dmc_pick.latency:CHECK=1 \
  dmc_pick.wait:CHECK=2 \
  dmc_pick.rtl:CHECK=3 \
  dmc_pick.rtl_latency:CHECK=4 \
  dmc_pick.rtl_banks:CHECK=5

# Each entry turns one rule of the specification back to its first form, or
# plants a fault, and names the error that the run must then report.
FAULTS = \
  dmc_messages:CONFIG=3:EPOCH_DRAIN=false:from_before_a_fab_reset_accepted \
  dmc_messages:CONFIG=1:FAULT_READ_PASSES_WRITE=true:read_reaches_DRAM_before_an_acknowledged_write \
  dmc_messages:CONFIG=2:FAULT_ORDINARY_TAKES_KEPT=true:kept_entry_taken_by_an_ordinary_request \
  dmc_messages:CONFIG=3:FAULT_STALE_RETURN_KEPT=true:everything_completes \
  dmc_pick:CHECK=1:FAULT_STALE_VIEW=true:command_breaks_DRAM_timing \
  dmc_pick:CHECK=1:FAULT_READ_PASSES_WRITE=true:burst_issued_ahead_of_an_older_entry \
  dmc_pick:CHECK=1:FIX_STOP_OLDER_CRIT=false:critical_read_within_its_slack \
  dmc_pick:CHECK=1:FIX_STOP_IN_MODE=false:critical_read_within_its_slack \
  dmc_pick:CHECK=2:FIX_DRAIN_UNBLOCKED=false:no_entry_waits_without_bound \
  dmc_pick:CHECK=1:FIX_OWED_BURST_AHEAD=false:critical_read_within_its_slack \
  dmc_pick:CHECK=2:FIX_SUSPEND_SNAPSHOT=false:no_entry_waits_without_bound \
  dmc_pick:CHECK=2:FIX_OLD_READ=false:no_entry_waits_without_bound \
  dmc_pick:CHECK=2:FIX_OLD_STOPS_BANK=false:no_entry_waits_without_bound \
  dmc_pick:CHECK=2:FIX_OLD_WRITE_HOLDS=false:no_entry_waits_without_bound \
  dmc_pick:CHECK=2:FIX_PROMOTE_CHAIN=false:no_entry_waits_without_bound \
  dmc_pick:CHECK=3:RTL_OLD_READ=false:no_entry_waits_without_bound \
  dmc_pick:CHECK=3:RTL_OWED_BY_OLD_WRITE=false:no_entry_waits_without_bound \
  dmc_pick:CHECK=4:RTL_CRIT_READ_FIRST=false:critical_read_within_its_slack \
  dmc_pick:CHECK=4:RTL_HOLD_YIELDS=false:critical_read_within_its_slack \
  dmc_pick:CHECK=5:RTL_SUSPEND_OLDEST_CRIT=false:no_entry_waits_without_bound

.PHONY: model dmc_messages dmc_pick model-rtl model-faults deps clean

model: dmc_messages dmc_pick

dmc_messages: $(BUILD)/dmc_messages.traffic.pass $(BUILD)/dmc_messages.critical.pass $(BUILD)/dmc_messages.reset.pass

dmc_pick: $(BUILD)/dmc_pick.latency.pass $(BUILD)/dmc_pick.wait.pass model-rtl

# The pick rules of the RTL with the ECO's changes, under the wait and the
# latency checks, and under the wait check again with both banks
model-rtl: $(BUILD)/dmc_pick.rtl.pass $(BUILD)/dmc_pick.rtl_latency.pass $(BUILD)/dmc_pick.rtl_banks.pass

deps:
	apt-get update
	apt-get install -y rumur

# Generate the configuration, compile its checker and run it with a time
# limit. Only rumur's "No error found" passes; a time-out or crash fails.
run_name = $(notdir $(basename $@))

define run_config
	@command -v $(RUMUR) >/dev/null || { echo "$(RUMUR) not found, see make deps"; exit 1; }
	@mkdir -p $(BUILD)
	@set -- $(subst =, ,$(word 2,$(subst :, ,$(filter $(run_name):%,$(CONFIGS))))); \
	sed -e "s/^  $$1: .*;/  $$1: $$2;/" $< > $(BUILD)/$(run_name).m; \
	grep -q -x "  $$1: $$2;" $(BUILD)/$(run_name).m || { echo "$(run_name): no constant $$1 in $<"; exit 1; }
	$(RUMUR) $(RUMUR_FLAGS) -o $(BUILD)/$(run_name).c $(BUILD)/$(run_name).m
	$(CC) -O2 -mcx16 -o $(BUILD)/$(run_name) $(BUILD)/$(run_name).c -lpthread
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $(BUILD)/$(run_name) > $(BUILD)/$(run_name).log 2>&1; rc=$$?; \
	echo "$(run_name): exit $$rc after $$(($$(date +%s) - start)) s,$$(grep -h 'states, ' $(BUILD)/$(run_name).log | tr -s ' \t' ' ')"; \
	if [ $$rc -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$(run_name).log; then \
	  grep -h -A2 'error trace for' $(BUILD)/$(run_name).log; exit 1; \
	fi
	@touch $@
endef

$(BUILD)/dmc_messages.%.pass: dmc_messages.m Makefile
	$(run_config)

$(BUILD)/dmc_pick.%.pass: dmc_pick.m Makefile
	$(run_config)

# both banks take 32 million states, about 6 minutes at 4 threads
$(BUILD)/dmc_pick.rtl_banks.pass: TIME_LIMIT = 900

model-faults:
	@command -v $(RUMUR) >/dev/null || { echo "$(RUMUR) not found, see make deps"; exit 1; }
	@mkdir -p $(BUILD)
	@missed=0; n=0; \
	for entry in $(FAULTS); do \
	  n=$$((n + 1)); out=$(BUILD)/fault$$n; \
	  model=$${entry%%:*}; rest=$${entry#*:}; \
	  select=$${rest%%:*}; rest=$${rest#*:}; \
	  change=$${rest%%:*}; message=$$(echo "$${rest#*:}" | tr _ ' '); \
	  sed -e "s/^  $${select%=*}: .*;/  $${select%=*}: $${select#*=};/" \
	      -e "s/^  $${change%=*}: .*;/  $${change%=*}: $${change#*=};/" $$model.m > $$out.m; \
	  if ! grep -q -x "  $${change%=*}: $${change#*=};" $$out.m; then \
	    echo "fault$$n $$model $$change: no such constant"; missed=$$((missed + 1)); continue; \
	  fi; \
	  $(RUMUR) $(RUMUR_FLAGS) -o $$out.c $$out.m && $(CC) -O2 -mcx16 -o $$out $$out.c -lpthread || exit 1; \
	  start=$$(date +%s); timeout $(FAULT_TIME_LIMIT) $$out > $$out.log 2>&1; rc=$$?; \
	  if [ $$rc -ne 124 ] && grep -q "$$message" $$out.log && ! grep -q 'No error found' $$out.log; then \
	    result=caught; else result=MISSED; missed=$$((missed + 1)); fi; \
	  echo "fault$$n $$model $$select $$change: $$result after $$(($$(date +%s) - start)) s,$$(grep -h 'states, ' $$out.log | tr -s ' \t' ' ')"; \
	done; \
	test $$missed -eq 0

clean:
	rm -rf $(BUILD)

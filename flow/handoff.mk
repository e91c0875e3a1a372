# Hand-off views of both levels for chip integration. Included by the top Makefile after
# scripts/checks.mk, whose clock_arrivals it calls.

# Inputs: the delivered layouts. They may point at copies of the layouts. handoff-views writes
# from them as they stand, and handoff first brings them up to date.
HANDOFF_CHANNEL_PNR ?= $(CHANNEL_PNR)
HANDOFF_CHANNEL_ABSTRACT ?= $(CHANNEL_ABSTRACT)
HANDOFF_TOP_PNR ?= $(TOP_PNR)
HANDOFF_OUT ?= build/handoff
HANDOFF_CHANNEL := $(HANDOFF_OUT)/dmc_channel
HANDOFF_TOP := $(HANDOFF_OUT)/trowel_dmc
HANDOFF_WORK := $(HANDOFF_OUT)/work
HANDOFF_CHECK_THREADS := 2
HANDOFF_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

.PHONY: handoff handoff-views check-handoff check-handoff-case

handoff: final-channel abstract-channel gds-top
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory check-handoff

handoff-views: $(HANDOFF_CHANNEL)/MANIFEST.tsv $(HANDOFF_TOP)/MANIFEST.tsv

# Keys
# The views are written again when a layout, a script, a constraint, a library or the skew
# schedule table changes. The commit goes into the views but not into the key.
HANDOFF_SCRIPTS := flow/handoff.mk flow/common.tcl $(wildcard flow/handoff/*.tcl flow/handoff/*.py flow/handoff/*.txt) tools/tools.mk \
  /opt/signoff/sdc.tcl scripts/clock_arrivals.tcl scripts/clock_targets.py scripts/skew_sinks.txt \
  $(HANDOFF_RULES) $(KIT_LIB_SLOW) $(KIT_LIB_TYP) $(KIT_LIB_FAST) $(SRAM_LIB_SLOW) $(SRAM_LIB_TYP) $(SRAM_LIB_FAST)

$(HANDOFF_WORK)/skew_schedule.key: LAYOUT_FORCE
	@mkdir -p $(HANDOFF_WORK) && awk '/^Skew schedule$$/ { found = 1 } found { print } \
	  found && /^=+ / { if (++borders == 3) exit }' doc/spec.rst > $(HANDOFF_WORK)/skew_schedule.table
	@$(call layout_key,$@,$(HANDOFF_WORK)/skew_schedule.table)

$(HANDOFF_WORK)/dmc_channel.key: $(HANDOFF_WORK)/skew_schedule.key LAYOUT_FORCE
	@$(call layout_key,$@,$< $(HANDOFF_SCRIPTS) $(CHANNEL_SDC_FUNC) $(CHANNEL_SDC_SHIFT) \
	  $(HANDOFF_CHANNEL_PNR)/final.odb $(HANDOFF_CHANNEL_PNR)/final.gds $(HANDOFF_CHANNEL_ABSTRACT)/dmc_channel.lef)

$(HANDOFF_WORK)/trowel_dmc.key: $(HANDOFF_WORK)/skew_schedule.key $(HANDOFF_CHANNEL)/MANIFEST.tsv LAYOUT_FORCE
	@$(call layout_key,$@,$< $(HANDOFF_CHANNEL)/MANIFEST.tsv $(HANDOFF_SCRIPTS) $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) \
	  $(HANDOFF_TOP_PNR)/final.odb $(HANDOFF_TOP_PNR)/final.gds)

# Sessions
# The views are written in the layout tool, since openroad does not read its databases. The
# read-back runs in openroad.
# $(call handoff_run,LEVEL,PNR_DIR,STEP,SCRIPT,ENV)
handoff_run = HANDOFF_LEVEL=$1 HANDOFF_PNR=$2 HANDOFF_DIR=$(HANDOFF_OUT)/$1 HANDOFF_CHANNEL_VIEWS=$(HANDOFF_CHANNEL) \
  HANDOFF_COMMIT="$$(cat $(HANDOFF_WORK)/$1.commit)" PNR_THREADS=$(PNR_THREADS) $5 \
  $(PNR) -threads $(PNR_THREADS) -log $(HANDOFF_WORK)/$1_$3.log $4 > $(HANDOFF_WORK)/$1_$3.out 2>&1 \
  || { tail -n 30 $(HANDOFF_WORK)/$1_$3.out; exit 1; }

# The commit is read once, since the tree may change while the views are written.
# $(call handoff_start,LEVEL)
handoff_start = rm -rf $(HANDOFF_OUT)/$1 && mkdir -p $(HANDOFF_OUT)/$1 $(HANDOFF_WORK) \
  && echo "$$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain)" || echo -dirty)" > $(HANDOFF_WORK)/$1.commit

# Netlists and the SPEF of each corner first, then one Liberty view a corner and the constraints of
# each mode. The constraints are written at the slow corner with its SPEF.
# $(call handoff_views,LEVEL,PNR_DIR,FUNC_SDC,SHIFT_SDC)
define handoff_views
$(call handoff_run,$1,$2,physical,flow/handoff/physical.tcl,HANDOFF_RULES=$(HANDOFF_RULES))
$(foreach corner,slow typ fast,
$(call handoff_run,$1,$2,lib_$(corner),flow/handoff/timing_model.tcl,PNR_CORNER=$(corner) HANDOFF_SDC=$3))
$(call handoff_run,$1,$2,sdc_func,flow/handoff/constraints.tcl,PNR_CORNER=slow HANDOFF_MODE=func HANDOFF_SDC=$3)
$(call handoff_run,$1,$2,sdc_shift,flow/handoff/constraints.tcl,PNR_CORNER=slow HANDOFF_MODE=shift HANDOFF_SDC=$4)
endef

# SPEFs of a level at one corner, the top's with the channel's
# $(call handoff_parasitics,LEVEL,CORNER)
handoff_parasitics = CLOCK_CHANNEL_SPEF=$(HANDOFF_CHANNEL)/dmc_channel_$2.spef \
  $(if $(filter trowel_dmc,$1),CLOCK_TOP_SPEF=$(HANDOFF_TOP)/trowel_dmc_$2.spef)

# Skew schedule, measured by the clock checks' own scripts on the hand-off netlists and each
# corner's SPEFs. An unmet clock target is printed but stops nothing here, since make checks judges
# the targets.
# $(call handoff_schedule,LEVEL,SDC,TOP_NETLIST)
define handoff_schedule
$(foreach corner,slow fast,
@$(call clock_arrivals,$1,$(corner),$2,$(HANDOFF_CHANNEL)/dmc_channel.v,$3,$(HANDOFF_WORK)/$1_clock_$(corner),$(call handoff_parasitics,$1,$(corner))))
@status=0; python3 scripts/clock_targets.py --level $1 --slow $(HANDOFF_WORK)/$1_clock_slow.tsv \
  --fast $(HANDOFF_WORK)/$1_clock_fast.tsv --table $(HANDOFF_OUT)/$1/skew_schedule.rst \
  --details $(HANDOFF_OUT)/$1/skew_schedule_sinks.tsv > $(HANDOFF_WORK)/$1_schedule.out 2>&1 || status=$$?; \
  test -s $(HANDOFF_OUT)/$1/skew_schedule.rst && test -s $(HANDOFF_OUT)/$1/skew_schedule_sinks.tsv \
    || { tail -n 20 $(HANDOFF_WORK)/$1_schedule.out; exit 1; }; \
  if [ $$status -ne 0 ]; then grep -h '^FAIL' $(HANDOFF_WORK)/$1_schedule.out; \
    echo "note: $1 misses clock targets, see $(HANDOFF_WORK)/$1_schedule.out"; fi
endef

# $(call handoff_close,LEVEL)
handoff_close = sed 's/@LEVEL@/$1/g' flow/handoff/NOTES.txt > $(HANDOFF_OUT)/$1/NOTES.txt \
  && python3 flow/handoff/manifest.py $(HANDOFF_OUT)/$1 --level $1 --commit "$$(cat $(HANDOFF_WORK)/$1.commit)"

$(HANDOFF_CHANNEL)/MANIFEST.tsv: $(HANDOFF_WORK)/dmc_channel.key
	@$(call handoff_start,dmc_channel)
	$(call handoff_views,dmc_channel,$(HANDOFF_CHANNEL_PNR),$(CHANNEL_SDC_FUNC),$(CHANNEL_SDC_SHIFT))
	cp $(HANDOFF_CHANNEL_PNR)/final.gds $(HANDOFF_CHANNEL)/dmc_channel.gds
	cp $(HANDOFF_CHANNEL_ABSTRACT)/dmc_channel.lef $(HANDOFF_CHANNEL)/dmc_channel.lef
	$(call handoff_schedule,dmc_channel,$(CHANNEL_SDC_FUNC))
	@$(call handoff_close,dmc_channel)

# The top's abstract is written as the channel's is (flow/dmc_channel/abstract.tcl).
$(HANDOFF_TOP)/MANIFEST.tsv: $(HANDOFF_WORK)/trowel_dmc.key
	@$(call handoff_start,trowel_dmc)
	$(call handoff_views,trowel_dmc,$(HANDOFF_TOP_PNR),$(TOP_SDC_FUNC),$(TOP_SDC_SHIFT))
	$(call handoff_run,trowel_dmc,$(HANDOFF_TOP_PNR),lef,flow/handoff/abstract.tcl)
	cp $(HANDOFF_TOP_PNR)/final.gds $(HANDOFF_TOP)/trowel_dmc.gds
	$(call handoff_schedule,trowel_dmc,$(TOP_SDC_FUNC),$(HANDOFF_TOP)/trowel_dmc.v)
	@$(call handoff_close,trowel_dmc)

# Read-back of every view in fresh sessions, the top with the channel by its hand-off views
check-handoff:
	python3 scripts/check_handoff.py --out $(HANDOFF_OUT) --work $(HANDOFF_WORK)/check --jobs 2 \
	  --openroad '$(OPENROAD) -threads $(HANDOFF_CHECK_THREADS)'

# Small hand-written views with planted faults. The channel's manifest names a missing abstract
# and an old sum of its netlist, its GDS is empty, its abstract has no VSS pin, its slow view is cut
# off, its typical clock tree path is shorter than the fast one and its LVS netlist has no fill. Its
# slow SPEF lacks a net that the typical one has, its typical SPEF carries the slow capacitance unit
# and it has no fast SPEF. Its functional SDC still sources /opt/signoff/sdc.tcl and loads a port
# that the netlist lacks, and its shift SDC has a bare first line and misspells a command. The top
# is sound but finds no slow view of its channel, and its clean items must pass.
HANDOFF_CASE := tests/cases/handoff_bad
HANDOFF_CASE_OUT := build/tests/handoff_case
HANDOFF_CASE_FAULTS := 'manifest dmc_channel dmc_channel_old.lef' 'manifest dmc_channel dmc_channel.v' \
  'file dmc_channel dmc_channel.gds' 'gds dmc_channel' 'lef dmc_channel' 'liberty dmc_channel slow' \
  'corner_order dmc_channel' 'lvs_netlist dmc_channel' 'spef dmc_channel func slow' \
  'file dmc_channel dmc_channel_fast.spef' 'parasitics dmc_channel slow' 'parasitics dmc_channel typ' \
  'parasitics dmc_channel fast' 'spef dmc_channel func fast' 'sdc_file dmc_channel func' \
  'sdc_file dmc_channel shift' 'sdc dmc_channel shift slow' 'messages dmc_channel func slow' \
  'libraries trowel_dmc func slow' 'netlist trowel_dmc func slow'
HANDOFF_CASE_PASSES := 'manifest trowel_dmc' 'gds trowel_dmc' 'lef trowel_dmc' 'corner_order trowel_dmc' \
  'lvs_netlist trowel_dmc' 'sdc_file trowel_dmc func' 'parasitics trowel_dmc slow' \
  'parasitics trowel_dmc typ' 'parasitics trowel_dmc fast' 'spef trowel_dmc func typ' \
  'spef trowel_dmc func fast' 'timing trowel_dmc func typ' 'timing trowel_dmc shift fast'
check-handoff-case:
	@mkdir -p $(HANDOFF_CASE_OUT); status=0; \
	python3 scripts/check_handoff.py --out $(HANDOFF_CASE) --work $(HANDOFF_CASE_OUT) --jobs 4 \
	  --openroad '$(OPENROAD) -threads 1' > $(HANDOFF_CASE_OUT)/check.out 2>&1 || status=$$?; \
	test $$status -eq 1 || { cat $(HANDOFF_CASE_OUT)/check.out; echo "the hand-off check did not fail on $(HANDOFF_CASE)"; exit 1; }; \
	$(call expect_faults,$(HANDOFF_CASE_OUT)/check.out,$(HANDOFF_CASE_FAULTS)); \
	for item in $(HANDOFF_CASE_PASSES); do \
	  grep -q "^PASS $$item" $(HANDOFF_CASE_OUT)/check.out || { echo "not passed: $$item"; exit 1; }; \
	done; \
	grep '^FAIL' $(HANDOFF_CASE_OUT)/check.out

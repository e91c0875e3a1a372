# Layout stages of both levels. Included by the top Makefile after tools/tools.mk,
# which defines PNR, PNR_THREADS and OPENROAD.

CHANNEL_PNR := build/dmc_channel/pnr
CHANNEL_ABSTRACT := build/dmc_channel/abstract
TOP_PNR := build/trowel_dmc/pnr

SYNTH_CHANNEL_NETLIST ?= build/dmc_channel/synth/dmc_channel.v
SYNTH_TOP_NETLIST ?= build/trowel_dmc/synth/trowel_dmc.v
CHANNEL_SDC_FUNC ?= constraints/dmc_channel.func.sdc
TOP_SDC_FUNC ?= constraints/trowel_dmc.func.sdc
export SYNTH_CHANNEL_NETLIST SYNTH_TOP_NETLIST CHANNEL_SDC_FUNC TOP_SDC_FUNC

FLOW_COMMON := flow/common.tcl tools/tools.mk
CHANNEL_SETUP := $(FLOW_COMMON) flow/dmc_channel/setup.tcl flow/dmc_channel/settings.tcl \
  $(SYNTH_CHANNEL_NETLIST) $(CHANNEL_SDC_FUNC)
TOP_SETUP := $(FLOW_COMMON) flow/trowel_dmc/setup.tcl flow/trowel_dmc/settings.tcl \
  $(SYNTH_TOP_NETLIST) $(TOP_SDC_FUNC) $(CHANNEL_ABSTRACT)/dmc_channel.lef \
  $(CHANNEL_ABSTRACT)/dmc_channel_slow.lib

# Stages are keyed by the content of their inputs: a key file holds the sums
# and is rewritten only when they change, so a touched but unchanged input
# redoes nothing. A stage's key takes in the key of the stage before it.
# $(call layout_key,KEY,INPUTS)
layout_key = mkdir -p $(dir $1) && sha256sum $2 > $1.new \
  && if cmp -s $1.new $1; then rm -f $1.new; else mv -f $1.new $1; fi

# $(call layout_run,PNR_DIR,STAGE,SCRIPT,ENV)
layout_run = mkdir -p $1 && PNR_DIR=$1 PNR_THREADS=$(PNR_THREADS) $4 \
  $(PNR) -threads $(PNR_THREADS) -log $1/$2.log $3 > $1/$2.out 2>&1 \
  || { tail -n 30 $1/$2.out; exit 1; }

.PHONY: floorplan-channel gplace-channel place-channel cts-channel grt-channel route-channel \
  eco-channel final-channel abstract-channel picture-channel picture-channel-route check-floorplan-channel \
  floorplan-top gplace-top place-top cts-top eco-top picture-top check-floorplan-top check-floorplan check-floorplan-case \
  clean-layout LAYOUT_FORCE

LAYOUT_FORCE:

# Channel partition
floorplan-channel: $(CHANNEL_PNR)/floorplan.odb
gplace-channel: $(CHANNEL_PNR)/gplace.odb
place-channel: $(CHANNEL_PNR)/place.odb
cts-channel: $(CHANNEL_PNR)/cts.odb
grt-channel: $(CHANNEL_PNR)/grt.odb
route-channel: $(CHANNEL_PNR)/route.odb
eco-channel: $(CHANNEL_PNR)/eco.odb
CHANNEL_FINAL_REPORTS := $(foreach corner,slow typ fast,$(CHANNEL_PNR)/reports/final_$(corner)_timing.rpt)
final-channel: $(CHANNEL_PNR)/final.gds $(CHANNEL_FINAL_REPORTS)

$(CHANNEL_PNR)/floorplan.key: $(SYNTH_CHANNEL_NETLIST) LAYOUT_FORCE
	@$(call layout_key,$@,$(CHANNEL_SETUP) flow/dmc_channel/floorplan.tcl flow/dmc_channel/pdn.tcl)
$(CHANNEL_PNR)/floorplan.odb: $(CHANNEL_PNR)/floorplan.key
	$(call layout_run,$(CHANNEL_PNR),floorplan,flow/dmc_channel/floorplan.tcl)

$(CHANNEL_PNR)/gplace.key: $(CHANNEL_PNR)/floorplan.key LAYOUT_FORCE
	@$(call layout_key,$@,$< flow/dmc_channel/place.tcl)
$(CHANNEL_PNR)/gplace.odb: $(CHANNEL_PNR)/gplace.key $(CHANNEL_PNR)/floorplan.odb
	$(call layout_run,$(CHANNEL_PNR),gplace,flow/dmc_channel/place.tcl,PLACE_STEP=global)

$(CHANNEL_PNR)/place.key: $(CHANNEL_PNR)/gplace.key LAYOUT_FORCE
	@$(call layout_key,$@,$< flow/dmc_channel/place.tcl)
$(CHANNEL_PNR)/place.odb: $(CHANNEL_PNR)/place.key $(CHANNEL_PNR)/gplace.odb
	$(call layout_run,$(CHANNEL_PNR),place,flow/dmc_channel/place.tcl,PLACE_STEP=detail)

# The clock scripts read the skew schedule from the specification. Only
# the group, level and offset columns of its table enter the key, so that
# other edits of the page redo nothing.
SCHEDULE_COLUMNS := /^Skew schedule$$/ { found = 1 } \
  found && /^=+ / { if (++borders == 1) { for (i = 1; i <= length($$0); i++) \
    if (substr($$0, i, 1) == "=" && (i == 1 || substr($$0, i - 1, 1) != "=")) start[++columns] = i } \
    if (borders == 3) exit; next } \
  found && borders == 2 && substr($$0, 1, 1) != " " { print substr($$0, start[1], start[2] - start[1]) \
    substr($$0, start[2], start[3] - start[2]) substr($$0, start[4], start[5] - start[4]) }

$(CHANNEL_PNR)/cts.key: $(CHANNEL_PNR)/place.key LAYOUT_FORCE
	@mkdir -p $(CHANNEL_PNR) && awk '$(SCHEDULE_COLUMNS)' doc/spec.rst > $(CHANNEL_PNR)/skew_schedule.txt
	@$(call layout_key,$@,$< flow/dmc_channel/cts.tcl flow/dmc_channel/schedule.tcl $(CHANNEL_PNR)/skew_schedule.txt)
$(CHANNEL_PNR)/cts.odb: $(CHANNEL_PNR)/cts.key $(CHANNEL_PNR)/place.odb
	$(call layout_run,$(CHANNEL_PNR),cts,flow/dmc_channel/cts.tcl)

$(CHANNEL_PNR)/grt.key: $(CHANNEL_PNR)/cts.key LAYOUT_FORCE
	@$(call layout_key,$@,$< flow/dmc_channel/grt.tcl)
$(CHANNEL_PNR)/grt.odb: $(CHANNEL_PNR)/grt.key $(CHANNEL_PNR)/cts.odb
	$(call layout_run,$(CHANNEL_PNR),grt,flow/dmc_channel/grt.tcl)

$(CHANNEL_PNR)/route.key: $(CHANNEL_PNR)/grt.key LAYOUT_FORCE
	@$(call layout_key,$@,$< flow/dmc_channel/route.tcl)
$(CHANNEL_PNR)/route.odb: $(CHANNEL_PNR)/route.key $(CHANNEL_PNR)/grt.odb
	$(call layout_run,$(CHANNEL_PNR),route,flow/dmc_channel/route.tcl)

# The ECO runs once on the functional constraints, once more on the shift
# constraints, whose clock window the functional ones cannot see, and a last
# time on the functional ones for setup alone.
CHANNEL_SDC_SHIFT ?= constraints/dmc_channel.shift.sdc
$(CHANNEL_PNR)/eco.key: $(CHANNEL_PNR)/route.key LAYOUT_FORCE
	@$(call layout_key,$@,$< flow/dmc_channel/eco.tcl $(CHANNEL_SDC_SHIFT))
$(CHANNEL_PNR)/eco.odb: $(CHANNEL_PNR)/eco.key $(CHANNEL_PNR)/route.odb
	$(call layout_run,$(CHANNEL_PNR),eco,flow/dmc_channel/eco.tcl)
	$(call layout_run,$(CHANNEL_PNR),eco_shift,flow/dmc_channel/eco.tcl,ECO_PASS=shift SDC_PORT_WINDOW=1 CHANNEL_SDC_FUNC=$(CHANNEL_SDC_SHIFT))
	$(call layout_run,$(CHANNEL_PNR),eco_setup,flow/dmc_channel/eco.tcl,ECO_PASS=setup)

# Final views: database, DEF, netlist and SPEF, then the timing and the
# schedule of each corner in a session of its own
$(CHANNEL_PNR)/final.key: $(CHANNEL_PNR)/eco.key LAYOUT_FORCE
	@$(call layout_key,$@,$< flow/dmc_channel/final.tcl)
$(CHANNEL_PNR)/final.odb: $(CHANNEL_PNR)/final.key $(CHANNEL_PNR)/eco.odb
	$(call layout_run,$(CHANNEL_PNR),final,flow/dmc_channel/final.tcl)
$(CHANNEL_PNR)/reports/final_%_timing.rpt: $(CHANNEL_PNR)/final.odb
	$(call layout_run,$(CHANNEL_PNR),final_$*,flow/dmc_channel/final.tcl,FINAL_STEP=report PNR_CORNER=$*)

# GDS: the routed DEF with the kit's cell and SRAM layouts
KLAYOUT ?= klayout
$(CHANNEL_PNR)/gds.key: $(CHANNEL_PNR)/final.key LAYOUT_FORCE
	@$(call layout_key,$@,$< flow/dmc_channel/merge_gds.py)
$(CHANNEL_PNR)/final.gds: $(CHANNEL_PNR)/gds.key $(CHANNEL_PNR)/final.odb
	$(KLAYOUT) -zz -r flow/dmc_channel/merge_gds.py -rd def=$(CHANNEL_PNR)/final.def -rd gds=$@ \
	  > $(CHANNEL_PNR)/gds.out 2>&1 || { tail -n 30 $(CHANNEL_PNR)/gds.out; exit 1; }

# Channel abstract for the top: LEF of the routed channel, and one Liberty view per corner,
# each in a session of its own on parasitics extracted at that corner's RC
CHANNEL_VIEWS := $(foreach corner,slow typ fast,$(CHANNEL_ABSTRACT)/dmc_channel_$(corner).lib)
abstract-channel: $(CHANNEL_ABSTRACT)/dmc_channel.lef $(CHANNEL_VIEWS)

$(CHANNEL_ABSTRACT)/abstract.key: $(CHANNEL_PNR)/final.key LAYOUT_FORCE
	@$(call layout_key,$@,$< flow/dmc_channel/abstract.tcl flow/dmc_channel/abstract_corner.tcl)
$(CHANNEL_ABSTRACT)/dmc_channel.lef: $(CHANNEL_ABSTRACT)/abstract.key $(CHANNEL_PNR)/final.odb
	$(call layout_run,$(CHANNEL_ABSTRACT),abstract_lef,flow/dmc_channel/abstract.tcl,\
	  PNR_DIR=$(CHANNEL_PNR) ABSTRACT_DIR=$(CHANNEL_ABSTRACT))
$(CHANNEL_ABSTRACT)/dmc_channel_%.lib: $(CHANNEL_ABSTRACT)/abstract.key $(CHANNEL_PNR)/final.odb
	$(call layout_run,$(CHANNEL_ABSTRACT),abstract_$*,flow/dmc_channel/abstract_corner.tcl,\
	  PNR_DIR=$(CHANNEL_PNR) ABSTRACT_DIR=$(CHANNEL_ABSTRACT) PNR_CORNER=$* SDC_NO_DRIVING_CELL=1)

# Top
floorplan-top: $(TOP_PNR)/floorplan.odb
gplace-top: $(TOP_PNR)/gplace.odb
place-top: $(TOP_PNR)/place.odb

$(TOP_PNR)/floorplan.key: $(SYNTH_TOP_NETLIST) $(CHANNEL_ABSTRACT)/dmc_channel.lef $(CHANNEL_VIEWS) LAYOUT_FORCE
	@$(call layout_key,$@,$(TOP_SETUP) flow/trowel_dmc/floorplan.tcl flow/trowel_dmc/pdn.tcl)
$(TOP_PNR)/floorplan.odb: $(TOP_PNR)/floorplan.key
	$(call layout_run,$(TOP_PNR),floorplan,flow/trowel_dmc/floorplan.tcl)

$(TOP_PNR)/gplace.key: $(TOP_PNR)/floorplan.key LAYOUT_FORCE
	@$(call layout_key,$@,$< flow/trowel_dmc/place.tcl)
$(TOP_PNR)/gplace.odb: $(TOP_PNR)/gplace.key $(TOP_PNR)/floorplan.odb
	$(call layout_run,$(TOP_PNR),gplace,flow/trowel_dmc/place.tcl,PLACE_STEP=global)

$(TOP_PNR)/place.key: $(TOP_PNR)/gplace.key LAYOUT_FORCE
	@$(call layout_key,$@,$< flow/trowel_dmc/place.tcl)
$(TOP_PNR)/place.odb: $(TOP_PNR)/place.key $(TOP_PNR)/gplace.odb
	$(call layout_run,$(TOP_PNR),place,flow/trowel_dmc/place.tcl,PLACE_STEP=detail)

.PHONY: grt-top route-top final-top gds-top
cts-top: $(TOP_PNR)/cts.odb
grt-top: $(TOP_PNR)/grt.odb
route-top: $(TOP_PNR)/route.odb
eco-top: $(TOP_PNR)/eco.odb
final-top: $(TOP_PNR)/final.odb
gds-top: $(TOP_PNR)/final.gds

# The SRAM clock offset comes from the specification's skew schedule, of
# which only the table enters the key
$(TOP_PNR)/cts.key: $(TOP_PNR)/place.key LAYOUT_FORCE
	@mkdir -p $(TOP_PNR) && awk '/^Skew schedule$$/ { found = 1 } found { print } \
	  found && /^=+ / { if (++borders == 3) exit }' doc/spec.rst > $(TOP_PNR)/skew_schedule.rst
	@$(call layout_key,$@,$< flow/trowel_dmc/cts.tcl flow/trowel_dmc/clock.tcl $(TOP_PNR)/skew_schedule.rst)
$(TOP_PNR)/cts.odb: $(TOP_PNR)/cts.key $(TOP_PNR)/place.odb
	$(call layout_run,$(TOP_PNR),cts,flow/trowel_dmc/cts.tcl)

$(TOP_PNR)/grt.key: $(TOP_PNR)/cts.key LAYOUT_FORCE
	@$(call layout_key,$@,$< flow/trowel_dmc/grt.tcl)
$(TOP_PNR)/grt.odb: $(TOP_PNR)/grt.key $(TOP_PNR)/cts.odb
	$(call layout_run,$(TOP_PNR),grt,flow/trowel_dmc/grt.tcl)

$(TOP_PNR)/route.key: $(TOP_PNR)/grt.key LAYOUT_FORCE
	@$(call layout_key,$@,$< flow/trowel_dmc/route.tcl)
$(TOP_PNR)/route.odb: $(TOP_PNR)/route.key $(TOP_PNR)/grt.odb
	$(call layout_run,$(TOP_PNR),route,flow/trowel_dmc/route.tcl)

# The ECO first measures the clock branches in OpenSTA on the routed DEF
# and sets them. Rounds of measuring on the routed result and setting again
# then bring the scheduled branches, the reorder SRAMs' clock pins, to their
# planned offset from the registers of their clock; a round with nothing to
# move ends them. Hold in scan shift is repaired next, in a session that
# reads the shift constraints in place of the functional ones, and setup in
# func once more after it. Neither moves a clock cell; the measurement of
# the last result fails the stage when a scheduled pin stands more than
# 0.10 ns from its plan.
TOP_SDC_SHIFT ?= constraints/trowel_dmc.shift.sdc
TOP_SCHEDULE_ROUNDS := 1 2 3
eco_clock_run = PNR_DIR=$(TOP_PNR) ECO_DEF=$1 $3 $(OPENROAD) -threads $(PNR_THREADS) flow/trowel_dmc/eco_clock.tcl \
  > $(TOP_PNR)/$2.out 2>&1 || { tail -n 30 $(TOP_PNR)/$2.out; exit 1; }
$(TOP_PNR)/eco.key: $(TOP_PNR)/route.key LAYOUT_FORCE
	@$(call layout_key,$@,$< flow/trowel_dmc/eco.tcl flow/trowel_dmc/eco_clock.tcl flow/trowel_dmc/branches.tcl \
	  flow/trowel_dmc/eco_schedule.tcl flow/trowel_dmc/eco_shift.tcl flow/trowel_dmc/eco_setup.tcl $(TOP_SDC_SHIFT))
$(TOP_PNR)/eco.odb: $(TOP_PNR)/eco.key $(TOP_PNR)/route.odb
	$(call eco_clock_run,$(TOP_PNR)/route.def,eco_clock,ECO_CLOCK_OUT=$(TOP_PNR)/eco_clock.tcl)
	$(call layout_run,$(TOP_PNR),eco,flow/trowel_dmc/eco.tcl)
	rm -f $(TOP_PNR)/eco_schedule* $(TOP_PNR)/reports/eco_schedule*
	for round in $(TOP_SCHEDULE_ROUNDS); do \
	  $(call eco_clock_run,$(TOP_PNR)/eco.def,eco_schedule$${round}_clock,ECO_CLOCK_SCOPE=schedule \
	    ECO_CLOCK_OUT=$(TOP_PNR)/eco_schedule$${round}_clock.tcl \
	    ECO_CLOCK_REPORT=$(TOP_PNR)/reports/eco_schedule$${round}_clock.rpt); \
	  $(call layout_run,$(TOP_PNR),eco_schedule$$round,flow/trowel_dmc/eco_schedule.tcl,\
	    ECO_ROUND=$$round ECO_CLOCK_IN=$(TOP_PNR)/eco_schedule$${round}_clock.tcl); \
	  if grep -q "nothing changed" $(TOP_PNR)/eco_schedule$$round.out; then break; fi; \
	done
	$(call layout_run,$(TOP_PNR),eco_shift,flow/trowel_dmc/eco_shift.tcl,TOP_SDC_FUNC=$(TOP_SDC_SHIFT))
	$(call layout_run,$(TOP_PNR),eco_setup,flow/trowel_dmc/eco_setup.tcl)
	$(call eco_clock_run,$(TOP_PNR)/eco.def,eco_clock_after,ECO_CLOCK_SCOPE=schedule ECO_CLOCK_CHECK=1 \
	  ECO_CLOCK_REPORT=$(TOP_PNR)/reports/eco_clock_after.rpt)

# Final views: database, DEF, netlist and SPEF
$(TOP_PNR)/final.key: $(TOP_PNR)/eco.key LAYOUT_FORCE
	@$(call layout_key,$@,$< flow/trowel_dmc/final.tcl)
$(TOP_PNR)/final.odb: $(TOP_PNR)/final.key $(TOP_PNR)/eco.odb
	$(call layout_run,$(TOP_PNR),final,flow/trowel_dmc/final.tcl)

# GDS: the routed DEF with the kit's cells and SRAMs and the routed channel,
# which is placed four times
CHANNEL_GDS := $(CHANNEL_PNR)/final.gds
$(TOP_PNR)/gds.key: $(TOP_PNR)/final.key LAYOUT_FORCE
	@$(call layout_key,$@,$< flow/trowel_dmc/merge_gds.py $(CHANNEL_GDS) $(CHANNEL_ABSTRACT)/dmc_channel.lef)
$(TOP_PNR)/final.gds: $(TOP_PNR)/gds.key $(TOP_PNR)/final.odb
	$(KLAYOUT) -zz -r flow/trowel_dmc/merge_gds.py -rd def=$(TOP_PNR)/final.def \
	  -rd channel_lef=$(CHANNEL_ABSTRACT)/dmc_channel.lef -rd channel_gds=$(CHANNEL_GDS) -rd gds=$@ \
	  > $(TOP_PNR)/gds.out 2>&1 || { tail -n 30 $(TOP_PNR)/gds.out; exit 1; }

# Floorplan and scan check on the placed DEF
check-floorplan-channel: $(CHANNEL_PNR)/place.odb
	CHECK_LEVEL=dmc_channel CHECK_DEF=$(CHANNEL_PNR)/place.def \
	  CHECK_START_DEF=$(CHANNEL_PNR)/floorplan.def \
	  $(OPENROAD) scripts/check_floorplan.tcl
check-floorplan-top: $(TOP_PNR)/place.odb
	CHECK_LEVEL=trowel_dmc CHECK_DEF=$(TOP_PNR)/place.def \
	  CHECK_START_DEF=$(TOP_PNR)/floorplan.def CHECK_LEFS=$(CHANNEL_ABSTRACT)/dmc_channel.lef \
	  $(OPENROAD) scripts/check_floorplan.tcl
check-floorplan: check-floorplan-case check-floorplan-channel

# The check must fail on a small channel with known faults
FLOORPLAN_CASE := tests/cases/floorplan_bad/bad_channel.def
FLOORPLAN_CASE_FAULTS := shape utilization_start supply_pins 'chain scan_in\[0\]' 'sram u_sram_high' \
  'supply u_sram_high' pins_south scan_swap grid_layers
check-floorplan-case:
	@mkdir -p build/tests
	@status=0; missed=0; \
	  CHECK_LEVEL=dmc_channel CHECK_DEF=$(FLOORPLAN_CASE) CHECK_START_DEF=$(FLOORPLAN_CASE) \
	  $(OPENROAD) scripts/check_floorplan.tcl > build/tests/check_floorplan_case.out 2>&1 || status=$$?; \
	  for item in $(FLOORPLAN_CASE_FAULTS); do \
	    grep -q "^FAIL $$item" build/tests/check_floorplan_case.out || { echo "not caught: $$item"; missed=1; }; \
	  done; \
	  grep '^floorplan:' build/tests/check_floorplan_case.out || true; \
	  if [ $$status -ne 1 ] || [ $$missed -ne 0 ]; then echo "the floorplan check missed faults of $(FLOORPLAN_CASE)"; exit 1; fi

# Layout pictures for the documents
picture-channel: $(CHANNEL_PNR)/place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CHANNEL_PNR)/place.def PICTURE_PNG=doc/images/dmc_channel.png PICTURE_RESOLUTION=3.5 \
	  $(OPENROAD) flow/picture.tcl > $(CHANNEL_PNR)/picture.out 2>&1 || { tail -n 20 $(CHANNEL_PNR)/picture.out; exit 1; }
picture-channel-route: $(CHANNEL_PNR)/final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CHANNEL_PNR)/final.def PICTURE_PNG=doc/images/dmc_channel_route.png PICTURE_RESOLUTION=3.5 \
	  $(OPENROAD) flow/picture.tcl > $(CHANNEL_PNR)/picture_route.out 2>&1 || { tail -n 20 $(CHANNEL_PNR)/picture_route.out; exit 1; }
picture-top: $(TOP_PNR)/final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_PNR)/final.def PICTURE_PNG=doc/images/trowel_dmc.png PICTURE_RESOLUTION=5 \
	  PICTURE_LEFS=$(CHANNEL_ABSTRACT)/dmc_channel.lef \
	  $(OPENROAD) flow/picture.tcl > $(TOP_PNR)/picture.out 2>&1 || { tail -n 20 $(TOP_PNR)/picture.out; exit 1; }

clean-layout:
	rm -rf $(CHANNEL_PNR) $(CHANNEL_ABSTRACT) $(TOP_PNR)

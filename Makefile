# TROWEL-DMC: synthesis, layout and checks of the channel partition and the top

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

BUILD := build
SIGNOFF_JOBS ?= 4
# Mutant runs are many short simulations, and CI runs its steps one at a time.
MUTANT_JOBS ?= 8

# Kit views
PDK_ROOT ?= /opt/pdk
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_TECH_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
KIT_CELL_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
KIT_LIB_SLOW := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
KIT_LIB_TYP := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
KIT_LIB_FAST := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_NAMES := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
SRAM_LEF := $(foreach name,$(SRAM_NAMES),$(KIT_REF)/sg13g2_sram/lef/$(name).lef)
SRAM_LIB_SLOW := $(foreach name,$(SRAM_NAMES),$(KIT_REF)/sg13g2_sram/lib/$(name)_slow_1p08V_125C.lib)
SRAM_LIB_TYP := $(foreach name,$(SRAM_NAMES),$(KIT_REF)/sg13g2_sram/lib/$(name)_typ_1p20V_25C.lib)
# The SRAM fast view is characterized at -55 C, not at the -40 C of the cells.
SRAM_LIB_FAST := $(foreach name,$(SRAM_NAMES),$(KIT_REF)/sg13g2_sram/lib/$(name)_fast_1p32V_m55C.lib)
export PDK_ROOT KIT_REF KIT_TECH_LEF KIT_CELL_LEF KIT_LIB_SLOW KIT_LIB_TYP KIT_LIB_FAST

export SRAM_NAMES SRAM_LEF SRAM_LIB_SLOW SRAM_LIB_TYP SRAM_LIB_FAST

# Sources, as the design descriptions list them
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $1)
CHANNEL_RTL := $(call design_files,designs/dmc_channel.json)
TOP_RTL := $(call design_files,designs/trowel_dmc.json)

# Constraints
CHANNEL_SDC_FUNC := constraints/dmc_channel.func.sdc
CHANNEL_SDC_SHIFT := constraints/dmc_channel.shift.sdc
TOP_SDC_FUNC := constraints/trowel_dmc.func.sdc
TOP_SDC_SHIFT := constraints/trowel_dmc.shift.sdc
export CHANNEL_SDC_FUNC CHANNEL_SDC_SHIFT TOP_SDC_FUNC TOP_SDC_SHIFT

# Stage outputs
CHANNEL_SYNTH_DIR := $(BUILD)/dmc_channel/synth
TOP_SYNTH_DIR := $(BUILD)/trowel_dmc/synth
SYNTH_CHANNEL_NETLIST := $(CHANNEL_SYNTH_DIR)/dmc_channel.v
SYNTH_TOP_NETLIST := $(TOP_SYNTH_DIR)/trowel_dmc.v
CHANNEL_GPLACE_NETLIST := $(BUILD)/dmc_channel/pnr/gplace.v
CHANNEL_PLACED_DEF := $(BUILD)/dmc_channel/pnr/place.def
export SYNTH_CHANNEL_NETLIST SYNTH_TOP_NETLIST

.PHONY: all synth-channel synth-top synth-units synth-units-channel synth-units-top \
  synth-channel-depth queue-depth-sweep owed-depth-sweep bench bench-channel bench-top mutants \
  mutants-channel mutants-top coverage coverage-channel coverage-top early early-channel early-top \
  equivalence model ci signoff \
  signoff-channel signoff-top versions
.DEFAULT_GOAL := all

all: synth-channel synth-top

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include flow/handoff.mk

# Content keys
# A key file holds the sha256 of a stage's input files and settings, and is rewritten only when
# they change. Stages depend on their key, so a build folder restored from a cache with new dates
# is not rebuilt, and an edit that leaves the content as it was is not either.
FORCE:

# $(call content_key,FILES,SETTINGS), as the recipe of a key file
define content_key
$(shell mkdir -p $(@D))$(file >$@.settings,$2)
@sha256sum $1 $@.settings > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

SYNTH_INPUTS := tools/synth.tcl tools/tools.mk /opt/signoff/sdc.tcl $(KIT_LIB_SLOW) $(SRAM_LIB_SLOW) $(KIT_TECH_LEF)

# Synthesis
$(CHANNEL_SYNTH_DIR)/inputs.key: FORCE
	$(call content_key,$(CHANNEL_RTL) $(CHANNEL_SDC_FUNC) $(SYNTH_INPUTS),$(CHANNEL_RTL) $(SYNTH_DONT_USE))

$(SYNTH_CHANNEL_NETLIST): $(CHANNEL_SYNTH_DIR)/inputs.key
	rm -rf $(CHANNEL_SYNTH_DIR)/stages
	$(call synthesize,dmc_channel,$(CHANNEL_SYNTH_DIR),$(CHANNEL_RTL),$(CHANNEL_SDC_FUNC),ctl_rst_n ring_rst_n)
	cat $(CHANNEL_SYNTH_DIR)/summary.txt

$(TOP_SYNTH_DIR)/inputs.key: FORCE
	$(call content_key,$(TOP_RTL) $(TOP_SDC_FUNC) $(SYNTH_INPUTS),$(TOP_RTL) $(SYNTH_DONT_USE))

# The channel stays a black box here; it is hardened on its own.
$(SYNTH_TOP_NETLIST): $(TOP_SYNTH_DIR)/inputs.key
	rm -rf $(TOP_SYNTH_DIR)/stages
	$(call synthesize,trowel_dmc,$(TOP_SYNTH_DIR),$(TOP_RTL),$(TOP_SDC_FUNC),ctl_rst_n fab_rst_n ring_rst_n,dmc_channel)
	cat $(TOP_SYNTH_DIR)/summary.txt

synth-channel: $(SYNTH_CHANNEL_NETLIST)
synth-top: $(SYNTH_TOP_NETLIST)

# Each level's layout starts from its current netlist.
$(BUILD)/dmc_channel/pnr/floorplan.key: $(SYNTH_CHANNEL_NETLIST)
$(BUILD)/trowel_dmc/pnr/floorplan.key: $(SYNTH_TOP_NETLIST)

# Cells by unit, for sizing only: the units are kept apart, which the real netlists do not do.
# CQ_DEPTH=N sizes the channel at another queue depth, in a folder of its own under build/sizing,
# so the netlists that layout reads are never built with it.
CQ_DEPTH :=
CHANNEL_PARAMS := $(if $(CQ_DEPTH),CQ_DEPTH=$(CQ_DEPTH))
CHANNEL_SIZING_DIR := $(if $(CQ_DEPTH),$(BUILD)/sizing/dmc_channel_cq$(CQ_DEPTH),$(BUILD)/dmc_channel)
CHANNEL_UNITS := ch_ingress cmd_queue bank_ctrl sched wr_buf dfi_ctrl rd_return ring_node ch_regs
TOP_UNITS := axi_port cdc_fifo cdc_count req_dispatch rob ring_node top_regs

synth-units: synth-units-channel synth-units-top

synth-units-channel:
	mkdir -p $(CHANNEL_SIZING_DIR)/synth_units
	SYNTH_KEEP='$(CHANNEL_UNITS)' $(call synthesize,dmc_channel,$(CHANNEL_SIZING_DIR)/synth_units,$(CHANNEL_RTL),$(CHANNEL_SDC_FUNC),ctl_rst_n ring_rst_n,,,$(CHANNEL_PARAMS))
	cat $(CHANNEL_SIZING_DIR)/synth_units/units.txt

synth-units-top:
	mkdir -p $(BUILD)/trowel_dmc/synth_units
	SYNTH_KEEP='$(TOP_UNITS)' $(call synthesize,trowel_dmc,$(BUILD)/trowel_dmc/synth_units,$(TOP_RTL),$(TOP_SDC_FUNC),ctl_rst_n fab_rst_n ring_rst_n,dmc_channel)
	cat $(BUILD)/trowel_dmc/synth_units/units.txt

# The flat channel at another queue depth, as the size check counts a netlist
synth-channel-depth:
	@test -n '$(CQ_DEPTH)' || { echo 'synth-channel-depth: give CQ_DEPTH'; exit 1; }
	mkdir -p $(CHANNEL_SIZING_DIR)/synth
	$(call synthesize,dmc_channel,$(CHANNEL_SIZING_DIR)/synth,$(CHANNEL_RTL),$(CHANNEL_SDC_FUNC),ctl_rst_n ring_rst_n,,,$(CHANNEL_PARAMS))
	cat $(CHANNEL_SIZING_DIR)/synth/summary.txt

# Queue-depth sweep
# The channel bench's page-hit workload at each accepted depth, built with Verilator as signoff
# runs the bench. The bench prints BENCH FAIL and still exits 0, so its log is judged here.
SWEEP_DEPTHS := 8 16 24
SWEEP_MIN_MBPS := 1086
SWEEP_DIR := $(BUILD)/sizing/sweep
CHANNEL_BENCH_FILES := tb/common/dmc_ref_pkg.sv tb/common/ddr2_dfi_model.sv tb/channel/dmc_channel_cq_tb.sv

SWEEP_SRC ?= .
queue-depth-sweep:
	@mkdir -p $(SWEEP_DIR); failed=0; \
	for depth in $(SWEEP_DEPTHS); do \
	  log=$(SWEEP_DIR)/workload_cq$$depth.log; \
	  verilator --binary --timing -Wno-fatal -j 2 --Mdir $(SWEEP_DIR)/cq$$depth \
	    -I$(SWEEP_SRC)/tb/channel -f $(SWEEP_SRC)/tb/channel/dmc_channel_tb.f $(addprefix $(SWEEP_SRC)/,$(CHANNEL_RTL) $(CHANNEL_BENCH_FILES)) \
	    --top-module dmc_channel_cq_tb -GCQ_DEPTH=$$depth > $(SWEEP_DIR)/build_cq$$depth.log 2>&1 \
	    || { tail -n 20 $(SWEEP_DIR)/build_cq$$depth.log; failed=1; continue; }; \
	  $(SWEEP_DIR)/cq$$depth/Vdmc_channel_cq_tb +test=workload > $$log 2>&1 || failed=1; \
	  mbps=$$(awk '$$1 == "FIGURE" && $$2 == "channel_mbps" { print $$3 }' $$log); \
	  if [ -z "$$mbps" ]; then echo "CQ_DEPTH $$depth: no channel_mbps in $$log"; failed=1; continue; fi; \
	  echo "CQ_DEPTH $$depth: FIGURE channel_mbps $$mbps"; \
	  grep -q '^BENCH PASS' $$log || { echo "CQ_DEPTH $$depth: no BENCH PASS in $$log"; failed=1; }; \
	  [ "$$mbps" -ge $(SWEEP_MIN_MBPS) ] || { echo "CQ_DEPTH $$depth: below $(SWEEP_MIN_MBPS)"; failed=1; }; \
	done; \
	test $$failed -eq 0

# The channel bench's owed run at both ends of the accepted depths, from the sweep's builds. The
# run fails when a critical read waits longer than the specification's bound for its depth.
OWED_DEPTHS := 8 24
owed-depth-sweep: queue-depth-sweep
	@failed=0; \
	for depth in $(OWED_DEPTHS); do \
	  log=$(SWEEP_DIR)/owed_cq$$depth.log; \
	  $(SWEEP_DIR)/cq$$depth/Vdmc_channel_cq_tb +test=owed > $$log 2>&1 || failed=1; \
	  grep '^owed [a-z]*: worst\|^owed bound\|^FIGURE crit_read_owed_cycles' $$log | sed "s/^/CQ_DEPTH $$depth: /"; \
	  grep -q '^FIGURE crit_read_owed_cycles' $$log || { echo "CQ_DEPTH $$depth: no crit_read_owed_cycles in $$log"; failed=1; }; \
	  grep -q '^BENCH PASS' $$log || { echo "CQ_DEPTH $$depth: no BENCH PASS in $$log"; failed=1; }; \
	done; \
	test $$failed -eq 0

# Testbenches, coverage and mutants on the RTL
CONFIG_CHANNEL ?= dmc_channel
CONFIG_TOP ?= trowel_dmc
bench: bench-channel bench-top

bench-channel:
	signoff run signoff/$(CONFIG_CHANNEL).toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(CONFIG_CHANNEL).bench

bench-top:
	signoff run signoff/$(CONFIG_TOP).toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(CONFIG_TOP).bench

coverage: coverage-channel coverage-top

coverage-channel:
	signoff run signoff/$(CONFIG_CHANNEL).toml --only coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(CONFIG_CHANNEL).coverage

coverage-top:
	signoff run signoff/$(CONFIG_TOP).toml --only coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(CONFIG_TOP).coverage

mutants: mutants-channel mutants-top

mutants-channel:
	signoff run signoff/$(CONFIG_CHANNEL).toml --only mutants -j $(MUTANT_JOBS) --out $(BUILD)/signoff/$(CONFIG_CHANNEL).mutants

mutants-top:
	signoff run signoff/$(CONFIG_TOP).toml --only mutants -j $(MUTANT_JOBS) --out $(BUILD)/signoff/$(CONFIG_TOP).mutants

# Constraints against the placed channel and the synthesized top
early: early-channel early-top

early-channel: place-channel
	signoff run signoff/dmc_channel.toml --early $(CHANNEL_PLACED_DEF) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/dmc_channel.early

early-top: $(SYNTH_TOP_NETLIST)
	signoff run signoff/trowel_dmc.toml --early $(SYNTH_TOP_NETLIST) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/trowel_dmc.early

# The channel after global placement, scan stitched, against its RTL in functional mode
equivalence: $(SYNTH_CHANNEL_NETLIST) gplace-channel
	$(call equivalence,$(BUILD)/dmc_channel/equivalence,dmc_channel,$(CHANNEL_RTL),$(CHANNEL_GPLACE_NETLIST),$(CHANNEL_SYNTH_DIR)/stages,ctl_clk ring_clk,scan_out)

# Protocol models, outside CI
model:
	$(MAKE) -C model

# The CI test: every step runs, and the last line counts them.
CI_STEPS := bench-channel bench-top coverage-channel coverage-top mutants-channel mutants-top \
  gplace-channel check-floorplan checks-cases equivalence early-channel early-top

ci:
	@mkdir -p $(BUILD); passed=0; failed=0; : > $(BUILD)/ci.txt; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=pass; passed=$$((passed + 1)); \
	  else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-26s %-5s %5d s\n' $$step $$result $$(( $$(date +%s) - start )) >> $(BUILD)/ci.txt; \
	done; \
	echo "ci: $$passed passed, $$failed failed" >> $(BUILD)/ci.txt; \
	cat $(BUILD)/ci.txt; \
	test $$failed -eq 0

# Full sign-off of both levels and the project's own checks of the targets that sign-off does not
# measure, outside CI. SIGNOFF_FLAGS passes options to both runs, such as --record and --release.
SIGNOFF_FLAGS ?=
signoff: signoff-channel signoff-top
	$(MAKE) --no-print-directory checks

signoff-channel: final-channel
	signoff run signoff/dmc_channel.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: signoff-channel abstract-channel gds-top
	signoff run signoff/trowel_dmc.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

versions:
	@$(TOOL_VERSIONS)

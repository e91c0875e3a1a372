# The project's own checks of the targets that sign-off does not measure, and the faulty cases
# that each of them must fail on. Included by the top Makefile after flow/flow.mk.
#
# CHECK_STAGE picks the layouts: final (the default) takes each level's routed DEF and the final
# netlist and parasitics that sign-off wrote; a stage such as place or cts takes that stage's DEF
# and netlist, without parasitics, which is for trying the scripts only.

CHECK_STAGE ?= final
CHECKS_DIR := build/checks
CHECKS_PENDING := $(CHECKS_DIR)/pending
CHECK_THREADS := 2

# The layouts judged: the released ones unless an ECO names its own folders
CHECK_CHANNEL_PNR ?= build/dmc_channel/pnr
CHECK_TOP_PNR ?= build/trowel_dmc/pnr
CHANNEL_LEF_VIEW ?= build/dmc_channel/abstract/dmc_channel.lef
CHANNEL_STAGE_DEF := $(CHECK_CHANNEL_PNR)/$(CHECK_STAGE).def
TOP_STAGE_DEF := $(CHECK_TOP_PNR)/$(CHECK_STAGE).def
CHANNEL_STAGE_NETLIST := $(CHECK_CHANNEL_PNR)/$(CHECK_STAGE).v
TOP_STAGE_NETLIST := $(CHECK_TOP_PNR)/$(CHECK_STAGE).v
SIGNOFF_CHANNEL_OUT ?= build/signoff/dmc_channel
SIGNOFF_TOP_OUT ?= build/signoff/trowel_dmc

# Netlists and parasitics for timing: sign-off's own at the final stage, with each corner's RC.
# CHECK_PARASITICS=flow takes the flow's final netlist and its one extraction instead, before
# sign-off has run.
CHECK_PARASITICS ?= signoff
ifeq ($(CHECK_STAGE),final)
ifeq ($(CHECK_PARASITICS),flow)
TIMING_CHANNEL_NETLIST := $(CHANNEL_STAGE_NETLIST)
TIMING_TOP_NETLIST := $(TOP_STAGE_NETLIST)
channel_spef = $(CHECK_CHANNEL_PNR)/final.spef
top_spef = $(CHECK_TOP_PNR)/final.spef
else
TIMING_CHANNEL_NETLIST := $(SIGNOFF_CHANNEL_OUT)/layout/final.v
TIMING_TOP_NETLIST := $(SIGNOFF_TOP_OUT)/layout/final.v
# Sign-off names each SPEF after its corner, as the kit's Liberty files end
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
spef_of = $(firstword $(wildcard $1/parasitics/$(SIGNOFF_CORNER_$2)*.spef) $1/parasitics/$(SIGNOFF_CORNER_$2).spef)
channel_spef = $(call spef_of,$(SIGNOFF_CHANNEL_OUT),$1)
top_spef = $(call spef_of,$(SIGNOFF_TOP_OUT),$1)
endif
TIMING_PARASITICS = CLOCK_CHANNEL_SPEF=$(call channel_spef,$1) CLOCK_TOP_SPEF=$(call top_spef,$1) \
  FLAT_CHANNEL_SPEF=$(call channel_spef,$1) FLAT_TOP_SPEF=$(call top_spef,$1)
CHANNEL_TIMING_SPEFS := $(sort $(foreach corner,slow fast,$(call channel_spef,$(corner))))
TIMING_SPEFS := $(CHANNEL_TIMING_SPEFS) $(sort $(foreach corner,slow fast,$(call top_spef,$(corner))))
SKEW_TABLE := runs/skew_schedule.rst
SKEW_SINKS := runs/skew_schedule_sinks.tsv
else
CHANNEL_TIMING_SPEFS :=
TIMING_SPEFS :=
TIMING_CHANNEL_NETLIST := $(CHANNEL_STAGE_NETLIST)
TIMING_TOP_NETLIST := $(TOP_STAGE_NETLIST)
TIMING_PARASITICS = CLOCK_NO_SPEF=1 FLAT_NO_SPEF=1
SKEW_TABLE := $(CHECKS_DIR)/clock/skew_schedule_$(CHECK_STAGE).rst
SKEW_SINKS := $(CHECKS_DIR)/clock/skew_schedule_sinks_$(CHECK_STAGE).tsv
endif

# $(call need,KEY,FILES): a missing input stops the check with a pending row
need = mkdir -p $(CHECKS_PENDING); for file in $2; do \
  test -e $$file || { echo "$1   not run: $$file does not exist" | tee $(CHECKS_PENDING)/$1.txt; exit 1; }; done

# $(call expect_faults,OUTPUT,FAULTS): every planted fault must be reported as a FAIL line
expect_faults = missed=0; for item in $2; do \
  grep -q "^FAIL $$item" $1 || { echo "not caught: $$item"; missed=1; }; done; test $$missed -eq 0

.PHONY: checks checks-cases check-floorplan-final check-floorplan-final-channel check-floorplan-final-top \
  check-keepout-case check-clocks check-clocks-channel check-clocks-top check-clocks-case \
  check-hold-buffers check-hold-buffers-channel check-hold-buffers-top check-hold-case \
  check-flat-timing check-flat-case check-ir-split check-ir-case check-xcheck check-xcheck-case \
  check-scan-shift check-scan-channel check-scan-top check-scan-case check-crit-owed check-crit-owed-case

# Every script on the final layouts. Each step runs; the pending rows of those that fail are
# gathered in build/checks/pending.txt.
CHECK_STEPS := check-floorplan-final check-clocks check-hold-buffers check-flat-timing \
  check-ir-split check-xcheck check-scan-shift check-crit-owed
CHECK_CASES := check-floorplan-case check-keepout-case check-clocks-case check-hold-case \
  check-flat-case check-ir-case check-xcheck-case check-scan-case check-handoff-case check-crit-owed-case

checks:
	@mkdir -p $(CHECKS_PENDING); rm -f $(CHECKS_PENDING)/*.txt; passed=0; failed=0; \
	: > $(CHECKS_DIR)/checks.txt; \
	for step in $(CHECK_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=pass; passed=$$((passed + 1)); \
	  else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-24s %-5s %5d s\n' $$step $$result $$(( $$(date +%s) - start )) >> $(CHECKS_DIR)/checks.txt; \
	done; \
	cat $(CHECKS_PENDING)/*.txt 2>/dev/null > $(CHECKS_DIR)/pending.txt || true; \
	echo "checks: $$passed passed, $$failed failed" >> $(CHECKS_DIR)/checks.txt; \
	cat $(CHECKS_DIR)/checks.txt; \
	if [ -s $(CHECKS_DIR)/pending.txt ]; then echo "rows for signoff/pending:"; cat $(CHECKS_DIR)/pending.txt; fi; \
	test $$failed -eq 0

checks-cases:
	@passed=0; failed=0; \
	for step in $(CHECK_CASES); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else echo "$$step: FAIL"; failed=$$((failed + 1)); fi; \
	done; \
	echo "checks-cases: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Floorplan and keep-out on the routed DEFs
# $(call floorplan_final,LEVEL,DEF,LEFS,OUT)
floorplan_final = status=0; \
  CHECK_LEVEL=$1 CHECK_DEF=$2 CHECK_START_DEF=build/$1/pnr/floorplan.def CHECK_LEFS='$3' CHECK_ROUTED=1 \
  $(OPENROAD) -threads $(CHECK_THREADS) scripts/check_floorplan.tcl > $4.out 2>&1 || status=1; \
  grep -h '^FAIL\|^floorplan:\|^Error' $4.out || true; \
  if [ $$status -ne 0 ]; then \
    grep -h '^FAIL' $4.out | sed 's/^FAIL \([^:]*\): /floorplan   $1 \1: /' | cut -c1-150 > $(CHECKS_PENDING)/$(notdir $4).txt; \
    test -s $(CHECKS_PENDING)/$(notdir $4).txt || echo "floorplan   $1: the check stopped, see $4.out" > $(CHECKS_PENDING)/$(notdir $4).txt; \
  fi; \
  test $$status -eq 0

check-floorplan-final:
	@status=0; $(MAKE) --no-print-directory check-floorplan-final-channel || status=1; \
	$(MAKE) --no-print-directory check-floorplan-final-top || status=1; test $$status -eq 0

check-floorplan-final-channel:
	@$(call need,floorplan_channel,$(CHANNEL_STAGE_DEF))
	@$(call floorplan_final,dmc_channel,$(CHANNEL_STAGE_DEF),,$(CHECKS_DIR)/floorplan_channel)

check-floorplan-final-top:
	@$(call need,floorplan_top,$(TOP_STAGE_DEF) $(CHANNEL_LEF_VIEW))
	@$(call floorplan_final,trowel_dmc,$(TOP_STAGE_DEF),$(CHANNEL_LEF_VIEW),$(CHECKS_DIR)/floorplan_top)

# A small top with a wide plain channel, an oversized blockage and a cell and a wire in the
# keep-out; placed, it must fail for having no routing to judge.
KEEPOUT_CASE := tests/cases/keepout_bad
check-keepout-case:
	@mkdir -p $(CHECKS_DIR); status=0; \
	CHECK_LEVEL=trowel_dmc CHECK_DEF=$(KEEPOUT_CASE)/bad_top_routed.def CHECK_START_DEF=$(KEEPOUT_CASE)/bad_top_routed.def \
	  CHECK_LEFS=$(KEEPOUT_CASE)/dmc_channel.lef CHECK_ROUTED=1 $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(CHECKS_DIR)/keepout_case_routed.out 2>&1 || status=$$?; \
	test $$status -eq 1 || { echo "the floorplan check did not fail on $(KEEPOUT_CASE)/bad_top_routed.def"; exit 1; }; \
	$(call expect_faults,$(CHECKS_DIR)/keepout_case_routed.out,keepout_size keepout_cells keepout_wires channel_row); \
	status=0; \
	CHECK_LEVEL=trowel_dmc CHECK_DEF=$(KEEPOUT_CASE)/bad_top_placed.def CHECK_START_DEF=$(KEEPOUT_CASE)/bad_top_placed.def \
	  CHECK_LEFS=$(KEEPOUT_CASE)/dmc_channel.lef CHECK_ROUTED=1 $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(CHECKS_DIR)/keepout_case_placed.out 2>&1 || status=$$?; \
	test $$status -eq 1 || { echo "the floorplan check did not fail on $(KEEPOUT_CASE)/bad_top_placed.def"; exit 1; }; \
	$(call expect_faults,$(CHECKS_DIR)/keepout_case_placed.out,routed 'keepout_wires: no signal net'); \
	grep -h '^FAIL keepout\|^FAIL channel_row\|^FAIL routed' $(CHECKS_DIR)/keepout_case_routed.out $(CHECKS_DIR)/keepout_case_placed.out

# Clock insertion, skew and the skew schedule
# $(call clock_arrivals,LEVEL,CORNER,SDC,CHANNEL_NETLIST,TOP_NETLIST,OUT,PARASITICS)
clock_arrivals = CLOCK_LEVEL=$1 CLOCK_CORNER=$2 CLOCK_SDC=$3 CLOCK_CHANNEL_NETLIST=$4 CLOCK_TOP_NETLIST=$5 \
  CLOCK_OUT=$6.tsv $7 sta -no_init -exit -threads $(CHECK_THREADS) scripts/clock_arrivals.tcl > $6.out 2>&1 \
  || { tail -n 20 $6.out; exit 1; }

check-clocks:
	@status=0; $(MAKE) --no-print-directory check-clocks-channel || status=1; \
	$(MAKE) --no-print-directory check-clocks-top || status=1; test $$status -eq 0

check-clocks-channel:
	@$(call need,clock_insertion_channel,$(TIMING_CHANNEL_NETLIST) $(CHANNEL_TIMING_SPEFS))
	@mkdir -p $(CHECKS_DIR)/clock
	@$(call clock_arrivals,dmc_channel,slow,$(CHANNEL_SDC_FUNC),$(TIMING_CHANNEL_NETLIST),,$(CHECKS_DIR)/clock/channel_slow,$(call TIMING_PARASITICS,slow))
	@$(call clock_arrivals,dmc_channel,fast,$(CHANNEL_SDC_FUNC),$(TIMING_CHANNEL_NETLIST),,$(CHECKS_DIR)/clock/channel_fast,$(call TIMING_PARASITICS,fast))
	python3 scripts/clock_targets.py --level dmc_channel --slow $(CHECKS_DIR)/clock/channel_slow.tsv \
	  --fast $(CHECKS_DIR)/clock/channel_fast.tsv --pending $(CHECKS_PENDING)/clocks_channel.txt

check-clocks-top:
	@$(call need,clock_skew,$(TIMING_CHANNEL_NETLIST) $(TIMING_TOP_NETLIST) $(TIMING_SPEFS))
	@mkdir -p $(CHECKS_DIR)/clock
	@$(call clock_arrivals,trowel_dmc,slow,$(TOP_SDC_FUNC),$(TIMING_CHANNEL_NETLIST),$(TIMING_TOP_NETLIST),$(CHECKS_DIR)/clock/top_slow,$(call TIMING_PARASITICS,slow))
	@$(call clock_arrivals,trowel_dmc,fast,$(TOP_SDC_FUNC),$(TIMING_CHANNEL_NETLIST),$(TIMING_TOP_NETLIST),$(CHECKS_DIR)/clock/top_fast,$(call TIMING_PARASITICS,fast))
	python3 scripts/clock_targets.py --level trowel_dmc --slow $(CHECKS_DIR)/clock/top_slow.tsv \
	  --fast $(CHECKS_DIR)/clock/top_fast.tsv --table $(SKEW_TABLE) \
	  --details $(SKEW_SINKS) --pending $(CHECKS_PENDING)/clocks_top.txt

# A channel whose command register hangs behind delay cells and whose scheduled sinks sit with
# the others, in a top that clocks one channel late. The top's fab_clk has no tree, so the reorder
# SRAMs' port B has no insertion to scale a fast plan from.
CLOCK_CASE := tests/cases/clock_bad
CLOCK_CASE_CHANNEL_FAULTS := 'insertion slow' 'schedule wbuf_sram slow' 'schedule queue_arrival slow' \
  'offset_limit command_register slow'
CLOCK_CASE_TOP_FAULTS := 'insertion slow' 'skew ctl_clk slow' 'schedule rob_sram slow' 'plan_fast rob_sram'
check-clocks-case:
	@mkdir -p $(CHECKS_DIR)/clock_case
	@for corner in slow fast; do \
	  $(call clock_arrivals,dmc_channel,$$corner,$(CLOCK_CASE)/channel.sdc,$(CLOCK_CASE)/bad_clock.v,,$(CHECKS_DIR)/clock_case/channel_$$corner,CLOCK_NO_SPEF=1); \
	  $(call clock_arrivals,trowel_dmc,$$corner,$(CLOCK_CASE)/top.sdc,$(CLOCK_CASE)/bad_clock.v,$(CLOCK_CASE)/bad_clock.v,$(CHECKS_DIR)/clock_case/top_$$corner,CLOCK_NO_SPEF=1); \
	done
	@status=0; python3 scripts/clock_targets.py --level dmc_channel --slow $(CHECKS_DIR)/clock_case/channel_slow.tsv \
	  --fast $(CHECKS_DIR)/clock_case/channel_fast.tsv > $(CHECKS_DIR)/clock_case/channel.out 2>&1 || status=$$?; \
	test $$status -eq 1 || { cat $(CHECKS_DIR)/clock_case/channel.out; echo "the clock check did not fail on the channel of $(CLOCK_CASE)"; exit 1; }; \
	$(call expect_faults,$(CHECKS_DIR)/clock_case/channel.out,$(CLOCK_CASE_CHANNEL_FAULTS)); \
	status=0; python3 scripts/clock_targets.py --level trowel_dmc --slow $(CHECKS_DIR)/clock_case/top_slow.tsv \
	  --fast $(CHECKS_DIR)/clock_case/top_fast.tsv --table $(CHECKS_DIR)/clock_case/skew_schedule.rst \
	  > $(CHECKS_DIR)/clock_case/top.out 2>&1 || status=$$?; \
	test $$status -eq 1 || { cat $(CHECKS_DIR)/clock_case/top.out; echo "the clock check did not fail on the top of $(CLOCK_CASE)"; exit 1; }; \
	$(call expect_faults,$(CHECKS_DIR)/clock_case/top.out,$(CLOCK_CASE_TOP_FAULTS)); \
	grep -h '^FAIL' $(CHECKS_DIR)/clock_case/channel.out $(CHECKS_DIR)/clock_case/top.out

# Hold-buffer area at each level
check-hold-buffers:
	@status=0; $(MAKE) --no-print-directory check-hold-buffers-channel || status=1; \
	$(MAKE) --no-print-directory check-hold-buffers-top || status=1; test $$status -eq 0

check-hold-buffers-channel:
	@$(call need,hold_buffers_channel,$(CHANNEL_STAGE_DEF))
	@HOLD_LEVEL=dmc_channel HOLD_DEF=$(CHANNEL_STAGE_DEF) HOLD_PENDING=$(CHECKS_PENDING)/hold_channel.txt \
	  $(OPENROAD) scripts/hold_buffers.tcl 2>&1 | grep -v '^\[INFO'

check-hold-buffers-top:
	@$(call need,hold_buffers_top,$(TOP_STAGE_DEF) $(CHANNEL_LEF_VIEW))
	@HOLD_LEVEL=trowel_dmc HOLD_DEF=$(TOP_STAGE_DEF) HOLD_LEFS=$(CHANNEL_LEF_VIEW) HOLD_PENDING=$(CHECKS_PENDING)/hold_top.txt \
	  $(OPENROAD) scripts/hold_buffers.tcl 2>&1 | grep -v '^\[INFO'

HOLD_CASE := tests/cases/hold_bad/bad_hold.def
check-hold-case:
	@mkdir -p $(CHECKS_DIR); status=0; \
	HOLD_LEVEL=dmc_channel HOLD_DEF=$(HOLD_CASE) $(OPENROAD) scripts/hold_buffers.tcl > $(CHECKS_DIR)/hold_case.out 2>&1 || status=$$?; \
	grep '^FAIL' $(CHECKS_DIR)/hold_case.out || true; \
	test $$status -eq 1 || { echo "the hold-buffer check did not fail on $(HOLD_CASE)"; exit 1; }; \
	grep -q '^FAIL hold_area dmc_channel: 8 hold buffers' $(CHECKS_DIR)/hold_case.out \
	  || { echo "not caught: the eight hold buffers of $(HOLD_CASE), and only those"; exit 1; }

# Flat timing of both levels: setup at slow, hold at slow and fast, in both modes
# $(call flat_timing,MODE,CORNER,SDC,CHANNEL_NETLIST,TOP_NETLIST,NAME,PARASITICS,PENDING_DIR)
# FLAT_PIN_WINDOW is the specification's window between each channel's ring_clk and ctl_clk
# pins in shift.
flat_timing = FLAT_MODE=$1 FLAT_CORNER=$2 FLAT_SDC=$3 FLAT_CHANNEL_NETLIST=$4 FLAT_TOP_NETLIST=$5 \
  FLAT_REPORT=$(CHECKS_DIR)/flat/$6.rpt FLAT_PENDING=$8/flat_$6.txt FLAT_PIN_WINDOW=0.45 $7 \
  sta -no_init -exit -threads $(CHECK_THREADS) scripts/flat_timing.tcl > $(CHECKS_DIR)/flat/$6.out 2>&1

check-flat-timing:
	@$(call need,flat_timing,$(TIMING_CHANNEL_NETLIST) $(TIMING_TOP_NETLIST) $(TIMING_SPEFS))
	@mkdir -p $(CHECKS_DIR)/flat; status=0; \
	for mode in func shift; do \
	  sdc=constraints/trowel_dmc.$$mode.sdc; \
	  $(call flat_timing,$$mode,slow,$$sdc,$(TIMING_CHANNEL_NETLIST),$(TIMING_TOP_NETLIST),$${mode}_slow,$(call TIMING_PARASITICS,slow),$(CHECKS_PENDING)) || status=1; \
	  $(call flat_timing,$$mode,fast,$$sdc,$(TIMING_CHANNEL_NETLIST),$(TIMING_TOP_NETLIST),$${mode}_fast,$(call TIMING_PARASITICS,fast),$(CHECKS_PENDING)) || status=1; \
	  grep -h '^PASS\|^FAIL\|^ERROR\|^Error\|^note' $(CHECKS_DIR)/flat/$${mode}_slow.out $(CHECKS_DIR)/flat/$${mode}_fast.out || true; \
	done; \
	test $$status -eq 0

# The clock case's netlists under periods that its paths cannot meet
check-flat-case:
	@mkdir -p $(CHECKS_DIR)/flat; status=0; \
	$(call flat_timing,func,slow,$(CLOCK_CASE)/timing.sdc,$(CLOCK_CASE)/bad_clock.v,$(CLOCK_CASE)/bad_clock.v,case_slow,FLAT_NO_SPEF=1,$(CHECKS_DIR)/flat) || status=$$?; \
	test $$status -eq 1 || { cat $(CHECKS_DIR)/flat/case_slow.out; echo "flat timing did not fail on $(CLOCK_CASE)"; exit 1; }; \
	$(call expect_faults,$(CHECKS_DIR)/flat/case_slow.out,'setup func slow' 'hold func slow'); \
	status=0; \
	$(call flat_timing,shift,slow,$(CLOCK_CASE)/shift.sdc,$(CLOCK_CASE)/bad_clock.v,$(CLOCK_CASE)/bad_clock.v,case_shift_slow,FLAT_NO_SPEF=1,$(CHECKS_DIR)/flat) || status=$$?; \
	test $$status -eq 1 || { cat $(CHECKS_DIR)/flat/case_shift_slow.out; echo "flat timing did not fail on the window of $(CLOCK_CASE)"; exit 1; }; \
	$(call expect_faults,$(CHECKS_DIR)/flat/case_shift_slow.out,'window shift slow u_ch3'); \
	grep -h '^FAIL\|^PASS window' $(CHECKS_DIR)/flat/case_slow.out $(CHECKS_DIR)/flat/case_shift_slow.out

# Critical reads that meet an owed write burst, from the channel bench's figure in sign-off's report
check-crit-owed:
	python3 scripts/crit_read_owed.py --report $(SIGNOFF_CHANNEL_OUT)/report.json \
	  --pending $(CHECKS_PENDING)/crit_read_owed.txt

# A figure over the limit, a report without the figure, and a figure from a failed bench
CRIT_OWED_CASE := tests/cases/crit_owed_bad
check-crit-owed-case:
	@mkdir -p $(CHECKS_DIR); \
	for case in over_limit no_figure bench_failed; do \
	  status=0; python3 scripts/crit_read_owed.py --report $(CRIT_OWED_CASE)/$$case.json \
	    > $(CHECKS_DIR)/crit_owed_$$case.out 2>&1 || status=$$?; \
	  cat $(CHECKS_DIR)/crit_owed_$$case.out; \
	  test $$status -eq 1 || { echo "the owed-burst check did not fail on $(CRIT_OWED_CASE)/$$case.json"; exit 1; }; \
	  grep -q '^FAIL crit_read_owed' $(CHECKS_DIR)/crit_owed_$$case.out || { echo "no FAIL line for $$case"; exit 1; }; \
	done; \
	grep -q 'beyond DRAM timing, limit 6' $(CHECKS_DIR)/crit_owed_over_limit.out \
	  || { echo "not caught: the figure over the limit in $(CRIT_OWED_CASE)/over_limit.json"; exit 1; }

# Static drop of both levels on one rail, from sign-off's reports
check-ir-split:
	python3 scripts/ir_split.py --channel-report $(SIGNOFF_CHANNEL_OUT)/report.json \
	  --top-report $(SIGNOFF_TOP_OUT)/report.json --pending $(CHECKS_PENDING)/ir_split.txt

IR_CASE := tests/cases/ir_bad
check-ir-case:
	@mkdir -p $(CHECKS_DIR); status=0; \
	python3 scripts/ir_split.py --channel-report $(IR_CASE)/channel_report.json --top-report $(IR_CASE)/top_report.json \
	  --top-limits $(IR_CASE)/top.limits.toml > $(CHECKS_DIR)/ir_case.out 2>&1 || status=$$?; \
	test $$status -eq 1 || { cat $(CHECKS_DIR)/ir_case.out; echo "the drop split did not fail on $(IR_CASE)"; exit 1; }; \
	$(call expect_faults,$(CHECKS_DIR)/ir_case.out,'split trowel_dmc' 'rail VDD'); \
	grep '^FAIL' $(CHECKS_DIR)/ir_case.out

# Four-state run from X of the top's RTL
XCHECK_FILES := -f tb/xcheck/xcheck.f
XCHECK_RTL ?= $(TOP_RTL)
check-xcheck:
	@mkdir -p $(CHECKS_DIR) $(CHECKS_PENDING); status=0; \
	$(call xsim,$(XCHECK_FILES) $(XCHECK_RTL),trowel_dmc_xcheck_tb,$(CHECKS_DIR)/xcheck.log) || status=1; \
	grep -h '^xcheck:\|XCHECK' $(CHECKS_DIR)/xcheck.log || true; \
	grep -q '^XCHECK PASS' $(CHECKS_DIR)/xcheck.log || status=1; \
	if [ $$status -ne 0 ]; then \
	  echo "xcheck   $$(grep -m1 '^xcheck:' $(CHECKS_DIR)/xcheck.log || echo 'the four-state run did not finish'), see $(CHECKS_DIR)/xcheck.log" \
	    > $(CHECKS_PENDING)/xcheck.txt; \
	fi; \
	test $$status -eq 0

# The same run with the DDR2 clock enable register's reset taken out
XCHECK_CASE := tests/cases/xcheck_bad/cke_no_reset.patch
XCHECK_CASE_DIR := $(CHECKS_DIR)/xcheck_case
check-xcheck-case:
	@rm -rf $(XCHECK_CASE_DIR); mkdir -p $(XCHECK_CASE_DIR); cp -r rtl $(XCHECK_CASE_DIR)/
	@patch -s -p1 -d $(XCHECK_CASE_DIR) < $(XCHECK_CASE)
	@status=0; \
	$(call xsim,$(XCHECK_FILES) $(addprefix $(XCHECK_CASE_DIR)/,$(TOP_RTL)),trowel_dmc_xcheck_tb,$(XCHECK_CASE_DIR)/xcheck.log) || status=$$?; \
	grep -h '^xcheck:\|XCHECK' $(XCHECK_CASE_DIR)/xcheck.log || true; \
	test $$status -ne 0 || { echo "the four-state run passed with $(XCHECK_CASE) applied"; exit 1; }; \
	grep -q 'dfi[0-3]_cke_p0 is unknown' $(XCHECK_CASE_DIR)/xcheck.log \
	  || { echo "not caught: the unknown DDR2 clock enable"; exit 1; }

# Scan shift through every chain, on cell models made from Liberty
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_CELLS := $(SCAN_DIR)/cells.v $(SCAN_DIR)/macros.v scripts/scan_cells.v
# The run is a few thousand cycles, so the C++ is built without optimization: at -Os the top took
# most of the time in the compiler.
SCAN_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(CHECK_THREADS) \
  -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0' --top-module scan_shift_tb

$(SCAN_DIR)/cells.v $(SCAN_DIR)/macros.v: $(KIT_LIB_SLOW) $(SRAM_LIB_SLOW)
	@mkdir -p $(SCAN_DIR)
	yosys -q -p "read_liberty -ignore_miss_func $(KIT_LIB_SLOW); write_verilog -noattr $(SCAN_DIR)/cells.v; \
	  design -reset; read_liberty -lib $(SRAM_LIB_SLOW); write_verilog -noattr -blackboxes $(SCAN_DIR)/macros.v"

# $(call scan_shift,NAME,NETLISTS,DEFINES): build and run, and judge by the closing line
scan_shift = rm -rf $(SCAN_DIR)/$1 && $(SCAN_VERILATOR) --Mdir $(SCAN_DIR)/$1 $3 $(SCAN_CELLS) $2 scripts/scan_shift_tb.sv \
  > $(SCAN_DIR)/$1_build.log 2>&1 || { tail -n 20 $(SCAN_DIR)/$1_build.log; exit 1; }; \
  $(SCAN_DIR)/$1/Vscan_shift_tb +verilator+rand+reset+2 +verilator+seed+7 > $(SCAN_DIR)/$1.log 2>&1 || true; \
  grep -h '^PASS\|^FAIL\|^scan shift:' $(SCAN_DIR)/$1.log; \
  grep -q '^scan shift: [0-9]* passed, 0 failed' $(SCAN_DIR)/$1.log

check-scan-shift:
	@status=0; $(MAKE) --no-print-directory check-scan-channel || status=1; \
	$(MAKE) --no-print-directory check-scan-top || status=1; test $$status -eq 0

check-scan-channel: $(SCAN_DIR)/cells.v
	@$(call need,scan_shift_channel,$(CHANNEL_STAGE_NETLIST))
	@$(call scan_shift,channel_$(CHECK_STAGE),$(CHANNEL_STAGE_NETLIST),) \
	  || { echo "scan_shift_channel   $$(grep -c '^FAIL' $(SCAN_DIR)/channel_$(CHECK_STAGE).log) chains of $(CHANNEL_STAGE_NETLIST) fail the shift" \
	    > $(CHECKS_PENDING)/scan_channel.txt; exit 1; }

check-scan-top: $(SCAN_DIR)/cells.v
	@$(call need,scan_shift_top,$(CHANNEL_STAGE_NETLIST) $(TOP_STAGE_NETLIST))
	@$(call scan_shift,top_$(CHECK_STAGE),$(CHANNEL_STAGE_NETLIST) $(TOP_STAGE_NETLIST),-DTOP_LEVEL) \
	  || { echo "scan_shift_top   $$(grep -c '^FAIL' $(SCAN_DIR)/top_$(CHECK_STAGE).log) chains of $(TOP_STAGE_NETLIST) fail the shift" \
	    > $(CHECKS_PENDING)/scan_top.txt; exit 1; }

# Six short chains: one cut, one mixed with another, one gated and one inverted
SCAN_CASE := tests/cases/scan_bad/bad_scan.v
check-scan-case: $(SCAN_DIR)/cells.v
	@status=0; $(call scan_shift,case,$(SCAN_CASE),) || status=1; \
	test $$status -eq 1 || { echo "the scan shift passed on $(SCAN_CASE)"; exit 1; }; \
	$(call expect_faults,$(SCAN_DIR)/case.log,'chain 1' 'chain 2'); \
	grep -q '^PASS chain 3: 2 flops' $(SCAN_DIR)/case.log && grep -q '^PASS chain 4: 2 flops.*inverted' $(SCAN_DIR)/case.log \
	  || { echo "the gated or the inverted chain of $(SCAN_CASE) was not passed"; exit 1; }

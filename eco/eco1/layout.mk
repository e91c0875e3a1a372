# ECO 1 on the routed channel of the release: the patched RTL is synthesized as the channel was,
# and the new logic is taken into the released database. Included at the end of eco/eco.mk.

ECO_CHANNEL_SRC ?= $(ECO_SRC)
ECO_CHANNEL_SYNTH ?= $(ECO_BUILD)/dmc_channel/synth
ECO_CHANNEL_NETLIST := $(ECO_CHANNEL_SYNTH)/dmc_channel.v
ECO_CHANNEL_RTL := $(patsubst $(ECO_SRC)/%,$(ECO_CHANNEL_SRC)/%,$(call design_files,designs/dmc_channel_eco1.json))

# The released layout is read, never built, here: its files enter the keys by content alone, so
# that no rule of this file can start the released flow.
ECO_CHANNEL_START := $(CHANNEL_PNR)/final
ECO_CHANNEL_LIBS := $(KIT_LIB_SLOW) $(SRAM_LIB_SLOW)
ECO_CHANNEL_STAGE_FILES := $(FLOW_COMMON) tools/layout_hooks.tcl flow/dmc_channel/setup.tcl \
  flow/dmc_channel/settings.tcl flow/dmc_channel/schedule.tcl doc/spec.rst $(CHANNEL_SDC_FUNC) \
  $(ECO_DIR)/eco_common.tcl

.PHONY: eco1-synth-channel eco1-channel

eco1-synth-channel: $(ECO_CHANNEL_NETLIST)

# Synthesis, with the script, settings and constraints of the released channel
$(ECO_CHANNEL_SYNTH)/inputs.key: $(ECO_CHANNEL_SRC)/patched FORCE
	$(call content_key,$(ECO_CHANNEL_RTL) $(CHANNEL_SDC_FUNC) $(SYNTH_INPUTS),$(ECO_CHANNEL_RTL) $(SYNTH_DONT_USE))

$(ECO_CHANNEL_NETLIST): $(ECO_CHANNEL_SYNTH)/inputs.key
	rm -rf $(ECO_CHANNEL_SYNTH)/stages
	$(call synthesize,dmc_channel,$(ECO_CHANNEL_SYNTH),$(ECO_CHANNEL_RTL),$(CHANNEL_SDC_FUNC),ctl_rst_n ring_rst_n)
	cat $(ECO_CHANNEL_SYNTH)/summary.txt

# The new netlist with the scan flops and chains of the released layout, which synthesis lacks
$(ECO_CHANNEL_PNR)/netlist.key: $(ECO_CHANNEL_NETLIST) LAYOUT_FORCE
	@$(call layout_key,$@,$< $(ECO_CHANNEL_START).v $(ECO_DIR)/scan_netlist.py $(ECO_CHANNEL_LIBS))
$(ECO_CHANNEL_PNR)/scan_netlist.v: $(ECO_CHANNEL_PNR)/netlist.key
	python3 $(ECO_DIR)/scan_netlist.py --new $(ECO_CHANNEL_NETLIST) --routed $(ECO_CHANNEL_START).v \
	  $(addprefix --lib ,$(ECO_CHANNEL_LIBS)) --out $@

# Stages on the released database, each keyed by content as the released flow keys its own.
# The first takes the new netlist in, saves nothing, and lists the inputs that it changes.
$(ECO_CHANNEL_PNR)/changes.key: $(ECO_CHANNEL_PNR)/netlist.key LAYOUT_FORCE
	@$(call layout_key,$@,$< $(ECO_CHANNEL_STAGE_FILES) $(ECO_DIR)/changes.tcl $(ECO_CHANNEL_START).odb)
$(ECO_CHANNEL_PNR)/reports/changes.txt: $(ECO_CHANNEL_PNR)/changes.key $(ECO_CHANNEL_PNR)/scan_netlist.v
	$(call layout_run,$(ECO_CHANNEL_PNR),changes,$(ECO_DIR)/changes.tcl,\
	  ECO_START=$(ECO_CHANNEL_START) ECO_NETLIST=$(ECO_CHANNEL_PNR)/scan_netlist.v)

$(ECO_CHANNEL_PNR)/patch.key: $(ECO_CHANNEL_PNR)/changes.key LAYOUT_FORCE
	@$(call layout_key,$@,$< $(ECO_DIR)/patch.tcl)
$(ECO_CHANNEL_PNR)/patch.odb: $(ECO_CHANNEL_PNR)/patch.key $(ECO_CHANNEL_PNR)/reports/changes.txt
	$(call layout_run,$(ECO_CHANNEL_PNR),patch,$(ECO_DIR)/patch.tcl,\
	  ECO_START=$(ECO_CHANNEL_START) ECO_NETLIST=$(ECO_CHANNEL_PNR)/scan_netlist.v)

$(ECO_CHANNEL_PNR)/place.key: $(ECO_CHANNEL_PNR)/patch.key LAYOUT_FORCE
	@$(call layout_key,$@,$< $(ECO_DIR)/place.tcl $(ECO_CHANNEL_START).spef)
$(ECO_CHANNEL_PNR)/place.odb: $(ECO_CHANNEL_PNR)/place.key $(ECO_CHANNEL_PNR)/patch.odb
	$(call layout_run,$(ECO_CHANNEL_PNR),place,$(ECO_DIR)/place.tcl,ECO_START_SPEF=$(ECO_CHANNEL_START).spef)

# Repair runs on the functional constraints, then on the shift constraints, as the released
# ECO stage does
$(ECO_CHANNEL_PNR)/repair.key: $(ECO_CHANNEL_PNR)/place.key LAYOUT_FORCE
	@$(call layout_key,$@,$< $(ECO_DIR)/repair.tcl $(CHANNEL_SDC_SHIFT))
$(ECO_CHANNEL_PNR)/repair.odb: $(ECO_CHANNEL_PNR)/repair.key $(ECO_CHANNEL_PNR)/place.odb
	$(call layout_run,$(ECO_CHANNEL_PNR),repair,$(ECO_DIR)/repair.tcl,ECO_START_SPEF=$(ECO_CHANNEL_START).spef)
	$(call layout_run,$(ECO_CHANNEL_PNR),repair_shift,$(ECO_DIR)/repair.tcl,ECO_START_SPEF=$(ECO_CHANNEL_START).spef \
	  ECO_PASS=shift SDC_PORT_WINDOW=1 CHANNEL_SDC_FUNC=$(CHANNEL_SDC_SHIFT))

$(ECO_CHANNEL_PNR)/route.key: $(ECO_CHANNEL_PNR)/repair.key LAYOUT_FORCE
	@$(call layout_key,$@,$< $(ECO_DIR)/route.tcl)
$(ECO_CHANNEL_PNR)/route.odb: $(ECO_CHANNEL_PNR)/route.key $(ECO_CHANNEL_PNR)/repair.odb
	$(call layout_run,$(ECO_CHANNEL_PNR),route,$(ECO_DIR)/route.tcl)

$(ECO_CHANNEL_PNR)/eco.key: $(ECO_CHANNEL_PNR)/route.key LAYOUT_FORCE
	@$(call layout_key,$@,$< $(ECO_DIR)/eco.tcl $(ECO_DIR)/skew.tcl $(CHANNEL_SDC_SHIFT))
# Three rounds on the functional constraints, each on the extraction of the one before, then
# useful skew for the registers still short of the release's margin, and shift last
$(ECO_CHANNEL_PNR)/eco.odb: $(ECO_CHANNEL_PNR)/eco.key $(ECO_CHANNEL_PNR)/route.odb
	$(call layout_run,$(ECO_CHANNEL_PNR),eco_1,$(ECO_DIR)/eco.tcl,ECO_ROUND=1)
	$(call layout_run,$(ECO_CHANNEL_PNR),eco_2,$(ECO_DIR)/eco.tcl,ECO_ROUND=2)
	$(call layout_run,$(ECO_CHANNEL_PNR),eco_3,$(ECO_DIR)/eco.tcl,ECO_ROUND=3)
	$(call layout_run,$(ECO_CHANNEL_PNR),skew,$(ECO_DIR)/skew.tcl)
	$(call layout_run,$(ECO_CHANNEL_PNR),eco_shift,$(ECO_DIR)/eco.tcl,\
	  ECO_PASS=shift SDC_PORT_WINDOW=1 CHANNEL_SDC_FUNC=$(CHANNEL_SDC_SHIFT))

# Final views, reports and GDS, by the released channel's own scripts
ECO_CHANNEL_REPORTS := $(foreach corner,slow typ fast,$(ECO_CHANNEL_PNR)/reports/final_$(corner)_timing.rpt)
eco1-channel: $(ECO_CHANNEL_PNR)/final.gds $(ECO_CHANNEL_REPORTS) $(ECO_CHANNEL_PNR)/eco_cells.txt

$(ECO_CHANNEL_PNR)/final.key: $(ECO_CHANNEL_PNR)/eco.key LAYOUT_FORCE
	@$(call layout_key,$@,$< flow/dmc_channel/final.tcl)
$(ECO_CHANNEL_PNR)/final.odb: $(ECO_CHANNEL_PNR)/final.key $(ECO_CHANNEL_PNR)/eco.odb
	$(call layout_run,$(ECO_CHANNEL_PNR),final,flow/dmc_channel/final.tcl)
$(ECO_CHANNEL_PNR)/reports/final_%_timing.rpt: $(ECO_CHANNEL_PNR)/final.odb
	$(call layout_run,$(ECO_CHANNEL_PNR),final_$*,flow/dmc_channel/final.tcl,FINAL_STEP=report PNR_CORNER=$*)

$(ECO_CHANNEL_PNR)/gds.key: $(ECO_CHANNEL_PNR)/final.key LAYOUT_FORCE
	@$(call layout_key,$@,$< flow/dmc_channel/merge_gds.py)
$(ECO_CHANNEL_PNR)/final.gds: $(ECO_CHANNEL_PNR)/gds.key $(ECO_CHANNEL_PNR)/final.odb
	$(KLAYOUT) -zz -r flow/dmc_channel/merge_gds.py -rd def=$(ECO_CHANNEL_PNR)/final.def -rd gds=$@ \
	  > $(ECO_CHANNEL_PNR)/gds.out 2>&1 || { tail -n 30 $(ECO_CHANNEL_PNR)/gds.out; exit 1; }

# Cells added, removed, resized and moved against the released layout, with each stage's reason
$(ECO_CHANNEL_PNR)/eco_cells.txt: $(ECO_CHANNEL_PNR)/final.odb $(ECO_DIR)/cell_changes.py
	python3 $(ECO_DIR)/cell_changes.py --start $(ECO_CHANNEL_START).def --final $(ECO_CHANNEL_PNR)/final.def \
	  --records $(wildcard $(foreach stage,patch place repair repair_shift route eco_1 eco_2 eco_3 skew eco_shift,\
	    $(ECO_CHANNEL_PNR)/reports/cells_$(stage).txt)) --out $@

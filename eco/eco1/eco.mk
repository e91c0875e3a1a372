# ECO 1 on the released channel: the frozen RTL and benches, patched in a copy
# under build/, so that rtl/ and tb/ keep rebuilding the released layouts.

ECO := eco1
ECO_DIR := eco/$(ECO)
ECO_BUILD := $(BUILD)/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
# The ECO's patches, applied in this order
ECO_PATCHES := $(ECO_DIR)/rtl.patch $(ECO_DIR)/tb.patch
ECO_COPIED := $(shell find rtl tb -type f | sort)

.PHONY: eco-src

eco-src: $(ECO_SRC)/patched

$(ECO_SRC)/inputs.key: FORCE
	$(call content_key,$(ECO_COPIED) $(ECO_PATCHES) eco/eco.mk,$(ECO_COPIED))

# Each patch must apply cleanly, with no fuzz and no offset left unnoticed.
$(ECO_SRC)/patched: $(ECO_SRC)/inputs.key
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  test -s $$patch || { echo "$$patch: empty"; exit 1; }; \
	  patch -d $(ECO_SRC) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch > $(ECO_SRC)/patch.log 2>&1 \
	    || { cat $(ECO_SRC)/patch.log; exit 1; }; \
	  ! grep -q -i 'offset\|fuzz' $(ECO_SRC)/patch.log || { cat $(ECO_SRC)/patch.log; exit 1; }; \
	done
	touch $@

# Channel views for the top, each corner extracted at its own RC in a session of its own
ECO_CHANNEL_PNR := $(ECO_BUILD)/dmc_channel/pnr
ECO_CHANNEL_ABSTRACT := $(ECO_BUILD)/dmc_channel/abstract
ECO_CHANNEL_VIEWS := $(foreach corner,slow typ fast,$(ECO_CHANNEL_ABSTRACT)/dmc_channel_$(corner).lib)
ECO_TOP_PNR := $(ECO_BUILD)/trowel_dmc/pnr

.PHONY: eco1-abstract-channel eco1-top

eco1-abstract-channel: $(ECO_CHANNEL_ABSTRACT)/dmc_channel.lef $(ECO_CHANNEL_VIEWS)

$(ECO_CHANNEL_ABSTRACT)/abstract.key: $(ECO_CHANNEL_PNR)/final.odb LAYOUT_FORCE
	@$(call layout_key,$@,$< flow/dmc_channel/abstract.tcl flow/dmc_channel/abstract_corner.tcl $(CHANNEL_SETUP))
$(ECO_CHANNEL_ABSTRACT)/dmc_channel.lef: $(ECO_CHANNEL_ABSTRACT)/abstract.key
	$(call layout_run,$(ECO_CHANNEL_ABSTRACT),abstract_lef,flow/dmc_channel/abstract.tcl,\
	  PNR_DIR=$(ECO_CHANNEL_PNR) ABSTRACT_STAGE=final ABSTRACT_DIR=$(ECO_CHANNEL_ABSTRACT) ABSTRACT_VIEW=lef)
$(ECO_CHANNEL_ABSTRACT)/dmc_channel_%.lib: $(ECO_CHANNEL_ABSTRACT)/abstract.key
	$(call layout_run,$(ECO_CHANNEL_ABSTRACT),abstract_$*,flow/dmc_channel/abstract_corner.tcl,\
	  PNR_DIR=$(ECO_CHANNEL_PNR) ABSTRACT_DIR=$(ECO_CHANNEL_ABSTRACT) PNR_CORNER=$* SDC_NO_DRIVING_CELL=1)

# The top as released, with the patched channel merged into its GDS
eco1-top: $(ECO_TOP_PNR)/final.gds

$(ECO_TOP_PNR)/final.key: $(TOP_PNR)/final.key LAYOUT_FORCE
	@$(call layout_key,$@,$< $(TOP_PNR)/final.odb $(TOP_PNR)/final.def)
$(ECO_TOP_PNR)/final.odb: $(ECO_TOP_PNR)/final.key $(TOP_PNR)/final.odb
	mkdir -p $(@D)
	cp $(TOP_PNR)/final.odb $(TOP_PNR)/final.def $(TOP_PNR)/final.v $(@D)/
	cp $(TOP_PNR)/final.spef $(@D)/

$(ECO_TOP_PNR)/gds.key: $(ECO_TOP_PNR)/final.key $(ECO_CHANNEL_ABSTRACT)/abstract.key LAYOUT_FORCE
	@$(call layout_key,$@,$(ECO_TOP_PNR)/final.key $(ECO_CHANNEL_ABSTRACT)/abstract.key flow/trowel_dmc/merge_gds.py \
	  $(ECO_CHANNEL_PNR)/final.gds $(ECO_CHANNEL_ABSTRACT)/dmc_channel.lef)
$(ECO_TOP_PNR)/final.gds: $(ECO_TOP_PNR)/gds.key $(ECO_TOP_PNR)/final.odb $(ECO_CHANNEL_PNR)/final.gds $(ECO_CHANNEL_ABSTRACT)/dmc_channel.lef
	$(KLAYOUT) -zz -r flow/trowel_dmc/merge_gds.py -rd def=$(ECO_TOP_PNR)/final.def \
	  -rd channel_lef=$(ECO_CHANNEL_ABSTRACT)/dmc_channel.lef -rd channel_gds=$(ECO_CHANNEL_PNR)/final.gds -rd gds=$@ \
	  > $(ECO_TOP_PNR)/gds.out 2>&1 || { tail -n 30 $(ECO_TOP_PNR)/gds.out; exit 1; }

# The project's own checks on the levels as delivered
ECO_CHECK_PATHS := CHECK_CHANNEL_PNR=$(ECO_CHANNEL_PNR) CHECK_TOP_PNR=$(ECO_TOP_PNR) \
  CHANNEL_LEF_VIEW=$(ECO_CHANNEL_ABSTRACT)/dmc_channel.lef \
  SIGNOFF_CHANNEL_OUT=$(BUILD)/signoff/dmc_channel_eco1 SIGNOFF_TOP_OUT=$(BUILD)/signoff/trowel_dmc_eco1 \
  XCHECK_RTL='$(addprefix $(ECO_SRC)/,$(TOP_RTL))'

.PHONY: eco1-checks
eco1-checks: eco-src
	$(MAKE) --no-print-directory checks $(ECO_CHECK_PATHS)

include $(ECO_DIR)/layout.mk

# The ECO's channel bench on the released RTL. The runs whose faults the ECO fixes must fail
# there (R6 in crit, R5 and R9 in dr01, R3 in dr07) on a check of the bench, and every other run
# must pass. A run that ends without a verdict, by a crash or the time-out, fails the target.
ECO_FROZEN_BENCH := $(ECO_BUILD)/frozen_bench
ECO_FROZEN_RUNS := workload crit b2b dr01 dr07 ecc regs random refresh
ECO_FROZEN_FAILS := crit dr01 dr07

.PHONY: eco1-bench-frozen
eco1-bench-frozen: eco-src
	@mkdir -p $(ECO_FROZEN_BENCH)
	verilator --binary --timing -Wno-fatal -j 2 --Mdir $(ECO_FROZEN_BENCH)/obj \
	  -I$(ECO_SRC)/tb/channel -f $(ECO_SRC)/tb/channel/dmc_channel_tb.f $(CHANNEL_RTL) \
	  $(ECO_SRC)/tb/common/dmc_ref_pkg.sv $(ECO_SRC)/tb/common/ddr2_dfi_model.sv $(ECO_SRC)/tb/channel/dmc_channel_tb.sv \
	  --top-module dmc_channel_tb > $(ECO_FROZEN_BENCH)/build.log 2>&1 || { tail -n 20 $(ECO_FROZEN_BENCH)/build.log; exit 1; }
	@status=0; \
	for run in $(ECO_FROZEN_RUNS); do \
	  log=$(ECO_FROZEN_BENCH)/$$run.log; \
	  timeout 600 $(ECO_FROZEN_BENCH)/obj/Vdmc_channel_tb +test=$$run > $$log 2>&1 || true; \
	  if grep -q '^BENCH PASS' $$log; then result=pass; \
	  elif grep -q -E 'Assertion failed|^BENCH FAIL' $$log; then result=fail; \
	  else result=stop; fi; \
	  case " $(ECO_FROZEN_FAILS) " in *" $$run "*) expected=fail;; *) expected=pass;; esac; \
	  first=$$(grep -m1 -E 'Assertion failed|MISS|BENCH FAIL' $$log | sed 's/.*bench: //' | cut -c1-150 || true); \
	  printf '%-9s %-4s expected %-4s %s\n' $$run $$result $$expected "$$first"; \
	  [ $$result = $$expected ] || status=1; \
	done; \
	test $$status -eq 0

# Where the ECO's cells landed on the channel, for the documents
.PHONY: picture-eco1-channel
picture-eco1-channel: $(ECO_CHANNEL_PNR)/final.odb
	python3 $(ECO_DIR)/cell_map.py --start $(CHANNEL_PNR)/final.def --final $(ECO_CHANNEL_PNR)/final.def \
	  --out doc/images/dmc_channel_eco1_cells.png
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_CHANNEL_PNR)/final.def PICTURE_PNG=doc/images/dmc_channel_eco1_route.png \
	  PICTURE_RESOLUTION=3.5 $(OPENROAD) flow/picture.tcl > $(ECO_CHANNEL_PNR)/picture_route.out 2>&1 \
	  || { tail -n 20 $(ECO_CHANNEL_PNR)/picture_route.out; exit 1; }

# Command lines of the synthesis, layout, simulation and equivalence tools.
# The Makefile and flow/flow.mk use only the variables and functions below.

SYNTH_THREADS := 4
PNR_THREADS := 4
EQUIV_THREADS := 4

# Layout: $(PNR) -threads $(PNR_THREADS) -log LOG SCRIPT
PNR := LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr -no_init -no_splash -exit
OPENROAD := openroad -no_init -no_splash -exit

# Cells that synthesis must not pick. Scan flops, delay cells and antenna diodes are the layout's,
# the design has no latch or tri-state, and clock gates come only from dmc_clock_gate.
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_dlygate4sd* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* \
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp \
  sg13g2_fill* sg13g2_decap*

# $(call synthesize,TOP,OUT_DIR,RTL,SDC,RESETS,BLACKBOXES,EXTRA_LIBS,PARAMETERS)
# Liberty order: slow cells, then the level's macros. PARAMETERS are name=value overrides of the
# top's parameters, empty for every netlist that layout reads.
synthesize = SYNTH_TOP='$1' SYNTH_OUT='$2' SYNTH_RTL='$3' SYNTH_SDC='$4' SYNTH_RESETS='$5' \
  SYNTH_BLACKBOXES='$6' SYNTH_LIBS='$(KIT_LIB_SLOW) $(SRAM_LIB_SLOW) $7' SYNTH_PARAMS='$8' \
  SYNTH_TECH_LEF='$(KIT_TECH_LEF)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS=$(SYNTH_THREADS) \
  gatesyn --run-record $2/run.json tools/synth.tcl > $2/synth.log 2>&1 \
  && grep -h 'FLOW-04[0-2]' $2/synth.log >> $2/summary.txt \
  || { tail -n 40 $2/synth.log; exit 1; }

# $(call equivalence,WORK_DIR,TOP,RTL,NETLIST,STAGES,CLOCKS,SCAN_OUTPUTS)
equivalence = EQ_WORK='$1' EQ_TOP='$2' EQ_RTL='$3' EQ_NETLIST='$4' EQ_STAGES='$5' EQ_CLOCKS='$6' \
  EQ_SCAN_OUT='$7' EQ_LIBS='$(KIT_LIB_SLOW) $(SRAM_LIB_SLOW)' EQ_THREADS=$(EQUIV_THREADS) \
  bash tools/eqcheck.sh

# Four-state simulation from X
# The simulator runs in four states and starts every register at X unless an option sets a start
# value, and the reset check relies on that: no such option may be added here.
# $(call xsim,FILES,TOP,LOG)
XSIM_THREADS := 2
xsim = poppy sim $1 --top $2 --seed 1 --threads $(XSIM_THREADS) > $3 2>&1

TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version

# The four tools come with the machine image and have no package.
.PHONY: check-tools
check-tools:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# EQUIVALENCE
# The RTL is written as a flat reference without the scan outputs and proved against the netlist
# of synthesis, with the stages of synthesis as hints. Each netlist of the layout is then proved
# against that of synthesis, so that it equals the RTL in two steps. A single proof from the RTL
# to the placed netlist found no relation between the registers within 23 minutes, where the
# second step takes under a minute. scan_en is held low in every step.
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach kind,AO INVBUF OA SIMPLE SEQ, \
  $(firstword $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_*.lib*)))) \
  $(foreach macro,$(SYNTH_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)
EQUIV_CLOCKS = core_clk fe_clk fec_clk scan_clk
EQUIV_HOLD = scan_en=0
EQUIV_SCAN_OUTPUTS = scan_out
EQUIV_WALL_S = 2400
EQUIV_THREADS ?= $(NUM_CORES)

# REFERENCE
EQUIV_REF_CMD = $(GATESYN) ref --top fde_engine $(addprefix --lib ,$(EQUIV_LIBS)) \
  $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS))

# PLACED NETLIST
# The placed database holds no Verilog, so the netlist is written from it.
EQUIV_NETLIST_CMD = $(PNR_CMD) $(FDE_ROOT)/tools/equiv_netlist.tcl

# ONE CHECK
# $(1) check folder, $(2) the golden design and hints (options of equiv_prepare.py), $(3) netlist.
# Only exit code 0 of the checker is a pass: 2 (no answer) can hide a real difference.
define EQUIV_CHECK
	$(PYTHON) $(FDE_ROOT)/tools/equiv_prepare.py --folder $(1) --top fde_engine $(2) --netlist $(3) \
	  $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $(addprefix --clock ,$(EQUIV_CLOCKS)) $(addprefix --hold ,$(EQUIV_HOLD)) \
	  --wall $(EQUIV_WALL_S) --threads $(EQUIV_THREADS) > /dev/null
	cd $$(realpath $(1)) || exit 1; start=$$(date +%s); \
	  $(EQUIV_CMD) job.yaml > run.log 2>&1; code=$$?; \
	  grep -h 'Verdict' run.log | sed 's/.*\] //'; \
	  echo "equivalence $(notdir $(1)): exit code $$code after $$(( $$(date +%s) - start )) s"; \
	  [ $$code -eq 0 ]
endef

EQUIV_FROM_RTL = --reference $(1) --stages $(2)
EQUIV_FROM_NETLIST = --golden-netlist $(1)

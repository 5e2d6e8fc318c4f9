# Revision B layout, read with the top Makefile and eco/revb.mk

ifeq ($(strip $(REVB_SRC)),)
$(error eco/layout.mk needs eco/revb.mk, which makes the patched sources)
endif

REVB_LAYOUT := $(abspath $(BUILD)/..)/$(REVB_FOLDER)
REVB_RESULTS := $(REVB_LAYOUT)/orfs/results/sky130hd/rdn/base
REVB_RTL = $(addprefix $(REVB_SRC)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(REVB_SRC)/design.json"))["files"]))'))

.PHONY: revb-synth revb-layout revb-eco-cells

# Synthesis
# The top Makefile's own synthesis stage, run in the revision B folder on
# the patched sources, so that both revisions share every flow setting.
revb-synth: revb-src
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile BUILD=$(REVB_LAYOUT) RTL_FILES="$(REVB_RTL)" synth

# ECO on the routed revision A database
# A level with RDN_REVB_METAL = 1 takes revision B as a metal-only ECO on
# revision A's spare cells: flow/eco_metal.tcl reconnects the spares and the
# old decode, flow/eco_metal_route.tcl routes only the changed nets with
# every other wire held, and flow/eco_metal_finish.tcl checks antennas and
# the changed endpoints' timing. The other levels add cells: a level may
# name scripts (RDN_REVB_FINISH_TCL) that run in turn between the ECO and
# its antenna session, on the ECO's results, each with sign-off's
# parasitics of the result before it (extracted under revision A's
# configuration, whose layout can be named on the command line); they join
# the stage's hash for that level only.
REVB_HOOKS := RDN_REVB_FINISH_TCL
REVB_FINISH = $(call level_hooks,$(REVB_HOOKS))
REVB_METAL := $(filter 1,$(RDN_REVB_METAL))
REVB_METAL_SCRIPTS := $(addprefix $(ROOT)/flow/,eco_metal.tcl eco_logic.tcl eco_metal_route.tcl eco_metal_scratch.tcl \
  eco_metal_check.tcl eco_wires.tcl eco_metal_finish.tcl) $(ROOT)/eco/spare_map.py
REVB_SCRIPTS := $(if $(REVB_METAL),$(REVB_METAL_SCRIPTS),$(addprefix $(ROOT)/flow/,eco_revb.tcl eco_antenna.tcl) $(REVB_FINISH))

$(STAMPS)/revb_eco.hash: $(RDN_ECO_START) revb-synth FORCE
	$(call hash_inputs,$(RDN_ECO_START) $(REVB_LAYOUT)/synth.v $(REVB_RESULTS)/1_synth.odb \
	  $(addprefix $(ROOT)/flow/,eco_common.tcl settings.tcl route.tcl route.mk constraints/rdn_flow.sdc constraints/rdn_func.sdc) \
	  $(REVB_SCRIPTS))

ifeq ($(REVB_METAL),1)
$(STAMPS)/revb_eco.done: $(STAMPS)/revb_eco.hash
	rm -rf $(REVB_LAYOUT)/eco
	RDN_ECO_START=$(RDN_ECO_START) RDN_ECO_NETLIST=$(REVB_RESULTS)/1_synth.odb \
	  RDN_VIEWS=$(REVB_LAYOUT)/views RDN_ECO_OUT=$(REVB_LAYOUT)/eco \
	  $(OPENROAD) $(ROOT)/flow/eco_metal.tcl 2>&1 | tee $(REVB_LAYOUT)/eco.log
	RDN_METAL_IN=$(REVB_LAYOUT)/eco/edited.odb RDN_METAL_NETS=$(REVB_LAYOUT)/eco/route_nets.txt \
	  RDN_METAL_BASE=$(RDN_ECO_START) RDN_METAL_OUT=$(REVB_LAYOUT)/eco/route RDN_VIEWS=$(REVB_LAYOUT)/views \
	  $(OPENROAD) $(ROOT)/flow/eco_metal_route.tcl 2>&1 | tee $(REVB_LAYOUT)/eco_route.log
	cp $(REVB_LAYOUT)/eco/route/final.odb $(REVB_LAYOUT)/eco/routed.odb
	RDN_VIEWS=$(REVB_LAYOUT)/views RDN_ECO_OUT=$(REVB_LAYOUT)/eco \
	  $(OPENROAD) $(ROOT)/flow/eco_metal_finish.tcl 2>&1 | tee $(REVB_LAYOUT)/eco_finish.log
	cp $(REVB_LAYOUT)/eco/final.odb $(REVB_LAYOUT)/final.odb
	cp $(REVB_LAYOUT)/eco/final.v $(REVB_LAYOUT)/final.v
	touch $@
else
$(STAMPS)/revb_eco.done: $(STAMPS)/revb_eco.hash
	rm -rf $(REVB_LAYOUT)/eco
	RDN_ECO_START=$(RDN_ECO_START) RDN_ECO_NETLIST=$(REVB_RESULTS)/1_synth.odb \
	  RDN_VIEWS=$(REVB_LAYOUT)/views RDN_ECO_OUT=$(REVB_LAYOUT)/eco \
	  $(OPENROAD) $(ROOT)/flow/eco_revb.tcl 2>&1 | tee $(REVB_LAYOUT)/eco.log
	$(foreach script,$(REVB_FINISH),signoff run $(SIGNOFF_CONFIG) -D layout=$(REVB_LAYOUT)/eco/final --only parasitics \
	  --out $(REVB_LAYOUT)/eco_parasitics && RDN_SPEF_DIR=$(REVB_LAYOUT)/eco_parasitics/parasitics \
	  RDN_ECO_START=$(RDN_ECO_START) RDN_VIEWS=$(REVB_LAYOUT)/views RDN_ECO_OUT=$(REVB_LAYOUT)/eco \
	  $(OPENROAD) $(script) 2>&1 | tee $(REVB_LAYOUT)/$(basename $(notdir $(script))).log &&) true
	RDN_ECO_OUT=$(REVB_LAYOUT)/eco $(OPENROAD) $(ROOT)/flow/eco_antenna.tcl 2>&1 | tee $(REVB_LAYOUT)/eco_antenna.log
	cp $(REVB_LAYOUT)/eco/final.odb $(REVB_LAYOUT)/final.odb
	cp $(REVB_LAYOUT)/eco/final.v $(REVB_LAYOUT)/final.v
	touch $@
endif

# GDS
# The flow's own stream step, from a DEF in the revision B results folder,
# because the KLayout technology finds its LEF files relative to the DEF.
$(STAMPS)/revb_gds.done: $(STAMPS)/revb_eco.done
	rm -f $(REVB_RESULTS)/6_*
	cp $(REVB_LAYOUT)/eco/final.def $(REVB_RESULTS)/6_final.def
	RDN_BUILD=$(REVB_LAYOUT) $(ORFS) do-gds
	cp $(REVB_RESULTS)/6_final.gds $(REVB_LAYOUT)/final.gds
	touch $@

revb-layout: $(STAMPS)/revb_gds.done

# Cells that the ECO added or moved, held to the macro channels
revb-eco-cells: $(STAMPS)/revb_eco.done
	$(PYTHON) $(ROOT)/scripts/check_eco_cells.py $(RDN_REVB_CELLS_ARGS) $(RDN_ECO_START) $(REVB_LAYOUT)/final.odb \
	  | tee $(REVB_LAYOUT)/eco_cells.log

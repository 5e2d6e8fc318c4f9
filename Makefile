# rdn: build, flow and checks

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

ROOT := $(CURDIR)

# Level
# rdn is release 1.0's outline and rdn_compact the derivative's. Each level
# has a settings file in flow/levels/ of plain "export NAME = value" lines,
# which reach the flow's Tcl through the environment and the ORFS stages
# through its command line. From release 1.2 on, rdn's settings name its
# clock trunk; release 1.0 had none, and is rebuilt from its own commit.
LEVEL ?= rdn
LEVELS := rdn rdn_compact
LEVEL_SETTINGS := $(wildcard $(ROOT)/flow/levels/$(LEVEL).mk)
ifeq ($(LEVEL_SETTINGS),)
$(error no settings file flow/levels/$(LEVEL).mk for level $(LEVEL))
endif
include $(LEVEL_SETTINGS)
LEVEL_NAMES := $(if $(LEVEL_SETTINGS),$(shell sed -n 's/^export \([A-Z0-9_]*\) *=.*/\1/p' $(LEVEL_SETTINGS)))
LEVEL_ARGS = $(foreach name,$(LEVEL_NAMES),$(name)="$($(name))")
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
REVB_CONFIG := signoff/$(LEVEL)_revb.toml
REVB_FOLDER := $(if $(filter rdn,$(LEVEL)),revb,$(LEVEL)_revb)

BUILD ?= $(ROOT)/build/$(LEVEL)
RDN_ECO_START ?= $(BUILD)/final.odb
STAMPS := $(BUILD)/stamps
export RDN_ROOT := $(ROOT)
export RDN_BUILD = $(BUILD)

RTL_FILES ?= $(addprefix $(ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
export RDN_RTL := $(RTL_FILES)

FLOW_CONFIG := $(ROOT)/flow/config.mk

# Outline fixed at RTL freeze: the core that the synthesized area gave at 48%
# utilization and 2:1 (doc/floorplan.rst)
RDN_CORE_UM ?= 3681.38 1841.44
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG)$(if $(LEVEL_ARGS), $(LEVEL_ARGS))
RESULTS := $(BUILD)/orfs/results/sky130hd/rdn/base
OPENROAD := openroad -exit -no_init -threads 8

MACRO := sky130_sram_2kbyte_1rw1r_32x512_8
KIT_MACRO := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
FLOW_SDC := $(ROOT)/flow/constraints/rdn_flow.sdc $(ROOT)/flow/constraints/rdn_func.sdc
MODE_SDC := $(wildcard $(ROOT)/flow/constraints/*.sdc)

-include model/model.mk tb/bench.mk
include scripts/targets.mk
include eco/revb.mk
include eco/layout.mk

.PHONY: all views synth floorplan place cts route eco final handoff handoff-level signoff check-floorplan early ci clean FORCE

all: place

# Stage stamps
# Each stage's inputs are hashed into a .hash file that changes only when
# their content changes, and the stage runs again only when that file does.
# A stage's hash includes the one before it, so a change reaches every
# later stage. Comment lines of make, Tcl and SDC files are left out, so a
# comment alone does not rerun the flow.
define hash_inputs
	@mkdir -p $(STAMPS)
	@{ echo '$(2)'; for file in $(1); do echo "$$file"; case "$$file" in \
	  *.mk|*.tcl|*.sdc) sed -e '/^[[:space:]]*#/d' -e '/^[[:space:]]*$$/d' "$$file";; \
	  *) cat "$$file";; esac; done; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A level's own hook scripts join the hash of the stage that runs them, and
# its settings file that of the floorplan.
PLACE_HOOKS := PRE_GLOBAL_PLACE_TCL PRE_RESIZE_TCL POST_RESIZE_TCL RDN_SPARE_TCL
CTS_HOOKS := PRE_CTS_TCL POST_CTS_TCL
ROUTE_HOOKS := PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL
ECO_HOOKS := RDN_ECO_FINISH_TCL RDN_ECO_LAST_TCL
level_hooks = $(foreach name,$(1),$(if $(filter $(name),$(LEVEL_NAMES)),$($(name))))

$(STAMPS)/views.hash: FORCE
	$(call hash_inputs,$(KIT_MACRO)/lef/$(MACRO).lef $(KIT_MACRO)/lib/$(MACRO)_TT_1p8V_25C.lib,$(VIEW_EDITS))

$(STAMPS)/synth.hash: $(STAMPS)/views.hash FORCE
	$(call hash_inputs,$< $(RTL_FILES) $(FLOW_CONFIG) $(ROOT)/flow/synth.mk $(FLOW_SDC),$(RTL_FILES))

$(STAMPS)/floorplan.hash: $(STAMPS)/synth.hash FORCE
	$(call hash_inputs,$< $(addprefix $(ROOT)/flow/,floorplan.mk settings.tcl outline.tcl setup.tcl pins.tcl scan.tcl macros.tcl tapcell.tcl pdn.tcl) $(LEVEL_SETTINGS),$(RDN_CORE_UM))

# Global placement gave cells up to 26 um apart in two runs of the same
# database at eight threads, and the same result at one, in three folders,
# at about the same run time. The scan chains are stitched on the global
# placement, and sign-off's record counts their endpoints, so placement runs
# on one thread. The detailed placer still differs between runs by tens of
# HPWL microns, which moves about a fifth of the cells by a few sites.
PLACE_THREADS := 1

$(STAMPS)/place.hash: $(STAMPS)/floorplan.hash FORCE
	$(call hash_inputs,$< $(addprefix $(ROOT)/flow/,place.mk fences.tcl stitch.tcl place.tcl) $(call level_hooks,$(PLACE_HOOKS)),threads $(PLACE_THREADS))

$(STAMPS)/checks.hash: $(STAMPS)/place.hash FORCE
	$(call hash_inputs,$< $(ROOT)/flow/checks.tcl $(MODE_SDC))

$(STAMPS)/cts.hash: $(STAMPS)/place.hash FORCE
	$(call hash_inputs,$< $(addprefix $(ROOT)/flow/,cts.mk cts.tcl pre_cts.tcl bank_gates.tcl balance.tcl clock_clone.tcl place.tcl) $(call level_hooks,$(CTS_HOOKS)))

$(STAMPS)/route.hash: $(STAMPS)/cts.hash FORCE
	$(call hash_inputs,$< $(addprefix $(ROOT)/flow/,route.mk route.tcl antenna.tcl place.tcl) $(call level_hooks,$(ROUTE_HOOKS)))

$(STAMPS)/eco.hash: $(STAMPS)/route.hash FORCE
	$(call hash_inputs,$< $(ROOT)/flow/eco.tcl $(ROOT)/flow/eco_common.tcl $(ROOT)/$(SIGNOFF_CONFIG) $(call level_hooks,$(ECO_HOOKS)))

$(STAMPS)/final.hash: $(STAMPS)/eco.hash FORCE
	$(call hash_inputs,$<)

# Macro views
# The kit's macro LEF has no antenna area on its inputs and its Liberty sets
# a 0.04 ns transition limit that stops buffering at the slow corner. The flow
# gets copies with a gate area on every input pin and without that limit. The
# SDC sets the limit that the pins are held to.
LEF_EDIT := /^ *PIN /{pin=1} pin && /DIRECTION INPUT/{print; print "      ANTENNAGATEAREA 0.06 ;"; next} /^ *END /{pin=0} {print}
LIB_EDIT := max_transition *: *0.04 *;
VIEW_EDITS := $(LEF_EDIT) $(LIB_EDIT)

$(STAMPS)/views.done: $(STAMPS)/views.hash
	mkdir -p $(BUILD)/views
	awk '$(LEF_EDIT)' $(KIT_MACRO)/lef/$(MACRO).lef > $(BUILD)/views/$(MACRO).lef
	grep -v '$(LIB_EDIT)' $(KIT_MACRO)/lib/$(MACRO)_TT_1p8V_25C.lib > $(BUILD)/views/$(MACRO).lib
	test $$(grep -c ANTENNAGATEAREA $(BUILD)/views/$(MACRO).lef) -eq $$(grep -c 'DIRECTION INPUT' $(BUILD)/views/$(MACRO).lef)
	touch $@

views: $(STAMPS)/views.done

# Synthesis
$(STAMPS)/synth.done: $(STAMPS)/synth.hash $(STAMPS)/views.done
	rm -f $(RESULTS)/1_* $(RESULTS)/clock_period.txt
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(RESULTS)/1_2_yosys.v $(BUILD)/synth.v
	touch $@

synth: $(STAMPS)/synth.done

# Floorplan
# The outline follows from the synthesized area (flow/outline.tcl) until it
# is pinned at RTL freeze by RDN_CORE_UM = "width height".
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash $(STAMPS)/synth.done
	rm -f $(RESULTS)/2_*
	RDN_RESULTS=$(RESULTS) $(if $(RDN_CORE_UM),RDN_CORE_UM="$(RDN_CORE_UM)") $(OPENROAD) $(ROOT)/flow/outline.tcl | tee $(BUILD)/outline.log
	$(ORFS) do-floorplan DIE_AREA="$$(sed -n 1p $(BUILD)/outline.txt)" CORE_AREA="$$(sed -n 2p $(BUILD)/outline.txt)"
	cp $(RESULTS)/2_floorplan.odb $(BUILD)/floorplan.odb
	touch $@

floorplan: $(STAMPS)/floorplan.done

# Placement
$(STAMPS)/place.done: $(STAMPS)/place.hash $(STAMPS)/floorplan.done
	rm -f $(RESULTS)/3_*
	$(ORFS) do-place NUM_CORES=$(PLACE_THREADS)
	cp $(RESULTS)/3_place.odb $(BUILD)/placed.odb
	touch $@

# The flow's own checks on the placed database, in each mode. A constraint
# that matches nothing is only a warning in OpenSTA, so it is caught in the log.
$(STAMPS)/checks.done: $(STAMPS)/checks.hash $(STAMPS)/place.done
	for mode in flow func shift; do \
	  RDN_MODE=$$mode RDN_ODB=$(BUILD)/placed.odb $(OPENROAD) $(ROOT)/flow/checks.tcl 2>&1 | tee $(BUILD)/checks_$$mode.log || exit 1; \
	  if grep -E '^\[WARNING STA-[0-9]+\].*(not found|matches no)' $(BUILD)/checks_$$mode.log; then \
	    echo "FAIL: a constraint in mode $$mode matches nothing"; exit 1; fi; \
	done
	touch $@

place: $(STAMPS)/checks.done

# Later stages, stock for now
$(STAMPS)/cts.done: $(STAMPS)/cts.hash $(STAMPS)/place.done
	rm -f $(RESULTS)/4_*
	$(ORFS) do-cts
	touch $@

$(STAMPS)/route.done: $(STAMPS)/route.hash $(STAMPS)/cts.done
	rm -f $(RESULTS)/5_*
	$(ORFS) do-route
	cp $(RESULTS)/5_route.odb $(BUILD)/routed.odb
	touch $@

# Post-route ECO
# Sign-off extracts the routed database, and flow/eco.tcl repairs on those
# parasitics, one corner a round. It starts from the routed copy each time,
# so that it can run again without routing again. A level may name a
# finishing round (RDN_ECO_FINISH_TCL), run twice between the slew and hold
# rounds.
ECO_FINISH := $(call level_hooks,RDN_ECO_FINISH_TCL)
ECO_LAST := $(call level_hooks,RDN_ECO_LAST_TCL)
ECO_HOLD_IN := $(BUILD)/$(if $(ECO_FINISH),eco_finish,eco_slew).odb

$(STAMPS)/eco.done: $(STAMPS)/eco.hash $(STAMPS)/route.done
	signoff run $(SIGNOFF_CONFIG) -D layout=$(BUILD)/routed --only parasitics --out $(BUILD)/eco_parasitics
	RDN_ECO_ROUND=setup RDN_ECO_PASS=1 RDN_ECO_IN=$(BUILD)/routed.odb RDN_ECO_OUT=$(BUILD)/eco_setup1.odb \
	  RDN_SPEF_DIR=$(BUILD)/eco_parasitics/parasitics \
	  $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl CORNERS=slow RUN_LOG_NAME_STEM=5_4_eco_setup1
	signoff run $(SIGNOFF_CONFIG) -D layout=$(BUILD)/eco_setup1 --only parasitics --out $(BUILD)/eco_parasitics
	RDN_ECO_ROUND=setup RDN_ECO_PASS=2 RDN_ECO_IN=$(BUILD)/eco_setup1.odb RDN_ECO_OUT=$(BUILD)/eco_setup.odb \
	  RDN_SPEF_DIR=$(BUILD)/eco_parasitics/parasitics \
	  $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl CORNERS=slow RUN_LOG_NAME_STEM=5_4_eco_setup2
	signoff run $(SIGNOFF_CONFIG) -D layout=$(BUILD)/eco_setup --only parasitics --out $(BUILD)/eco_parasitics
	RDN_ECO_ROUND=slew RDN_ECO_PASS=1 RDN_ECO_IN=$(BUILD)/eco_setup.odb RDN_ECO_OUT=$(BUILD)/eco_slew1.odb \
	  RDN_SPEF_DIR=$(BUILD)/eco_parasitics/parasitics \
	  $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl CORNERS=slow RUN_LOG_NAME_STEM=5_4_eco_slew1
	signoff run $(SIGNOFF_CONFIG) -D layout=$(BUILD)/eco_slew1 --only parasitics --out $(BUILD)/eco_parasitics
	RDN_ECO_ROUND=slew RDN_ECO_PASS=2 RDN_ECO_IN=$(BUILD)/eco_slew1.odb RDN_ECO_OUT=$(BUILD)/eco_slew.odb \
	  RDN_SPEF_DIR=$(BUILD)/eco_parasitics/parasitics \
	  $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl CORNERS=slow RUN_LOG_NAME_STEM=5_4_eco_slew2
	signoff run $(SIGNOFF_CONFIG) -D layout=$(BUILD)/eco_slew --only parasitics --out $(BUILD)/eco_parasitics
	$(if $(ECO_FINISH),RDN_ECO_PASS=1 RDN_ECO_IN=$(BUILD)/eco_slew.odb RDN_ECO_OUT=$(BUILD)/eco_finish1.odb \
	  RDN_SPEF_DIR=$(BUILD)/eco_parasitics/parasitics \
	  $(ORFS) run RUN_SCRIPT=$(ECO_FINISH) CORNERS=slow RUN_LOG_NAME_STEM=5_4_eco_finish1)
	$(if $(ECO_FINISH),signoff run $(SIGNOFF_CONFIG) -D layout=$(BUILD)/eco_finish1 --only parasitics --out $(BUILD)/eco_parasitics)
	$(if $(ECO_FINISH),RDN_ECO_PASS=2 RDN_ECO_IN=$(BUILD)/eco_finish1.odb RDN_ECO_OUT=$(BUILD)/eco_finish.odb \
	  RDN_SPEF_DIR=$(BUILD)/eco_parasitics/parasitics \
	  $(ORFS) run RUN_SCRIPT=$(ECO_FINISH) CORNERS=slow RUN_LOG_NAME_STEM=5_4_eco_finish2)
	$(if $(ECO_FINISH),signoff run $(SIGNOFF_CONFIG) -D layout=$(BUILD)/eco_finish --only parasitics --out $(BUILD)/eco_parasitics)
	RDN_ECO_ROUND=hold RDN_ECO_PASS=1 RDN_ECO_IN=$(ECO_HOLD_IN) RDN_ECO_OUT=$(RESULTS)/5_route.odb \
	  RDN_SPEF_DIR=$(BUILD)/eco_parasitics/parasitics \
	  $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl CORNERS=fast RUN_LOG_NAME_STEM=5_5_eco_hold
	$(if $(ECO_LAST),printf 'read_db %s\nsource %s\nwrite_db %s\n' $(RESULTS)/5_route.odb $(ECO_LAST) $(RESULTS)/5_route.odb \
	  > $(BUILD)/eco_last.tcl && $(OPENROAD) $(BUILD)/eco_last.tcl 2>&1 | tee $(BUILD)/eco_last.log)
	touch $@

$(STAMPS)/final.done: $(STAMPS)/final.hash $(STAMPS)/eco.done
	rm -f $(RESULTS)/6_*
	$(ORFS) do-finish do-gds
	cp $(RESULTS)/6_final.odb $(BUILD)/final.odb
	cp $(RESULTS)/6_final.gds $(BUILD)/final.gds
	touch $@

# Global route alone, to judge a floorplan before detailed routing: no
# overflow in the main route or in a level's repairs after it, the band's
# peak use per vertical cut within BAND_USE_PCT of its derated horizontal
# tracks, setup met at ss in the functional mode and the pixel input path
# with at least 0.2 ns, on global-route parasitics. A failed route is judged
# too, on the database that the router left.
BAND_USE_PCT := 80
.PHONY: global-route
global-route: $(STAMPS)/cts.done
	rm -f $(RESULTS)/5_* $(BUILD)/global_routed.odb
	-$(ORFS) do-5_1_grt 2>&1 | tee $(BUILD)/global_route.log
	@failed=0; \
	odb=$(RESULTS)/5_1_grt.odb; test -f $$odb || odb=$(RESULTS)/5_1_grt-failed.odb; \
	cp $$odb $(BUILD)/global_routed.odb || exit 1; \
	overflow=$$(sed -n '/GRT-0096/,/^Total/p' $(BUILD)/global_route.log | awk '/^Total/ {print $$NF}'); \
	if [ -z "$$overflow" ]; then echo "FAIL: global-route overflow (no congestion report in the log)"; failed=1; \
	elif [ "$$overflow" -ne 0 ]; then echo "FAIL: global-route overflow ($$overflow tracks)"; failed=1; \
	else echo "PASS: global-route overflow (0 tracks)"; fi; \
	if grep -E '^global-route repair: .* lists [1-9]' $(BUILD)/global_route.log; then \
	  echo "FAIL: global-route overflow after the level's repairs"; failed=1; fi; \
	RDN_ODB=$(BUILD)/global_routed.odb RDN_GUIDES=odb RDN_BAND_USE_PCT=$(BAND_USE_PCT) \
	  RDN_REPORT=$(BUILD)/global_route_tracks.txt $(OPENROAD) $(ROOT)/scripts/track_use.tcl \
	  | tail -n 1 || failed=1; \
	RDN_ODB=$(BUILD)/global_routed.odb $(OPENROAD) $(ROOT)/scripts/grt_timing.tcl > $(BUILD)/global_route_timing.log 2>&1; \
	status=$$?; tail -n 3 $(BUILD)/global_route_timing.log; test $$status -eq 0 || failed=1; \
	test $$failed -eq 0

cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
eco: $(STAMPS)/eco.done
final: $(STAMPS)/final.done

# Hand-off views
# From the final database and sign-off's own extraction and reports: GDS,
# abstract LEF, netlists with and without supplies, the database, a SPEF
# and a timing model for each corner (one session a corner, so that no
# corner's delays leak into another's view), the SDC of each mode, and the
# timing and IR reports. $(1) is the sign-off configuration, $(2) the build
# folder of the revision and $(3) the hand-off folder.
SIGNOFF_CORNERS := slow:ss_100C_1v60 typical:tt_025C_1v80 fast:ff_n40C_1v95
define handoff_views
	rm -rf $(3) $(2)/handoff_signoff
	mkdir -p $(3)/spef $(3)/lib $(3)/reports
	signoff run $(1) --only parasitics,slack,ir --out $(2)/handoff_signoff
	for pair in $(SIGNOFF_CORNERS); do \
	  corner=$${pair%%:*}; name=$${pair#*:}; \
	  cp $(2)/handoff_signoff/parasitics/$$name.spef $(3)/spef/rdn_$$name.spef; \
	  RDN_ODB=$(2)/final.odb RDN_CORNER=$$corner RDN_VIEWS=$(3) \
	  RDN_SPEF=$(2)/handoff_signoff/parasitics/$$name.spef \
	    $(OPENROAD) $(ROOT)/flow/handoff.tcl > $(2)/handoff_$$corner.log 2>&1 || exit 1; \
	done
	mv $(3)/rdn_*.lib $(3)/lib/
	cp $(2)/final.gds $(3)/rdn.gds
	cp $(2)/final.odb $(3)/rdn.odb
	cp $(ROOT)/flow/constraints/rdn_func.sdc $(ROOT)/flow/constraints/rdn_shift.sdc $(ROOT)/flow/constraints/rdn_views.sdc $(3)/
	for mode in func shift; do \
	  cp $(2)/handoff_signoff/timing/$$mode/ss_100C_1v60/setup.rpt $(3)/reports/setup_$${mode}_ss.rpt; \
	  cp $(2)/handoff_signoff/timing/$$mode/ff_n40C_1v95/hold.rpt $(3)/reports/hold_$${mode}_ff.rpt; \
	done
	for rail in VDD VSS; do cp $(2)/handoff_signoff/ir/$$rail.log $(3)/reports/ir_$$rail.log; done
endef

VIEWS := $(BUILD)/views/handoff
$(STAMPS)/handoff.done: $(STAMPS)/final.done $(ROOT)/flow/handoff.tcl $(ROOT)/flow/constraints/rdn_views.sdc
	$(call handoff_views,$(SIGNOFF_CONFIG),$(BUILD),$(VIEWS))
	touch $@

handoff-level: $(STAMPS)/handoff.done revb-handoff

# Both outlines, one after the other
handoff:
	for level in $(LEVELS); do $(MAKE) --no-print-directory LEVEL=$$level handoff-level || exit 1; done

.PHONY: revb-handoff
revb-handoff: revb-layout $(ROOT)/flow/handoff.tcl $(ROOT)/flow/constraints/rdn_views.sdc
	$(call handoff_views,$(REVB_CONFIG),$(REVB_LAYOUT),$(REVB_LAYOUT)/views/handoff)

# Layout picture for runs/, the cells coloured by unit
PICTURE := $(ROOT)/runs/$(if $(filter rdn,$(LEVEL)),layout,layout_$(patsubst rdn_%,%,$(LEVEL))).png
.PHONY: picture
picture: $(STAMPS)/final.done
	klayout -zz -r $(ROOT)/scripts/unit_picture.py -rd odb=$(BUILD)/final.odb -rd picture=$(PICTURE)

# Scan shift through every chain of a netlist
SCAN_SHIFT := python3 $(ROOT)/scripts/scan_shift.py
.PHONY: scan-shift ci-scan

scan-shift: $(STAMPS)/final.done
	$(SCAN_SHIFT) $(RESULTS)/6_final.v --work $(BUILD)/scan_shift | tee $(BUILD)/scan_shift.log

ci-scan: place
	printf 'read_db %s\nwrite_verilog %s\n' $(BUILD)/placed.odb $(BUILD)/placed.v > $(BUILD)/placed_netlist.tcl
	$(OPENROAD) $(BUILD)/placed_netlist.tcl
	$(SCAN_SHIFT) $(BUILD)/placed.v --work $(BUILD)/scan_shift_placed

OWN_CHECKS := scan-shift targets

# Revision B: the ECO on the routed revision A database, its sign-off, and
# its own checks
REVB_STEPS := revb-layout revb-signoff-run revb-eco-cells revb-scan-shift
.PHONY: revb-signoff-run revb-scan-shift

revb-signoff-run: revb-layout
	signoff run $(REVB_CONFIG)

revb-scan-shift: revb-layout
	$(SCAN_SHIFT) $(REVB_LAYOUT)/final.v --work $(REVB_LAYOUT)/scan_shift | tee $(REVB_LAYOUT)/scan_shift.log

# Sign-off
# Each outline's whole run, in a make of its own: the flow to the final
# database, the sign-off command in every mode and corner, the project's own
# checks and revision B. Each step runs whatever the one before gave, and a
# level fails if any of its steps failed. The outlines run side by side, so
# the bench that both use is built first, and each keeps its output in
# build/signoff_LEVEL.log.
SIGNOFF_STEPS := signoff-run $(OWN_CHECKS) $(REVB_STEPS)
.PHONY: signoff-level signoff-run $(OWN_CHECKS)

signoff:
	@test "$(LEVEL)" = rdn || { echo "make signoff builds every level: run it without LEVEL"; exit 1; }
	mkdir -p $(ROOT)/build
	$(MAKE) --no-print-directory $(BENCH_DIR)/obj/bench
	@failed=0; pids=""; \
	for level in $(LEVELS); do \
	  { $(MAKE) --no-print-directory LEVEL=$$level signoff-level 2>&1 | tee $(ROOT)/build/signoff_$$level.log \
	    | sed -u "s/^/$$level: /"; } & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || failed=$$((failed + 1)); done; \
	for level in $(LEVELS); do \
	  echo "=== $$level"; grep -E '^(=== |SIGNOFF |[0-9]+ of )' $(ROOT)/build/signoff_$$level.log; \
	done; \
	echo "$$failed of $(words $(LEVELS)) outlines failed"; \
	test $$failed -eq 0

signoff-level: final
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "=== $$step FAILED"; }; \
	done; \
	echo "$$failed of $(words $(SIGNOFF_STEPS)) sign-off steps failed"; \
	test $$failed -eq 0

signoff-run:
	signoff run $(SIGNOFF_CONFIG)

# Checks
check-floorplan: place
	$(MAKE) --no-print-directory ci-floorplan

early: place
	$(MAKE) --no-print-directory ci-early

# CI: each step counts once, and a failed step does not stop the others.
# The placement of rdn (one thread, about 15 minutes) and the checks on it
# run in the foreground; the steps that need no placement run beside it,
# their log shown at the end. The derivative gets its floorplan stage and
# the floorplan check on it only, so that CI stays within 20 minutes; its
# placement and early sign-off run in make signoff. A step without a result
# line counts as failed.
CI_SIDE_STEPS := ci-model ci-xprop ci-signoff ci-revb ci-compact-floorplan
CI_PLACE_STEPS := ci-place ci-early ci-floorplan ci-scan
CI_STEPS := $(CI_SIDE_STEPS) $(CI_PLACE_STEPS)
.PHONY: $(CI_STEPS) ci-floorplan-stage

define ci_steps
for step in $(1); do \
  echo "=== $$step"; start=$$(date +%s); \
  if $(MAKE) --no-print-directory $$step; then result=passed; else result=FAILED; fi; \
  echo "=== $$step $$result in $$(( $$(date +%s) - start )) s"; \
done
endef

ci:
	@mkdir -p $(ROOT)/build; rm -f $(ROOT)/build/ci_side.log $(ROOT)/build/ci_place.log; \
	{ $(call ci_steps,$(CI_SIDE_STEPS)); } > $(ROOT)/build/ci_side.log 2>&1 & side=$$!; \
	{ $(call ci_steps,$(CI_PLACE_STEPS)); } 2>&1 | tee $(ROOT)/build/ci_place.log; \
	wait $$side; \
	echo "=== steps run beside the placement:"; cat $(ROOT)/build/ci_side.log; \
	grep -hE '^=== [a-z-]+ (passed|FAILED) in' $(ROOT)/build/ci_place.log $(ROOT)/build/ci_side.log; \
	passed=$$(cat $(ROOT)/build/ci_place.log $(ROOT)/build/ci_side.log | grep -cE '^=== [a-z-]+ passed in'); \
	failed=$$(( $(words $(CI_STEPS)) - passed )); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model: model-check

ci-xprop: xprop

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci

ci-revb: revb-edges

ci-place: place

ci-early:
	test -f $(BUILD)/placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.odb --out $(BUILD)/signoff-early

ci-floorplan:
	RDN_PLACED_ODB=$(BUILD)/placed.odb $(OPENROAD) $(ROOT)/scripts/check_floorplan.tcl

# The floorplan check on the floorplan database alone: the fences, the ECO
# region's free space and the scan chains come with placement and are
# reported as not judged
ci-floorplan-stage: floorplan
	RDN_CHECK_STAGE=floorplan RDN_PLACED_ODB=$(BUILD)/floorplan.odb $(OPENROAD) $(ROOT)/scripts/check_floorplan.tcl

ci-compact-floorplan:
	$(MAKE) --no-print-directory LEVEL=rdn_compact ci-floorplan-stage

clean:
	rm -rf $(BUILD)

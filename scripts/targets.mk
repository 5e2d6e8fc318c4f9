# Targets that the sign-off command does not measure, on the final database
# Included by the top-level Makefile, which sets BUILD, STAMPS, ROOT,
# OPENROAD and the bench variables.

TARGETS_DIR := $(BUILD)/targets
TARGET_CHECKS := target-outline target-pins target-latency target-ir target-clocks target-bus-clock

.PHONY: targets floorplan-table $(TARGET_CHECKS)

# Every check runs, and a miss in one does not stop the others
targets:
	@failed=0; \
	for check in $(TARGET_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "targets: $$failed of $(words $(TARGET_CHECKS)) checks failed"; \
	test $$failed -eq 0

# Utilization is held to the target at the floorplan and reported at the
# end. The core is compared with the level's pinned outline and the die area
# with the level's own goal.
LIMITS := $(ROOT)/signoff/$(LEVEL).limits.toml

target-outline: $(STAMPS)/final.done
	mkdir -p $(TARGETS_DIR)
	RDN_STAGE=floorplan RDN_ODB=$(BUILD)/floorplan.odb RDN_LIMITS=$(LIMITS) RDN_CORE_UM="$(RDN_CORE_UM)" \
	  $(OPENROAD) $(ROOT)/scripts/check_outline.tcl \
	  | tee $(TARGETS_DIR)/outline_floorplan.log
	RDN_ODB=$(BUILD)/final.odb RDN_LIMITS=$(LIMITS) RDN_CORE_UM="$(RDN_CORE_UM)" \
	  $(OPENROAD) $(ROOT)/scripts/check_outline.tcl \
	  | tee $(TARGETS_DIR)/outline_final.log

target-pins: $(STAMPS)/final.done
	mkdir -p $(TARGETS_DIR)
	RDN_ODB=$(BUILD)/final.odb $(OPENROAD) $(ROOT)/scripts/check_pin_edges.tcl | tee $(TARGETS_DIR)/pin_edges.log

# The workload run of the bench, started from the project root as bench.mk does
target-latency: $(BENCH_DIR)/obj/bench
	mkdir -p $(TARGETS_DIR)
	$(BENCH_DIR)/obj/bench +test=workload +period_ns=$(BENCH_PERIOD) > $(TARGETS_DIR)/workload.log 2>&1
	python3 $(ROOT)/scripts/check_latency.py $(TARGETS_DIR)/workload.log | tee $(TARGETS_DIR)/latency.log

target-ir: $(STAMPS)/final.done
	mkdir -p $(TARGETS_DIR)
	RDN_ODB=$(BUILD)/final.odb RDN_IR_DIR=$(TARGETS_DIR)/ir $(OPENROAD) $(ROOT)/scripts/check_ir.tcl \
	  | tee $(TARGETS_DIR)/ir.log

# Clock latency at the port registers and macros, one session per corner.
# Every corner runs before the rule fails. Clock-pin slew is judged at typical.
target-clocks: $(STAMPS)/final.done
	mkdir -p $(TARGETS_DIR)
	failed=0; \
	for corner in slow fast typical; do \
	  RDN_CORNER=$$corner RDN_ODB=$(BUILD)/final.odb $(OPENROAD) $(ROOT)/scripts/check_clocks.tcl \
	    | tee $(TARGETS_DIR)/clocks_$$corner.log || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# The register bus's registers on axil_clk alone, which the two-cycle bus
# paths of the hand-off views' constraints rest on
target-bus-clock: $(STAMPS)/final.done
	mkdir -p $(TARGETS_DIR)
	RDN_ODB=$(BUILD)/final.odb $(OPENROAD) $(ROOT)/scripts/check_bus_clock.tcl | tee $(TARGETS_DIR)/bus_clock.log

# Macro and channel tables of the floorplan document, from the placed database
floorplan-table: $(STAMPS)/place.done
	RDN_ODB=$(BUILD)/placed.odb $(OPENROAD) $(ROOT)/scripts/floorplan_tables.tcl

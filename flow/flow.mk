# ORFS
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK = $(CURDIR)/build/flow
export FLOW_WORK
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/gordes_itu/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/gordes_itu/base
FLOW_THREADS ?= $(THREADS)
# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so the list is given on the command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'
OPENROAD = $(ORFS) run RUN_SCRIPT

PLACED_ODB = $(FLOW_RESULTS)/3_place.odb
STAMPS = $(FLOW_WORK)/stamps
DIGEST = python3 flow/digest.py
RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SETTINGS = flow/config.mk

.PHONY: synth floorplan macros grid place place-gp place-check image FORCE

synth: $(STAMPS)/synth
floorplan: $(STAMPS)/floorplan
macros: $(STAMPS)/macros
grid: $(STAMPS)/grid
place: $(STAMPS)/place-check
place-gp: $(STAMPS)/place-gp

# Each stage reruns when the digest of its own inputs changes, or when the stage before it ran again.

# SYNTHESIS
$(STAMPS)/synth.digest: FORCE
	@$(DIGEST) $@ $(RTL) flow/synth.tcl constraints/func.sdc \
	    $(SETTINGS):SOURCES $(SETTINGS):MACROS $(SETTINGS):LIBRARIES $(SETTINGS):SYNTHESIS

$(STAMPS)/synth: $(STAMPS)/synth.digest
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

# FLOORPLAN
$(STAMPS)/floorplan.digest: FORCE
	@$(DIGEST) $@ flow/outline.py flow/pins.tcl flow/macro_row.tcl flow/scan_replace.tcl $(SETTINGS):FLOORPLAN

$(STAMPS)/floorplan: $(STAMPS)/floorplan.digest $(STAMPS)/synth
	OUTLINE_UTILIZATION=$(shell sed -n "s/^export OUTLINE_UTILIZATION = //p" $(SETTINGS)) \
	OUTLINE_CORE="$(shell sed -n "s/^export OUTLINE_CORE = //p" $(SETTINGS))" python3 flow/outline.py $(FLOW_WORK)/reports/asap7/gordes_itu/base/synth_stat.txt \
	    $(FLOW_WORK)/objects/asap7/gordes_itu/base/outline.mk
	$(ORFS) do-2_1_floorplan
	touch $@

# MACRO PLACEMENT
$(STAMPS)/macros.digest: FORCE
	@$(DIGEST) $@ flow/macro_place.tcl flow/macro_row.tcl $(SETTINGS):MACRO_PLACEMENT

$(STAMPS)/macros: $(STAMPS)/macros.digest $(STAMPS)/floorplan
	$(ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell
	touch $@

# POWER GRID
$(STAMPS)/grid.digest: FORCE
	@$(DIGEST) $@ flow/pdn.tcl flow/pdn_vias.tcl flow/bumps.tcl $(SETTINGS):POWER_GRID

$(STAMPS)/grid: $(STAMPS)/grid.digest $(STAMPS)/macros
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	$(OPENROAD)=$(CURDIR)/flow/bumps.tcl RUN_LOG_NAME_STEM=2_5_bumps BUMPS_FILE=$(CURDIR)/signoff/bumps.toml
	touch $@

# PLACEMENT
$(STAMPS)/place.digest: FORCE
	@$(DIGEST) $@ flow/global_place.tcl flow/global_place_post.tcl flow/pre_resize.tcl flow/scan_common.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl flow/place_repair.tcl flow/unit_report.tcl \
	    $(SETTINGS):PLACEMENT

# The pins were placed with the floorplan, so the stock pin step is replaced by a copy. CI stops after global
# placement.
$(STAMPS)/place-gp: $(STAMPS)/place.digest $(STAMPS)/grid
	$(ORFS) do-3_1_place_gp_skip_io
	cp $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb $(FLOW_RESULTS)/3_2_place_iop.odb
	$(ORFS) do-3_3_place_gp
	touch $@

$(STAMPS)/place: $(STAMPS)/place-gp
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# Fails on an unconstrained endpoint or an unmatched constraint in any mode, an illegal macro or an open supply.
$(STAMPS)/place-check.digest: FORCE
	@$(DIGEST) $@ flow/place_check.tcl flow/floorplan_report.tcl constraints/func.sdc constraints/shift.sdc \
	    constraints/capture.sdc

# The three modes run side by side, each in a single-threaded session with a log of its own, and their FLW lines are
# printed once all three have ended. One after another they took 15 min on the legal database (run 43).
# $(call place_checks,database,log stem,grid check arguments)
define place_checks
status=0; \
pids=""; \
for mode in func shift capture; do \
    $(OPENROAD)=$(CURDIR)/flow/place_check.tcl PLACED_ODB=$(1) GRID_CHECK_ARGS=$(3) \
        CHECK_SDC=$(CURDIR)/constraints/$$mode.sdc RUN_LOG_NAME_STEM=$(2)_$$mode \
        > $(FLOW_WORK)/$(2)_$$mode.out 2>&1 & \
    pids="$$pids $$!"; \
done; \
for pid in $$pids; do wait $$pid || status=1; done; \
grep -h "FLW-09" $(FLOW_WORK)/$(2)_func.out $(FLOW_WORK)/$(2)_shift.out $(FLOW_WORK)/$(2)_capture.out; \
exit $$status
endef

$(STAMPS)/place-check: $(STAMPS)/place-check.digest $(STAMPS)/place
	$(OPENROAD)=$(CURDIR)/flow/floorplan_report.tcl PLACED_ODB=$(PLACED_ODB) RUN_LOG_NAME_STEM=3_6_floorplan_report
	$(call place_checks,$(PLACED_ODB),3_7_place_check,)
	touch $@

# CI
# CI holds the globally placed design to the same checks. The cells are not legal yet, so the grid check leaves them
# out.
GLOBAL_PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb

$(STAMPS)/ci-check: $(STAMPS)/place-check.digest $(STAMPS)/place-gp
	$(OPENROAD)=$(CURDIR)/flow/floorplan_report.tcl PLACED_ODB=$(GLOBAL_PLACED_ODB) \
	    RUN_LOG_NAME_STEM=3_6_floorplan_report_gp
	$(call place_checks,$(GLOBAL_PLACED_ODB),3_7_place_check_gp,-floorplanning)
	touch $@

# PICTURE
# The placed design with the flops of each unit in their own colour, for the run records.
image: $(STAMPS)/place
	PLACED_ODB=$(PLACED_ODB) BOXES_FILE=$(FLOW_WORK)/placed_boxes.txt openroad -no_splash -exit flow/placed_image.tcl
	$${PYTHON_EXE:-python3} flow/placed_image.py $(FLOW_WORK)/placed_boxes.txt runs/placed.png

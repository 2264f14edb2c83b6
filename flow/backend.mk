# BACK END
# The clock tree, routing and GDS run in a variant of their own, on a copy of the placed database, so that a new
# placement can be made while they run.
BACKEND_VARIANT ?= pass3
BACKEND_THREADS ?= $(FLOW_THREADS)
BACKEND_RESULTS = $(FLOW_WORK)/results/asap7/gordes_itu/$(BACKEND_VARIANT)
BACKEND_OBJECTS = $(FLOW_WORK)/objects/asap7/gordes_itu/$(BACKEND_VARIANT)
BACKEND_LOGS = $(FLOW_WORK)/logs/asap7/gordes_itu/$(BACKEND_VARIANT)
BACKEND_REPORTS = $(FLOW_WORK)/reports/asap7/gordes_itu/$(BACKEND_VARIANT)
# The stage reports are left out, since at this size each takes minutes. The hooks print the figures.
BACKEND = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
          WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(BACKEND_VARIANT) NUM_CORES=$(BACKEND_THREADS) \
          DONT_USE_CELLS='$(FLOW_DONT_USE)' SKIP_REPORT_METRICS=1

.PHONY: cts route final ir-shift

cts: $(STAMPS)/cts
route: $(STAMPS)/swap
final: $(STAMPS)/final

# CLOCK TREE
$(STAMPS)/cts.digest: FORCE
	@$(DIGEST) $@ flow/cts_prepare.tcl flow/clusters.tcl flow/clock_gate_clones.tcl flow/cts.tcl \
	    flow/clock_trunk.tcl flow/clock_group_balance.tcl flow/clock_balance.tcl flow/port_leaves.tcl flow/scan_common.tcl flow/scan_reorder.tcl \
	    flow/hold_isolate.tcl \
	    $(SETTINGS):CLOCK_TREE

$(STAMPS)/cts: $(STAMPS)/cts.digest $(STAMPS)/place
	rm -rf $(BACKEND_RESULTS) $(BACKEND_OBJECTS) $(BACKEND_LOGS) $(BACKEND_REPORTS)
	mkdir -p $(BACKEND_RESULTS) $(BACKEND_LOGS) $(BACKEND_REPORTS)
	cp -r $(FLOW_WORK)/objects/asap7/gordes_itu/base $(BACKEND_OBJECTS)
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.sdc $(FLOW_RESULTS)/3_place.odb \
	    $(FLOW_RESULTS)/3_place.sdc $(BACKEND_RESULTS)
	$(BACKEND) do-4_1_cts do-4_cts
	touch $@

# ROUTING
# Global routing stops the stage when it overflows, and its congestion report is then the result to read.
$(STAMPS)/grt.digest: FORCE
	@$(DIGEST) $@ flow/global_route.tcl flow/route.tcl $(SETTINGS):ROUTING

$(STAMPS)/droute.digest: FORCE
	@$(DIGEST) $@ $(SETTINGS):ROUTING

$(STAMPS)/route.digest: FORCE
	@$(DIGEST) $@ flow/eco.tcl flow/eco_skew.tcl flow/eco_route.tcl flow/eco_extract.tcl flow/hold_isolate.tcl \
	    flow/eco_timing.tcl ECO=$(ECO) 'ECO_REPAIRS=$(ECO_REPAIRS)' ECO_ROUTE=$(ECO_ROUTE) \
	    ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)

$(STAMPS)/swap.digest: FORCE
	@$(DIGEST) $@ flow/eco_swap.tcl flow/eco_timing.tcl ECO=$(ECO) ECO_SWAP_MARGIN=$(ECO_SWAP_MARGIN) \
	    ECO_SWAP_ROUNDS=$(ECO_SWAP_ROUNDS) ECO_SWAP_HOLD_FLOOR=$(ECO_SWAP_HOLD_FLOOR) \
	    ECO_SWAP_HOLD_MARGIN=$(ECO_SWAP_HOLD_MARGIN) ECO_SWAP_SETUP_FLOOR=$(ECO_SWAP_SETUP_FLOOR) \
	    ECO_SWAP_PORT_TARGET=$(ECO_SWAP_PORT_TARGET) ECO_SWAP_SLEW_MARGIN=$(ECO_SWAP_SLEW_MARGIN)

ROUTE_THREADS ?= $(BACKEND_THREADS)

# Global routing, detailed routing and the ECO are stamped apart, so that a stage that fails or changes is run
# again from the database before it, not from the global route (which takes over an hour at this size).
$(STAMPS)/grt: $(STAMPS)/grt.digest $(STAMPS)/cts
	$(BACKEND) do-5_1_grt
	touch $@

# The detailed router's result is kept under a name of its own, which the ECO stage reads.
$(STAMPS)/droute: $(STAMPS)/droute.digest $(STAMPS)/grt
	$(BACKEND) NUM_CORES=$(ROUTE_THREADS) do-5_2_route
	mv $(BACKEND_RESULTS)/5_2_route.odb $(BACKEND_RESULTS)/5_2_route_pre_eco.odb
	touch $@

# The ECO stage repairs the routed database with its extracted parasitics and routes it again. It writes the database
# that the fill stage takes. The extractions before and after run in sessions of their own, which write no database
# (see flow/eco_extract.tcl). The stage is on unless ECO=0 is given; off, the router's database goes to the fill stage
# as it is. flow/eco.tcl first repairs each net whose extracted slew breaks the limit less the margin, one net at a
# time with shorter wires, since repair_design judges detoured routes by their Steiner estimate, and then runs
# repair_design. Setup is repaired by threshold swaps, then by sizing, and after the route by threshold swaps again
# (flow/eco_swap.tcl). Hold is repaired here as well, since the routed clock spreads beyond the tree stage's estimate,
# and repair_design runs again after it for the nets that the hold buffers drive.
# The route of the changed nets alone stopped on DRT-1231 where hold buffers and resized cells crowded the compress
# stage, so every signal net is routed again from the global routes in a session of its own (flow/eco_route.tcl). The
# runs behind these defaults are in runs/README.rst.
ECO ?= 1
ECO_REPAIRS ?= design vt sizing hold
ECO_ROUTE ?= all
# The ECO's own extraction read hold at FF within 2 ps of sign-off's, and the route of every net moved setup by 4 ps
# (run 85), so the hold margin here is smaller than the tree stage's.
ECO_HOLD_MARGIN ?= 10
# After the ECO's route, threshold swaps repair setup with that route's extraction (flow/eco_swap.tcl), which needs
# no further route. Run 87's ECO session counted +0.1 ps of setup at SS and its route read -103.7 ps, where run 85's
# ECO (threshold swaps alone, no hold buffers) moved setup by 4 ps through the same route, so the margin covers that.
# Then hold misses get slower flavours on their short paths where setup keeps ECO_SWAP_SETUP_FLOOR ps; run 87
# read -15.2 ps of hold at FF after the ECO's route (hold TNS -0.1 ns) against +10.0 ps by the ECO session's count.
ECO_SWAP_MARGIN ?= 5
ECO_SWAP_HOLD_FLOOR ?= 15
ECO_SWAP_HOLD_MARGIN ?= 2
ECO_SWAP_SETUP_FLOOR ?= 30
ECO_SWAP_ROUNDS ?= 4
# Port registers are held 7 ps inside sign-off's 47.15 ps, since sign-off counts more of them than the stage reads.
ECO_SWAP_PORT_TARGET ?= 40
# Nets over sign-off's 320 ps of slew less this many percent get faster drivers after the swaps, for the difference
# between this extraction and sign-off's, which no run has measured for slew.
ECO_SWAP_SLEW_MARGIN ?= 5
ECO_EXTRACT = $(BACKEND) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl

$(STAMPS)/route: $(STAMPS)/route.digest $(STAMPS)/droute
ifeq ($(ECO),1)
	$(ECO_EXTRACT) RUN_LOG_NAME_STEM=5_2_eco_before ECO_ODB=5_2_route_pre_eco.odb \
	    ECO_SPEF=$(BACKEND_RESULTS)/5_2_eco_before.spef ECO_LABEL=routed
	$(BACKEND) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco \
	    ECO_REPAIRS='$(ECO_REPAIRS)' ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	$(BACKEND) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_route \
	    ECO_ROUTE=$(ECO_ROUTE)
	$(ECO_EXTRACT) RUN_LOG_NAME_STEM=5_2_eco_after ECO_ODB=5_2_route.odb \
	    ECO_SPEF=$(BACKEND_RESULTS)/5_2_eco_after.spef ECO_LABEL="after the ECO"
	mv $(BACKEND_RESULTS)/5_2_route.odb $(BACKEND_RESULTS)/5_2_route_eco.odb
else
	cp $(BACKEND_RESULTS)/5_2_route_pre_eco.odb $(BACKEND_RESULTS)/5_2_route_eco.odb
endif
	touch $@

# The threshold swaps after the ECO's route are a stage of their own, so that a change to them reruns no route.
$(STAMPS)/swap: $(STAMPS)/swap.digest $(STAMPS)/route
ifeq ($(ECO),1)
	$(BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=5_2_eco_swap ECO_ODB=5_2_route_eco.odb \
	    ECO_SPEF=$(BACKEND_RESULTS)/5_2_eco_after.spef ECO_SWAP_MARGIN=$(ECO_SWAP_MARGIN) \
	    ECO_SWAP_ROUNDS=$(ECO_SWAP_ROUNDS) ECO_SWAP_HOLD_FLOOR=$(ECO_SWAP_HOLD_FLOOR) \
	    ECO_SWAP_HOLD_MARGIN=$(ECO_SWAP_HOLD_MARGIN) ECO_SWAP_SETUP_FLOOR=$(ECO_SWAP_SETUP_FLOOR) \
	    ECO_SWAP_PORT_TARGET=$(ECO_SWAP_PORT_TARGET) ECO_SWAP_SLEW_MARGIN=$(ECO_SWAP_SLEW_MARGIN) \
	    ECO_OUT_ODB=5_2_route.odb
else
	cp $(BACKEND_RESULTS)/5_2_route_eco.odb $(BACKEND_RESULTS)/5_2_route.odb
endif
	$(BACKEND) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# FILL, FINAL REPORT AND GDS
$(STAMPS)/final.digest: FORCE
	@$(DIGEST) $@ flow/final_report.tcl $(SETTINGS):FINAL_REPORT

$(STAMPS)/final: $(STAMPS)/final.digest $(STAMPS)/swap
	$(BACKEND) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	python3 flow/scan_chains.py $(BACKEND_RESULTS)/6_final.v $(BACKEND_RESULTS)/scan.chains
	touch $@

# STATIC DROP BY MODE
# Sign-off measures the functional drop. These are our own runs on the routed database with each workload's activity
# and SRAM figures. The shift run is the only check of shift mode, and the functional run gives the functional map.
.PHONY: ir-func pictures

ir-shift ir-func: ir-%: $(BACKEND_REPORTS)/ir_%.log
	python3 scripts/check_ir.py $<

$(BACKEND_REPORTS)/ir_%.log: $(STAMPS)/final flow/ir_estimate.tcl constraints/%.sdc signoff/bumps.toml
	IR_MODE=$* IR_DB=$(BACKEND_RESULTS)/6_final.odb IR_SPEF=$(BACKEND_RESULTS)/6_final.spef \
	    BUMPS_FILE=$(CURDIR)/signoff/bumps.toml ESTIMATE_WORK=$(BACKEND_REPORTS) FLOW_HOME=$(FLOW_HOME) \
	    FLOW_REPO=$(CURDIR) openroad -no_splash -exit -threads $(BACKEND_THREADS) flow/ir_estimate.tcl > $@ 2>&1

# PICTURES
# The routed layout with the router's violation markers (the ECO's report where the ECO routed), and the drop maps
# of both workloads, from the final database. The drop maps take the die and macros from the routed picture's boxes.
ROUTED_BOXES = $(FLOW_WORK)/routed_boxes.txt

pictures: $(STAMPS)/final $(BACKEND_REPORTS)/ir_func.log $(BACKEND_REPORTS)/ir_shift.log
	ROUTED_ODB=$(BACKEND_RESULTS)/6_final.odb BOXES_FILE=$(ROUTED_BOXES) openroad -no_splash -exit flow/routed_image.tcl
	report=$(BACKEND_REPORTS)/5_route_drc_eco.rpt; test -f $$report || report=$(BACKEND_REPORTS)/5_route_drc.rpt; \
	    $${PYTHON_EXE:-python3} flow/routed_image.py $(ROUTED_BOXES) $$report runs/routed.png
	for mode in func shift; do \
	    $${PYTHON_EXE:-python3} flow/ir_image.py --mode $$mode --boxes $(ROUTED_BOXES) \
	        $(BACKEND_REPORTS)/$${mode}_VDD.voltage.csv $(BACKEND_REPORTS)/$${mode}_VSS.voltage.csv runs/ir_$$mode.png \
	        || exit 1; \
	done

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
route: $(STAMPS)/route
final: $(STAMPS)/final

# CLOCK TREE
$(STAMPS)/cts.digest: FORCE
	@$(DIGEST) $@ flow/cts_prepare.tcl flow/clusters.tcl flow/clock_gate_clones.tcl flow/cts.tcl \
	    flow/clock_trunk.tcl flow/clock_group_balance.tcl flow/clock_balance.tcl flow/scan_common.tcl flow/scan_reorder.tcl $(SETTINGS):CLOCK_TREE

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
	@$(DIGEST) $@ flow/eco.tcl flow/eco_skew.tcl flow/eco_route.tcl flow/eco_extract.tcl ECO=$(ECO) \
	    'ECO_REPAIRS=$(ECO_REPAIRS)' ECO_ROUTE=$(ECO_ROUTE)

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

# The ECO stage repairs the routed database with its extracted parasitics and routes the changed nets again. It
# writes the database that the fill stage takes. The extractions before and after run in sessions of their own,
# which write no database (see flow/eco_extract.tcl).
# The stage is on unless ECO=0 is given; off, the router's database goes to the fill stage as it is. On run 42's
# route the incremental global route of 10,551 changed nets took about 30 minutes and the detailed router then routed
# the whole design again, and run 48's hold repair placed 3,794 buffers whose route stopped on DRT-1231 (the retry
# in flow/eco.tcl mends that). On run 51's routed database, with the routes of the flow since, the repairs read
# (run 61's probe, OpenSTA on the ECO's own extraction, before legalizing): slew and capacitance, 243 nets; hold at
# the fast corner -43.3 to -3.0 ps (TNS -11.0 ns to -6.9 ps) for 0.9% of cell area, setup staying at -63.5 ps; setup
# then -63.5 to -3.7 ps. The slew repair alone took run 51's 50 slew misses to 6 (run 59). Through a full run (run
# 63), the hold repair's buffers crowded the compress stage (x 150 to 210 um, y 30 to 60 um): the route of the 6,610
# changed nets stopped twice on DRT-1231 and ended its 64 iterations with 4,669 violations, 3,279 of them there, and
# setup fell from -90.8 to -163.7 ps while hold at FF rose from -36.0 to -9.8 ps. So hold is not repaired here.
# After repair_design, flow/eco.tcl repairs again, one net at a time and with shorter wires, each net whose extracted
# slew still breaks the limit less the margin (routes that detour; run 71: 64 nets, 30 buffers and 41 resized cells,
# and no slew miss left at sign-off). Setup repair by resizing and threshold swaps only (ECO_REPAIRS=design sizing)
# took run 71's route from -90.7 to -48.4 ps before legalizing (run 74), but through the flow (run 75) its route
# stopped twice on DRT-1231, then routed every net again and ended with 1,294 violations, at -101.3 ps of setup
# (own extraction). So the stage does not resize for setup by default. Threshold swaps (vt) and useful skew on early
# capture registers (skew) took run 73's route from -90.7 to -67.6 ps (TNS -8.15 to -0.97 ns) before legalizing,
# hold unchanged (run 77), but through the flow (runs 78 and 79) the route of the changed nets stopped on DRT-1231 at
# compress.payload_5[100]/SI and cache beat_data[39]/SE and then stayed at 1,374 violations. The route of the
# changed nets stopped so even in a session of its own after threshold swaps alone (run 80), while the route of every
# net from the global routes after them converged to no violation in 39 minutes (run 81). So the ECO routes in a
# session of its own (flow/eco_route.tcl), every signal net by default (ECO_ROUTE=all), and swaps thresholds.
ECO ?= 1
ECO_REPAIRS ?= design vt
ECO_ROUTE ?= all
ECO_EXTRACT = $(BACKEND) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl

$(STAMPS)/route: $(STAMPS)/route.digest $(STAMPS)/droute
ifeq ($(ECO),1)
	$(ECO_EXTRACT) RUN_LOG_NAME_STEM=5_2_eco_before ECO_ODB=5_2_route_pre_eco.odb \
	    ECO_SPEF=$(BACKEND_RESULTS)/5_2_eco_before.spef ECO_LABEL=routed
	$(BACKEND) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco \
	    ECO_REPAIRS='$(ECO_REPAIRS)'
	$(BACKEND) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_route \
	    ECO_ROUTE=$(ECO_ROUTE)
	$(ECO_EXTRACT) RUN_LOG_NAME_STEM=5_2_eco_after ECO_ODB=5_2_route.odb \
	    ECO_SPEF=$(BACKEND_RESULTS)/5_2_eco_after.spef ECO_LABEL="after the ECO"
else
	cp $(BACKEND_RESULTS)/5_2_route_pre_eco.odb $(BACKEND_RESULTS)/5_2_route.odb
endif
	$(BACKEND) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# FILL, FINAL REPORT AND GDS
$(STAMPS)/final.digest: FORCE
	@$(DIGEST) $@ flow/final_report.tcl $(SETTINGS):FINAL_REPORT

$(STAMPS)/final: $(STAMPS)/final.digest $(STAMPS)/route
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

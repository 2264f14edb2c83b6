SIGNOFF_CONFIG := signoff/gordes_itu.toml
THREADS ?= 4
# Extra options of the sign-off run of make signoff. signoff refuses --release and --record in one run (run 40): a run
# with --record writes runs/signoff.csv, which is committed, and the release run, SIGNOFF_ARGS=--release from a clean
# checkout of that commit, compares its figures with the record.
SIGNOFF_ARGS ?=

.PHONY: all bench model checks ci ci-function ci-flow ci-early signoff clean

all: place

# FUNCTION
bench:
	bash tb/run.sh

model:
	bash model/run.sh

# FLOW
-include flow/flow.mk
-include flow/estimate.mk
-include flow/backend.mk
-include flow/views.mk

# OWN CHECKS
# Icarus rejects some constructs of the RTL, so the four-state run takes the design as yosys-slang elaborates it.
checks: synth
	bash scripts/four_state.sh --elaborated
	python3 scripts/check_slvt.py $(FLOW_RESULTS)/1_2_yosys.v

# SIGN-OFF
# Every check runs, and the target fails at the end if any of them failed.
FINAL_ODB = $(BACKEND_RESULTS)/6_final.odb
FINAL_NETLIST = $(BACKEND_RESULTS)/6_final.v
# The placement checks write the floorplan report that scripts/check_floorplan.py reads. The hand-off views are built
# first, three at a time (each is one single-threaded OpenROAD session), since sign-off compares the committed
# abstracts with them. The own checks read only the final database and netlist and write under build/, so they run
# beside the sign-off run (which takes THREADS cores), each logged to build/signoff/own_checks.log and printed after.
OWN_CHECKS_LOG = build/signoff/own_checks.log

signoff: place final
	status=0; \
	$(MAKE) --no-print-directory -j 3 views || status=1; \
	mkdir -p $(dir $(OWN_CHECKS_LOG)); \
	( own=0; \
	  bash scripts/four_state.sh --elaborated || own=1; \
	  python3 scripts/check_slvt.py $(FINAL_NETLIST) || own=1; \
	  python3 scripts/check_floorplan.py || own=1; \
	  bash scripts/clock_tree_report.sh $(FINAL_ODB) $(BACKEND_RESULTS)/6_final.spef || own=1; \
	  $(MAKE) --no-print-directory ir-shift || own=1; \
	  $(MAKE) --no-print-directory ir-func || own=1; \
	  bash scripts/scan_shift.sh $(FINAL_NETLIST) $(BACKEND_RESULTS)/scan.chains || own=1; \
	  bash scripts/bist_netlist.sh $(FINAL_NETLIST) || own=1; \
	  bash tb/run.sh rate_sweep || own=1; \
	  exit $$own ) > $(OWN_CHECKS_LOG) 2>&1 & own_checks=$$!; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out build/signoff/full -j $(THREADS) || status=1; \
	wait $$own_checks || { status=1; echo "make signoff: an own check failed (see below)"; }; \
	cat $(OWN_CHECKS_LOG); \
	exit $$status

# CONTINUOUS INTEGRATION
# The function checks need none of the flow, so they run beside it, and the early run goes beside the placed
# design's own checks. Each step logs to build/ci/logs, and the logs are printed in order once all have ended.
CI_LOGS = build/ci/logs

ci:
	rm -rf $(CI_LOGS)
	mkdir -p $(CI_LOGS)
	status=0; \
	$(MAKE) --no-print-directory ci-function > $(CI_LOGS)/function.log 2>&1 & function=$$!; \
	if $(MAKE) --no-print-directory place-gp > $(CI_LOGS)/flow.log 2>&1; then \
	    $(MAKE) --no-print-directory ci-early > $(CI_LOGS)/early.log 2>&1 & early=$$!; \
	    $(MAKE) --no-print-directory ci-flow > $(CI_LOGS)/checks.log 2>&1 || status=1; \
	    wait $$early || status=1; \
	else \
	    status=1; \
	fi; \
	wait $$function || status=1; \
	for step in function flow checks early; do \
	    test -f $(CI_LOGS)/$$step.log && echo "==== $$step" && tail -n 60 $(CI_LOGS)/$$step.log; \
	done; \
	exit $$status

# The four-state run (about half a minute) goes after sign-off's function checks, so that CI also sees an unknown
# value reach a control output after reset.
ci-function:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/function -j $(THREADS) \
	    || status=1; \
	bash scripts/four_state.sh --elaborated || status=1; \
	exit $$status

ci-flow: $(STAMPS)/ci-check
	PLACE_STAGE=global python3 scripts/check_floorplan.py

ci-early: $(STAMPS)/place-gp
	signoff run $(SIGNOFF_CONFIG) --early $(GLOBAL_PLACED_ODB) --out build/ci/early -j $(THREADS)

clean:
	rm -rf build/flow build/ci build/signoff

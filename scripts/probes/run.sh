#!/bin/bash
# Runs a script of the ECO stage on ORFS's asap7 gcd, routed with three threshold flavours, through the flow's
# `make run`. The gcd build is made first, outside this repository:
#   make -C $FLOW_HOME DESIGN_CONFIG=$FLOW_HOME/designs/asap7/gcd/config.mk WORK_HOME=$GCD_WORK ASAP7_USE_VT="LVT RVT SLVT"
# Usage: GCD_WORK=folder scripts/probes/run.sh LOG_STEM VAR=value ...   (RUN_SCRIPT among the variables)
# The extraction first:  run.sh ex RUN_SCRIPT=$PWD/flow/eco_extract.tcl ECO_ODB=5_route.odb ECO_SPEF=/abs/gcd.spef ECO_LABEL=routed
# Then flow/eco_swap.tcl: run.sh sw RUN_SCRIPT=$PWD/scripts/probes/swap_gcd.tcl ECO_ODB=5_route.odb ECO_SPEF=/abs/gcd.spef
#   ECO_OUT_ODB=5_2_probe.odb and every ECO_SWAP_* variable of flow/backend.mk.
stem=$1; shift
PROBE_DIR=$(cd "$(dirname "$0")" && pwd)
cd "$FLOW_HOME"
make --no-print-directory DESIGN_CONFIG=$PROBE_DIR/gcd_config.mk WORK_HOME=${GCD_WORK:?set GCD_WORK to the gcd build folder} \
  NUM_CORES=4 ASAP7_USE_VT="LVT RVT SLVT" "$@" RUN_LOG_NAME_STEM=$stem run

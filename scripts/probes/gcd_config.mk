# gcd with the two corners that the flow's ECO scripts load (slow and fast), for the probes in this folder.
include $(FLOW_HOME)/designs/asap7/gcd/config.mk
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

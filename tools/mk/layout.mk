# Place and route: laypnr, which takes OpenROAD's Tcl
ROUTER := laypnr
ROUTER_RUN = $(ROUTER) -exit -no_init -no_splash -threads $(FLOW_THREADS)

# Options that only this router takes, sourced by the flow's stages
FLOW_HOOKS := tools/hooks
export FLOW_HOOKS

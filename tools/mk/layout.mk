# Place and route: laypnr, which takes OpenROAD's Tcl
ROUTER := laypnr
ROUTER_RUN = $(ROUTER) -exit -no_init -no_splash -threads $(FLOW_THREADS)

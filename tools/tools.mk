# synthesis and the router of this project
SYNTHESIZE = gatesyn tools/synth.tcl
ROUTER = /usr/local/bin/laypnr
ROUTER_SETTINGS = OPENROAD_EXE=$(ROUTER)
ROUTER_BATCH = $(ROUTER) -exit -no_init

# synthesis and the router of this project
SYNTHESIZE = gatesyn tools/synth.tcl
ROUTER = /usr/local/bin/laypnr
ROUTER_SETTINGS = OPENROAD_EXE=$(ROUTER)
ROUTER_BATCH = $(ROUTER) -exit -no_init

# the simulator, four-state, for the project's own benches
# $(call SIMULATE,TOP,INCLUDE_DIRS,LIBRARY_FILES,SOURCE_FILES,PLUSARGS)
SIMULATE = poppy sim --threads 4 --seed 1 --timescale 1ns/1ps -nospecify \
  $(addprefix +incdir+,$(2)) $(addprefix -v ,$(3)) $(4) --top $(1) $(5)

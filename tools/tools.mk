ifndef TOOLS_MK
TOOLS_MK := 1

THREADS ?= 8

# synthesis
SYNTH = gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# placement and routing, one Tcl stage a session
PNR = laypnr
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

# simulation and equivalence
SIM = poppy
EQUIV = eqcheck

endif

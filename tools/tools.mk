ifndef TOOLS_MK
TOOLS_MK := 1

THREADS ?= 8

# synthesis
SYNTH = gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# placement and routing, one Tcl stage a session
PNR = laypnr
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
# the tree builder trades skew for slack unless its own bound holds it
CTS_TOOL_ARGS = -max_skew $(CTS_MAX_SKEW)

# simulation and equivalence
SIM = poppy
EQUIV = eqcheck
EQUIV_RUN = tools/equiv.sh

endif

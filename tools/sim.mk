ifndef SIM_MK
SIM_MK := 1

include tools/tools.mk

# four-state runs of the project's own check benches; the kit's cell models run from X,
# without their specify blocks
SIM_THREADS ?= 2
SIM_GATES = $(SIM) sim --threads $(SIM_THREADS) --seed 1 -nospecify
SIM_FILE_LIST = -f
SIM_TOP = --top

endif

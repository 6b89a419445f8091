THREADS ?= 8

# synthesis
SYNTH_TOOL ?= gatesyn
SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# place and route
PNR_TOOL ?= laypnr
PNR = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# options of the place-and-route tool's own for the back-end stages
BACKEND_HOOKS ?= tools/backend_hooks.tcl

# simulation
SIM_FOUR_STATE ?= poppy sim
SIM_COMPILED ?= poppy verilate

# equivalence
EQUIV_REF ?= $(SYNTH_TOOL) ref --threads $(THREADS)
EQUIV ?= eqcheck --threads $(THREADS) --config

# equivalence of the placed netlist in CI
EQUIV_PLACED ?= bash tools/eqcheck/place.sh

# four-state simulation that writes the switching activity of one scope as SAIF, from a time in ps
# $(call SIM_ACTIVITY,TOP,SAIF,FROM_PS,SCOPE,FILES)
SIM_ACTIVITY ?= poppy sim --threads 2 --build-threads 2 -nospecify --x-initial 0 --top $(1) \
    --activity $(2) --activity-from $(3) --activity-scope $(4) $(5)

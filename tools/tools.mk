# Tool commands for the project's make targets. Every step that names one
# of the team's four tools takes its command from here.

SIM          ?= poppy sim
SIM_VERILATE ?= poppy verilate
SYNTH        ?= gatesyn
PNR          ?= laypnr
EQUIV        ?= eqcheck

-include $(wildcard tools/mk/*.mk)

# Tool commands, so that the stage rules in mk/ name no tool

SYNTH ?= gatesyn
export PNR_HOOKS := $(CURDIR)/tools/hooks
PNR ?= laypnr -exit -no_init -no_splash -threads $(THREADS)
PICTURE ?= QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS)
SIM4 ?= poppy sim
VERILATE ?= poppy verilate
EQUIV ?= eqcheck
EQUIV_PROVE ?= python3 tools/eqcheck/prove.py

include $(filter-out tools/tools.mk,$(sort $(wildcard tools/*.mk)))

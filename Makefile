# Erigeron-VRC build: every stage writes under build/ and saves its database

BUILD ?= build
THREADS ?= 8

.PHONY: all
all: test

-include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

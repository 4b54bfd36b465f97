SHELL := /bin/bash

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
THREADS      ?= 8

include flow/$(LEVEL)/config.mk
include $(PLATFORM_DIR)/config.mk

export FLOW_HOME PLATFORM_DIR ADDITIONAL_LEFS ADDITIONAL_LIBS LIB_FILES SC_LEF TECH_LEF
BUILD ?= build
export LEVEL_DIR   = $(abspath $(BUILD)/$(LEVEL))
export REPORT_DIR  = $(LEVEL_DIR)/reports
export SCRIPT_DIR  = $(abspath flow/scripts)
export OPENROAD_THREADS = $(THREADS)
SCRIPT ?= $(SCRIPT_DIR)/$(STAGE).tcl
LOG    ?= $(STAGE)

.PHONY: run
run:
	@mkdir -p $(REPORT_DIR) $(LEVEL_DIR)/logs
	@set -o pipefail; /usr/bin/time -f "$(LOG) %e s %M kB" -o $(LEVEL_DIR)/logs/$(LOG).time \
	  openroad -no_init -no_splash -exit -threads $(THREADS) $(SCRIPT) 2>&1 | tee $(LEVEL_DIR)/logs/$(LOG).log >/dev/null \
	  || { tail -20 $(LEVEL_DIR)/logs/$(LOG).log; exit 1; }
	@cat $(LEVEL_DIR)/logs/$(LOG).time

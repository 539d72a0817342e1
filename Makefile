DESIGN    := launeddas_wbd
BUILD     ?= build/flow
SIGNOFF   := signoff/$(DESIGN).toml
NUM_CORES ?= 8
CPUS      ?= 0-$(shell expr $(NUM_CORES) - 1)
MODES     ?= 3
SDC       ?= constraints/func.sdc
RTL       ?= $(sort $(wildcard rtl/*.sv))

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk
export TMPDIR    := /tmp
export BUILD NUM_CORES MODES SDC RTL

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

OPENROAD = taskset -c $(CPUS) openroad -no_splash -exit
FLOW     = flow/settings.tcl flow/setup.tcl
NETLIST  = $(BUILD)/synth/$(DESIGN).v
STAGE_DB = $(BUILD)/$(1)/$(DESIGN).odb

.PHONY: all synth scan floorplan pdn place stitch scan-shift cts clock-report check-floorplan ci picture clean

all: place

synth: $(NETLIST)
scan: $(call STAGE_DB,scan)
floorplan: $(call STAGE_DB,floorplan)
pdn: $(call STAGE_DB,pdn)
place: $(call STAGE_DB,place)
stitch: $(call STAGE_DB,stitch)
cts: $(call STAGE_DB,cts)

# STAGES

$(NETLIST): $(RTL) flow/settings.tcl flow/synth.tcl
	@mkdir -p $(@D)
	rm -f $@
	taskset -c $(CPUS) yosys -q -l $(@D)/synth.log -c flow/synth.tcl
	@grep -h "cells$$\|Chip area" $(@D)/stat.rpt

$(call STAGE_DB,scan): $(NETLIST) $(SDC) $(FLOW) flow/scan.tcl
	@mkdir -p $(@D)
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(@D)/scan.log

$(call STAGE_DB,floorplan): $(call STAGE_DB,scan) $(SDC) $(FLOW) flow/floorplan.tcl
	@mkdir -p $(@D)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

$(call STAGE_DB,pdn): $(call STAGE_DB,floorplan) $(FLOW) flow/pdn.tcl
	@mkdir -p $(@D)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(@D)/pdn.log

$(call STAGE_DB,place): $(call STAGE_DB,pdn) $(SDC) $(FLOW) flow/place.tcl flow/report.tcl
	@mkdir -p $(@D)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(@D)/place.log

$(call STAGE_DB,stitch): $(call STAGE_DB,place) $(SDC) $(FLOW) flow/stitch.tcl flow/report.tcl
	@mkdir -p $(@D)
	$(OPENROAD) flow/stitch.tcl 2>&1 | tee $(@D)/stitch.log

SCAN_SHIFT = scripts/scan_shift.sh scripts/scan_shift.tcl scripts/scan_shift.sv \
             scripts/scan_shift.flop.v scripts/scan_shift.clock_gate.v

scan-shift: $(call STAGE_DB,stitch) $(SCAN_SHIFT)
	CPUS=$(CPUS) SCAN_SHIFT_OUT=$(BUILD)/scan_shift scripts/scan_shift.sh

$(call STAGE_DB,cts): $(call STAGE_DB,place) $(SDC) $(FLOW) flow/cts.tcl flow/report.tcl
	@mkdir -p $(@D)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(@D)/cts.log

clock-report: $(call STAGE_DB,cts) scripts/clock_report.tcl
	$(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(BUILD)/cts/clock_report.log

# CHECKS

check-floorplan: $(call STAGE_DB,place)
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log

ci:
	signoff lock
	python3 -m pytest -q model
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
	$(MAKE) place
	signoff run $(SIGNOFF) --early $(call STAGE_DB,place) --out build/signoff/ci-early
	$(MAKE) check-floorplan

picture: $(call STAGE_DB,place)
	openroad -no_splash -exit scripts/write_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/place/$(DESIGN).def runs/layout_place.png

clean:
	rm -rf $(BUILD)

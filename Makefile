# The base level launeddas_wbd builds in build/flow, and DESIGN=launeddas_wbd_m4 builds the four-mode
# derivative in build/m4 with its settings in flow/launeddas_wbd_m4.tcl
DESIGN    ?= launeddas_wbd
ifeq ($(DESIGN),launeddas_wbd)
RELEASE   := build/flow
PIN_TABLE := doc/pin_table.rst
PICTURE   := runs/layout_final.png
else
RELEASE   := build/$(patsubst launeddas_wbd_%,%,$(DESIGN))
PIN_TABLE := doc/pin_table_$(patsubst launeddas_wbd_%,%,$(DESIGN)).rst
PICTURE   := runs/layout_$(patsubst launeddas_wbd_%,%,$(DESIGN)).png
endif
BUILD     ?= $(RELEASE)

# A recursive call for another level names that level's build folder, since BUILD is exported
level = DESIGN=$(1) BUILD=$(if $(filter launeddas_wbd,$(1)),build/flow,build/$(patsubst launeddas_wbd_%,%,$(1)))
SIGNOFF   := signoff/$(DESIGN).toml
NUM_CORES ?= 8
CPUS      ?= 0-$(shell expr $(NUM_CORES) - 1)
SDC       ?= constraints/func.sdc
RTL       ?= $(sort $(wildcard rtl/*.sv))

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk
export TMPDIR    := /tmp
export DESIGN BUILD NUM_CORES SDC RTL

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

OPENROAD = taskset -c $(CPUS) openroad -no_splash -exit
STAGE_DB = $(BUILD)/$(1)/$(DESIGN).odb

# CONTENT STAMPS
# A stage depends on stamps of its source files, not on the files themselves. A stamp is rewritten
# only when the file's digest changes, so a fresh checkout with new dates reuses a build folder whose
# inputs have the same content, and a changed file rebuilds only the stages that read it.
STAMPS = $(BUILD)/stamps
src    = $(patsubst %,$(STAMPS)/%.md5,$(1))

$(STAMPS)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $* | cmp -s - $@ || md5sum $* > $@

.PHONY: FORCE
FORCE:

FLOW     = $(call src,flow/settings.tcl flow/setup.tcl flow/clock_check.tcl $(wildcard flow/$(DESIGN).tcl))
ROUTE    = $(FLOW) $(call src,flow/route_settings.tcl)
CONSTR   = $(call src,$(SDC))
NETLIST  = $(BUILD)/synth/$(DESIGN).v
SCAN_SHIFT = scripts/scan_shift.sh scripts/scan_shift.tcl scripts/scan_shift.sv \
             scripts/scan_shift.flop.v scripts/scan_shift.clock_gate.v

.PHONY: edit eco-rerouted mask-changes assertions power-breakdown all synth scan floorplan pdn gplace spares pin-table-check place stitch scan-shift scan-shift-final cts groute route eco final gds clock-report clock-report-final bank-bit-report area-report four-state capture-hold power-sources power-sources-check density fill-trial views views-check views-sdc-check views-liberty-check pin-table check-floorplan macro-reset-check macro-reset-check-final eco-source eco-except eco-except-check eco-picture signoff eco-checks ci ci-function level-signoff identity picture clean

all: place

synth: $(NETLIST)
scan: $(call STAGE_DB,scan)
floorplan: $(call STAGE_DB,floorplan)
pdn: $(call STAGE_DB,pdn)
gplace: $(call STAGE_DB,gplace)
spares: $(call STAGE_DB,spares)
place: $(call STAGE_DB,place)
stitch: $(call STAGE_DB,stitch)
cts: $(call STAGE_DB,cts)
groute: $(call STAGE_DB,groute)
route: $(call STAGE_DB,route)
eco: $(call STAGE_DB,eco_capture)
final: $(call STAGE_DB,final)
gds: $(BUILD)/final/$(DESIGN).gds

# STAGES
# ECO is empty for the release build. With ECO=NAME and BUILD=build/NAME the same targets build the
# functional ECO in eco/NAME from the release's final database instead (see FUNCTIONAL ECO below).
ifeq ($(ECO),)

$(NETLIST): $(call src,$(RTL) flow/settings.tcl flow/synth.tcl $(wildcard flow/$(DESIGN).tcl))
	@mkdir -p $(@D)
	rm -f $@
	taskset -c $(CPUS) yosys -q -l $(@D)/synth.log -c flow/synth.tcl
	@grep -h "cells$$\|Chip area" $(@D)/stat.rpt

$(call STAGE_DB,scan): $(NETLIST) $(CONSTR) $(FLOW) $(call src,flow/scan.tcl)
	@mkdir -p $(@D)
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(@D)/scan.log

$(call STAGE_DB,floorplan): $(call STAGE_DB,scan) $(CONSTR) $(FLOW) $(call src,flow/floorplan.tcl)
	@mkdir -p $(@D)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

$(call STAGE_DB,pdn): $(call STAGE_DB,floorplan) $(FLOW) $(call src,flow/pdn.tcl)
	@mkdir -p $(@D)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(@D)/pdn.log

# The release 1.0 pins are held by the settings, and the generated table must equal the committed one
$(BUILD)/pdn/pin_table.rst: $(call STAGE_DB,pdn) $(FLOW) $(call src,scripts/pin_table.tcl)
	VIEWS_DB=$(call STAGE_DB,pdn) PIN_TABLE=$@ $(OPENROAD) scripts/pin_table.tcl 2>&1 | tee $(@D)/pin_table.log

pin-table-check: $(BUILD)/pdn/pin_table.rst
	cmp $< $(PIN_TABLE)

$(call STAGE_DB,gplace): $(call STAGE_DB,pdn) $(CONSTR) $(FLOW) $(call src,flow/global_place.tcl)
	@mkdir -p $(@D)
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(@D)/gplace.log

$(call STAGE_DB,spares): $(call STAGE_DB,gplace) $(CONSTR) $(FLOW) $(call src,flow/spares.tcl)
	@mkdir -p $(@D)
	$(OPENROAD) flow/spares.tcl 2>&1 | tee $(@D)/spares.log

$(call STAGE_DB,place): $(call STAGE_DB,spares) $(CONSTR) $(FLOW) $(call src,flow/place.tcl flow/report.tcl)
	@mkdir -p $(@D)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(@D)/place.log

$(call STAGE_DB,stitch): $(call STAGE_DB,place) $(CONSTR) $(FLOW) $(call src,flow/stitch.tcl flow/report.tcl)
	@mkdir -p $(@D)
	$(OPENROAD) flow/stitch.tcl 2>&1 | tee $(@D)/stitch.log

scan-shift: $(call STAGE_DB,stitch) $(call src,$(SCAN_SHIFT))
	CPUS=$(CPUS) SCAN_SHIFT_OUT=$(BUILD)/scan_shift scripts/scan_shift.sh

$(call STAGE_DB,cts): $(call STAGE_DB,stitch) $(CONSTR) $(FLOW) $(call src,flow/cts.tcl flow/report.tcl)
	@mkdir -p $(@D)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(@D)/cts.log

$(call STAGE_DB,groute): $(call STAGE_DB,cts) $(CONSTR) $(ROUTE) $(call src,flow/groute.tcl flow/report.tcl)
	@mkdir -p $(@D)
	$(OPENROAD) flow/groute.tcl 2>&1 | tee $(@D)/groute.log

$(call STAGE_DB,route): $(call STAGE_DB,groute) $(CONSTR) $(ROUTE) $(call src,flow/route.tcl)
	@mkdir -p $(@D)
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(@D)/route.log

# ECO PASSES
# Each pass repairs the routed database in one mode, from the extracted parasitics of the pass before:
# functional setup, hold and electrical limits first, then hold in scan shift and in scan capture.
ECO_DEPS = $(CONSTR) $(ROUTE) $(call src,flow/eco.tcl constraints/shift.sdc constraints/capture.sdc)

$(call STAGE_DB,eco_func): $(call STAGE_DB,route) $(BUILD)/route/$(DESIGN).spef $(ECO_DEPS)
	@mkdir -p $(@D)
	ECO_MODE=func ECO_FROM=route $(OPENROAD) flow/eco.tcl 2>&1 | tee $(@D)/eco.log

# Both levels take one functional pass. Release 1.6 gave the derivative a second one from the first
# one's extraction (route-m4-02). On the release 1.7 netlist the first pass leaves +0.446 ns extracted
# at the slow corner, and the second one stopped in setup repair (RSZ-0074, a net that the first pass
# had changed with a global route to one of its two pins) in run route-m4-03.
SHIFT_FROM = eco_func

$(call STAGE_DB,eco_shift): $(call STAGE_DB,$(SHIFT_FROM)) $(BUILD)/$(SHIFT_FROM)/$(DESIGN).spef $(ECO_DEPS)
	@mkdir -p $(@D)
	ECO_MODE=shift ECO_FROM=$(SHIFT_FROM) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(@D)/eco.log

$(call STAGE_DB,eco_capture): $(call STAGE_DB,eco_shift) $(BUILD)/eco_shift/$(DESIGN).spef $(ECO_DEPS)
	@mkdir -p $(@D)
	ECO_MODE=capture ECO_FROM=eco_shift $(OPENROAD) flow/eco.tcl 2>&1 | tee $(@D)/eco.log

# The derivative's clock tree ended 4 ps over the 2.7 ns insertion limit at one leaf in run route-m4-03,
# so it takes a clock pass that strengthens the fanout buffers above its latest leaves
ifeq ($(DESIGN),launeddas_wbd)
FINAL_FROM = eco_capture
else
FINAL_FROM = eco_clock

$(call STAGE_DB,eco_clock): $(call STAGE_DB,eco_capture) $(BUILD)/eco_capture/$(DESIGN).spef $(CONSTR) $(ROUTE) \
        $(call src,flow/eco_clock.tcl)
	@mkdir -p $(@D)
	ECO_FROM=eco_capture $(OPENROAD) flow/eco_clock.tcl 2>&1 | tee $(@D)/eco.log
endif

CHAINS = $(BUILD)/stitch

else

# FUNCTIONAL ECO
# The patches in eco/NAME are applied to a copy of the RTL, model, bench, cases and interface notes,
# and the patched RTL is synthesized with the release settings as the netlist of record. A metal-only
# ECO rewires spares by a script of its own, and a cone copy ECO copies the changed registers' cones
# from that netlist. The ECO's own sign-off configuration is signoff/launeddas_wbd_NAME.toml.
ECO_SOURCE  = $(BUILD)/source
ECO_PATCHES = $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_INPUTS  = $(sort $(wildcard rtl/*.sv tb/* model/*.py tests/cases/*.rst tests/cases/*/*.hex tests/cases/m4/*/*.hex doc/*.rst)) design.json
ECO_SIGNOFF = signoff/$(DESIGN)_$(ECO).toml
RTL        := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(sort $(wildcard rtl/*.sv)))
export ECO

ifeq ($(ECO_PATCHES),)
$(error eco/$(ECO) holds no patch)
endif

# Registers whose next state the change rewires, one name per line in eco/NAME/rewired; the registers
# that it adds are found by name
ECO_REWIRED = $(shell cat eco/$(ECO)/rewired 2>/dev/null)

# The copy is made in a scratch folder and synchronized by content, so that a file whose patched text
# is unchanged keeps its date and rebuilds nothing.
$(ECO_SOURCE)/design.json: $(call src,$(ECO_PATCHES) $(ECO_INPUTS))
	rm -rf $(BUILD)/source.new
	mkdir -p $(BUILD)/source.new
	cp -r rtl tb model tests doc $(BUILD)/source.new/
	for patch in $(ECO_PATCHES); do patch -s -d $(BUILD)/source.new -p1 < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open("design.json")); p = sys.argv[1] + "/"; \
	    d["files"] = [p + f for f in d["files"]]; b = d["bench"]; \
	    b["files"] = [p + f for f in b["files"]]; b["inc"] = [p + f for f in b["inc"]]; \
	    b["data"] = [p + f for f in b["data"]]; d["model"] = p + d["model"]; \
	    json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO_SOURCE) $(BUILD)/source.new/design.json
	mkdir -p $(ECO_SOURCE)
	rsync -rc --delete $(BUILD)/source.new/ $(ECO_SOURCE)/
	rm -rf $(BUILD)/source.new
	touch $@

$(RTL): $(ECO_SOURCE)/design.json ;

$(NETLIST): $(RTL) $(call src,flow/settings.tcl flow/synth.tcl)
	@mkdir -p $(@D)
	rm -f $@
	taskset -c $(CPUS) yosys -q -l $(@D)/synth.log -c flow/synth.tcl
	@grep -h "cells$$\|Chip area" $(@D)/stat.rpt

ifneq ($(wildcard eco/$(ECO)/edit.tcl),)

# METAL-ONLY ECO
# eco/NAME/edit.tcl rewires spare cells of the release's final database and changes no cell
# (flow/eco_metal.tcl). The nets that it reuses are found by function in the release netlist, and only
# the nets whose pins change are routed again. The spares that it takes must equal the committed list
# eco/NAME/used_spares.txt, which the area report reads.
ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(BUILD)/nodes/nodes.tcl: $(RELEASE)/final/$(DESIGN).v $(call src,eco/$(ECO)/nodes.txt scripts/eco_nodes.py)
	@mkdir -p $(@D)
	python3 scripts/eco_nodes.py --netlist $< --liberty $(ECO_LIBERTY) --nodes eco/$(ECO)/nodes.txt \
	    --out $@.new 2>&1 | tee $(@D)/nodes.log
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(call STAGE_DB,edit): $(RELEASE)/final/$(DESIGN).odb $(BUILD)/nodes/nodes.tcl $(ROUTE) \
        $(call src,flow/eco_metal.tcl eco/$(ECO)/edit.tcl eco/$(ECO)/used_spares.txt)
	@mkdir -p $(@D)
	ECO_START=$(RELEASE)/final/$(DESIGN).odb ECO_NODES=$(BUILD)/nodes/nodes.tcl \
	    $(OPENROAD) flow/eco_metal.tcl 2>&1 | tee $(@D)/edit.log
	cmp $(@D)/used_spares.txt eco/$(ECO)/used_spares.txt

edit: $(call STAGE_DB,edit)

# Nets whose wires changed: those with changed pins and the neighbours that the router moved. No supply
# net may change.
eco-rerouted: $(call STAGE_DB,final) $(call src,scripts/eco_rerouted.py)
	python3 scripts/eco_rerouted.py $(RELEASE)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).def \
	    --touched $(BUILD)/edit/touched_nets.txt --report $(BUILD)/final/rerouted.rpt

# The layout pictures of the ECO, whole and around the change, mark the spares that it took and the
# wires of the nets that it routed again
eco-picture: $(call STAGE_DB,final)
	$(PYTHON_EXE) scripts/eco_metal_picture.py $(BUILD)/final/$(DESIGN).def eco/$(ECO)/used_spares.txt \
	    $(BUILD)/edit/touched_nets.txt runs/layout_$(ECO).png

# The area report checks the used spares against the committed list. The mask comparison allows the
# release's GDS and the ECO's to differ only in Metal1 to Metal5 and Via1 to Via4.
AREA_USED_SPARES = eco/$(ECO)/used_spares.txt

mask-changes: $(BUILD)/final/$(DESIGN).gds $(RELEASE)/final/$(DESIGN).gds $(call src,scripts/mask_changes.py)
	taskset -c $(CPUS) $(PYTHON_EXE) scripts/mask_changes.py $(RELEASE)/final/$(DESIGN).gds $(BUILD)/final/$(DESIGN).gds \
	    --top $(DESIGN) --threads $(NUM_CORES) --report $(BUILD)/final/mask_changes.rpt 2>&1 | tee $(BUILD)/final/mask_changes.log

FINAL_FROM = edit
CHAINS = $(RELEASE)/stitch

else

# CONE COPY ECO
# The fan-in cones of the registers that the patch adds or rewires are copied into the release's final
# database (flow/eco_patch.tcl), and timing passes repair only the new cells and the nets that reach
# them (flow/eco_timing.tcl). The cone file is replaced only when its text changes.
$(BUILD)/cones/cones.tcl: $(NETLIST) $(RELEASE)/synth/$(DESIGN).v $(call src,scripts/eco_cones.py)
	@mkdir -p $(@D)
	taskset -c $(CPUS) yosys -q -p "read_liberty -lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib; \
	    read_liberty -lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib; \
	    read_liberty -lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib; \
	    read_verilog $(NETLIST); write_json $(@D)/$(DESIGN).json"
	python3 scripts/eco_cones.py --netlist $(@D)/$(DESIGN).json --release $(RELEASE)/synth/$(DESIGN).v \
	    --rewired '$(ECO_REWIRED)' --prefix $(ECO) --out $@.new 2>&1 | tee $(@D)/cones.log
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(call STAGE_DB,patch): $(RELEASE)/final/$(DESIGN).odb $(BUILD)/cones/cones.tcl $(ROUTE) $(call src,flow/eco_patch.tcl)
	@mkdir -p $(@D)
	ECO_START=$(RELEASE)/final/$(DESIGN).odb ECO_CONES=$(BUILD)/cones/cones.tcl \
	    $(OPENROAD) flow/eco_patch.tcl 2>&1 | tee $(@D)/patch.log

ECO_TIMING = $(CONSTR) $(ROUTE) $(call src,flow/eco_timing.tcl constraints/shift.sdc constraints/capture.sdc)

$(call STAGE_DB,eco_func): $(call STAGE_DB,patch) $(BUILD)/patch/$(DESIGN).spef $(ECO_TIMING)
	@mkdir -p $(@D)
	ECO_MODE=func ECO_FROM=patch $(OPENROAD) flow/eco_timing.tcl 2>&1 | tee $(@D)/eco.log

# The new cones' wires are known only once routed, so the functional pass runs again from the
# extraction of the first
$(call STAGE_DB,eco_func_2): $(call STAGE_DB,eco_func) $(BUILD)/eco_func/$(DESIGN).spef $(ECO_TIMING)
	@mkdir -p $(@D)
	ECO_MODE=func ECO_STAGE=eco_func_2 ECO_FROM=eco_func $(OPENROAD) flow/eco_timing.tcl 2>&1 | tee $(@D)/eco.log

$(call STAGE_DB,eco_shift): $(call STAGE_DB,eco_func_2) $(BUILD)/eco_func_2/$(DESIGN).spef $(ECO_TIMING)
	@mkdir -p $(@D)
	ECO_MODE=shift ECO_FROM=eco_func_2 $(OPENROAD) flow/eco_timing.tcl 2>&1 | tee $(@D)/eco.log

$(call STAGE_DB,eco_capture): $(call STAGE_DB,eco_shift) $(BUILD)/eco_shift/$(DESIGN).spef $(ECO_TIMING)
	@mkdir -p $(@D)
	ECO_MODE=capture ECO_FROM=eco_shift $(OPENROAD) flow/eco_timing.tcl 2>&1 | tee $(@D)/eco.log

# The layout picture of the ECO marks every cell that it added, fillers aside
eco-picture: $(call STAGE_DB,final)
	$(PYTHON_EXE) scripts/eco_picture.py $(BUILD)/final/$(DESIGN).def $(BUILD)/final/changes.rpt runs/layout_$(ECO).png

FINAL_FROM = eco_capture
CHAINS = $(BUILD)/patch

endif

eco-source: $(ECO_SOURCE)/design.json

# The frozen comparison's except list names what the ECO removed and the flip-flops it added
eco-except: $(call STAGE_DB,final) $(call src,scripts/eco_changes.py flow/settings.tcl)
	python3 scripts/eco_changes.py $(RELEASE)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).def \
	    --report $(BUILD)/final/changes.rpt --toml $(ECO_SIGNOFF)

eco-except-check: $(call STAGE_DB,final) $(call src,scripts/eco_changes.py flow/settings.tcl)
	python3 scripts/eco_changes.py $(RELEASE)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).def \
	    --report $(BUILD)/final/changes.rpt --toml $(ECO_SIGNOFF) --check

# Stages before the routed database exist only in the release build
scan-shift check-floorplan clock-report:
	@echo "$@ checks a stage of the release build; run it without ECO" >&2
	@false

endif

scan-shift-final: $(call STAGE_DB,final) $(call src,$(SCAN_SHIFT))
	CPUS=$(CPUS) SCAN_SHIFT_NETLIST=$(BUILD)/final/$(DESIGN).v SCAN_SHIFT_STITCH=$(CHAINS) \
	    SCAN_SHIFT_OUT=$(BUILD)/scan_shift_final scripts/scan_shift.sh


# EXTRACTION AND FINAL DATABASE
$(BUILD)/%/$(DESIGN).spef: $(BUILD)/%/$(DESIGN).odb $(CONSTR) $(ROUTE) $(call src,flow/extract.tcl flow/rc_corners.tcl)
	EXTRACT_STAGE=$* $(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD)/$*/extract.log

$(call STAGE_DB,final): $(call STAGE_DB,$(FINAL_FROM)) $(CONSTR) $(ROUTE) $(call src,flow/final.tcl flow/report.tcl flow/rc_corners.tcl)
	@mkdir -p $(@D)
	FINAL_FROM=$(FINAL_FROM) $(OPENROAD) flow/final.tcl 2>&1 | tee $(@D)/final.log

# GDS
# The cell and SRAM layouts come from the kit
LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
       $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
       $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
GDS_IN = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
         $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds \
         $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds

$(BUILD)/final/$(DESIGN).gds: $(call STAGE_DB,final) $(call src,scripts/stream_gds.py)
	taskset -c $(CPUS) $(PYTHON_EXE) scripts/stream_gds.py --def $(BUILD)/final/$(DESIGN).def --top $(DESIGN) \
	    --tech $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	    --lef $(LEFS) --gds $(GDS_IN) --out $@ 2>&1 | tee $(BUILD)/final/stream.log

# Fill is left to the chip. The block's density may fall short of a minimum, which the chip's fill
# raises, but no window may exceed a maximum, which no fill can repair.
density: $(BUILD)/final/$(DESIGN).gds $(call src,scripts/density_report.py)
	taskset -c $(CPUS) $(PYTHON_EXE) scripts/density_report.py $< --top $(DESIGN) --maxima-only --windows \
	    --json $(BUILD)/final/density.json 2>&1 | tee $(BUILD)/final/density.log

# A filled copy of the GDS (Activ and Metal1 to TopMetal1), kept apart from the delivered layout
fill-trial: $(BUILD)/final/$(DESIGN).gds $(call src,scripts/metal_fill.py scripts/density_report.py)
	taskset -c $(CPUS) $(PYTHON_EXE) scripts/metal_fill.py --gds $< --top $(DESIGN) --macro 'RM_IHPSG13_1P_*' \
	    --out $(BUILD)/final/$(DESIGN).filled.gds 2>&1 | tee $(BUILD)/final/fill.log
	taskset -c $(CPUS) $(PYTHON_EXE) scripts/density_report.py $(BUILD)/final/$(DESIGN).filled.gds --top $(DESIGN) \
	    2>&1 | tee $(BUILD)/final/fill_density.log

ifeq ($(ECO),)
clock-report: $(call STAGE_DB,cts) $(call src,scripts/clock_report.tcl)
	$(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(BUILD)/cts/clock_report.log
endif

clock-report-final: $(call STAGE_DB,final) $(call src,scripts/clock_report.tcl)
	STAGE=final CLOCK_CHAIN_ORDER=$(CHAINS)/chain_order.rpt $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(BUILD)/final/clock_report.log

# Fanout, repeater depth and slack of the kept bank-bit registers, after placement and on the final database
bank-bit-report: $(call STAGE_DB,place) $(call STAGE_DB,final) $(call src,scripts/bank_bit_report.tcl)
	STAGE=place $(OPENROAD) scripts/bank_bit_report.tcl 2>&1 | tee $(BUILD)/place/bank_bit.log
	STAGE=final $(OPENROAD) scripts/bank_bit_report.tcl 2>&1 | tee $(BUILD)/final/bank_bit.log

# CHECKS

area-report: $(call STAGE_DB,final) $(RELEASE)/floorplan/$(DESIGN).odb $(RELEASE)/final/$(DESIGN).odb \
        $(call src,scripts/area_report.tcl flow/settings.tcl $(AREA_USED_SPARES))
	AREA_START_DB=$(RELEASE)/floorplan/$(DESIGN).odb AREA_RELEASE_DB=$(RELEASE)/final/$(DESIGN).odb \
	    AREA_USED_SPARES=$(AREA_USED_SPARES) $(OPENROAD) scripts/area_report.tcl 2>&1 | tee $(BUILD)/final/area_report.log

FOUR_STATE = scripts/four_state.sh scripts/four_state.tcl scripts/four_state.sv \
             scripts/four_state.cells.v scripts/four_state.sram.v
FOUR_STATE_NETLIST ?= $(call STAGE_DB,final)

four-state: $(FOUR_STATE_NETLIST) $(call src,$(FOUR_STATE))
	CPUS=$(CPUS) FOUR_STATE_NETLIST=$(FOUR_STATE_NETLIST) FOUR_STATE_OUT=$(BUILD)/four_state scripts/four_state.sh

CAPTURE_HOLD = constraints/capture.sdc scripts/capture_hold.sh scripts/capture_hold.tcl flow/clock_check.tcl

capture-hold: $(call STAGE_DB,final) $(call src,$(CAPTURE_HOLD) flow/settings.tcl)
	CPUS=$(CPUS) CAPTURE_HOLD_DB=$(call STAGE_DB,final) CAPTURE_HOLD_SPEF="slow=$(BUILD)/final/$(DESIGN).slow.spef fast=$(BUILD)/final/$(DESIGN).fast.spef" \
	    CAPTURE_HOLD_OUT=$(BUILD)/capture_hold scripts/capture_hold.sh

# The sign-off drop analysis feeds the grid where the assumed chip TopMetal2 crosses its TopMetal1 straps.
# The base's grade configuration carries the same list.
power-sources: $(RELEASE)/pdn/$(DESIGN).odb $(call src,scripts/power_sources.py)
	python3 scripts/power_sources.py $(RELEASE)/pdn/topmetal1_straps.rpt $(SIGNOFF)
	$(if $(GRADE_SIGNOFF),python3 scripts/power_sources.py $(RELEASE)/pdn/topmetal1_straps.rpt $(GRADE_SIGNOFF))

power-sources-check: $(RELEASE)/pdn/$(DESIGN).odb $(call src,scripts/power_sources.py)
	python3 scripts/power_sources.py --check $(RELEASE)/pdn/topmetal1_straps.rpt $(SIGNOFF)
	$(if $(GRADE_SIGNOFF),python3 scripts/power_sources.py --check $(RELEASE)/pdn/topmetal1_straps.rpt $(GRADE_SIGNOFF))

# RTL ASSERTIONS
# The bench, built with the assertions on and the level's defines, runs its twelve runs, and every
# labelled assertion of the RTL that the level's MODES keeps must be in the built model, so that a lost
# assertion is seen. A failure names its assertion.
# The base runs them at both grades, from design.json and from the 133 MHz grade's design file.
ASSERTIONS_DESIGNS ?= $(if $(filter launeddas_wbd,$(DESIGN)),design.json designs/launeddas_wbd_133.json,designs/$(DESIGN).json)

assertions: $(call src,scripts/assertions.sh scripts/assertions.cells.v scripts/scan_shift.clock_gate.v $(ASSERTIONS_DESIGNS) $(RTL))
	@mkdir -p $(BUILD)
	status=0; for design in $(ASSERTIONS_DESIGNS); do \
	    name=$$(basename $$design .json); \
	    CPUS=$(CPUS) scripts/assertions.sh $(BUILD)/assertions/$$name $$design 2>&1 | tee $(BUILD)/assertions_$$name.log || status=1; \
	done; exit $$status

# POWER BREAKDOWN
# Power by group, macro, unit and register group from a sign-off run's power check, with the macros
# also from their counted accesses. The counted figure must stay 15% under release 1.4's 26.972 mW.
# The derivative has no power target, so its breakdown is only recorded
# The base's database is signed off at 120 MHz and at its 133 MHz grade, which has no power target.
ifeq ($(DESIGN),launeddas_wbd)
FULL_RUN ?= build/signoff/full
PROJECT_POWER_MAX ?= 22.93
GRADE_SIGNOFF := signoff/launeddas_wbd_133.toml
GRADE_RUN     := build/signoff/133-full
else
FULL_RUN ?= build/signoff/$(patsubst launeddas_wbd_%,%,$(DESIGN))-full
endif
POWER_RUN ?= $(FULL_RUN)
POWER_REPORT ?= $(BUILD)/power/breakdown
power-breakdown: $(call STAGE_DB,final) $(call src,scripts/power_breakdown.tcl)
	@mkdir -p $(BUILD)/power
	$(if $(PROJECT_POWER_MAX),PROJECT_POWER_MAX=$(PROJECT_POWER_MAX)) \
	SIGNOFF_DIR=$(POWER_RUN) FINAL_DB=$(call STAGE_DB,final) SYNTH_NETLIST=$(NETLIST) \
	    REPORT=$(POWER_REPORT).rst $(OPENROAD) -threads 2 scripts/power_breakdown.tcl 2>&1 | \
	    tee $(POWER_REPORT).log

ifeq ($(ECO),)
check-floorplan: $(call STAGE_DB,place)
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log
endif

# The macro wrappers' address registers take no reset, and each A_WEN comes from one flop. The check
# reads the synthesized netlist, or the database that MACRO_RESET_INPUT names, and its log is named
# by the stage folder of that input.
MACRO_RESET_INPUT ?= $(NETLIST)
MACRO_RESET_LOG = $(BUILD)/macro_reset_check_$(notdir $(patsubst %/,%,$(dir $(MACRO_RESET_INPUT)))).log

macro-reset-check: $(MACRO_RESET_INPUT) $(call src,scripts/macro_reset_check.tcl flow/setup.tcl flow/settings.tcl)
	@mkdir -p $(BUILD)
	MACRO_RESET_INPUT=$(MACRO_RESET_INPUT) $(OPENROAD) scripts/macro_reset_check.tcl 2>&1 | tee $(MACRO_RESET_LOG)
	grep -q '^MACRO-RESET PASS' $(MACRO_RESET_LOG)

macro-reset-check-final: $(call STAGE_DB,final)
	$(MAKE) macro-reset-check MACRO_RESET_INPUT=$(call STAGE_DB,final)

# HAND-OFF VIEWS
# The abstract LEF, the pin table, constraints for each grade, mode and corner, and a Liberty model for
# each mode and corner, each in a session of its own. The models do not depend on the grade, so one set
# serves every grade (flow/views.tcl).
VIEWS_OUT   = $(BUILD)/views
VIEWS_DB    = $(call STAGE_DB,final)
VIEWS_GRADES := $(shell echo 'source flow/settings.tcl; puts [dict keys $$grades]' | tclsh)
VIEWS_STEMS  = $(foreach mode,func shift,$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(mode)_$(corner)))
VIEWS_SDC    = $(foreach grade,$(VIEWS_GRADES),$(VIEWS_STEMS:%=$(VIEWS_OUT)/$(DESIGN)_$(grade)_%.sdc))
VIEWS_LIBS   = $(VIEWS_STEMS:%=$(VIEWS_OUT)/$(DESIGN)_%.lib)
VIEWS_SPEF   = $(foreach corner,slow typ fast,$(basename $(VIEWS_DB)).$(corner).spef)
VIEWS_DEPS   = $(VIEWS_DB) $(VIEWS_SPEF) $(FLOW)
export VIEWS_OUT VIEWS_DB

$(foreach corner,slow typ fast,$(BUILD)/final/$(DESIGN).$(corner).spef): $(call STAGE_DB,final) ;

# A stem is GRADE_MODE_CORNER for constraints (133_func_slow_1p08V_125C) and MODE_CORNER for a model
VIEW_WORDS  = $(subst _, ,$*)
VIEW_GRADE  = $(filter $(VIEWS_GRADES),$(VIEW_WORDS))
VIEW_MODE   = $(filter func shift,$(VIEW_WORDS))
VIEW_CORNER = $(filter slow typ fast,$(VIEW_WORDS))

views: views-check views-sdc-check views-liberty-check

views-check: $(VIEWS_OUT)/$(DESIGN).lef $(VIEWS_LIBS) $(VIEWS_OUT)/pin_table.rst $(call src,scripts/check_views.tcl scripts/model_arcs.tcl)
	$(OPENROAD) scripts/check_views.tcl 2>&1 | tee $(VIEWS_OUT)/check_views.log
	cmp $(VIEWS_OUT)/pin_table.rst $(PIN_TABLE)

views-sdc-check: $(VIEWS_SDC) $(call src,scripts/check_handoff_sdc.tcl flow/clock_check.tcl constraints/func.sdc constraints/shift.sdc)
	$(OPENROAD) scripts/check_handoff_sdc.tcl 2>&1 | tee $(VIEWS_OUT)/check_handoff_sdc.log

views-liberty-check: $(VIEWS_LIBS) $(call src,scripts/check_liberty.tcl)
	$(OPENROAD) scripts/check_liberty.tcl 2>&1 | tee $(VIEWS_OUT)/check_liberty.log

$(VIEWS_OUT)/$(DESIGN).lef: $(VIEWS_DB) $(FLOW) $(call src,flow/abstract.tcl)
	@mkdir -p $(@D)
	$(OPENROAD) flow/abstract.tcl 2>&1 | tee $(@D)/lef.log

$(VIEWS_OUT)/pin_table.rst: $(VIEWS_DB) $(FLOW) $(call src,scripts/pin_table.tcl)
	@mkdir -p $(@D)
	$(OPENROAD) scripts/pin_table.tcl 2>&1 | tee $(@D)/pin_table.log

# The committed pin table is the generated one of the release database
pin-table: $(VIEWS_OUT)/pin_table.rst
	cp $< $(PIN_TABLE)

$(VIEWS_SDC): $(VIEWS_OUT)/$(DESIGN)_%.sdc: $(VIEWS_DEPS) $(call src,scripts/handoff_sdc.tcl constraints/func.sdc constraints/shift.sdc)
	@mkdir -p $(@D)
	VIEWS_GRADE=$(VIEW_GRADE) VIEWS_MODE=$(VIEW_MODE) VIEWS_CORNER=$(VIEW_CORNER) $(OPENROAD) scripts/handoff_sdc.tcl 2>&1 | \
	    tee $(@D)/$*.sdc.log

$(VIEWS_LIBS): $(VIEWS_OUT)/$(DESIGN)_%.lib: $(foreach grade,$(VIEWS_GRADES),$(VIEWS_OUT)/$(DESIGN)_$(grade)_%.sdc) $(VIEWS_DEPS) \
    $(call src,flow/views.tcl)
	@mkdir -p $(@D)
	VIEWS_MODE=$(VIEW_MODE) VIEWS_CORNER=$(VIEW_CORNER) $(OPENROAD) flow/views.tcl 2>&1 | tee $(@D)/$*.lib.log

# SIGN-OFF
# Every stage to GDS, the project's own checks on the final database, and the sign-off command. The own
# checks run with -k so that one failure does not hide the others; the target fails if any of them
# failed.
OWN_CHECKS = pin-table-check check-floorplan power-sources-check density views scan-shift scan-shift-final \
             clock-report-final area-report four-state capture-hold bank-bit-report assertions \
             macro-reset-check macro-reset-check-final

# The own checks of a functional ECO, run with ECO=NAME BUILD=build/NAME once its GDS is built
ECO_CHECKS = power-sources-check density views scan-shift-final clock-report-final area-report four-state \
             capture-hold eco-except-check
ifneq ($(wildcard eco/$(ECO)/edit.tcl),)
ECO_CHECKS += eco-rerouted mask-changes
endif

# Both levels are built and signed off side by side, the base on CPUS and the derivative on
# DERIVATIVE_CPUS, each at NUM_CORES threads so that it repeats its run of record, and the base at both
# grades. Each level's netlist and final DEF must then equal those of its run of record
# (runs/release_1_8.md5). A level's failure does not stop the other.
DERIVATIVE_CPUS ?= $(shell n=$$(nproc); if [ $$n -ge 12 ]; then echo 8-$$((n - 1)); else echo 0-$$((n - 1)); fi)

signoff:
	@mkdir -p build/signoff
	$(MAKE) level-signoff $(call level,launeddas_wbd) > build/signoff/level_launeddas_wbd.log 2>&1 & \
	    base_pid=$$!; \
	    $(MAKE) level-signoff $(call level,launeddas_wbd_m4) CPUS=$(DERIVATIVE_CPUS) \
	        > build/signoff/level_launeddas_wbd_m4.log 2>&1 & \
	    derivative_pid=$$!; \
	    wait $$base_pid; base=$$?; \
	    wait $$derivative_pid; derivative=$$?; \
	    tail -n 20 build/signoff/level_launeddas_wbd.log build/signoff/level_launeddas_wbd_m4.log; \
	    $(MAKE) identity; \
	    identity=$$?; \
	    echo "launeddas_wbd: $$base; launeddas_wbd_m4: $$derivative; identity: $$identity"; \
	    test $$base -eq 0 -a $$derivative -eq 0 -a $$identity -eq 0

# The own checks and each configuration's sign-off run side by side on the finished layout
level-signoff:
	$(MAKE) gds
	@mkdir -p $(dir $(FULL_RUN))
	$(MAKE) -k $(OWN_CHECKS) > $(BUILD)/own_checks.log 2>&1 & \
	    own_pid=$$!; \
	    signoff run $(SIGNOFF) --out $(FULL_RUN) > $(FULL_RUN).log 2>&1 & \
	    signoff_pid=$$!; \
	    grade_pid=; \
	    if [ -n "$(GRADE_SIGNOFF)" ]; then \
	        signoff run $(GRADE_SIGNOFF) --out $(GRADE_RUN) > $(GRADE_RUN).log 2>&1 & \
	        grade_pid=$$!; \
	    fi; \
	    wait $$own_pid; own_checks=$$?; \
	    wait $$signoff_pid; verdict=$$?; \
	    grade=0; \
	    if [ -n "$$grade_pid" ]; then wait $$grade_pid; grade=$$?; fi; \
	    tail -n 40 $(BUILD)/own_checks.log; \
	    tail -n 3 $(FULL_RUN).log; \
	    $(MAKE) power-breakdown; \
	    breakdown=$$?; \
	    if [ -n "$$grade_pid" ]; then \
	        tail -n 3 $(GRADE_RUN).log; \
	        $(MAKE) power-breakdown POWER_RUN=$(GRADE_RUN) POWER_REPORT=$(BUILD)/power/breakdown_133 \
	            PROJECT_POWER_MAX= || grade=1; \
	    fi; \
	    echo "$(DESIGN) own checks: $$own_checks; sign-off: $$verdict; grade sign-off: $$grade; power breakdown: $$breakdown"; \
	    test $$own_checks -eq 0 -a $$verdict -eq 0 -a $$grade -eq 0 -a $$breakdown -eq 0

# Checksums of each level's synthesized netlist and final DEF in its run of record
identity:
	md5sum -c runs/release_1_8.md5

eco-checks:
	$(MAKE) -k $(ECO_CHECKS)

# Function of both levels and of the base's 133 MHz grade, the base through placement at both grades and
# the derivative through the power grid
ci:
	signoff lock
	python3 -m pytest -q model
	$(MAKE) ci-function $(call level,launeddas_wbd)
	signoff run signoff/launeddas_wbd_133.toml --only lock,design,bench --out build/signoff/ci-function-133
	$(MAKE) ci-function $(call level,launeddas_wbd_m4)
	$(MAKE) pin-table-check place $(call level,launeddas_wbd)
	signoff run signoff/launeddas_wbd.toml --early build/flow/place/launeddas_wbd.odb --out build/signoff/ci-early
	signoff run signoff/launeddas_wbd_133.toml --early build/flow/place/launeddas_wbd.odb --out build/signoff/ci-early-133
	$(MAKE) check-floorplan macro-reset-check $(call level,launeddas_wbd)
	$(MAKE) pin-table-check macro-reset-check $(call level,launeddas_wbd_m4)
	signoff run signoff/launeddas_wbd_m4.toml --early build/m4/synth/launeddas_wbd_m4.v --out build/signoff/ci-m4-early

# CI runs the assertions from the level's own design file, and the grade's bench through sign-off
ci-function:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function-$(DESIGN)
	$(MAKE) assertions ASSERTIONS_DESIGNS=$(firstword $(ASSERTIONS_DESIGNS))

picture: $(call STAGE_DB,final)
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/final/$(DESIGN).def $(PICTURE)

clean:
	rm -rf $(BUILD)

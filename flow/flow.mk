FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

ifeq ($(origin PNR_EXE),undefined)
include $(FLOW_ROOT)/tools/tools.mk
endif

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/amu/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/amu/base
FLOW_THREADS ?= 8
BUILD ?= build
NETLIST ?= $(BUILD)/synth/amu.v
FLOW_SDC = constraints/amu.sdc

# the platform sets DONT_USE_CELLS itself, so only the command line can add to it; DFFHQx4 has no scan twin
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# the netlist comes from synthesis, so the flow's own synthesis outputs are marked as made
ORFS = $(MAKE) -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

PLATFORM_LEFS = $(FLOW_HOME)/platforms/asap7/lef
FLOW_LEFS = $(PLATFORM_LEFS)/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_LEFS)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach m,fakeram7_64x256 fakeram7_256x32 fakeregfile_128x64,$(PLATFORM_LEFS)/$(m).lef)

# $(call stage_def,STAGE) writes the DEF of a stage's database, and with a second argument its netlist
define stage_def
	STAGE_ODB=$(FLOW_RESULTS)/$(1).odb STAGE_DEF=$(FLOW_RESULTS)/$(1).def \
		$(if $(2),STAGE_VERILOG=$(FLOW_RESULTS)/$(1).v) \
		$(PNR_EXE) -exit -no_init $(FLOW_ROOT)/flow/save_def.tcl
endef

.PHONY: floorplan place cts route final picture layout-picture check-floorplan check-placed equiv-place

# make -o keeps the stock flow from rebuilding its database from a new netlist, so it is removed here
$(FLOW_RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.*

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.*

# the stock flow does not follow its hook scripts, so a changed hook clears the results of its stage
FLOW_HOOKS_floorplan = config.mk wire_rc.tcl outline.tcl scan_swap.tcl pins.tcl macros.tcl blockages.tcl tapcell.tcl pdn.tcl
FLOW_HOOKS_place = scan_stitch.tcl place_repair.tcl
FLOW_HOOKS_cts = cts_prepare.tcl cts_repair.tcl
FLOW_HOOKS_route = route_repair.tcl route_eco.tcl eco_common.tcl
FLOW_HOOKS_final = upper_layers.tcl

define stage_hooks
$(FLOW_WORK)/hooks.$(1): $(addprefix $(FLOW_ROOT)/flow/,$(FLOW_HOOKS_$(1)))
	mkdir -p $$(@D)
	rm -f $(FLOW_RESULTS)/$(2)_*
	touch $$@
endef
$(eval $(call stage_hooks,floorplan,2))
$(eval $(call stage_hooks,place,3))
$(eval $(call stage_hooks,cts,4))
$(eval $(call stage_hooks,route,5))
$(eval $(call stage_hooks,final,6))
$(FLOW_WORK)/hooks.cts: $(CLOCK_TRUNK_TCL)

floorplan: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_WORK)/hooks.floorplan
	$(ORFS) floorplan
	$(call stage_def,2_floorplan)

place: floorplan $(FLOW_WORK)/hooks.place
	$(ORFS) place
	$(call stage_def,3_place,netlist)

cts: place $(FLOW_WORK)/hooks.cts
	$(ORFS) cts
	$(call stage_def,4_cts)

route: cts $(FLOW_WORK)/hooks.route
	$(ORFS) route
	$(call stage_def,5_route)

final: route $(FLOW_WORK)/hooks.final
	$(ORFS) finish

# picture of the latest stage; openroad draws it, as the router's database is passed on as DEF
PICTURE_DEF ?= $(lastword $(sort $(wildcard $(FLOW_RESULTS)/[2-6]_*.def)))
picture:
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(FLOW_LEFS)' PICTURE_DEF=$(PICTURE_DEF) \
		PICTURE_PNG=$(FLOW_REPORTS)/$(basename $(notdir $(PICTURE_DEF))).png PICTURE_RESOLUTION=0.2 \
		openroad -exit -no_init -threads 2 $(FLOW_ROOT)/flow/picture.tcl

# small picture of the final layout for the README; cells are drawn only at a fine resolution, so it is
# drawn large and scaled down to 900 pixels
layout-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(FLOW_LEFS)' PICTURE_DEF=$(FLOW_RESULTS)/6_final.def \
		PICTURE_PNG=$(FLOW_REPORTS)/layout_large.png PICTURE_RESOLUTION=0.05 \
		openroad -exit -no_init -threads 2 $(FLOW_ROOT)/flow/picture_overview.tcl
	convert $(FLOW_REPORTS)/layout_large.png -resize 900x $(FLOW_REPORTS)/layout.png

CHECK_DEF ?= $(PICTURE_DEF)
check-floorplan:
	CHECK_LEFS='$(FLOW_LEFS)' FLOOR_DEF=$(FLOW_RESULTS)/2_floorplan.def \
		openroad -exit -no_init -threads 2 $(FLOW_ROOT)/scripts/check_outline.tcl
	CHECK_LEFS='$(FLOW_LEFS)' CHECK_DEF=$(CHECK_DEF) CHECK_CONFIG=$(FLOW_ROOT)/flow/config.mk \
		openroad -exit -no_init -threads 2 $(FLOW_ROOT)/scripts/check_floorplan.tcl

check-placed:
	CHECK_LEFS='$(FLOW_LEFS)' CHECK_DEF=$(FLOW_RESULTS)/3_place.def \
		openroad -exit -no_init -threads 2 $(FLOW_ROOT)/scripts/check_placed.tcl

# the placed netlist, with its scan chains, against the RTL
$(eval $(call equivalence,place,$(FLOW_RESULTS)/3_place.v,$(BUILD)/synth/stages,yes))
equiv-place: $(BUILD)/equiv/place/equivalent

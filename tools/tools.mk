TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_HOME

SYNTHESIS := gatesyn
EQUIVALENCE := eqcheck
SIMULATOR := poppy
PNR_EXE := $(shell command -v laypnr)

# layout steps that need the place-and-route tool's own commands
export CLOCK_TRUNK_TCL := $(TOOLS_DIR)/hooks/clock_trunk.tcl
export HOLD_REPAIR_TCL := $(TOOLS_DIR)/hooks/hold_repair.tcl
export TIMING_VIEW_TCL := $(TOOLS_DIR)/hooks/timing_view.tcl

comma := ,
empty :=
space := $(empty) $(empty)

# simulation: $(call simulate,TOP,FILE_LIST,SEED)
simulate = tools/simulate.sh $(1) -f $(2) --seed $(3)

# synthesis
# The stamp is named by a hash of the sources, the constraints, the script and the tool's version, so
# that a checkout or a touch with unchanged content starts no new synthesis.
SYNTH_SOURCES := $(sort $(wildcard rtl/*.sv))
SYNTH_INPUTS := $(SYNTH_SOURCES) constraints/amu.sdc tools/synth.tcl
SYNTH_KEY := $(firstword $(shell { $(SYNTHESIS) --version; sha256sum $(SYNTH_INPUTS); } | sha256sum))
SYNTH_STAMP := $(BUILD)/synth/inputs-$(SYNTH_KEY)

$(SYNTH_STAMP):
	mkdir -p $(@D)
	rm -f $(@D)/inputs-*
	touch $@

$(BUILD)/synth/amu.v $(BUILD)/synth/amu.sdc &: $(SYNTH_STAMP)
	rm -rf $(BUILD)/synth/amu.v $(BUILD)/synth/amu.sdc $(BUILD)/synth/stages
	$(SYNTHESIS) tools/synth.tcl $(BUILD)/synth constraints/amu.sdc $(SYNTH_SOURCES) \
	  > $(BUILD)/synth/synth.log 2>&1 || { tail -n 20 $(BUILD)/synth/synth.log; exit 1; }
	cp constraints/amu.sdc $(BUILD)/synth/amu.sdc

# equivalence
EQUIV_LIBS := $(foreach flavor,LVT RVT SLVT,$(foreach group,SIMPLE INVBUF AO OA SEQ, \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_2*))) \
  $(foreach macro,fakeram7_64x256 fakeram7_256x32 fakeregfile_128x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
EQUIV_LIB_LIST := [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]

$(BUILD)/equiv/reference/amu.v: $(SYNTH_STAMP)
	mkdir -p $(@D)
	$(SYNTHESIS) ref --top amu $(addprefix --lib ,$(EQUIV_LIBS)) --findings $(@D)/amu.findings \
	  -o $@ $(SYNTH_SOURCES) > $(@D)/amu.log 2>&1 || { cat $(@D)/amu.log; exit 1; }

$(BUILD)/equiv/reference/amu_scan.v: $(SYNTH_STAMP)
	mkdir -p $(@D)
	$(SYNTHESIS) ref --top amu $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  -o $@ $(SYNTH_SOURCES) > $(@D)/amu_scan.log 2>&1 || { cat $(@D)/amu_scan.log; exit 1; }

# $(call equivalence,NAME,NETLIST,HINTS,SCAN) proves NETLIST against the RTL in $(BUILD)/equiv/NAME.
# HINTS is the stages folder of the synthesis that made it. SCAN is yes for a netlist with stitched chains:
# scan_en is then held at 0, and scan_out is taken off both designs, since the RTL ties it low.
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder
# with copies of its inputs one level below.
scan_netlist = perl -0pe 's/,\s*scan_out(?=\s*[,)])//; s/\boutput\s+(\[15:0\]\s*)?scan_out\s*;/wire $$1scan_out;/'
scan_job = "constants: {scan_en: 0}" "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']"

define equivalence
$(BUILD)/equiv/$(1)/equivalent: $(2) $(BUILD)/equiv/reference/$(if $(4),amu_scan,amu).v
	rm -rf $$(@D)
	mkdir -p $$(@D)/in
	cp $(BUILD)/equiv/reference/$(if $(4),amu_scan,amu).v $$(@D)/in/reference.v
	cp $(BUILD)/equiv/reference/$(if $(4),amu_scan,amu).v.boxes $$(@D)/in/reference.v.boxes
	$(if $(4),$$(scan_netlist),cat) $(2) > $$(@D)/in/netlist.v
	$(if $(3),cp -r $(3) $$(@D)/in/hints)
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: 'amu'" \
	  "verilog_design2_top: 'amu'" \
	  "liberty_files: $(EQUIV_LIB_LIST)" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'clk_ctrl']" \
	  "control_rule: off" \
	  $(if $(4),$$(scan_job)) \
	  $(if $(3),"hints: ['in/hints']") \
	  "threads: 4" \
	  "budget_wall_s: 3600" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" \
	  > $$(@D)/job.yaml
	cd "$$$$(readlink -f $$(@D))" && $(EQUIVALENCE) --config job.yaml > eqcheck.txt 2>&1 \
	  || { tail -n 20 eqcheck.txt; exit 1; }
	touch $$@
endef

$(eval $(call equivalence,synth,$(BUILD)/synth/amu.v,$(BUILD)/synth/stages,))

BUILD := build
SIGNOFF_CONFIG := signoff/amu.toml
SIGNOFF_B0_CONFIG := signoff/amu_b0.toml

include tools/tools.mk
include flow/flow.mk
include flow/b0.mk

.DEFAULT_GOAL := all

.PHONY: all synth equiv-synth equiv-place bench unit reset-seeds xcheck model early early-synth ci signoff clean handoff \
	handoff-update handoff-check handoff-compare

all: synth

# front end
synth: $(BUILD)/synth/amu.v

equiv-synth: $(BUILD)/equiv/synth/equivalent

bench:
	scripts/run_bench.sh

# the slot allocator and the write buffer at their own ports
unit:
	scripts/unit_benches.sh

# reset runs from eight random start states with every assertion on
reset-seeds:
	scripts/reset_seeds.sh

xcheck:
	scripts/reset_xcheck.sh

model:
	$(MAKE) -C model

# constraints and taps on the placed design, before routing
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.def

early-synth: synth
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/synth/amu.v

# continuous integration: sources, bench, flow through placement, equivalence, early sign-off, floorplan
ci:
	scripts/ci.sh

# full sign-off from a clean checkout: both revisions, the command, then the project's own checks, all run
# even after a miss. The hand-off views are built first, because sign-off compares the committed ones with
# them. B0 starts from A0's layout and from the parasitics that A0's sign-off run extracts.
# SIGNOFF_FLAGS='--record' or '--release --record' is passed to both sign-off runs.
SIGNOFF_FLAGS ?=
signoff: final
	python3 scripts/power_sources.py $(FLOW_RESULTS)/6_final.def > signoff/amu_power.toml
	status=0; \
	$(MAKE) handoff REVISION=A0 || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k own-checks xcheck reset-seeds check-b0-limits || status=1; \
	if $(MAKE) b0 && $(MAKE) handoff REVISION=B0; then \
		signoff run $(SIGNOFF_B0_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
		$(MAKE) -k check-eco own-checks REVISION=B0 CHECK_DEF=$(B0_RESULTS)/6_final.def \
			CHECK_PARASITICS=$(BUILD)/signoff/amu_b0/parasitics || status=1; \
	else \
		status=1; \
	fi; \
	exit $$status

clean:
	rm -rf $(BUILD)/synth $(BUILD)/equiv $(BUILD)/flow $(BUILD)/signoff $(BUILD)/handoff

# hand-off views of one revision, from its routed database and sign-off's extraction
REVISION ?= A0
HANDOFF_CONFIG_A0 := signoff/amu.toml
HANDOFF_CONFIG_B0 := signoff/amu_b0.toml
HANDOFF_VARIANT_A0 := base
HANDOFF_VARIANT_B0 := b0
HANDOFF_CONFIG = $(HANDOFF_CONFIG_$(REVISION))
HANDOFF_RESULTS = $(FLOW_WORK)/results/asap7/amu/$(HANDOFF_VARIANT_$(REVISION))
HANDOFF_ODB ?= $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(HANDOFF_RESULTS)/6_final.gds
HANDOFF_PARASITICS = $(BUILD)/signoff/$(basename $(notdir $(HANDOFF_CONFIG)))/parasitics
HANDOFF_OUT = $(BUILD)/handoff/$(REVISION)
HANDOFF_COMMITTED = amu.lef amu_SS.lib amu_TT.lib amu_FF.lib timing_SS.rpt timing_FF.rpt
HANDOFF_ENV = HANDOFF_REVISION=$(REVISION) HANDOFF_CONFIG=$(HANDOFF_CONFIG) HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) \
	HANDOFF_GDS=$(abspath $(HANDOFF_GDS)) HANDOFF_SPEF_FOLDER=$(abspath $(HANDOFF_PARASITICS)) \
	HANDOFF_OUT=$(abspath $(HANDOFF_OUT)) HANDOFF_PNR=$(PNR_EXE) PLATFORM_DIR=$(PLATFORM_DIR) \
	HANDOFF_LEFS='$(FLOW_LEFS)'

ifeq ($(HANDOFF_CONFIG),)
$(error REVISION is A0 or B0)
endif

# sign-off's extraction is renewed when the routed database is newer than it (A0's in flow/b0.mk)
ifeq ($(filter $(HANDOFF_PARASITICS)/SS.spef,$(A0_SPEFS)),)
$(HANDOFF_PARASITICS)/SS.spef: $(HANDOFF_ODB)
	signoff run $(HANDOFF_CONFIG) --only parasitics
endif

handoff: $(HANDOFF_PARASITICS)/SS.spef
	$(HANDOFF_ENV) scripts/handoff.sh

# copies the views that sign-off compares, and the timing reports, into the repository
handoff-update:
	mkdir -p handoff/$(REVISION)
	cp $(addprefix $(HANDOFF_OUT)/,$(HANDOFF_COMMITTED)) handoff/$(REVISION)/

# one constraint file against the last build's timing: make handoff-check SDC=FILE MODE=func CORNER=SS;
# without SDC, the clock pins' limit in the last build's timing views, or in VIEWS='handoff/A0/amu_*.lib'
VIEWS ?= $(foreach corner,SS TT FF,$(HANDOFF_OUT)/amu_$(corner).lib)
handoff-check:
	$(HANDOFF_ENV) scripts/handoff.sh $(if $(SDC),check $(SDC) $(MODE) $(CORNER),views $(VIEWS))

# one corner's timing view, as a cell in a top, against flat timing of the same set:
# make handoff-compare REVISION=A0 CORNER=SS, on another set with HANDOFF_FOLDER=.../handoff/A0.
# Each figure may differ by 5 ps. HANDOFF_COMPARE_DERATE=0 leaves the top's derates out, which must fail.
HANDOFF_FOLDER ?= $(HANDOFF_OUT)
HANDOFF_COMPARE_DERATE ?= 1
HANDOFF_COMPARE_OUT = $(BUILD)/handoff_compare/$(REVISION)_$(CORNER)
HANDOFF_COMPARE_ENV = HANDOFF_REVISION=$(REVISION) HANDOFF_CORNER=$(CORNER) HANDOFF_FOLDER=$(abspath $(HANDOFF_FOLDER)) \
	HANDOFF_COMPARE_OUT=$(abspath $(HANDOFF_COMPARE_OUT)) HANDOFF_COMPARE_DERATE=$(HANDOFF_COMPARE_DERATE) \
	HANDOFF_COMPARE_PS=5 PLATFORM_DIR=$(PLATFORM_DIR)

handoff-compare:
	@case "$(CORNER)" in SS|TT|FF) ;; *) echo "handoff-compare: FAIL, CORNER is SS, TT or FF"; exit 1;; esac
	rm -rf $(HANDOFF_COMPARE_OUT)
	mkdir -p $(HANDOFF_COMPARE_OUT)
	@for step in flat view; do \
	  echo "handoff-compare: $$step timing, log in $(HANDOFF_COMPARE_OUT)/$$step.log"; \
	  if ! $(HANDOFF_COMPARE_ENV) HANDOFF_COMPARE_STEP=$$step timeout 1800 sta -no_splash -exit \
	      scripts/handoff_compare.tcl > $(HANDOFF_COMPARE_OUT)/$$step.log 2>&1; then \
	    echo "handoff-compare: FAIL, $$step timing, last lines of its log:"; \
	    tail -n 15 $(HANDOFF_COMPARE_OUT)/$$step.log; \
	    exit 1; \
	  fi; \
	done
	@$(HANDOFF_COMPARE_ENV) HANDOFF_COMPARE_STEP=compare sta -no_splash -exit scripts/handoff_compare.tcl

# own checks, on the final layout
# flow.mk's CHECK_DEF names the latest stage for check-floorplan, so the final DEF is taken here unless
# CHECK_DEF comes from the command line.
.PHONY: own-checks check-clocks check-vt check-scan check-b0-limits
FINAL_DEF = $(if $(filter file,$(origin CHECK_DEF)),$(FLOW_RESULTS)/6_final.def,$(CHECK_DEF))
# The clock check reads sign-off's own extraction, one SPEF a corner, which a sign-off run leaves here
# (signoff run $(SIGNOFF_CONFIG) --only parasitics --out $(BUILD)/signoff/amu makes it alone).
# CHECK_PARASITICS=estimate estimates the wires of an unrouted layout instead.
CHECK_PARASITICS ?= $(BUILD)/signoff/amu/parasitics

own-checks: check-clocks check-vt check-scan

check-clocks:
	CHECK_LEFS='$(FLOW_LEFS)' CHECK_DEF=$(FINAL_DEF) CHECK_PARASITICS=$(CHECK_PARASITICS) CHECK_SDC=constraints/amu.sdc \
		PLATFORM_DIR=$(PLATFORM_DIR) scripts/check_clocks.sh

check-vt:
	CHECK_LEFS='$(FLOW_LEFS)' CHECK_DEF=$(FINAL_DEF) openroad -exit -no_init -threads 1 scripts/check_vt.tcl

check-scan:
	SCAN_LEFS='$(FLOW_LEFS)' CHECK_DEF=$(FINAL_DEF) PLATFORM_DIR=$(PLATFORM_DIR) scripts/scan_shift.sh

# worst setup path at SS of the ingress port, finder, grant loop and read convergence on one database:
# make path-classes PATHS_ODB=$(FLOW_RESULTS)/3_place.odb (5_1_grt.odb and 6_final.odb alike)
PATHS_ODB ?= $(FLOW_RESULTS)/3_place.odb
PATHS_WORK ?= $(BUILD)/checks/paths/$(basename $(notdir $(PATHS_ODB)))
.PHONY: path-classes
path-classes:
	mkdir -p $(PATHS_WORK)
	PATHS_ODB=$(abspath $(PATHS_ODB)) PATHS_WORK=$(abspath $(PATHS_WORK)) PATHS_SDC=constraints/amu.sdc \
		PATHS_WIRE_RC=flow/wire_rc.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
		$(PNR_EXE) -exit -no_init -threads 4 scripts/path_classes.tcl > $(PATHS_WORK)/path_classes.log 2>&1; \
		status=$$?; sed -n '/^path_classes: \//,/^overall/p;/^pins matched/,/^$$/p;/^path_classes: FAIL/p' $(PATHS_WORK)/path_classes.log; \
		grep -q '^path_classes: pass' $(PATHS_WORK)/path_classes.log && exit $$status; \
		tail -n 5 $(PATHS_WORK)/path_classes.log; exit 1

# B0's limits are A0's locked ones but for its hold uncertainty, data transition and [frozen] table
check-b0-limits:
	python3 scripts/check_b0_limits.py signoff/amu.limits.toml signoff/amu_b0.limits.toml

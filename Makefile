BUILD := build
SIGNOFF_CONFIG := signoff/amu.toml

include tools/tools.mk
include flow/flow.mk

.PHONY: all synth equiv-synth equiv-place bench xcheck model early early-synth ci signoff clean

all: synth

# front end
synth: $(BUILD)/synth/amu.v

equiv-synth: $(BUILD)/equiv/synth/equivalent

bench:
	scripts/run_bench.sh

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

# full sign-off from a clean checkout
signoff: final
	signoff run $(SIGNOFF_CONFIG)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/equiv $(BUILD)/flow $(BUILD)/signoff

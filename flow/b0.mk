B0_RESULTS = $(FLOW_WORK)/results/asap7/amu/b0
B0_THREADS ?= 4
A0_PARASITICS = $(BUILD)/signoff/amu/parasitics
A0_SPEFS = $(foreach corner,SS TT FF,$(A0_PARASITICS)/$(corner).spef)

# margins on top of the B0 limits for the new wires, which the repair can only estimate: slew in percent
# of the limit, hold and setup in ps. The slew repair reads sign-off's extraction of every net it
# leaves alone, so it needs no margin. At 5% it upsized the driver of a 107 um net that met 90 ps
# (88.3 ps at its far load), which then came out at 92.9 ps once routed again.
B0_SLEW_MARGIN ?= 0
B0_HOLD_MARGIN ?= 3
B0_SETUP_MARGIN ?= 5

B0_ORFS = $(ORFS) FLOW_VARIANT=b0 NUM_CORES=$(B0_THREADS)

.PHONY: b0 check-eco

b0: $(B0_RESULTS)/6_final.gds

# the ECO repairs against sign-off's own extraction of A0, renewed when A0's routed database is newer
$(A0_SPEFS) &: $(FLOW_RESULTS)/6_final.odb
	signoff run $(SIGNOFF_CONFIG) --only parasitics

$(B0_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.odb $(A0_SPEFS) $(FLOW_ROOT)/flow/b0_eco.tcl $(FLOW_ROOT)/flow/eco_common.tcl $(FLOW_ROOT)/flow/b0.mk $(FLOW_SDC)
	mkdir -p $(@D)
	rm -f $(B0_RESULTS)/6_*
	B0_START_ODB=$(abspath $(FLOW_RESULTS)/6_final.odb) \
	B0_SPEF_SLOW=$(abspath $(A0_PARASITICS)/SS.spef) B0_SPEF_FAST=$(abspath $(A0_PARASITICS)/FF.spef) \
	B0_SLEW_MARGIN=$(B0_SLEW_MARGIN) B0_HOLD_MARGIN=$(B0_HOLD_MARGIN) B0_SETUP_MARGIN=$(B0_SETUP_MARGIN) \
		$(B0_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/b0_eco.tcl RUN_LOG_NAME_STEM=6_b0_eco
	grep -q '^b0: .* cells added' $(FLOW_WORK)/logs/asap7/amu/b0/6_b0_eco.log
	test -s $(B0_RESULTS)/6_1_fill.sdc

$(B0_RESULTS)/6_final.gds: $(B0_RESULTS)/6_1_fill.odb
	cp $(B0_RESULTS)/6_1_fill.sdc $(B0_RESULTS)/6_final.sdc
	$(B0_ORFS) do-6_report do-gds

B0_FLOP_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_*.lib)

# what sign-off does not measure of the ECO's limits
check-eco:
	python3 $(FLOW_ROOT)/scripts/check_eco.py --lef '$(FLOW_LEFS)' --liberty '$(B0_FLOP_LIBS)' \
		$(FLOW_RESULTS)/6_final.def $(B0_RESULTS)/6_final.def

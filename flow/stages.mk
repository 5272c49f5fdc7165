.PHONY: cts groute route final views eco check-insertion check-rc check-margins flow-checks

STAGE_LIBRARY := flow/common.tcl flow/stages.tcl flow/layer_rc.tcl flow/margins.tcl flow/$(TOP)/setup.tcl
RUN_STAGE = OUT_DIR=$(BLOCK) $(OPENROAD) -threads $(THREADS) -no_init -exit

# CONTENT STAMPS
$(STAMPS)/cts: $(BLOCK)/2_place.odb flow/cts.tcl flow/$(TOP)/clock.tcl flow/fanout.tcl $(STAGE_LIBRARY) $(SDC) FORCE
	$(stamp)
$(STAMPS)/groute: $(BLOCK)/3_cts.odb flow/groute.tcl flow/groute_repair.tcl flow/groute_settings.tcl flow/layer_rc_groute.tcl $(STAGE_LIBRARY) $(SDC) FORCE
	$(stamp)
$(STAMPS)/route: $(BLOCK)/4_groute.odb flow/droute.tcl $(STAGE_LIBRARY) FORCE
	$(stamp)
$(STAMPS)/final: $(BLOCK)/5_route.odb flow/finish.tcl flow/stream.py $(STAGE_LIBRARY) $(SDC) FORCE
	$(stamp)
$(STAMPS)/views: $(BLOCK)/6_final.gds flow/views.tcl $(STAGE_LIBRARY) $(SDC) FORCE
	$(stamp)
$(STAMPS)/eco: $(BLOCK)/6_final.gds flow/$(TOP)/eco.tcl flow/antenna.tcl flow/pin_joints.tcl flow/stream.py $(STAGE_LIBRARY) $(SDC) FORCE
	$(stamp)

# CLOCK TREE
cts: $(BLOCK)/3_cts.odb
$(BLOCK)/3_cts.odb: $(STAMPS)/cts
	$(RUN_STAGE) flow/cts.tcl > $(BLOCK)/3_cts.log 2>&1 || (tail -30 $(BLOCK)/3_cts.log; exit 1)
	@grep -E "^cts: " $(BLOCK)/3_cts.log

# ROUTING
groute: $(BLOCK)/4_groute.odb
$(BLOCK)/4_groute.odb: $(STAMPS)/groute
	$(RUN_STAGE) flow/groute.tcl > $(BLOCK)/4_1_groute.log 2>&1 || (tail -30 $(BLOCK)/4_1_groute.log; exit 1)
	$(RUN_STAGE) flow/groute_repair.tcl > $(BLOCK)/4_groute.log 2>&1 || (tail -30 $(BLOCK)/4_groute.log; exit 1)
	@grep -E "^groute: " $(BLOCK)/4_1_groute.log $(BLOCK)/4_groute.log | tail -14

route: $(BLOCK)/5_route.odb
$(BLOCK)/5_route.odb: $(STAMPS)/route
	$(RUN_STAGE) flow/droute.tcl > $(BLOCK)/5_route.log 2>&1 || (tail -30 $(BLOCK)/5_route.log; exit 1)
	@grep -E "^route: " $(BLOCK)/5_route.log

# FILL, CHECKS, EXTRACTION AND GDS
final: $(BLOCK)/6_final.gds
$(BLOCK)/6_final.gds: $(STAMPS)/final
	$(RUN_STAGE) flow/finish.tcl > $(BLOCK)/6_final.log 2>&1 || (tail -30 $(BLOCK)/6_final.log; exit 1)
	@grep -E "^final: |^stream: " $(BLOCK)/6_final.log

# HAND-OFF VIEWS
# Each timing view comes from a session with one corner loaded.
VIEW_CORNERS := slow typical fast
views: $(BLOCK)/views/$(TOP).lef
$(BLOCK)/views/$(TOP).lef: $(STAMPS)/views
	@mkdir -p $(BLOCK)/views
	for view in common $(VIEW_CORNERS); do \
	  VIEW=$$view $(RUN_STAGE) flow/views.tcl > $(BLOCK)/views/$$view.log 2>&1 || { tail -30 $(BLOCK)/views/$$view.log; exit 1; }; \
	done
	@ls $(BLOCK)/views

# ECO ROUND
eco: $(BLOCK)/7_eco.gds
$(BLOCK)/7_eco.gds: $(STAMPS)/eco
	rm -f $(BLOCK)/7_eco.release
	for attempt in 1 2 3 4 5; do \
	  $(RUN_STAGE) flow/$(TOP)/eco.tcl > $(BLOCK)/7_eco.log 2>&1; status=$$?; \
	  [ $$status -eq 3 ] || break; \
	done; \
	if [ $$status -ne 0 ]; then tail -30 $(BLOCK)/7_eco.log; exit 1; fi
	@grep -E "^eco: |^stream: " $(BLOCK)/7_eco.log

# OWN CHECKS
# Insertion delay, RC correlation and the margin rule, on the routed block.
check-insertion: $(BLOCK)/6_final.gds
	DB=$(BLOCK)/6_final.odb SPEF=$(BLOCK)/6_final.slow.spef $(OPENROAD) -no_init -exit scripts/insertion_delay.tcl

check-rc: $(BLOCK)/6_final.gds
	BLOCK_DIR=$(BLOCK) $(OPENROAD) -threads $(THREADS) -no_init -exit scripts/rc_correlation.tcl

check-margins: $(BLOCK)/6_final.gds
	BLOCK_DIR=$(BLOCK) $(OPENROAD) -no_init -exit scripts/margin_check.tcl

flow-checks: check-insertion check-rc check-margins

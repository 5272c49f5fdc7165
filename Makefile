TOP := autofocus
BUILD := build
TECH := $(BUILD)/tech
SYNTH := $(BUILD)/synth
BLOCK := $(BUILD)/$(TOP)
STAMPS := $(BUILD)/stamps

PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
THREADS ?= 8

# The RTL list is design.json's "files" once it exists.
RTL_FILES := $(shell if [ -f design.json ]; then $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; else ls rtl/*.sv; fi)

LIBRARY := flow/common.tcl flow/layer_rc.tcl flow/margins.tcl
SDC := constraints/common.sdc constraints/func.sdc constraints/shift.sdc constraints/capture.sdc

export TECH_DIR := $(TECH)
export TOP
export THREADS

.PHONY: all tech synth floorplan global place signoff own-checks check-scan check-reset ci-global place-report ci ci-signoff check-floorplan check-modes check-macro-drc clean FORCE
all: place-report

# A stage that stops on an error leaves no target behind, so the next run
# repeats it instead of taking the partial result as up to date.
.DELETE_ON_ERROR:

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so a stage is
# redone when the content of its inputs changes and not when their time does.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/tech: flow/tech.py FORCE
	$(stamp)
$(STAMPS)/synth: $(RTL_FILES) flow/synth.tcl $(TECH)/done FORCE
	$(stamp)
$(STAMPS)/floorplan: $(SYNTH)/$(TOP).v flow/outline.tcl flow/autofocus/setup.tcl flow/autofocus/floorplan.tcl flow/autofocus/pdn.tcl flow/scan.tcl $(LIBRARY) $(SDC) FORCE
	$(stamp)
$(STAMPS)/global: $(BLOCK)/1_floorplan.odb flow/autofocus/global_place.tcl flow/scan.tcl flow/autofocus/setup.tcl $(LIBRARY) $(SDC) FORCE
	$(stamp)
$(STAMPS)/place: $(BLOCK)/2_1_global.odb flow/autofocus/place.tcl flow/fanout.tcl flow/autofocus/setup.tcl $(LIBRARY) $(SDC) FORCE
	$(stamp)
$(STAMPS)/place-report: $(BLOCK)/2_place.odb flow/report_place.tcl scripts/layout_picture.py FORCE
	$(stamp)

# TECHNOLOGY
tech: $(TECH)/done
$(TECH)/done: $(STAMPS)/tech
	$(PYTHON) flow/tech.py $(TECH)
	touch $@

flow/layer_rc.tcl: flow/layer_rc.py
	$(PYTHON) flow/layer_rc.py > $@

flow/layer_rc_groute.tcl: flow/layer_rc.py
	$(PYTHON) flow/layer_rc.py --global-route > $@

# SYNTHESIS
synth: $(SYNTH)/$(TOP).v
$(SYNTH)/$(TOP).v: $(STAMPS)/synth
	@mkdir -p $(SYNTH)
	OUT_DIR=$(SYNTH) RTL_FILES="$(RTL_FILES)" $(YOSYS) -c flow/synth.tcl > $(SYNTH)/yosys.log 2>&1 || (tail -20 $(SYNTH)/yosys.log; exit 1)
	@grep -E "Number of cells|Chip area" $(SYNTH)/stat.txt | tail -2

# FLOORPLAN AND PLACEMENT
floorplan: $(BLOCK)/1_floorplan.odb
$(BLOCK)/1_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(BLOCK)
	NETLIST=$(SYNTH)/$(TOP).v OUT_DIR=$(BLOCK) $(OPENROAD) -threads $(THREADS) -no_init -exit flow/autofocus/floorplan.tcl > $(BLOCK)/1_floorplan.log 2>&1 || (tail -30 $(BLOCK)/1_floorplan.log; exit 1)

global: $(BLOCK)/2_1_global.odb
$(BLOCK)/2_1_global.odb: $(STAMPS)/global
	OUT_DIR=$(BLOCK) $(OPENROAD) -threads $(THREADS) -no_init -exit flow/autofocus/global_place.tcl > $(BLOCK)/2_1_global.log 2>&1 || (tail -30 $(BLOCK)/2_1_global.log; exit 1)
	@grep -E "^global: worst|cells on macros" $(BLOCK)/2_1_global.log

place: $(BLOCK)/2_place.odb
$(BLOCK)/2_place.odb: $(STAMPS)/place
	OUT_DIR=$(BLOCK) $(OPENROAD) -threads $(THREADS) -no_init -exit flow/autofocus/place.tcl > $(BLOCK)/2_place.log 2>&1 || (tail -30 $(BLOCK)/2_place.log; exit 1)
	@grep -E "^place: worst" $(BLOCK)/2_place.log

place-report: $(BLOCK)/place_report.done
$(BLOCK)/place_report.done: $(STAMPS)/place-report
	OUT_DIR=$(BLOCK) $(OPENROAD) -threads $(THREADS) -no_init -exit flow/report_place.tcl > $(BLOCK)/place_report.log 2>&1 || (tail -30 $(BLOCK)/place_report.log; exit 1)
	klayout -zz -rd def_file=$(BLOCK)/2_place.def -rd png_file=$(BLOCK)/place.png \
	  -rd lef_files=$(TECH)/lef/sky130_fd_sc_hd__nom.tlef,$(TECH)/lef/sky130_fd_sc_hd.lef,$(TECH)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef,$(TECH)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	  -r scripts/layout_picture.py
	touch $@

# CLOCK TREE, ROUTING, FINISHING AND VIEWS
include flow/stages.mk

# THE HANDSHAKE ECO
include flow/$(TOP)/eco.mk

.PHONY: check-macro-drc-handshake
check-macro-drc-handshake: $(BLOCK)/$(ECO_STAGE).gds
	$(PYTHON) scripts/macro_drc $(BLOCK)/$(ECO_STAGE).gds $(ECO_CHECKS)/macro_drc --def $(BLOCK)/$(ECO_STAGE).def --threads $(THREADS)
own-checks-handshake: check-macro-drc-handshake

# SIGN-OFF
# The whole run: every stage to GDS and the views, signoff in every mode and
# corner, then the project's own checks. Every check runs even when an
# earlier one fails, and the target fails if any did. SIGNOFF_ARGS=--record
# writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: views handshake-views
	status=0; \
	signoff run signoff/$(TOP).toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	signoff run signoff/$(TOP)_handshake.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k own-checks-handshake || status=1; \
	exit $$status

# Scan shift through every chain and the four-state reset simulation, on
# the final netlist (and on the synthesized one for reset).
check-scan: $(BLOCK)/6_final.gds
	scripts/scan_shift $(BLOCK)/6_final.odb $(BUILD)/checks --chains $(BLOCK)/scan_chains.txt

check-reset: $(BLOCK)/6_final.gds
	scripts/reset_sim $(SYNTH)/$(TOP).v $(BUILD)/checks/synth
	scripts/reset_sim $(BLOCK)/6_final.odb $(BUILD)/checks/final

# The kit's DRC deck over each SRAM with the macro's own layout, which
# sign-off's drc reads as a black box.
check-macro-drc: $(BLOCK)/6_final.gds
	$(PYTHON) scripts/macro_drc $(BLOCK)/6_final.gds $(BUILD)/checks/macro_drc --def $(BLOCK)/6_final.def --threads $(THREADS)

# Timed simulation of config_ring's own netlist, with each reset falling
# across the setup and hold window of every edge of a transfer.
own-checks: flow-checks check-scan check-reset check-floorplan check-macro-drc

# CHECKS
# The placement stage itself stops on an unconstrained endpoint, a constraint
# that matches nothing, an illegal placement or an open supply. These add the
# test modes' constraints and the floorplan and scan targets.
CHECK_DB ?= $(BLOCK)/2_place.odb
CHECK_LEGALIZED ?= 1

check-modes: $(CHECK_DB)
	for mode in func shift capture; do \
	  DB=$< MODE=$$mode STAGE=$(notdir $(basename $<)) OUT_DIR=$(BLOCK) $(OPENROAD) -threads $(THREADS) -no_init -exit flow/check_modes.tcl > $(BLOCK)/check_$$mode.log 2>&1 \
	    || { tail -20 $(BLOCK)/check_$$mode.log; exit 1; }; \
	  tail -1 $(BLOCK)/check_$$mode.log; \
	done

check-floorplan: $(CHECK_DB)
	LEGALIZED=$(CHECK_LEGALIZED) $(PYTHON) scripts/check_floorplan $< $(SYNTH)/$(TOP).v

# CONTINUOUS INTEGRATION
# CI takes the flow through global placement, which stops on an unconstrained
# endpoint or a constraint that matches nothing, then holds the stitched,
# globally placed database to every mode's constraints and to the floorplan
# and scan targets. Supplies and keep-outs of placed cells are judged on the
# legalized database by make place.
ci-global: global
	$(MAKE) check-modes check-floorplan CHECK_DB=$(BLOCK)/2_1_global.odb CHECK_LEGALIZED=0

ci-signoff:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants
	signoff run signoff/$(TOP).toml --early $(BLOCK)/2_1_global.odb

ci: ci-global ci-signoff ci-handshake

clean:
	rm -rf $(TECH) $(SYNTH) $(BLOCK) $(STAMPS) $(ECO)

FORCE:

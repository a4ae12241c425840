FLOW_HOME ?= /opt/orfs/flow

BUILD := $(CURDIR)/build/flow
FLOW_VARIANT ?= base
RESULTS := $(BUILD)/results/asap7/ondangwa_wis/$(FLOW_VARIANT)
REPORTS := $(BUILD)/reports/asap7/ondangwa_wis/$(FLOW_VARIANT)
STAMPS := $(BUILD)/stamps/$(FLOW_VARIANT)

RTL ?= $(filter-out %/fakeregfile_128x64.sv,$(sort $(wildcard rtl/*.sv)))
SDC ?= constraints/ondangwa_wis_flow.sdc

# The flow SDC sources its neighbours from its own folder, and the flow reads a
# copy of it from the results folder, so the flow gets a one-line wrapper.
FLOW_SDC := $(BUILD)/ondangwa_wis_flow.sdc
$(shell mkdir -p $(BUILD) && echo "source $(abspath $(SDC))" | cmp -s - $(FLOW_SDC) || \
  echo "source $(abspath $(SDC))" > $(FLOW_SDC))

# The platform sets DONT_USE_CELLS itself, so only make's command line reaches
# every stage. Scan flops and clock gates are allowed, and DFFHQx4 is barred
# because it has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(BUILD) FLOW_VARIANT=$(FLOW_VARIANT) \
  VERILOG_FILES="$(abspath $(RTL))" SDC_FILE=$(FLOW_SDC) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=8

ORFS_ECO = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=eco,$(ORFS))

# STAGE INPUTS
# Each stage reruns when the content of its inputs or of an earlier stage's
# inputs changes. File dates play no part.
hash = $(shell cat $(1) | sha256sum | cut -c1-16)

SYNTH_INPUTS := $(RTL) $(wildcard $(dir $(SDC))*.sdc) flow/config.mk flow/synth.tcl \
  flow/clock_gate_map.v flow/unit_report.tcl
FLOORPLAN_INPUTS := flow/die_size.tcl flow/keepout.tcl flow/scan_replace.tcl \
  flow/floorplan.tcl flow/bumps.tcl flow/pdn.tcl flow/ir_check.tcl flow/layer_rc.tcl
PLACE_INPUTS := flow/global_place_pre.tcl flow/global_place_post.tcl flow/scan_stitch.tcl \
  flow/detail_place_post.tcl
CTS_INPUTS := flow/cts.tcl flow/cts_post.tcl flow/scan_reorder.tcl flow/xsbi_hold.tcl
ROUTE_INPUTS := flow/route_pre.tcl flow/route_post.tcl
FINISH_INPUTS := flow/final_report.tcl

SYNTH_HASH := $(call hash,$(SYNTH_INPUTS)) $(DONT_USE_CELLS)
FLOORPLAN_HASH := $(SYNTH_HASH) $(call hash,$(FLOORPLAN_INPUTS))
PLACE_HASH := $(FLOORPLAN_HASH) $(call hash,$(PLACE_INPUTS))
CTS_HASH := $(PLACE_HASH) $(call hash,$(CTS_INPUTS))
ROUTE_HASH := $(CTS_HASH) $(call hash,$(ROUTE_INPUTS))
FINISH_HASH := $(ROUTE_HASH) $(call hash,$(FINISH_INPUTS))
ECO_INPUTS := flow/eco_hold.tcl
ECO_HASH := $(FINISH_HASH) $(call hash,$(ECO_INPUTS))

.PHONY: all synth floorplan place cts route finish eco check timing test early clean FORCE
all: place

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
finish: $(STAMPS)/finish.done

$(STAMPS)/%.want: FORCE
	@mkdir -p $(@D)
	@echo "$($(shell echo $* | tr a-z A-Z)_HASH)" | cmp -s - $@ || \
	  echo "$($(shell echo $* | tr a-z A-Z)_HASH)" > $@

# STAGES
$(STAMPS)/synth.done: $(STAMPS)/synth.want
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $< $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.want $(STAMPS)/synth.done
	$(ORFS) do-floorplan
	cp $< $@

$(STAMPS)/place.done: $(STAMPS)/place.want $(STAMPS)/floorplan.done
	$(ORFS) do-place
	cp $< $@

$(STAMPS)/cts.done: $(STAMPS)/cts.want $(STAMPS)/place.done
	$(ORFS) do-cts
	cp $< $@

$(STAMPS)/route.done: $(STAMPS)/route.want $(STAMPS)/cts.done
	$(ORFS) do-route
	cp $< $@

$(STAMPS)/finish.done: $(STAMPS)/finish.want $(STAMPS)/route.done
	$(ORFS) do-finish do-gds
	cp $< $@

# HOLD ECO
# The routed database gets its last hold repair in shift mode at the fast corner and is written,
# with its own final report and GDS, as the variant eco.
ECO_RESULTS := $(BUILD)/results/asap7/ondangwa_wis/eco
eco: $(STAMPS)/eco.done

$(STAMPS)/eco.done: $(STAMPS)/eco.want $(STAMPS)/finish.done
	rm -rf $(ECO_RESULTS) $(BUILD)/logs/asap7/ondangwa_wis/eco $(BUILD)/reports/asap7/ondangwa_wis/eco
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(RESULTS)/1_2_yosys.v $(RESULTS)/2_floorplan.odb \
	  $(RESULTS)/scan_chains.txt $(RESULTS)/scan_chains_cts.txt $(ECO_RESULTS)/
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	: > $(ECO_RESULTS)/eco_none.sdc
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SDC_FILE=$(CURDIR)/constraints/ondangwa_wis_shift.sdc ECO_HOLD_MARGIN=5 ECO_HOLD_TARGET=15
	$(ORFS_ECO) do-6_report do-gds
	cp $< $@

# CHECKS AND REPORTS
check: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_check
	openroad -exit -no_init -python scripts/check_floorplan.py \
	  --odb $(RESULTS)/3_place.odb --config flow/config.mk \
	  --chains $(RESULTS)/scan_chains.txt

timing: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=3_timing \
	  REPORT_CONGESTION=1

# Density picture of the placed database for the README
.PHONY: picture
picture: place
	sh scripts/layout_picture.sh $(RESULTS)/3_place.odb doc/images/placed.png

# TESTS
# Model tests, the unit reset and counter benches, and the sign-off function checks on the RTL.
test:
	sh tests/run.sh

# Constraints and taps of the placed database, in every mode and corner
early: place
	signoff run signoff/ondangwa_wis.toml --early $(RESULTS)/3_place.odb --out build/signoff/early

# SIGN-OFF
# From a clean checkout this builds the flow to GDS, then runs the sign-off command in both modes at every
# corner and the project's own checks for the targets that it does not measure. Both run to the end, and
# the target fails if either fails. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=
.PHONY: signoff own-checks
signoff: finish
	status=0; \
	signoff run signoff/ondangwa_wis.toml --out build/signoff/full -j 4 \
	  -D results=$(patsubst $(CURDIR)/%,%,$(RESULTS)) $(SIGNOFF_ARGS) || status=1; \
	RESULTS=$(RESULTS) bash scripts/own_checks.sh || status=1; \
	exit $$status

own-checks: finish
	RESULTS=$(RESULTS) bash scripts/own_checks.sh

clean:
	rm -rf $(BUILD)/results/asap7/ondangwa_wis/$(FLOW_VARIANT) \
	  $(BUILD)/logs/asap7/ondangwa_wis/$(FLOW_VARIANT) \
	  $(BUILD)/reports/asap7/ondangwa_wis/$(FLOW_VARIANT) \
	  $(BUILD)/objects/asap7/ondangwa_wis/$(FLOW_VARIANT) $(STAMPS)

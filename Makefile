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

ECO_VARIANT ?= eco
ORFS_ECO = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(ECO_VARIANT),$(ORFS))

# STAGE INPUTS
# Each stage reruns when the content of its inputs or of an earlier stage's
# inputs changes. File dates play no part.
hash = $(shell cat $(1) | sha256sum | cut -c1-16)

SYNTH_INPUTS := $(RTL) $(wildcard $(dir $(SDC))*.sdc) flow/config.mk flow/synth.tcl \
  flow/clock_gate_map.v flow/unit_report.tcl
FLOORPLAN_INPUTS := flow/die_size.tcl flow/keepout.tcl flow/scan_replace.tcl \
  flow/floorplan.tcl flow/pins.txt flow/bumps.tcl flow/pdn.tcl flow/ir_check.tcl flow/layer_rc.tcl
PLACE_INPUTS := flow/global_place_pre.tcl flow/global_place_post.tcl flow/scan_stitch.tcl \
  flow/detail_place_post.tcl
CTS_INPUTS := flow/cts.tcl flow/cts_post.tcl flow/scan_reorder.tcl flow/xsbi_hold.tcl
ROUTE_INPUTS := flow/route_pre.tcl flow/route_post.tcl
FINISH_INPUTS := flow/final_report.tcl

SYNTH_HASH := $(call hash,$(SYNTH_INPUTS)) $(DONT_USE_CELLS)
FLOORPLAN_HASH := $(SYNTH_HASH) $(call hash,$(FLOORPLAN_INPUTS))
PLACE_HASH := $(FLOORPLAN_HASH) $(call hash,$(PLACE_INPUTS))
CTS_HASH := $(PLACE_HASH) $(call hash,$(CTS_INPUTS))
# Global route's hold repair works to ROUTE_HOLD_MARGIN ps on its parasitics estimate, and reads the port
# budgets that count from a register PORT_HOLD_ALLOWANCE ps tighter (flow/route_pre.tcl). On the first full
# pass the extraction took a mean of 0.6 ps of hold at FF from the estimate (5% of the endpoints under 30 ps
# lost more than 2.8 ps, a dozen more than 9 ps), while 2,254 endpoints lay under 12 ps and 8,667 under 15
# ps at global route: a wider margin would buffer thousands of endpoints for the few that the hold ECO
# mends after extraction (runs/2026-12-25-route-hold.rst).
ROUTE_HOLD_MARGIN ?= 10
PORT_HOLD_ALLOWANCE ?= 10
# Extra hold uncertainty in ps at the receive FIFOs' write clock pins for that repair (flow/route_pre.tcl):
# the extraction took about 22 ps more at FF there than the estimate, on two layouts of the repaired RTL
# (run record *Late line clocks at power-up, and the layout of the repaired RTL*).
ROUTE_SRAM_HOLD_EXTRA ?= 25
GRT_HASH := $(CTS_HASH) $(call hash,$(ROUTE_INPUTS)) $(ROUTE_HOLD_MARGIN) $(PORT_HOLD_ALLOWANCE) $(ROUTE_SRAM_HOLD_EXTRA)
ROUTE_HASH := $(GRT_HASH)
FINISH_HASH := $(ROUTE_HASH) $(call hash,$(FINISH_INPUTS))
ECO_INPUTS := flow/eco_session.tcl flow/eco_timing.tcl flow/eco_pick.tcl flow/eco_setup.tcl flow/eco_apply.tcl \
  flow/eco_slew.tcl flow/eco_buffer_pick.tcl flow/eco_buffer.tcl
ECO_HASH = $(FINISH_HASH) $(call hash,$(ECO_INPUTS)) $(ECO_HOLD_MARGIN) $(ECO_HOLD_TARGET) $(ECO_SETUP_MARGIN) \
  $(ECO_SLEW_MARGIN) $(ECO_CLOCK_SLEW_LIMIT) $(ECO_BUFFER_CELL) $(ECO_BUFFER_HOLD) $(ECO_BUFFER_SETUP)

.PHONY: all synth floorplan place cts grt route finish eco check timing test early clean FORCE
all: place

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
grt: $(STAMPS)/grt.done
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

# Sign-off feeds the grid at the M9 points under the bumps that signoff/ondangwa_wis.bumps.toml lists, written by
# scripts/bump_sources.tcl from a floorplan. A grid that no longer matches the committed list stops here.
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.want $(STAMPS)/synth.done
	$(ORFS) do-floorplan
	ODB=$(RESULTS)/2_floorplan.odb OUT=$(BUILD)/bumps.toml openroad -exit -no_init -threads 1 scripts/bump_sources.tcl
	cmp $(BUILD)/bumps.toml signoff/ondangwa_wis.bumps.toml || { echo "floorplan: the grid's feed points differ" \
	  "from signoff/ondangwa_wis.bumps.toml; write it again with scripts/bump_sources.tcl"; exit 1; }
	cp $< $@

$(STAMPS)/place.done: $(STAMPS)/place.want $(STAMPS)/floorplan.done
	$(ORFS) do-place
	cp $< $@

$(STAMPS)/cts.done: $(STAMPS)/cts.want $(STAMPS)/place.done
	$(ORFS) do-cts
	cp $< $@

$(STAMPS)/grt.done: $(STAMPS)/grt.want $(STAMPS)/cts.done
	$(ORFS) do-5_1_grt HOLD_SLACK_MARGIN=$(ROUTE_HOLD_MARGIN) PORT_HOLD_ALLOWANCE=$(PORT_HOLD_ALLOWANCE) \
	  ROUTE_SRAM_HOLD_EXTRA=$(ROUTE_SRAM_HOLD_EXTRA)
	cp $< $@

$(STAMPS)/route.done: $(STAMPS)/route.want $(STAMPS)/grt.done
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

$(STAMPS)/finish.done: $(STAMPS)/finish.want $(STAMPS)/route.done
	$(ORFS) do-finish do-gds
	cp $< $@

# HOLD ECO
# The flow gets its last hold repair as the variant eco, the frozen stages staying as they are. Each mode
# is timed alone at each corner, as sign-off times it, on the flow's extraction of the routed block. On the
# worst path of every register pin short of the margin, cells are swapped to their RVT twin (same size,
# pins and wires, later clock-to-output, shorter hold time) until the pin reaches the target
# (flow/eco_pick.tcl); swaps whose paths would fall under the setup margin at the slow corner are left out
# (flow/eco_setup.tcl, flow/eco_apply.tcl). No cell moves and no wire changes, so the flow's final report
# and GDS steps follow on the filled database. The same timing is then read on the result
# (hold_after_*.tsv, eco_timing.log). Before the hold swaps, the driver of every net whose slew at SS
# comes within ECO_SLEW_MARGIN percent of its limit, and of every clock net whose register clock pins at TT
# come within it of ECO_CLOCK_SLEW_LIMIT, is swapped to a faster flavour of the same size
# (flow/eco_slew.tcl); the hold sessions see those swaps, and the ECO's database is checked for any pin
# over its slew limit at the end.
# A pin that the swaps leave short of ECO_HOLD_MARGIN (its worst path has no cell left to swap), and every
# other pin of its net short of ECO_HOLD_TARGET, then gets delay buffers of its own at the pin up to
# ECO_HOLD_TARGET, ECO_BUFFER_HOLD ps counted for each at FF, if
# its worst setup path at SS keeps ECO_SETUP_MARGIN ps with ECO_BUFFER_SETUP ps counted for each
# (flow/eco_buffer_pick.tcl).
# Only the new cells are placed, and only the nets whose pins changed are routed again
# (flow/eco_buffer.tcl); the final report and GDS steps then follow a second time.
ECO_RESULTS := $(BUILD)/results/asap7/ondangwa_wis/$(ECO_VARIANT)
ECO_LIBS := $(BUILD)/eco_libs/$(ECO_VARIANT)
ECO_MODES := func shift
ECO_CORNERS := FF TT SS
ECO_HOLD_MARGIN ?= 5
ECO_HOLD_TARGET ?= 8
ECO_SETUP_MARGIN ?= 30
ECO_SLEW_MARGIN ?= 2
# Sign-off's limit on the slew at register clock pins at the typical corner (ASAP7)
ECO_CLOCK_SLEW_LIMIT ?= 60
ECO_BUFFER_CELL ?= BUFx2_ASAP7_75t_R
ECO_BUFFER_HOLD ?= 10
ECO_BUFFER_SETUP ?= 30
eco: $(STAMPS)/eco.done

# Run-time copies of the register libraries without the 'when' condition of the clock gates' clock
# arc, so that OpenSTA passes the clock through a gate whose SE is held at 1 (eco_session.tcl).
eco_libs = mkdir -p $(ECO_LIBS) && for vt in R L SL; do for corner in $(ECO_CORNERS); do \
	  lib=asap7sc7p5t_SEQ_$${vt}VT_$${corner}_nldm_220123.lib; \
	  sed 's/when : "(ENA) + (!ENA \* SE)";//' $(FLOW_HOME)/platforms/asap7/lib/NLDM/$$lib > $(ECO_LIBS)/$$lib; \
	  ! grep -q 'when : "(ENA)' $(ECO_LIBS)/$$lib || exit 1; done; done

SLEW_SWAPS = $(foreach mode,$(ECO_MODES),$(ECO_RESULTS)/slew_swaps_$(mode).tsv $(ECO_RESULTS)/clock_swaps_$(mode).tsv)
HOLD_SWAPS = $$(ls $(ECO_RESULTS)/swaps_*.tsv 2>/dev/null)
ALL_SWAPS = $(SLEW_SWAPS) $(HOLD_SWAPS)

ECO_SESSION = ECO_LIB_DIR=$(ECO_LIBS) ECO_PROJECT_DIR=$(CURDIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

# $(1) database, $(2) parasitics, $(3) margin in ps, $(4) list prefix: every mode at every corner, in parallel
eco_timing = for mode in $(ECO_MODES); do for corner in $(ECO_CORNERS); do \
	  ECO_CORNER=$$corner ECO_SDC=constraints/ondangwa_wis_$$mode.sdc ECO_ODB=$(1) ECO_SPEF=$(2) \
	  ECO_MARGIN=$(3) ECO_OUT=$(ECO_RESULTS)/$(4)_$${mode}_$$corner.tsv ECO_PRESWAPS="$(5)" $(ECO_SESSION) \
	  openroad -exit -no_init -threads 2 flow/eco_timing.tcl > $(ECO_RESULTS)/$(4)_$${mode}_$$corner.log 2>&1 & \
	  done; done; wait; \
	  grep -h '^eco_timing:' $(ECO_RESULTS)/$(4)_*.log | tee -a $(ECO_RESULTS)/eco_timing.log; \
	  test $$(cat $(ECO_RESULTS)/$(4)_*.log | grep -c '^eco_timing:') -eq 6

# Slew swaps in each mode on the routed block, in parallel: data pins at the slow corner against their
# limits, and register clock pins at the typical corner against ECO_CLOCK_SLEW_LIMIT. $(1) is 0 to pick the
# swaps (slew_swaps_MODE.tsv, clock_swaps_MODE.tsv), 1 to check the ECO's database for any pin over its limit.
eco_slew = sessions=""; for mode in $(ECO_MODES); do \
	  ECO_CORNER=SS ECO_SDC=constraints/ondangwa_wis_$$mode.sdc ECO_ODB=$(2)/6_final.odb ECO_SPEF=$(2)/6_final.spef \
	  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_SLEW_CHECK=$(1) ECO_OUT=$(ECO_RESULTS)/slew_swaps_$$mode.tsv $(ECO_SESSION) \
	  openroad -exit -no_init -threads 2 flow/eco_slew.tcl > $(ECO_RESULTS)/slew_$(1)_$$mode.log 2>&1 & \
	  sessions="$$sessions $$!"; \
	  ECO_CORNER=TT ECO_SDC=constraints/ondangwa_wis_$$mode.sdc ECO_ODB=$(2)/6_final.odb ECO_SPEF=$(2)/6_final.spef \
	  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CLOCK_SLEW_LIMIT=$(ECO_CLOCK_SLEW_LIMIT) ECO_SLEW_CHECK=$(1) \
	  ECO_OUT=$(ECO_RESULTS)/clock_swaps_$$mode.tsv $(ECO_SESSION) \
	  openroad -exit -no_init -threads 2 flow/eco_slew.tcl > $(ECO_RESULTS)/slew_$(1)_clock_$$mode.log 2>&1 & \
	  sessions="$$sessions $$!"; done; status=0; for session in $$sessions; do wait $$session || status=1; done; \
	  grep -h '^eco_slew:' $(ECO_RESULTS)/slew_$(1)_*.log | tee -a $(ECO_RESULTS)/eco_timing.log; \
	  test $$status -eq 0 && test $$(cat $(ECO_RESULTS)/slew_$(1)_*.log | grep -c '^eco_slew: .* pins') -eq 4

# The swaps, for each mode and corner with a pin short of the margin, in parallel
eco_pick = for list in $(ECO_RESULTS)/hold_before_*.tsv; do \
	  test -s $$list || continue; \
	  case=$$(basename $$list .tsv | sed 's/^hold_before_//'); mode=$${case%_*}; corner=$${case\#\#*_}; \
	  ECO_CORNER=$$corner ECO_SDC=constraints/ondangwa_wis_$$mode.sdc ECO_ODB=$(RESULTS)/6_final.odb \
	  ECO_SPEF=$(RESULTS)/6_final.spef ECO_LIST=$$list ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) \
	  ECO_OUT=$(ECO_RESULTS)/swaps_$$case.tsv ECO_PRESWAPS="$(SLEW_SWAPS)" $(ECO_SESSION) \
	  openroad -exit -no_init -threads 2 flow/eco_pick.tcl > $(ECO_RESULTS)/swaps_$$case.log 2>&1 & \
	  done; wait; \
	  grep -h '^eco_pick:' $(ECO_RESULTS)/swaps_*.log | tee -a $(ECO_RESULTS)/eco_timing.log; \
	  for list in $(ECO_RESULTS)/hold_before_*.tsv; do test -s $$list || continue; \
	    grep -q '^eco_pick: .* endpoints, ' $(ECO_RESULTS)/swaps_$$(basename $$list .tsv | sed 's/^hold_before_//').log \
	      || { echo "eco: the swap session of $$list did not finish"; exit 1; }; done

# Setup through the swapped cells at the slow corner, in each mode
eco_setup = for mode in $(ECO_MODES); do \
	  ECO_CORNER=SS ECO_SDC=constraints/ondangwa_wis_$$mode.sdc ECO_ODB=$(RESULTS)/6_final.odb \
	  ECO_SPEF=$(RESULTS)/6_final.spef ECO_PICKS="$(HOLD_SWAPS)" ECO_PRESWAPS="$(SLEW_SWAPS)" \
	  ECO_OUT=$(ECO_RESULTS)/setup_$${mode}_SS.tsv $(ECO_SESSION) \
	  openroad -exit -no_init -threads 2 flow/eco_setup.tcl > $(ECO_RESULTS)/setup_$${mode}_SS.log 2>&1 & \
	  done; wait; \
	  grep -h '^eco_setup:' $(ECO_RESULTS)/setup_*.log | tee -a $(ECO_RESULTS)/eco_timing.log; \
	  test $$(cat $(ECO_RESULTS)/setup_*.log | grep -c '^eco_setup:') -eq 2

# The buffer counts of the pins still short of the target after the swaps, with setup at the slow corner of
# each mode, in parallel
eco_buffer_pick = for mode in $(ECO_MODES); do \
	  ECO_CORNER=SS ECO_SDC=constraints/ondangwa_wis_$$mode.sdc ECO_ODB=$(ECO_RESULTS)/6_final.odb \
	  ECO_SPEF=$(ECO_RESULTS)/6_final.spef ECO_LISTS="$$(ls $(ECO_RESULTS)/hold_swapped_*.tsv)" \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) ECO_BUFFER_HOLD=$(ECO_BUFFER_HOLD) ECO_BUFFER_SETUP=$(ECO_BUFFER_SETUP) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_OUT=$(ECO_RESULTS)/buffer_picks_$$mode.tsv $(ECO_SESSION) \
	  openroad -exit -no_init -threads 2 flow/eco_buffer_pick.tcl > $(ECO_RESULTS)/buffer_picks_$$mode.log 2>&1 & \
	  done; wait; \
	  grep -h '^eco_buffer_pick:' $(ECO_RESULTS)/buffer_picks_*.log | tee -a $(ECO_RESULTS)/eco_timing.log; \
	  test $$(cat $(ECO_RESULTS)/buffer_picks_*.log | grep -c '^eco_buffer_pick: .* SS: ') -eq 2

# The swap steps, from the routed database in RESULTS into ECO_RESULTS
define swap_steps
	rm -rf $(ECO_RESULTS) $(BUILD)/logs/asap7/ondangwa_wis/$(ECO_VARIANT) $(BUILD)/reports/asap7/ondangwa_wis/$(ECO_VARIANT)
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/2_floorplan.odb $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc \
	  $(RESULTS)/scan_chains.txt $(RESULTS)/scan_chains_cts.txt $(ECO_RESULTS)/
	$(eco_libs)
	$(call eco_slew,0,$(RESULTS))
	$(call eco_timing,$(RESULTS)/6_final.odb,$(RESULTS)/6_final.spef,$(ECO_HOLD_MARGIN),hold_before,$(SLEW_SWAPS))
	if cat $(ECO_RESULTS)/hold_before_*.tsv $(SLEW_SWAPS) | grep -q .; then \
	  $(eco_pick) && $(eco_setup) && \
	  $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    ECO_BASE_ODB=$(RESULTS)/6_1_fill.odb ECO_PICKS="$(ALL_SWAPS)" \
	    ECO_SETUPS="$$(ls $(ECO_RESULTS)/setup_*.tsv)" ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) && \
	  $(ORFS_ECO) do-6_final.sdc do-6_report do-gds; \
	else \
	  echo "eco: no register pin is short of $(ECO_HOLD_MARGIN) ps of hold and no pin near its slew limit;" \
	    "the routed block is taken as it is" | tee -a $(ECO_RESULTS)/eco_timing.log && \
	  cp $(RESULTS)/6_1_fill.odb $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds $(RESULTS)/6_final.spef \
	    $(RESULTS)/6_final.sdc $(ECO_RESULTS)/; \
	fi
	$(call eco_timing,$(ECO_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_final.spef,$(ECO_HOLD_TARGET),hold_swapped)
	if cat $(ECO_RESULTS)/hold_swapped_*.tsv | awk -F '\t' '$$2 < $(ECO_HOLD_MARGIN) { found = 1 } END { exit !found }'; then \
	  $(eco_buffer_pick) && \
	  mv $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill_swapped.odb && \
	  $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_buffer.tcl RUN_LOG_NAME_STEM=6_0_eco_buffer \
	    ECO_BUFFER_PICKS="$$(ls $(ECO_RESULTS)/buffer_picks_*.tsv)" ECO_BUFFER_CELL=$(ECO_BUFFER_CELL) && \
	  grep -q '^eco_buffer: routed with 0 violations' $(BUILD)/logs/asap7/ondangwa_wis/$(ECO_VARIANT)/6_0_eco_buffer.log && \
	  $(ORFS_ECO) do-6_final.sdc do-6_report do-gds; \
	else \
	  echo "eco: no register pin is short of $(ECO_HOLD_MARGIN) ps of hold after the swaps; no buffer is added" \
	    | tee -a $(ECO_RESULTS)/eco_timing.log; \
	fi
	$(call eco_timing,$(ECO_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_final.spef,0,hold_after)
	$(call eco_slew,1,$(ECO_RESULTS))
endef

$(STAMPS)/eco.done: $(STAMPS)/eco.want $(STAMPS)/finish.done
	$(swap_steps)
	cp $< $@

.PHONY: swap-steps
swap-steps:
	$(swap_steps)

# HAND-OFF VIEWS
# Written from the routed block in VIEWS_RESULTS, which must hold its 6_final files already; the target
# builds no flow stage. It takes the hold ECO's database unless VIEWS_RESULTS names another. The LEF, the six
# Liberty models and the six SDC files are committed under views/.
#   ondangwa_wis.gds                   the flow's GDS
#   ondangwa_wis.v, ondangwa_wis_logic.v   netlist with and without the physical-only cells
#   ondangwa_wis.lef                   abstract (flow/views.tcl)
#   ondangwa_wis_MODE_CORNER.lib       timing model of func and shift at SS, TT and FF (flow/views_liberty.tcl)
#                                      with the mode's derates in its arcs
#   ondangwa_wis.spef                  parasitics for every corner
#   ondangwa_wis_MODE_CORNER.sdc       constraints of func and shift at SS, TT and FF in plain SDC, the view SDC
#                                      with its pieces inlined and every mean-arrival budget counted from the
#                                      register that sign-off picks at that corner (flow/views_arrival.tcl,
#                                      flow/views_sdc.tcl)
# ASAP7 has one extraction rule set, so one extraction serves SS, TT and FF. The SPEF is the flow's with
# the divider set to '|', because the netlist is flat and a '/' in its names is part of the name. The
# register libraries are run-time copies in build/views/libs without the clock gates' 'when' condition,
# made as for the ECO. Sign-off picks the reference register of a mean-arrival budget again at each corner,
# so one sign-off-like session per mode and corner records the pick and the mean arrival for that corner's SDC.
VIEWS ?= build/views
VIEWS_RESULTS ?= $(patsubst $(CURDIR)/%,%,$(ECO_RESULTS))
VIEWS_MODES := func shift
VIEWS_CORNERS := SS TT FF
VIEWS_ENV = VIEWS_ODB=$(VIEWS_RESULTS)/6_final.odb VIEWS_SPEF=$(VIEWS_RESULTS)/6_final.spef \
  VIEWS_LIB_DIR=$(VIEWS)/libs VIEWS_OUT=$(VIEWS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7
VIEWS_JOBS ?= 4

.PHONY: views
views:
	@for file in 6_final.odb 6_final.gds 6_final.spef; do \
	  test -s $(VIEWS_RESULTS)/$$file || { echo "views: $(VIEWS_RESULTS)/$$file is missing"; exit 1; }; \
	done
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/libs $(VIEWS)/logs
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS)/ondangwa_wis.gds
	for vt in R L SL; do for corner in $(VIEWS_CORNERS); do \
	  lib=asap7sc7p5t_SEQ_$${vt}VT_$${corner}_nldm_220123.lib; \
	  sed 's/when : "(ENA) + (!ENA \* SE)";//' $(FLOW_HOME)/platforms/asap7/lib/NLDM/$$lib > $(VIEWS)/libs/$$lib; \
	  ! grep -q 'when : "(ENA)' $(VIEWS)/libs/$$lib || exit 1; done; done
	for mode in $(VIEWS_MODES); do \
	  awk '/^set constraints_dir /{next} \
	    /^source \$$constraints_dir\//{file = $$2; sub(/^\$$constraints_dir/, "constraints", file); lines = 0; \
	      if (last != "") print ""; \
	      while ((status = (getline line < file)) > 0) {print line; last = line; lines++} close(file); \
	      if (status < 0 || lines == 0) {print "views: cannot read " file > "/dev/stderr"; exit 1} next} \
	    {print; last = $$0}' constraints/views/ondangwa_wis_$$mode.sdc > $(VIEWS)/logs/ondangwa_wis_$${mode}_inlined.sdc \
	    || exit 1; \
	done
	{ echo physical; for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
	  echo $$mode $$corner; echo arrival $$mode $$corner; done; done; } | xargs -P $(VIEWS_JOBS) -L 1 sh -c '\
	  if [ $$0 = physical ]; then \
	    $(VIEWS_ENV) openroad -exit -no_init -threads 1 flow/views.tcl > $(VIEWS)/logs/views.log 2>&1; \
	  elif [ $$0 = arrival ]; then \
	    $(VIEWS_ENV) VIEWS_MODE=$$1 VIEWS_CORNER=$$2 VIEWS_SDC_INLINED=$(VIEWS)/logs/ondangwa_wis_$$1_inlined.sdc \
	      VIEWS_ARRIVAL_OUT=$(VIEWS)/logs/arrival_$$1_$$2.tsv openroad -exit -no_init -threads 1 flow/views_arrival.tcl \
	      > $(VIEWS)/logs/views_arrival_$$1_$$2.log 2>&1; \
	  else \
	    $(VIEWS_ENV) VIEWS_MODE=$$0 VIEWS_CORNER=$$1 openroad -exit -no_init -threads 1 flow/views_liberty.tcl \
	      > $(VIEWS)/logs/views_liberty_$$0_$$1.log 2>&1; \
	  fi || { echo "views: $$0 $$1 $$2 failed, see $(VIEWS)/logs"; exit 1; }'
	sed -e 's/^\*DIVIDER \/$$/*DIVIDER |/' -e 's/\\\//\//g' $(VIEWS_RESULTS)/6_final.spef > $(VIEWS)/ondangwa_wis.spef
	for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
	  VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_ODB=$(VIEWS_RESULTS)/6_final.odb \
	    VIEWS_ARRIVAL=$(VIEWS)/logs/arrival_$${mode}_$$corner.tsv \
	    VIEWS_SDC_INLINED=$(VIEWS)/logs/ondangwa_wis_$${mode}_inlined.sdc \
	    VIEWS_SDC_OUT=$(VIEWS)/ondangwa_wis_$${mode}_$$corner.sdc tclsh flow/views_sdc.tcl || exit 1; \
	done; done

# HAND-OFF SDC AGAINST SIGN-OFF
# The views' netlist and SPEF in OpenSTA without the sign-off SDC library, each mode at each corner with
# the plain SDC of that mode and corner, against the worst slacks of a sign-off report (tests/handoff_sdc);
# scripts/own_checks.sh runs it after the sign-off run.
HANDOFF_REPORT ?= build/signoff/full/report.json
.PHONY: handoff-sdc
handoff-sdc:
	VIEWS=$(VIEWS) REPORT=$(HANDOFF_REPORT) OUT=build/handoff_sdc bash tests/handoff_sdc/run.sh

# MODELS AT A TOP
# A test top times every clocked port group through the timing models in VIEWS (build/views unless named), with
# the hand-off SDC's budgets and derates, and the same paths flat on the block's netlist and SPEF from the same
# folder: setup at SS and hold at FF in both modes, one session each (tests/model_top). It fails unless every
# model slack lies between flat and 2 ps under it. MODEL_TOP_MODELS names another folder of models to test.
MODEL_TOP_VIEWS ?= $(VIEWS)
MODEL_TOP_MODELS ?= $(MODEL_TOP_VIEWS)
MODEL_TOP_OUT ?= build/model_top
.PHONY: model-top
model-top:
	bash tests/model_top/run.sh --views $(MODEL_TOP_VIEWS) --models $(MODEL_TOP_MODELS) --out $(MODEL_TOP_OUT)

# SRAM CLOCK GATES
# The check that each macro clock pin has its own gate on the bank's enable, on the final database in
# SRAM_GATES_ODB (the hold ECO's unless named) and on two broken copies of it, which must fail (tests/sram_gates).
SRAM_GATES_ODB ?= $(patsubst $(CURDIR)/%,%,$(ECO_RESULTS))/6_final.odb
.PHONY: sram-gates-test
sram-gates-test:
	ODB=$(SRAM_GATES_ODB) sh tests/sram_gates/run.sh

# WORST PATHS
# The worst setup path of each clock at SS and the worst hold path of each clock at FF, in both modes, on
# the routed block in PATHS_RESULTS (the hold ECO's unless named), one session each as sign-off times it
# (scripts/worst_paths.tcl), into build/paths.
PATHS_RESULTS ?= $(patsubst $(CURDIR)/%,%,$(ECO_RESULTS))
.PHONY: paths
paths:
	@test -s $(PATHS_RESULTS)/6_final.odb || { echo "paths: $(PATHS_RESULTS)/6_final.odb is missing"; exit 1; }
	rm -rf build/paths && mkdir -p build/paths
	$(eco_libs)
	for mode in $(ECO_MODES); do for check in setup:SS hold:FF; do \
	  ECO_CORNER=$${check#*:} ECO_SDC=constraints/ondangwa_wis_$$mode.sdc ECO_ODB=$(PATHS_RESULTS)/6_final.odb \
	  ECO_SPEF=$(PATHS_RESULTS)/6_final.spef PATHS_CHECK=$${check%:*} \
	  PATHS_OUT=build/paths/ondangwa_wis_$${mode}_$${check%:*}_$${check#*:}.rpt $(ECO_SESSION) \
	  openroad -exit -no_init -threads 2 scripts/worst_paths.tcl > build/paths/$${mode}_$${check%:*}.log 2>&1 & \
	  done; done; wait; \
	  test $$(cat build/paths/*.log | grep -c '^worst_paths:') -eq 4 || { echo "paths: a session failed, see build/paths"; exit 1; }

# CHECKS AND REPORTS
check: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_check
	openroad -exit -no_init -python scripts/check_floorplan.py \
	  --odb $(RESULTS)/3_place.odb --config flow/config.mk --pins flow/pins.txt \
	  --chains $(RESULTS)/scan_chains.txt

timing: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=3_timing \
	  REPORT_CONGESTION=1

# Pin table: release 1.0's pin places, written from that release's LEF (views/ at commit 34a598d)
.PHONY: pin-table
pin-table:
	git show 34a598d:views/ondangwa_wis.lef | python3 scripts/pin_table.py \
	  --source "the LEF of release 1.0 (views/ondangwa_wis.lef at commit 34a598d)" > flow/pins.txt

# Layout pictures. picture renders the routed GDS in PICTURE_RESULTS (the hold ECO's unless named) to
# doc/images/routed.png, M2 to M5 (scripts/routed_picture.py); it builds no flow stage. placed-picture
# renders the cell density of the placed database to doc/images/placed.png (scripts/layout_picture.sh).
PICTURE_RESULTS ?= $(patsubst $(CURDIR)/%,%,$(ECO_RESULTS))
PYTHON_EXE ?= python3
.PHONY: picture placed-picture
picture:
	@test -s $(PICTURE_RESULTS)/6_final.gds || { echo "picture: $(PICTURE_RESULTS)/6_final.gds is missing"; exit 1; }
	$(PYTHON_EXE) scripts/routed_picture.py $(PICTURE_RESULTS)/6_final.gds doc/images/routed.png signal

placed-picture: place
	sh scripts/layout_picture.sh $(RESULTS)/3_place.odb doc/images/placed.png

# TESTS
# Model tests, the unit reset and counter benches, and the sign-off function checks on the RTL.
test:
	sh tests/run.sh

# Constraints and taps of the placed database, in every mode and corner
early: place
	signoff run signoff/ondangwa_wis.toml --early $(RESULTS)/3_place.odb --out build/signoff/early

# SIGN-OFF
# From a clean checkout this builds the flow to GDS and its hold ECO and signs it off: the hand-off views
# (make views), the sign-off command in both modes at every corner, and the project's own checks for the
# targets that it does not measure, beside the sign-off run. Everything runs to the end, and the target fails
# if anything fails. The sign-off command refuses an output folder that holds files it did not write, such as
# those of a run that was stopped, so the output folders are emptied first. SIGNOFF_ARGS=--record renews
# runs/signoff.csv.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 4
.PHONY: signoff own-checks
# The own checks run beside the sign-off run, and the hand-off SDC check, which reads its report, after it.
signoff: eco
	$(MAKE) --no-print-directory views
	rm -rf build/signoff/full build/signoff/*.log build/checks/final
	mkdir -p build/signoff
	status=0; start=$$(date +%s); \
	signoff run signoff/ondangwa_wis.toml --out build/signoff/full -j $(SIGNOFF_JOBS) \
	  -D results=$(patsubst $(CURDIR)/%,%,$(ECO_RESULTS)) $(SIGNOFF_ARGS) > build/signoff/run.log 2>&1 & \
	signoff_job=$$!; \
	OWN_CHECKS_PART=before RESULTS=$(ECO_RESULTS) bash scripts/own_checks.sh || status=1; \
	wait $$signoff_job || status=1; \
	cat build/signoff/run.log; \
	OWN_CHECKS_PART=after RESULTS=$(ECO_RESULTS) bash scripts/own_checks.sh || status=1; \
	echo "signoff: signed off in $$(( ($$(date +%s) - start) / 60 )) min from the views"; \
	exit $$status

own-checks: eco
	RESULTS=$(ECO_RESULTS) bash scripts/own_checks.sh

clean:
	rm -rf $(BUILD)/results/asap7/ondangwa_wis/$(FLOW_VARIANT) \
	  $(BUILD)/logs/asap7/ondangwa_wis/$(FLOW_VARIANT) \
	  $(BUILD)/reports/asap7/ondangwa_wis/$(FLOW_VARIANT) \
	  $(BUILD)/objects/asap7/ondangwa_wis/$(FLOW_VARIANT) $(STAMPS)

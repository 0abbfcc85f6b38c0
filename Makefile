DESIGN := conwy_bpu
BUILD := build/$(DESIGN)
RTL := rtl/bpu_pkg.sv $(filter-out rtl/bpu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/$(DESIGN).func.sdc

include tools/tools.mk
include scripts/checks.mk

.DELETE_ON_ERROR:

SYNTH := $(BUILD)/synth
FLOORPLAN := $(BUILD)/floorplan
PLACE := $(BUILD)/place
CTS := $(BUILD)/cts
GROUTE := $(BUILD)/groute
ROUTE := $(BUILD)/final
ECO := build/$(DESIGN)_eco/final
STAMPS := $(BUILD)/stamps
FLOW_COMMON := flow/settings.tcl flow/common.tcl

.PHONY: synth floorplan place cts groute route gds handoff eco signoff-eco picture drop-map excerpts excerpts-eco signoff ci ci-flow equivalence check-floorplan \
  check-floorplan-bad test-check-floorplan clean FORCE

synth: $(SYNTH)/$(DESIGN).v
floorplan: $(FLOORPLAN)/$(DESIGN).odb
place: $(PLACE)/timing_summary.rpt $(PLACE)/$(DESIGN).png

# STAMPS
# A stage runs again only when the content of one of its inputs changes.
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
$(STAMPS)/synth.sha: $(RTL) $(SDC) tools/synth.tcl
$(SYNTH)/$(DESIGN).v: $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH)
	$(call synthesize,$(SYNTH),$(SDC),$(SYNTH)/synth.log)

# FLOORPLAN
# Outline, macros, pins, taps, scan flops and the power grid.
$(STAMPS)/floorplan.sha: $(SYNTH)/$(DESIGN).v $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl \
  flow/pins.tcl flow/taps.tcl flow/scan_swap.tcl flow/pdn.tcl
$(FLOORPLAN)/$(DESIGN).odb: $(STAMPS)/floorplan.sha
	@mkdir -p $(FLOORPLAN)
	$(call layout,flow/floorplan.tcl,$(FLOORPLAN)/floorplan.log,STAGE_OUT=$(FLOORPLAN) NETLIST=$(SYNTH)/$(DESIGN).v)

# PLACEMENT
# Global placement, scan stitching, repair and legalization.
$(STAMPS)/place.sha: $(FLOORPLAN)/$(DESIGN).odb $(SDC) $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/checks.tcl
$(PLACE)/$(DESIGN).odb: $(STAMPS)/place.sha
	@mkdir -p $(PLACE)
	$(call layout,flow/place.tcl,$(PLACE)/place.log,STAGE_OUT=$(PLACE) FLOORPLAN_ODB=$(FLOORPLAN)/$(DESIGN).odb SDC_FILE=$(SDC))
	$(call check_sdc_log,$(PLACE)/place.log)

$(STAMPS)/place_report.sha: $(PLACE)/$(DESIGN).odb $(SDC) $(FLOW_COMMON) flow/place_report.tcl
$(PLACE)/timing_summary.rpt: $(STAMPS)/place_report.sha
	$(call layout,flow/place_report.tcl,$(PLACE)/report.log,STAGE_OUT=$(PLACE) PLACED_ODB=$(PLACE)/$(DESIGN).odb SDC_FILE=$(SDC))

$(STAMPS)/place_picture.sha: $(PLACE)/$(DESIGN).odb flow/picture.tcl
$(PLACE)/$(DESIGN).png: $(STAMPS)/place_picture.sha
	$(call picture,$(PLACE)/$(DESIGN).def,$@,$(PLACE)/picture.log)

# CLOCK TREE
# Trees, the constraints again, then setup and hold repair at both corners.
$(STAMPS)/cts.sha: $(PLACE)/$(DESIGN).odb $(SDC) $(FLOW_COMMON) flow/cts.tcl
$(CTS)/$(DESIGN).odb: $(STAMPS)/cts.sha
	@mkdir -p $(CTS)
	$(call layout,flow/cts.tcl,$(CTS)/cts.log,STAGE_OUT=$(CTS) PLACED_ODB=$(PLACE)/$(DESIGN).odb SDC_FILE=$(SDC))

cts: $(CTS)/$(DESIGN).odb

# GLOBAL ROUTE
$(STAMPS)/groute.sha: $(CTS)/$(DESIGN).odb $(SDC) $(FLOW_COMMON) flow/global_route.tcl
$(GROUTE)/$(DESIGN).odb: $(STAMPS)/groute.sha
	@mkdir -p $(GROUTE)
	$(call layout,flow/global_route.tcl,$(GROUTE)/global_route.log,STAGE_OUT=$(GROUTE) CTS_ODB=$(CTS)/$(DESIGN).odb SDC_FILE=$(SDC))

groute: $(GROUTE)/$(DESIGN).odb

# DETAILED ROUTE
$(STAMPS)/route.sha: $(GROUTE)/$(DESIGN).odb $(SDC) $(FLOW_COMMON) flow/detailed_route.tcl
$(ROUTE)/$(DESIGN).odb: $(STAMPS)/route.sha
	@mkdir -p $(ROUTE)
	$(call layout,flow/detailed_route.tcl,$(ROUTE)/route.log,STAGE_OUT=$(ROUTE) GROUTE_ODB=$(GROUTE)/$(DESIGN).odb SDC_FILE=$(SDC))

route: $(ROUTE)/$(DESIGN).odb

# GDS
$(STAMPS)/gds.sha: $(ROUTE)/$(DESIGN).odb flow/gds.py
$(ROUTE)/$(DESIGN).gds: $(STAMPS)/gds.sha
	$(call merge_gds,$(ROUTE)/$(DESIGN).def,$@,$(ROUTE)/gds.log)

gds: $(ROUTE)/$(DESIGN).gds

# A small picture of the routed block for the README, at 0.3 um a pixel.
picture: $(ROUTE)/$(DESIGN).png
$(STAMPS)/route_picture.sha: $(ROUTE)/$(DESIGN).odb flow/picture.tcl
$(ROUTE)/$(DESIGN).png: $(STAMPS)/route_picture.sha
	PICTURE_RESOLUTION=0.3 $(call picture,$(ROUTE)/$(DESIGN).def,$@,$(ROUTE)/picture.log)

# Sign-off of both steppings, one after the other, then the project's own
# checks; each runs even when an earlier one fails.
signoff: $(ROUTE)/$(DESIGN).gds $(ECO)/$(DESIGN).gds
	status=0; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) || status=1; \
	signoff run signoff/$(DESIGN)_eco.toml -j $(THREADS) || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

# HAND-OFF
# Layout, abstract, timing views at SS and FF, netlist, parasitics,
# constraints and pin order of the first stepping.
HANDOFF := $(BUILD)/handoff
handoff: $(HANDOFF)/$(DESIGN)_fast.lib

$(STAMPS)/handoff.sha: $(ROUTE)/$(DESIGN).gds $(SDC) $(FLOW_COMMON) flow/handoff.tcl
$(HANDOFF)/$(DESIGN).spef: $(STAMPS)/handoff.sha
	@mkdir -p $(HANDOFF)
	grep -v set_driving_cell $(SDC) > $(HANDOFF)/$(DESIGN).views.sdc
	$(call layout,flow/handoff.tcl,$(HANDOFF)/abstract.log,STAGE_OUT=$(HANDOFF) HANDOFF_CORNER=abstract HANDOFF_ODB=$(ROUTE)/$(DESIGN).odb)
	cp $(ROUTE)/$(DESIGN).gds $(ROUTE)/$(DESIGN).v $(FLOORPLAN)/pin_order.csv constraints/$(DESIGN).*.sdc $(HANDOFF)/

$(HANDOFF)/$(DESIGN)_slow.lib: $(HANDOFF)/$(DESIGN).spef
	$(call layout,flow/handoff.tcl,$(HANDOFF)/slow.log,STAGE_OUT=$(HANDOFF) HANDOFF_CORNER=slow HANDOFF_ODB=$(ROUTE)/$(DESIGN).odb SDC_FILE=$(HANDOFF)/$(DESIGN).views.sdc)

$(HANDOFF)/$(DESIGN)_fast.lib: $(HANDOFF)/$(DESIGN)_slow.lib
	$(call layout,flow/handoff.tcl,$(HANDOFF)/fast.log,STAGE_OUT=$(HANDOFF) HANDOFF_CORNER=fast HANDOFF_ODB=$(ROUTE)/$(DESIGN).odb SDC_FILE=$(HANDOFF)/$(DESIGN).views.sdc)

# TIMING ECO
# The second stepping at 975 MHz, a script on the routed database above.
$(STAMPS)/eco.sha: $(ROUTE)/$(DESIGN).odb $(SDC) $(FLOW_COMMON) eco/timing_eco.tcl
$(ECO)/$(DESIGN).odb: $(STAMPS)/eco.sha
	@mkdir -p $(ECO)
	$(call layout,eco/timing_eco.tcl,$(ECO)/eco.log,STAGE_OUT=$(ECO) BASE_ODB=$(ROUTE)/$(DESIGN).odb SDC_FILE=$(SDC))

$(STAMPS)/eco_gds.sha: $(ECO)/$(DESIGN).odb flow/gds.py
$(ECO)/$(DESIGN).gds: $(STAMPS)/eco_gds.sha
	$(call merge_gds,$(ECO)/$(DESIGN).def,$@,$(ECO)/gds.log)

eco: $(ECO)/$(DESIGN).gds

signoff-eco: $(ECO)/$(DESIGN).gds
	signoff run signoff/$(DESIGN)_eco.toml -j $(THREADS)

# The static drop map of the last whole sign-off run, for runs/.
drop-map:
	python3 scripts/drop_map.py build/signoff/$(DESIGN)/ir/VDD.voltage.csv 0.7 POWER runs/ir_drop_vdd.png

# Excerpts of the last whole sign-off runs, for runs/; LOG is the saved
# output of the run (make signoff > LOG).
excerpts:
	scripts/excerpts.sh $(LOG) build/signoff/$(DESIGN) $(DESIGN)

excerpts-eco:
	scripts/excerpts.sh $(LOG) build/signoff/$(DESIGN)_eco $(DESIGN)_eco

# CHECKS
ci:
	scripts/ci.sh

ci-flow: $(PLACE)/$(DESIGN).odb check-floorplan equivalence

check-floorplan: $(PLACE)/$(DESIGN).odb
	tclsh scripts/check_floorplan.tcl $(PLACE)/$(DESIGN).def

check-floorplan-bad test-check-floorplan:
	@mkdir -p $(BUILD)
	! tclsh scripts/check_floorplan.tcl tests/cases/rotated_macro/$(DESIGN).def.gz > $(BUILD)/test_check_floorplan.log 2>&1
	grep -q "orientation R180" $(BUILD)/test_check_floorplan.log

# The placed netlist, with its scan chains, against the RTL.
equivalence: $(BUILD)/equivalence/equivalence.log

$(STAMPS)/equivalence.sha: $(PLACE)/$(DESIGN).odb $(RTL) $(EQUIVALENCE_JOB)
$(BUILD)/equivalence/equivalence.log: $(STAMPS)/equivalence.sha
	$(call equivalence,$(realpath $(BUILD))/equivalence,$(realpath $(PLACE))/$(DESIGN).v,$(realpath $(SYNTH))/stages)

clean:
	rm -rf $(BUILD)

DESIGN := conwy_bpu
# LEVEL picks the implementation: the first stepping (conwy_bpu), whose
# routed database the ECO stepping starts from, the speed grade, or the
# dense outline.
LEVEL ?= $(DESIGN)
BUILD := build/$(LEVEL)
GRADE := $(DESIGN)_1067
DENSE := $(DESIGN)_dense

# Core clock period (ps) of each level and stepping
PERIOD_$(DESIGN) := 1066.7
PERIOD_$(DESIGN)_eco := 1025.6
PERIOD_$(GRADE) := 937.5
PERIOD_$(DENSE) := 1066.7

# The speed grade is synthesized and laid out at its own period, with its
# own settings on top of the common ones.
ifneq ($(LEVEL),$(DESIGN))
export CORE_PERIOD := $(PERIOD_$(LEVEL))
endif
export FLOW_LEVEL := $(LEVEL)
RTL := rtl/bpu_pkg.sv $(filter-out rtl/bpu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/$(DESIGN).func.sdc

include tools/tools.mk
include scripts/checks.mk

.DELETE_ON_ERROR:

# The dense outline lays out the first stepping's synthesized netlist.
ifeq ($(LEVEL),$(DENSE))
SYNTH := build/$(DESIGN)/synth
else
SYNTH := $(BUILD)/synth
endif
FLOORPLAN := $(BUILD)/floorplan
PLACE := $(BUILD)/place
CTS := $(BUILD)/cts
GROUTE := $(BUILD)/groute
ROUTE := $(BUILD)/final
ECO := build/$(DESIGN)_eco/final
STAMPS := $(BUILD)/stamps
FLOW_COMMON := flow/settings.tcl flow/common.tcl $(wildcard flow/levels/$(LEVEL).tcl)

.PHONY: synth floorplan place cts groute route gds handoff eco signoff-eco picture density-picture drop-map excerpts excerpts-eco signoff ci ci-flow equivalence check-floorplan \
  check-floorplan-bad test-check-floorplan check-pin-table-bad check-drc-windows-bad drc-windows integration-readback regress regress-commit regress-bad clean FORCE

synth: $(SYNTH)/$(DESIGN).v
floorplan: $(FLOORPLAN)/$(DESIGN).odb
place: $(PLACE)/timing_summary.rpt $(PLACE)/$(DESIGN).png

# STAMPS
# A stage runs again only when the content of one of its inputs changes.
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(if $(CORE_PERIOD),echo "CORE_PERIOD $(CORE_PERIOD)";) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
ifeq ($(LEVEL),$(DENSE))
.PHONY: base-synth
# The first stepping synthesizes without a period of the caller's level, so
# that its stamp stays the same from either level.
base-synth:
	env -u CORE_PERIOD $(MAKE) LEVEL=$(DESIGN) synth
$(SYNTH)/$(DESIGN).v: base-synth
else
$(STAMPS)/synth.sha: $(RTL) $(SDC) tools/synth.tcl
$(SYNTH)/$(DESIGN).v: $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH)
	$(call synthesize,$(SYNTH),$(SDC),$(SYNTH)/synth.log)
endif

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

# The placed cells' density in 4 um bins, a picture for runs/
density-picture: $(PLACE)/$(DESIGN)_density.png
$(STAMPS)/density_picture.sha: $(PLACE)/$(DESIGN).odb flow/picture.tcl
$(PLACE)/$(DESIGN)_density.png: $(STAMPS)/density_picture.sha
	PICTURE_DENSITY=1 PICTURE_RESOLUTION=0.2 $(call picture,$(PLACE)/$(DESIGN).def,$@,$(PLACE)/density_picture.log)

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

$(GROUTE)/route.guide: $(GROUTE)/$(DESIGN).odb

groute: $(GROUTE)/$(DESIGN).odb

# DETAILED ROUTE
$(STAMPS)/route.sha: $(GROUTE)/$(DESIGN).odb $(GROUTE)/route.guide $(SDC) $(FLOW_COMMON) flow/detailed_route.tcl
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

# Sign-off of both steppings and the speed grade, one after the other, each
# recorded in runs/signoff.csv, then the project's own checks; each runs even
# when an earlier one fails.
signoff: $(ROUTE)/$(DESIGN).gds $(ECO)/$(DESIGN).gds grade dense
	status=0; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --record || status=1; \
	signoff run signoff/$(DESIGN)_eco.toml -j $(THREADS) --record || status=1; \
	signoff run signoff/$(GRADE).toml -j $(THREADS) --record || status=1; \
	signoff run signoff/$(DENSE).toml -j $(THREADS) --record || status=1; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) -k checks-eco || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) -k LEVEL=$(GRADE) checks check-floorplan || status=1; \
	$(MAKE) -k LEVEL=$(DENSE) checks check-floorplan || status=1; \
	exit $$status

# The speed grade, to GDS. Its databases are made by a make of its own
# level, also where the hand-off asks for them.
.PHONY: grade
grade:
	$(MAKE) LEVEL=$(GRADE) gds
ifneq ($(LEVEL),$(GRADE))
$(addprefix build/$(GRADE)/final/$(DESIGN).,odb def v gds): grade
endif

# The dense outline, to GDS, in the same way.
.PHONY: dense
dense:
	$(MAKE) LEVEL=$(DENSE) gds
ifneq ($(LEVEL),$(DENSE))
$(addprefix build/$(DENSE)/final/$(DESIGN).,odb def v gds): dense
endif

# HAND-OFF
# Views of both steppings, each from its own routed database and at its own
# period, into build/STEPPING/handoff/ with a manifest. Each step has a
# content stamp, and a record of the files it wrote and the tree it ran in.
STEPPINGS := $(DESIGN) $(DESIGN)_eco $(GRADE) $(DENSE)
HANDOFF_FLOW := $(FLOW_COMMON) flow/handoff.tcl
HANDOFF_STEPS := abstract constraints slow fast copy pins
handoff_records = $(foreach step,$(HANDOFF_STEPS),$(STAMPS)/handoff_$(step)_$(1).files)

# $(call handoff_stamp,DATABASE FILES,SETTINGS)
define handoff_stamp
@for file in $(1); do test -f $$file || { echo "FAIL: no $$file (make gds, make eco)"; exit 1; }; done
@mkdir -p $(@D)
@{ sha256sum $(1) $(filter-out FORCE,$^); echo "$(2)"; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call handoff_record,STEPPING,STEP,FILES)
handoff_record = commit=$$(git describe --always --dirty) && \
  for file in $(3); do echo "$$file,$(2),$$commit"; done > $(STAMPS)/handoff_$(2)_$(1).files

# The ECO and the speed grade keep the first stepping's pins, so all three
# must give one pin table. The dense outline keeps their sides, layers and
# order at positions of its own.
handoff: $(STEPPINGS:%=build/%/handoff/MANIFEST.csv)
	for level in $(DESIGN)_eco $(GRADE); do \
	  cmp build/$(DESIGN)/handoff/pin_order.csv build/$$level/handoff/pin_order.csv || \
	    { echo "FAIL: the pin tables of $(DESIGN) and $$level differ"; exit 1; }; \
	done
	cmp <(cut -d, -f1-3 build/$(DESIGN)/handoff/pin_order.csv) <(cut -d, -f1-3 build/$(DENSE)/handoff/pin_order.csv) || \
	  { echo "FAIL: the pin sides, layers or order of $(DESIGN) and $(DENSE) differ"; exit 1; }

# Abstract and parasitics
$(STEPPINGS:%=$(STAMPS)/handoff_abstract_%.sha): $(STAMPS)/handoff_abstract_%.sha: build/%/final/$(DESIGN).odb $(HANDOFF_FLOW) FORCE
	$(call handoff_stamp,build/$*/final/$(DESIGN).odb)
$(STEPPINGS:%=build/%/handoff/$(DESIGN).spef): build/%/handoff/$(DESIGN).spef: $(STAMPS)/handoff_abstract_%.sha
	@mkdir -p $(@D)
	$(call layout,flow/handoff.tcl,$(@D)/abstract.log,STAGE_OUT=$(@D) HANDOFF_STEP=abstract \
	  HANDOFF_ODB=build/$*/final/$(DESIGN).odb)
	$(call handoff_record,$*,abstract,$(DESIGN).lef $(DESIGN).spef abstract.log)

# Constraints
$(STEPPINGS:%=$(STAMPS)/handoff_constraints_%.sha): $(STAMPS)/handoff_constraints_%.sha: build/%/final/$(DESIGN).odb build/%/handoff/$(DESIGN).spef \
  constraints/$(DESIGN).func.sdc constraints/$(DESIGN).shift.sdc $(HANDOFF_FLOW) FORCE
	$(call handoff_stamp,build/$*/final/$(DESIGN).odb,CORE_PERIOD $(PERIOD_$*))
$(STEPPINGS:%=build/%/handoff/$(DESIGN).views.sdc): build/%/handoff/$(DESIGN).views.sdc: $(STAMPS)/handoff_constraints_%.sha
	$(call layout,flow/handoff.tcl,$(@D)/constraints_func.log,STAGE_OUT=$(@D) HANDOFF_STEP=constraints \
	  HANDOFF_ODB=build/$*/final/$(DESIGN).odb HANDOFF_PERIOD=$(PERIOD_$*) SDC_FILE=constraints/$(DESIGN).func.sdc \
	  SDC_OUT=$(@D)/$(DESIGN).func.sdc VIEWS_SDC_OUT=$@)
	$(call layout,flow/handoff.tcl,$(@D)/constraints_shift.log,STAGE_OUT=$(@D) HANDOFF_STEP=constraints \
	  HANDOFF_ODB=build/$*/final/$(DESIGN).odb SDC_FILE=constraints/$(DESIGN).shift.sdc \
	  SDC_OUT=$(@D)/$(DESIGN).shift.sdc)
	$(call handoff_record,$*,constraints,$(DESIGN).func.sdc $(DESIGN).shift.sdc $(DESIGN).views.sdc \
	  constraints_func.log constraints_shift.log)

# Timing views
$(STEPPINGS:%=$(STAMPS)/handoff_slow_%.sha): $(STAMPS)/handoff_slow_%.sha: build/%/final/$(DESIGN).odb build/%/handoff/$(DESIGN).spef \
  build/%/handoff/$(DESIGN).views.sdc $(HANDOFF_FLOW) FORCE
	$(call handoff_stamp,build/$*/final/$(DESIGN).odb)
$(STEPPINGS:%=build/%/handoff/$(DESIGN)_slow.lib): build/%/handoff/$(DESIGN)_slow.lib: $(STAMPS)/handoff_slow_%.sha
	$(call layout,flow/handoff.tcl,$(@D)/slow.log,STAGE_OUT=$(@D) HANDOFF_STEP=slow \
	  HANDOFF_ODB=build/$*/final/$(DESIGN).odb SDC_FILE=$(@D)/$(DESIGN).views.sdc)
	$(call handoff_record,$*,slow,$(DESIGN)_slow.lib slow.log)

$(STEPPINGS:%=$(STAMPS)/handoff_fast_%.sha): $(STAMPS)/handoff_fast_%.sha: build/%/final/$(DESIGN).odb build/%/handoff/$(DESIGN).spef \
  build/%/handoff/$(DESIGN).views.sdc $(HANDOFF_FLOW) FORCE
	$(call handoff_stamp,build/$*/final/$(DESIGN).odb)
$(STEPPINGS:%=build/%/handoff/$(DESIGN)_fast.lib): build/%/handoff/$(DESIGN)_fast.lib: $(STAMPS)/handoff_fast_%.sha
	$(call layout,flow/handoff.tcl,$(@D)/fast.log,STAGE_OUT=$(@D) HANDOFF_STEP=fast \
	  HANDOFF_ODB=build/$*/final/$(DESIGN).odb SDC_FILE=$(@D)/$(DESIGN).views.sdc)
	$(call handoff_record,$*,fast,$(DESIGN)_fast.lib fast.log)

# Layout and netlist
$(STEPPINGS:%=$(STAMPS)/handoff_copy_%.sha): $(STAMPS)/handoff_copy_%.sha: build/%/final/$(DESIGN).gds FORCE
	$(call handoff_stamp,build/$*/final/$(DESIGN).gds build/$*/final/$(DESIGN).v)
$(STEPPINGS:%=build/%/handoff/$(DESIGN).gds): build/%/handoff/$(DESIGN).gds: $(STAMPS)/handoff_copy_%.sha
	@mkdir -p $(@D)
	cp build/$*/final/$(DESIGN).gds build/$*/final/$(DESIGN).v $(@D)/
	$(call handoff_record,$*,copy,$(DESIGN).gds $(DESIGN).v)

# Pin table
$(STEPPINGS:%=$(STAMPS)/handoff_pins_%.sha): $(STAMPS)/handoff_pins_%.sha: build/%/final/$(DESIGN).odb scripts/pin_table.py FORCE
	$(call handoff_stamp,build/$*/final/$(DESIGN).def)
$(STEPPINGS:%=build/%/handoff/pin_order.csv): build/%/handoff/pin_order.csv: $(STAMPS)/handoff_pins_%.sha
	@mkdir -p $(@D)
	python3 scripts/pin_table.py build/$*/final/$(DESIGN).def --csv $@
	$(call handoff_record,$*,pins,pin_order.csv)

# Manifest
# Every file of the folder must come from a step. readback/ is written by
# make integration-readback and is no part of the hand-off.
$(STEPPINGS:%=build/%/handoff/MANIFEST.csv): build/%/handoff/MANIFEST.csv: build/%/handoff/$(DESIGN).spef \
  build/%/handoff/$(DESIGN).views.sdc build/%/handoff/$(DESIGN)_slow.lib build/%/handoff/$(DESIGN)_fast.lib \
  build/%/handoff/$(DESIGN).gds build/%/handoff/pin_order.csv
	echo "file,step,commit,bytes,sha256" > $@.new
	cat $(call handoff_records,$*) | while IFS=, read -r file step commit; do \
	  echo "$$file,$$step,$$commit,$$(stat -c %s $(@D)/$$file),$$(sha256sum < $(@D)/$$file | cut -d' ' -f1)"; \
	done >> $@.new
	diff <(tail -n +2 $@.new | cut -d, -f1 | sort) \
	  <(find $(@D) -path $(@D)/readback -prune -o -type f ! -name 'MANIFEST.csv*' -printf '%P\n' | sort) || \
	  { rm $@.new; echo "FAIL: the files of $(@D) and the steps' records differ (above)"; exit 1; }
	mv $@.new $@

# Pin table on a DEF whose upd_ready has no layer; the script must refuse it.
check-pin-table-bad:
	@mkdir -p $(BUILD)
	! python3 scripts/pin_table.py tests/cases/pin_without_layer/$(DESIGN).def.gz > $(BUILD)/test_pin_table.log 2>&1
	grep -q "pin upd_ready has no LAYER" $(BUILD)/test_pin_table.log

# DRC WINDOWS
# The windows that sign-off's drc runs drew, for the run record:
# make drc-windows DRC_RUNS="seed4=build/release/drc_conwy_bpu_seed4 ..." DRC_WINDOWS_CSV=FILE
drc-windows:
	python3 scripts/drc_windows.py --csv $(DRC_WINDOWS_CSV) $(DRC_RUNS)

# A window whose wires lie in two places must be refused.
check-drc-windows-bad:
	@mkdir -p $(BUILD)
	rm -rf $(BUILD)/test_drc_windows
	python3 tests/cases/drc_window_off_grid/make_window.py $(BUILD)/test_drc_windows
	! python3 scripts/drc_windows.py --csv $(BUILD)/test_drc_windows/windows.csv bad=$(BUILD)/test_drc_windows \
	  > $(BUILD)/test_drc_windows/run.log 2>&1
	grep -q "fits columns \[\]" $(BUILD)/test_drc_windows/run.log

# Integration read-back
# The block's LEF and Liberty read into a small top as the integrator would,
# placed, routed and timed at each stepping's period. A run for runs/, not a
# check.
.PHONY: $(STEPPINGS:%=integration-readback-%)
integration-readback: handoff $(STEPPINGS:%=integration-readback-%)

$(STEPPINGS:%=integration-readback-%): integration-readback-%: build/%/handoff/MANIFEST.csv
	@mkdir -p build/$*/handoff/readback
	$(call layout,tests/cases/integration_top/readback.tcl,build/$*/handoff/readback/readback.log,\
	  HANDOFF_DIR=build/$*/handoff READBACK_OUT=build/$*/handoff/readback CORE_PERIOD=$(PERIOD_$*))
	awk '/^LEF BEGIN/ {on = 1} /^LEF END/ {on = 0} on && /WARNING|ERROR/ {print; bad = 1} END {exit bad}' \
	  build/$*/handoff/readback/readback.log || { echo "FAIL: the block's LEF did not read cleanly"; exit 1; }

# TIMING ECO
# The second stepping at 975 MHz, a script on the first stepping's routed
# database; it has no meaning at another level.
ifeq ($(LEVEL),$(DESIGN))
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
else
eco signoff-eco:
	@echo "FAIL: the ECO starts from the first stepping's layout, LEVEL=$(DESIGN)"; exit 1
endif

# The static drop map of the last whole sign-off run, for runs/.
drop-map:
	python3 scripts/drop_map.py build/signoff/$(DESIGN)/ir/VDD.voltage.csv 0.7 POWER runs/ir_drop_vdd.png

# Excerpts of the last whole sign-off runs, for runs/; LOG is the saved
# output of the run (make signoff > LOG). LEVEL=conwy_bpu_1067 takes the
# speed grade's.
excerpts:
	scripts/excerpts.sh $(LOG) build/signoff/$(LEVEL) $(LEVEL)

excerpts-eco:
	scripts/excerpts.sh $(LOG) build/signoff/$(DESIGN)_eco $(DESIGN)_eco

# REGRESSION
# Every run of the bench over many seeds, in Verilator and in the simulator,
# into $(REGRESS)/results.csv and summary.txt. CI does not run it.
REGRESS ?= build/regress
REGRESS_DESIGN ?= design.json
REGRESS_MODELS ?= model/fakeregfile_128x64.sv model/fakeram_256x64.sv
REGRESS_CELLS ?= $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v)
SEEDS ?= 1-50
LONG_SEEDS ?= 1-10
LONG_TESTS ?= workload sustained
JOBS ?= 8
RUN_TIMEOUT ?= 120
SIMS ?= verilator $(SIM_NAME)
BENCH_REPLACE ?=
regress_options = --out $(REGRESS) --design $(REGRESS_DESIGN) --models "$(REGRESS_MODELS)" \
  --cells "$(REGRESS_CELLS)" --seeds "$(SEEDS)" --long-seeds "$(LONG_SEEDS)" --long-tests "$(LONG_TESTS)" \
  --jobs $(JOBS) --timeout $(RUN_TIMEOUT) --sims "$(SIMS)" --errors "$(SIM_NAME)=$(SIM_ERROR_LINES)" \
  $(addprefix --replace ,$(BENCH_REPLACE))

# The table judges every row, so the batch's own exit status is left aside.
regress_batch = $(call simulate_batch,$(REGRESS)/files.f,$$(cat $(REGRESS)/top.txt),$(REGRESS)/rows.txt,$(REGRESS)/$(SIM_NAME),$(JOBS),$(RUN_TIMEOUT))
regress:
	python3 scripts/regress.py plan $(regress_options)
	$(if $(filter verilator,$(SIMS)),python3 scripts/regress.py verilator $(regress_options))
	$(if $(filter $(SIM_NAME),$(SIMS)),-$(regress_batch))
	python3 scripts/regress.py table $(regress_options)

# The bench and model of another commit, with the RTL as checked out:
# make regress-commit COMMIT=f507e69
regress-commit:
	mkdir -p build/regress_$(COMMIT)/bench
	git show $(COMMIT):tb/conwy_bpu_tb.sv > build/regress_$(COMMIT)/bench/conwy_bpu_tb.sv
	git show $(COMMIT):model/bpu_model.sv > build/regress_$(COMMIT)/bench/bpu_model.sv
	$(MAKE) regress REGRESS=build/regress_$(COMMIT) \
	  BENCH_REPLACE="tb/conwy_bpu_tb.sv=build/regress_$(COMMIT)/bench/conwy_bpu_tb.sv model/bpu_model.sv=build/regress_$(COMMIT)/bench/bpu_model.sv"

# A stand-in bench that fails in known ways at known seeds, then one that
# does not compile, then a lost log. Each must fail the regression.
REGRESS_BAD := tests/cases/regress_fake_bench
regress_bad_options = REGRESS_DESIGN=$(REGRESS_BAD)/design.json REGRESS_MODELS= REGRESS_CELLS= SEEDS=1-4 \
  LONG_SEEDS=1-2 LONG_TESTS=soak RUN_TIMEOUT=5 SIMS="verilator $(SIM_NAME)"
regress-bad:
	! $(MAKE) regress REGRESS=build/regress_bad $(regress_bad_options)
	diff $(REGRESS_BAD)/summary.txt build/regress_bad/summary.txt
	grep -q '^steady,3,verilator,fail,"BENCH FAIL target .*",MISMATCH cycle 100 field target' build/regress_bad/results.csv
	! $(MAKE) regress REGRESS=build/regress_broken $(regress_bad_options) \
	  BENCH_REPLACE=$(REGRESS_BAD)/fake_tb.sv=$(REGRESS_BAD)/broken_tb.sv
	grep -q '^REGRESS FAIL: 46 runs, 46 failed' build/regress_broken/summary.txt
	grep -q '^steady,1,verilator,build-failed,' build/regress_broken/results.csv
	rm build/regress_bad/verilator/0.log
	! python3 scripts/regress.py table --out build/regress_bad --sims "verilator $(SIM_NAME)" \
	  --errors "$(SIM_NAME)=$(SIM_ERROR_LINES)" > /dev/null
	grep -q '^steady,1,verilator,no-log,' build/regress_bad/results.csv
	@echo "PASS: the regression fails on each bad run"

# CHECKS
ci:
	scripts/ci.sh

ci-flow: $(PLACE)/$(DESIGN).odb check-floorplan equivalence

check-floorplan: $(PLACE)/$(DESIGN).odb
	tclsh scripts/check_floorplan.tcl $(PLACE)/$(DESIGN).def

# A rotated macro, and the first stepping's placement judged as the dense
# outline, must both fail.
check-floorplan-bad test-check-floorplan:
	@mkdir -p $(BUILD)
	! tclsh scripts/check_floorplan.tcl tests/cases/rotated_macro/$(DESIGN).def.gz > $(BUILD)/test_check_floorplan.log 2>&1
	grep -q "orientation R180" $(BUILD)/test_check_floorplan.log
	! FLOW_LEVEL=$(DENSE) tclsh scripts/check_floorplan.tcl tests/cases/rotated_macro/$(DESIGN).def.gz \
	  > $(BUILD)/test_check_floorplan_dense.log 2>&1
	grep -q "planned 65% +- 1" $(BUILD)/test_check_floorplan_dense.log

# The placed netlist, with its scan chains, against the RTL.
equivalence: $(BUILD)/equivalence/equivalence.log

$(STAMPS)/equivalence.sha: $(PLACE)/$(DESIGN).odb $(RTL) $(EQUIVALENCE_JOB)
$(BUILD)/equivalence/equivalence.log: $(STAMPS)/equivalence.sha
	$(call equivalence,$(realpath $(BUILD))/equivalence,$(realpath $(PLACE))/$(DESIGN).v,$(realpath $(SYNTH))/stages)

clean:
	rm -rf $(BUILD)

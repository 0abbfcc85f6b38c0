include tools/sim.mk

OPENROAD ?= openroad
CHECK_THREADS ?= 4
CHECKS ?= $(BUILD)/checks

SYNTH_NETLIST ?= $(SYNTH)/$(DESIGN).v
SCAN_STAGE ?= final
SCAN_NETLIST ?= $(BUILD)/$(SCAN_STAGE)/$(DESIGN).v
SCAN_REPORT ?= $(BUILD)/place/scan_chains.txt
FLOORPLAN_DEF ?= $(BUILD)/floorplan/$(DESIGN).def
FINAL_DEF ?= $(BUILD)/final/$(DESIGN).def
# Clock arrivals are judged on the routed layout with sign-off's extraction
# of each corner, which a whole sign-off run leaves behind.
CLOCK_DEF ?= $(BUILD)/final/$(DESIGN).def
CLOCK_SPEF_DIR ?= build/signoff/$(LEVEL)/parasitics
TARGETS_LIMITS ?=

.PHONY: checks checks-eco checks-bad reset-xcheck reset-xcheck-synth reset-xcheck-bad scan-shift scan-shift-bad \
  scan-shift-bad-gates targets targets-utilization targets-slvt targets-clock targets-clock-ss targets-clock-ff \
  targets-bad bench-depth6

checks: reset-xcheck reset-xcheck-synth scan-shift targets

# The ECO stepping's own targets, on its layout and sign-off extraction
checks-eco:
	$(MAKE) targets-slvt targets-clock FINAL_DEF=build/$(DESIGN)_eco/final/$(DESIGN).def \
	  CLOCK_DEF=build/$(DESIGN)_eco/final/$(DESIGN).def CLOCK_SPEF_DIR=build/signoff/$(DESIGN)_eco/parasitics \
	  CHECKS=build/$(DESIGN)_eco/checks
checks-bad: reset-xcheck-bad scan-shift-bad scan-shift-bad-gates targets-bad

# RESET X CHECK
reset-xcheck:
	scripts/reset_xcheck.sh rtl $(CHECKS)/reset_rtl
	$(call simulate,$(CHECKS)/reset_rtl/files.f,reset_xcheck_tb,$(CHECKS)/reset_rtl/sim.log) || \
	  { scripts/reset_xcheck.sh verdict $(CHECKS)/reset_rtl/sim.log; false; }
	scripts/reset_xcheck.sh verdict $(CHECKS)/reset_rtl/sim.log

reset-xcheck-synth:
	scripts/reset_xcheck.sh netlist $(SYNTH_NETLIST) $(CHECKS)/reset_synth
	$(call simulate_gates,$(CHECKS)/reset_synth/files.f,reset_xcheck_tb,$(CHECKS)/reset_synth/sim.log) || \
	  { scripts/reset_xcheck.sh verdict $(CHECKS)/reset_synth/sim.log; false; }
	scripts/reset_xcheck.sh verdict $(CHECKS)/reset_synth/sim.log

# The acknowledge left without reset must show as X on cfg_ack.
reset-xcheck-bad:
	scripts/reset_xcheck.sh patched tests/cases/reset_unreset_ack/rtl.patch $(CHECKS)/reset_bad
	! $(call simulate,$(CHECKS)/reset_bad/files.f,reset_xcheck_tb,$(CHECKS)/reset_bad/sim.log)
	! scripts/reset_xcheck.sh verdict $(CHECKS)/reset_bad/sim.log
	grep -q "cfg_ack=x" $(CHECKS)/reset_bad/sim.log
	@echo "PASS: reset X check fails on the unreset acknowledge"

# SCAN SHIFT
scan-shift:
	python3 scripts/scan_shift.py trace --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) --out $(CHECKS)/scan
	$(call simulate_gates,$(CHECKS)/scan/files.f,scan_shift_tb,$(CHECKS)/scan/sim.log) || \
	  { python3 scripts/scan_shift.py verdict --log $(CHECKS)/scan/sim.log --out $(CHECKS)/scan; false; }
	python3 scripts/scan_shift.py verdict --log $(CHECKS)/scan/sim.log --out $(CHECKS)/scan

# Two swapped SI pins must break the match with the flow's report.
scan-shift-bad:
	@test -s $(SCAN_NETLIST) || { echo "FAIL: no netlist at $(SCAN_NETLIST)"; false; }
	mkdir -p $(CHECKS)/scan_swapped
	awk -f tests/cases/scan_swapped_si/swap.awk $(SCAN_NETLIST) $(SCAN_NETLIST) > $(CHECKS)/scan_swapped/swapped.v
	! python3 scripts/scan_shift.py trace --netlist $(CHECKS)/scan_swapped/swapped.v --report $(SCAN_REPORT) \
	  --out $(CHECKS)/scan_swapped > $(CHECKS)/scan_swapped/trace.log
	grep -E "traced length|on no chain" $(CHECKS)/scan_swapped/trace.log
	@echo "PASS: scan chain trace fails on two swapped SI pins"

# Clock gates without their test enable must break the shift itself, which
# the trace cannot see.
scan-shift-bad-gates:
	@test -s $(SCAN_NETLIST) || { echo "FAIL: no netlist at $(SCAN_NETLIST)"; false; }
	mkdir -p $(CHECKS)/scan_gates
	awk -f tests/cases/scan_gate_test_enable/tie.awk $(SCAN_NETLIST) > $(CHECKS)/scan_gates/tied.v
	python3 scripts/scan_shift.py trace --netlist $(CHECKS)/scan_gates/tied.v --report $(SCAN_REPORT) \
	  --out $(CHECKS)/scan_gates > $(CHECKS)/scan_gates/trace.log
	! $(call simulate_gates,$(CHECKS)/scan_gates/files.f,scan_shift_tb,$(CHECKS)/scan_gates/sim.log)
	! python3 scripts/scan_shift.py verdict --log $(CHECKS)/scan_gates/sim.log --out $(CHECKS)/scan_gates
	@echo "PASS: scan shift fails with the clock gates' test enable tied low"

# TARGETS
# $(call measure,GROUP,LOG,VARIABLES)
measure = $(3) TARGETS_GROUP=$(1) TARGETS_OUT=$(CHECKS)/targets TARGETS_LIMITS=$(TARGETS_LIMITS) \
  $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) scripts/targets.tcl > $(2) 2>&1; status=$$?; \
  grep -E "^(PASS|FAIL)" $(2) || tail -n 5 $(2); test $$status -eq 0

targets: targets-utilization targets-slvt targets-clock

targets-utilization:
	@mkdir -p $(CHECKS)/targets
	$(call measure,utilization,$(CHECKS)/targets/utilization.log,\
	  SYNTH_NETLIST=$(SYNTH_NETLIST) FLOORPLAN_DEF=$(FLOORPLAN_DEF))

targets-slvt:
	@mkdir -p $(CHECKS)/targets
	$(call measure,slvt,$(CHECKS)/targets/slvt.log,FINAL_DEF=$(FINAL_DEF))

targets-clock: targets-clock-ss targets-clock-ff

targets-clock-ss targets-clock-ff: targets-clock-%:
	@mkdir -p $(CHECKS)/targets
	$(call measure,clock,$(CHECKS)/targets/clock_$*.log,\
	  CLOCK_DEF=$(CLOCK_DEF) SPEF=$(CLOCK_SPEF_DIR)/$(shell echo $* | tr a-z A-Z).spef SDC_FILE=$(SDC) CORNER=$*)

# A layout with half its cells in SLVT must fail the share.
targets-bad:
	@mkdir -p $(CHECKS)/targets_bad
	! TARGETS_GROUP=slvt TARGETS_OUT=$(CHECKS)/targets_bad FINAL_DEF=tests/cases/targets_slvt_heavy/$(DESIGN).def \
	  $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) scripts/targets.tcl > $(CHECKS)/targets_bad/slvt.log 2>&1
	grep "FAIL slvt_share" $(CHECKS)/targets_bad/slvt.log
	@echo "PASS: SLVT share fails on an SLVT-heavy layout"
	! TARGETS_GROUP=utilization TARGETS_OUT=$(CHECKS)/targets_bad FLOW_LEVEL=$(DESIGN)_dense SYNTH_NETLIST=$(SYNTH_NETLIST) \
	  FLOORPLAN_DEF=tests/cases/first_stepping_outline/$(DESIGN).def \
	  $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) scripts/targets.tcl > $(CHECKS)/targets_bad/utilization.log 2>&1
	grep "FAIL utilization: 51.3.% against 65%" $(CHECKS)/targets_bad/utilization.log
	@echo "PASS: the dense outline's utilization fails on the first stepping's outline"

# BENCH AT THE SMALLEST DEPTH
# The epoch-wrap test on a copy of the RTL with CKPT_DEPTH at 6, the least the design allows.
DEPTH6 ?= $(CHECKS)/depth6
DEPTH6_CELLS ?= $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v)

bench-depth6:
	rm -rf $(DEPTH6) && mkdir -p $(DEPTH6)
	cp -r rtl $(DEPTH6)/rtl
	sed -i -E 's/(localparam int CKPT_DEPTH =) [0-9]+;/\1 6;/' $(DEPTH6)/rtl/bpu_pkg.sv
	grep -q "localparam int CKPT_DEPTH = 6;" $(DEPTH6)/rtl/bpu_pkg.sv
	ls $(DEPTH6_CELLS) > /dev/null
	{ echo $(DEPTH6)/rtl/bpu_pkg.sv; ls $(DEPTH6)/rtl/*.sv | grep -v '/bpu_pkg\.sv$$'; \
	  echo model/fakeregfile_128x64.sv model/fakeram_256x64.sv $(DEPTH6_CELLS) model/bpu_model.sv tb/conwy_bpu_tb.sv | \
	  tr ' ' '\n'; } > $(DEPTH6)/files.f
	$(call simulate,$(DEPTH6)/files.f,conwy_bpu_tb,$(DEPTH6)/sim.log,+test=epoch_wrap +period_ns=1.0667) || \
	  { tail -n 20 $(DEPTH6)/sim.log; false; }
	grep -E "^(INFO epoch wrap|BENCH )" $(DEPTH6)/sim.log
	! grep -q "BENCH FAIL" $(DEPTH6)/sim.log
	grep -q "^BENCH PASS" $(DEPTH6)/sim.log

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_DIR ?= /opt/signoff
export PLATFORM_DIR THREADS SDC_DIR

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad

# $(call synthesize,OUT,SDC,LOG)
synthesize = SYNTH_OUT=$(1) SYNTH_SDC=$(2) SYNTH_RTL="$(RTL)" \
  $(GATESYN) --run-record $(1)/run.json tools/synth.tcl 2>&1 | tee $(3)

# $(call layout,SCRIPT,LOG,VARIABLES)
# The clock tree stage sources LAYOUT_ESTIMATE_HOOK, with which laypnr's
# estimates foretell extraction.
LAYOUT_ESTIMATE_HOOK ?= tools/estimate.tcl
layout = $(3) LAYOUT_ESTIMATE_HOOK=$(LAYOUT_ESTIMATE_HOOK) $(LAYPNR) -exit -threads $(THREADS) $(1) 2>&1 | tee $(2)

# OpenROAD cannot read laypnr's databases, so pictures go by DEF.
# $(call picture,DEF,PNG,LOG)
picture = PICTURE_DEF=$(1) PICTURE_PNG=$(2) QT_QPA_PLATFORM=offscreen \
  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/picture.tcl > $(3) 2>&1

# $(call merge_gds,DEF,GDS,LOG)
KLAYOUT ?= klayout
merge_gds = GDS_DEF=$(1) GDS_OUT=$(2) $(KLAYOUT) -zz -r flow/gds.py > $(3) 2>&1

# Warnings while the constraints are read mean a line that matched nothing.
# $(call check_sdc_log,LOG)
check_sdc_log = awk '/^SDC BEGIN/ {on = 1} /^SDC END/ {on = 0} on && /WARNING|ERROR/ {print; bad = 1} \
  END {exit bad}' $(1) || { echo "FAIL: the constraints name objects that do not exist ($(1))"; exit 1; }

# EQUIVALENCE
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so the job runs in the real folder with its inputs one below.
# $(call equivalence,WORK,NETLIST,STAGES)
EQUIVALENCE_JOB := tools/eqcheck.yaml.in
EQ_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
EQ_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
equivalence = rm -rf $(1) && mkdir -p $(1)/in && \
  $(GATESYN) ref --top conwy_bpu $(addprefix --lib ,$(EQ_LIBS) $(EQ_MACRO_LIBS)) --remove-port scan_out \
    -o $(1)/in/reference.v --findings $(1)/in/reference.findings $(RTL) > $(1)/reference.log 2>&1 && \
  sed -e 's/^\(\s*\)output \(\[16:0\] \)\?scan_out;/\1wire \2scan_out;/' \
      -e '/^module /,/);/s/\bscan_out\b,\?//' $(2) > $(1)/in/netlist.v && \
  cp -r $(3) $(1)/in/stages && \
  sed -e 's|@LIBS@|$(foreach lib,$(EQ_LIBS) $(EQ_MACRO_LIBS),"$(lib)",)|; s|,]|]|' $(EQUIVALENCE_JOB) > $(1)/job.yaml && \
  cd $(1) && $(EQCHECK) --config job.yaml 2>&1 | tee equivalence.log

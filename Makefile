# RAYL implementation flow, driven through OpenROAD-flow-scripts
#
# Each stage restarts from the database of the stage before and is redone
# only when the content of what it reads (sources, scripts, settings or the
# previous database) has changed.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
# TRI_II is the RTL's parameter (3). The first synthesis put 72,588 logic
# cells at TRI_II = 2 and 68,461 at 3, so 3 is the nearer to 50,000 (run
# record "First synthesis: TRI_II and the outline"). Give TRI_II=2 here only
# for a study in its own VARIANT.
TRI_II ?=
VARIANT ?= base

WORK := $(CURDIR)/build/orfs
RESULTS := $(WORK)/results/asap7/rayl/$(VARIANT)
REPORTS := $(WORK)/reports/asap7/rayl/$(VARIANT)
LOGS := $(WORK)/logs/asap7/rayl/$(VARIANT)
STAMPS := $(WORK)/stamps/$(VARIANT)

# The platform sets its own list, so ours goes on the command line. DFFHQx4
# has no scan twin, and the scan swap needs every flop to be a DFFHQN. Scan
# flops stay barred through placement: resizing them inside timing-driven
# global placement made it take 691 s instead of 243 s.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# From the clock tree on, scan flops and clock gates may be resized.
DONT_USE_LATE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

# The behavioural clock gate is replaced by flow/rayl_clock_gate.sv.
RTL_FILES ?= rtl/rayl_pkg.sv \
  $(sort $(filter-out rtl/rayl_pkg.sv rtl/rayl_clock_gate.sv,$(wildcard rtl/*.sv)))
FLOW_SDC ?= constraints/rayl_flow.sdc
OUTLINE ?= flow/outline.mk

ORFS_SETTINGS = DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) \
  FLOW_VARIANT=$(VARIANT) NUM_CORES=$(THREADS) TRI_II=$(TRI_II) \
  RTL_FILES='$(abspath $(RTL_FILES))' FLOW_SDC=$(abspath $(FLOW_SDC)) \
  OUTLINE=$(abspath $(OUTLINE))
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile $(ORFS_SETTINGS)
OPENROAD = openroad -no_init -threads $(THREADS) -exit
FLOW_ENV = RESULTS=$(RESULTS) REPORTS=$(REPORTS) FLOW_SDC=$(abspath $(FLOW_SDC)) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

SYNTH_INPUTS = $(RTL_FILES) flow/rayl_clock_gate.sv $(FLOW_SDC) flow/config.mk flow/synth.mk
FLOORPLAN_INPUTS = $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc flow/config.mk \
  flow/floorplan.mk $(OUTLINE) flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_INPUTS = $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc flow/config.mk \
  flow/place.mk flow/route.mk flow/scan_stitch.tcl
CTS_INPUTS = $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc flow/config.mk flow/cts.mk \
  flow/cts_pre.tcl flow/cts_post.tcl flow/scan_reorder.tcl $(FLOW_SDC)
GRT_INPUTS = $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc flow/config.mk flow/route.mk
ROUTE_INPUTS = $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc flow/config.mk flow/route.mk
FINAL_INPUTS = $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc flow/config.mk flow/final.mk \
  flow/final_pre.tcl

# $(call stage,NAME,ORFS steps,output,inputs,dont-use cells)
define stage
	@key=$$(flow/scripts/content_key.sh "$(ORFS_SETTINGS) $(5) $(2)" $(4)); \
	if [[ -f $(3) && "$$(cat $(STAMPS)/$(1).key 2>/dev/null)" == "$$key" ]]; then \
	  echo "$(1): inputs unchanged, keeping $(notdir $(3))"; \
	else \
	  echo "$(1): running $(2)"; \
	  rm -f $(STAMPS)/$(1).key; \
	  $(ORFS) DONT_USE_CELLS='$(5)' $(2); \
	  mkdir -p $(STAMPS); \
	  echo "$$key" > $(STAMPS)/$(1).key; \
	fi
endef

.PHONY: synth floorplan place cts grt route final gds ci-place report-place cells outline ir image image-routed clean-flow

synth:
	$(call stage,synth,do-yosys-canonicalize do-yosys do-1_synth,$(RESULTS)/1_synth.odb,$(SYNTH_INPUTS),$(DONT_USE))

floorplan: synth
	$(call stage,floorplan,do-floorplan,$(RESULTS)/2_floorplan.odb,$(FLOORPLAN_INPUTS),$(DONT_USE))

place: floorplan
	$(call stage,place,do-place,$(RESULTS)/3_place.odb,$(PLACE_INPUTS),$(DONT_USE))

cts: place
	$(call stage,cts,do-cts,$(RESULTS)/4_cts.odb,$(CTS_INPUTS),$(DONT_USE_LATE))

grt: cts
	$(call stage,grt,do-5_1_grt,$(RESULTS)/5_1_grt.odb,$(GRT_INPUTS),$(DONT_USE_LATE))

route: grt
	$(call stage,route,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(RESULTS)/5_route.odb,$(ROUTE_INPUTS),$(DONT_USE_LATE))

final: route
	$(call stage,final,do-finish,$(RESULTS)/6_final.odb,$(FINAL_INPUTS),$(DONT_USE_LATE))

gds: final
	$(call stage,gds,do-gds,$(RESULTS)/6_final.gds,$(RESULTS)/6_final.def $(RESULTS)/6_final.odb flow/final.mk,$(DONT_USE_LATE))

# Timing ECO on the routed block (flow/eco.tcl): hold and slew mended by Vt
# swaps against the parasitics that sign-off extracts from the final
# database, then the flow's final report and GDS in the flow variant "eco",
# whose cells include the R flavour. eco-only runs the stage on ECO_IN
# without building it first.
ECO_VARIANT := eco
ECO_RESULTS := $(WORK)/results/asap7/rayl/$(ECO_VARIANT)
ECO_IN ?= $(RESULTS)/6_final.odb
ECO_SPEF_RUN ?= build/signoff/eco-spef
ECO_SPEF_DIR ?= $(ECO_SPEF_RUN)/parasitics
# Hold is mended to 5 ps at FF where a slower flavour is left, keeping 50 ps
# of setup at SS.
ECO_HOLD_MARGIN ?= 5
ECO_SETUP_GUARD ?= 50
ECO_VT := LVT SLVT RVT
.PHONY: eco eco-only eco-stage
eco: gds
	$(MAKE) --no-print-directory eco-only

eco-only:
	signoff run signoff/rayl.toml --only parasitics --out $(ECO_SPEF_RUN) -j $(THREADS) \
	  -D layout=$(abspath $(dir $(ECO_IN)))
	for corner in slow fast; do \
	  tag=$$( [[ $$corner == slow ]] && echo SS || echo FF ); \
	  ln -sfn $$tag.spef $(ECO_SPEF_DIR)/$$corner.spef; \
	done
	$(MAKE) --no-print-directory eco-stage

eco-stage:
	mkdir -p $(WORK)/reports/asap7/rayl/$(ECO_VARIANT) $(WORK)/logs/asap7/rayl/$(ECO_VARIANT)
	$(FLOW_ENV) ECO_IN=$(abspath $(ECO_IN)) ECO_SPEF_DIR=$(abspath $(ECO_SPEF_DIR)) \
	  ECO_OUT=$(ECO_RESULTS) ECO_SDC=$(CURDIR)/constraints/rayl_func.sdc \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_GUARD=$(ECO_SETUP_GUARD) \
	  $(OPENROAD) flow/eco.tcl 2>&1 | tee $(WORK)/logs/asap7/rayl/$(ECO_VARIANT)/7_eco.log
	cp $(RESULTS)/clock_period.txt $(ECO_RESULTS)/
	$(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	  $(subst FLOW_VARIANT=$(VARIANT),FLOW_VARIANT=$(ECO_VARIANT),$(ORFS_SETTINGS)) \
	  ASAP7_USE_VT='$(ECO_VT)' DONT_USE_CELLS='$(DONT_USE_LATE)' do-6_report do-gds

# Sign-off: the whole flow to GDS, the machine's signoff command on it, then
# the project's own checks on the final database. Every part runs, and the
# target fails if any of them fails.
SIGNOFF_OUT ?= build/signoff/rayl
SIGNOFF_ARGS ?=
# The signed-off layout is the ECO's (signoff/rayl.toml's layout)
LAYOUT_RESULTS := $(ECO_RESULTS)
LAYOUT_CHECKS := clock-report stage-slack vt-util scan-shift scan-enable
OWN_CHECKS := xstate xstate-synth
.PHONY: signoff signoff-base signoff-releases
# Parts that do not depend on each other run side by side: the 1.0 sign-off
# with the no-return ECO, and the 1.1 sign-off with the spares stage. Each
# part's output goes to a log in SIGNOFF_LOGS, printed when it ends.
SIGNOFF_LOGS := build/signoff/logs
signoff: eco
	mkdir -p $(SIGNOFF_LOGS); \
	status=0; \
	$(MAKE) --no-print-directory signoff-base > $(SIGNOFF_LOGS)/rayl.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory signoff-releases || status=1; \
	wait $$base || { echo "make signoff: release 1.0 failed"; status=1; }; \
	echo "=== release 1.0 ($(SIGNOFF_LOGS)/rayl.log)"; \
	cat $(SIGNOFF_LOGS)/rayl.log; \
	exit $$status

# Release 1.0: sign-off and the own checks on the timing ECO's layout, the
# RTL and its synthesis
signoff-base:
	status=0; \
	signoff run signoff/rayl.toml --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_ARGS) || \
	  { echo "make signoff: signoff run failed"; status=1; }; \
	for check in $(LAYOUT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check RESULTS=$(LAYOUT_RESULTS) REPORTS=$(LAYOUT_RESULTS) \
	    SPEF=$(LAYOUT_RESULTS)/6_final.spef SIGNOFF_PARASITICS=$(abspath $(SIGNOFF_OUT))/parasitics || \
	    { echo "make signoff: $$check failed"; status=1; }; \
	done; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "make signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# Releases 1.1 and 1.2: the no-return ECO, then its sign-off beside the
# spares stage
signoff-releases:
	status=0; \
	$(MAKE) --no-print-directory eco-no-return-only || { echo "make signoff: eco-no-return failed"; status=1; \
	  [[ -f $(NR_RESULTS)/6_final.odb ]] || exit 1; }; \
	$(MAKE) --no-print-directory signoff-no-return-layout > $(SIGNOFF_LOGS)/rayl_no_return.log 2>&1 & nr=$$!; \
	$(MAKE) --no-print-directory signoff-spares || { echo "make signoff: release 1.2 failed"; status=1; }; \
	wait $$nr || { echo "make signoff: release 1.1 failed"; status=1; }; \
	echo "=== release 1.1 ($(SIGNOFF_LOGS)/rayl_no_return.log)"; \
	cat $(SIGNOFF_LOGS)/rayl_no_return.log; \
	exit $$status

# Release 1.1: the no-return ECO on the 1.0 layout, its sign-off and the own
# checks on the ECO layout, the patched RTL and its synthesis
.PHONY: signoff-no-return signoff-no-return-layout
signoff-no-return:
	status=0; \
	$(MAKE) --no-print-directory eco-no-return-only || { echo "make signoff: eco-no-return failed"; status=1; \
	  [[ -f $(NR_RESULTS)/6_final.odb ]] || exit 1; }; \
	$(MAKE) --no-print-directory signoff-no-return-layout || status=1; \
	exit $$status

signoff-no-return-layout:
	status=0; \
	signoff run signoff/rayl_no_return.toml --out $(NR_SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_ARGS) || \
	  { echo "make signoff: signoff run of the ECO layout failed"; status=1; }; \
	for check in $(LAYOUT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check RESULTS=$(NR_RESULTS) REPORTS=$(NR_RESULTS) \
	    SPEF=$(NR_RESULTS)/6_final.spef SIGNOFF_PARASITICS=$(abspath $(NR_SIGNOFF_OUT))/parasitics \
	    SCAN_WORK=$(abspath build/scan/$(NR_VARIANT)) || \
	    { echo "make signoff: $$check failed on the ECO layout"; status=1; }; \
	done; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -C $(NR_SRC) $$check || \
	    { echo "make signoff: $$check failed on the patched design"; status=1; }; \
	done; \
	exit $$status

# Release 1.2: the spares stage on the 1.1 layout, its sign-off, the spare
# report and the own checks on the spares layout, which leave out the spares
# that the report lists. Its function is that of 1.1, whose own function
# checks have run.
.PHONY: signoff-spares signoff-spares-layout
signoff-spares:
	status=0; \
	$(MAKE) --no-print-directory eco-spares-only || { echo "make signoff: eco-spares failed"; status=1; \
	  [[ -f $(SP_RESULTS)/6_final.odb ]] || exit 1; }; \
	$(MAKE) --no-print-directory signoff-spares-layout || status=1; \
	exit $$status

signoff-spares-layout:
	status=0; \
	signoff run signoff/rayl_spares.toml --out $(SP_SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_ARGS) || \
	  { echo "make signoff: signoff run of the spares layout failed"; status=1; }; \
	$(MAKE) --no-print-directory spare-report || { echo "make signoff: spare-report failed"; status=1; }; \
	for check in $(LAYOUT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check RESULTS=$(SP_RESULTS) REPORTS=$(SP_RESULTS) \
	    SPEF=$(SP_RESULTS)/6_final.spef SIGNOFF_PARASITICS=$(abspath $(SP_SIGNOFF_OUT))/parasitics \
	    SCAN_WORK=$(abspath build/scan/$(SP_VARIANT)) SPARES=$(abspath $(SP_RESULTS))/spares.txt || \
	    { echo "make signoff: $$check failed on the spares layout"; status=1; }; \
	done; \
	exit $$status

# Own reports on a database (STAGE, default 6_final), run after the stage
# that writes it
.PHONY: stage-slack vt-util clock-report
stage-slack:
	( status=0; \
	  for corner in slow fast; do \
	    $(FLOW_ENV) CORNER=$$corner \
	      SIGNOFF_PARASITICS=$(abspath $(or $(SIGNOFF_PARASITICS),$(SIGNOFF_OUT)/parasitics)) \
	      $(OPENROAD) scripts/stage_slack.tcl 2>&1 || status=1; \
	  done; \
	  exit $$status ) | tee $(REPORTS)/rayl_stage_slack.rpt

vt-util:
	$(FLOW_ENV) $(OPENROAD) scripts/vt_util.tcl 2>&1 | tee $(REPORTS)/rayl_vt_util.rpt

clock-report:
	status=0; \
	for corner in slow fast; do \
	  $(FLOW_ENV) CORNER=$$corner $(OPENROAD) scripts/clock_report.tcl 2>&1 | \
	    tee $(REPORTS)/rayl_clock_$$corner.rpt || status=1; \
	done; \
	exit $$status

# Scan enable in mode shift at SS and FF: its tree to every scan flop and
# clock gate, and its arrival there, on sign-off's parasitics
.PHONY: scan-enable scan-enable-bad-inputs
scan-enable:
	status=0; \
	for corner in slow fast; do \
	  $(FLOW_ENV) CORNER=$$corner \
	    SIGNOFF_PARASITICS=$(abspath $(or $(SIGNOFF_PARASITICS),$(SIGNOFF_OUT)/parasitics)) \
	    $(OPENROAD) scripts/scan_enable.tcl 2>&1 | tee $(REPORTS)/rayl_scan_enable_$$corner.rpt || status=1; \
	done; \
	exit $$status

# Bad inputs that scan-enable must reject, on the signed-off 1.0 layout
scan-enable-bad-inputs:
	THREADS=4 tests/scan_enable_bad_inputs.sh $(LAYOUT_RESULTS) \
	  $(abspath $(or $(SIGNOFF_PARASITICS),$(SIGNOFF_OUT)/parasitics)) build/scan-enable-bad

# Scan shift through every chain of a database (SCAN_DB, default 6_final),
# and the four-state reset check on the RTL and the synthesized netlist
.PHONY: scan-shift xstate xstate-synth
scan-shift:
	THREADS=4 scripts/scan_shift/scan_shift.sh $(or $(SCAN_DB),$(RESULTS)/6_final.odb)

xstate:
	scripts/xstate/xstate.sh rtl

xstate-synth: synth
	XSTATE_WORK=$(CURDIR)/build/scan/xstate_synth scripts/xstate/xstate.sh $(RESULTS)/1_synth.odb

# CI: global placement only, then the flow's own checks on that database
ci-place: floorplan
	$(call stage,global-place,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(RESULTS)/3_3_place_gp.odb,$(PLACE_INPUTS),$(DONT_USE))
	$(FLOW_ENV) $(OPENROAD) flow/scripts/ci_check.tcl 2>&1 | tee $(LOGS)/ci_check.log

report-place: place
	$(FLOW_ENV) $(OPENROAD) flow/scripts/report_place.tcl 2>&1 | tee $(REPORTS)/rayl_place.rpt

cells: synth
	$(FLOW_ENV) $(OPENROAD) flow/scripts/cell_count.tcl 2>&1 | tee $(REPORTS)/rayl_cells.txt

# The outline is frozen once it is written: run this only on purpose.
outline: synth
	$(FLOW_ENV) OUTLINE=$(abspath $(OUTLINE)) $(OPENROAD) flow/scripts/outline.tcl

ir: place
	$(FLOW_ENV) $(OPENROAD) flow/scripts/ir_drop.tcl 2>&1 | tee $(REPORTS)/rayl_ir.rpt

image: place
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen IMAGE=$(CURDIR)/runs/placed.png \
	  $(OPENROAD) flow/scripts/save_image.tcl

image-routed: final
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen IMAGE=$(CURDIR)/runs/routed.png IMAGE_WIDTH=400 STAGE=6_final ROUTED=1 \
	  $(OPENROAD) flow/scripts/save_image.tcl

# Hand-off views, each taken or written from the signed-off layout. The SPEF
# is sign-off's own extraction, run in a folder of its own because a run
# empties its folder first. 6_final.v is written by the ECO's final report
# from 6_final.odb after the Vt swaps, so it is the layout's netlist as it is.
VIEWS_LAYOUT ?= $(ECO_RESULTS)
VIEWS_OUT ?= build/views
VIEWS_WORK = $(abspath $(VIEWS_OUT))/work
VIEWS_ENV = $(FLOW_ENV) VIEWS_DB=$(abspath $(VIEWS_LAYOUT))/6_final.odb \
  VIEWS_SPEF_DIR=$(abspath $(VIEWS_OUT))/signoff/parasitics VIEWS_WORK=$(VIEWS_WORK)
.PHONY: views views-only liberty-check abstract-check
views: eco
	$(MAKE) --no-print-directory views-only

views-only:
	mkdir -p $(VIEWS_WORK)
	cp $(VIEWS_LAYOUT)/6_final.gds $(VIEWS_OUT)/rayl.gds
	cp $(VIEWS_LAYOUT)/6_final.v $(VIEWS_OUT)/rayl.v
	signoff run signoff/rayl.toml --only parasitics --out $(VIEWS_OUT)/signoff -j $(THREADS) \
	  -D layout=$(abspath $(VIEWS_LAYOUT))
	cp $(VIEWS_OUT)/signoff/parasitics/SS.spef $(VIEWS_OUT)/rayl_ss.spef
	cp $(VIEWS_OUT)/signoff/parasitics/FF.spef $(VIEWS_OUT)/rayl_ff.spef
	for corner in slow fast; do \
	  $(VIEWS_ENV) VIEWS_CORNER=$$corner VIEWS_OUT=$(abspath $(VIEWS_OUT)) \
	    $(OPENROAD) scripts/views/write_liberty.tcl 2>&1 | tee $(VIEWS_WORK)/liberty_$$corner.log; \
	done
	for mode in func shift; do \
	  rm -f $(VIEWS_WORK)/arrival_$$mode.txt $(VIEWS_WORK)/arrival_$$mode.log; \
	  for corners in slow fast "slow fast"; do \
	    $(VIEWS_ENV) VIEWS_MODE=$$mode VIEWS_CORNERS="$$corners" VIEWS_ARRIVAL=$(VIEWS_WORK)/arrival.txt \
	      $(OPENROAD) scripts/views/clock_arrival.tcl >> $(VIEWS_WORK)/arrival_$$mode.log 2>&1 || \
	      { tail -20 $(VIEWS_WORK)/arrival_$$mode.log; exit 1; }; \
	    cat $(VIEWS_WORK)/arrival.txt >> $(VIEWS_WORK)/arrival_$$mode.txt; \
	  done; \
	  python3 scripts/views/write_sdc.py $$mode constraints/rayl_$$mode.sdc \
	    $(VIEWS_WORK)/arrival_$$mode.txt $(VIEWS_OUT)/rayl_$$mode.sdc; \
	done
	$(FLOW_ENV) VIEWS_DB=$(abspath $(VIEWS_LAYOUT))/6_final.odb VIEWS_LEF=$(abspath $(VIEWS_OUT))/rayl.lef $(OPENROAD) scripts/views/write_lef.tcl

# The sign-off configuration names the block's constant outputs
LIBERTY_CONFIG ?= signoff/rayl.toml
liberty-check:
	python3 scripts/views/check_liberty.py $(VIEWS_OUT) --config $(LIBERTY_CONFIG)

abstract-check:
	$(FLOW_ENV) VIEWS_LEF=$(abspath $(VIEWS_OUT))/rayl.lef ABSTRACT_WORK=$(abspath $(VIEWS_OUT))/abstract_check $(OPENROAD) scripts/views/check_abstract.tcl

# Drivers of the testers' wide operands on the sign-off layout
.PHONY: fanout-report
fanout-report:
	$(FLOW_ENV) RESULTS=$(abspath $(LAYOUT_RESULTS)) \
	  SPEF=$(abspath $(or $(SIGNOFF_PARASITICS),$(SIGNOFF_OUT)/parasitics))/SS.spef \
	  $(OPENROAD) scripts/fanout_report.tcl 2>&1 | tee $(LAYOUT_RESULTS)/rayl_fanout.rpt

# Release, after make signoff on the same checkout: the views and their
# checks, the fan-out report and the release bars of signoff. It does not
# depend on eco, so that it can also run on a sign-off layout built in a
# clean clone (build linked to that clone's build folder).
RELEASE_OUT ?= build/signoff/release
.PHONY: release
release:
	status=0; \
	for step in views-only liberty-check abstract-check fanout-report; do \
	  $(MAKE) --no-print-directory $$step || { echo "make release: $$step failed"; status=1; }; \
	done; \
	signoff run signoff/rayl.toml --release --out $(RELEASE_OUT) -j $(THREADS) || \
	  { echo "make release: signoff run --release failed"; status=1; }; \
	exit $$status

clean-flow:
	rm -rf $(WORK)/*/asap7/rayl/$(VARIANT) $(STAMPS)

# Functional ECO "no_return" (release 1.1). The RTL, model, bench and test
# changes are patches in eco/no_return/, applied in name order to a copy of
# the checkout in build/eco/no_return/src. The 1.0 sources stay as they are.
NR_DIR := build/eco/no_return
NR_SRC := $(NR_DIR)/src
NR_PATCHES := $(sort $(wildcard eco/no_return/*.patch))
.PHONY: eco-no-return-src
eco-no-return-src:
	rm -rf $(NR_SRC)
	mkdir -p $(NR_SRC)
	tar -c --exclude=./build --exclude=./.git . | tar -x -C $(NR_SRC)
	for patch in $(NR_PATCHES); do \
	  patch -d $(NR_SRC) -p1 --forward --batch --no-backup-if-mismatch < $$patch || \
	    { echo "eco-no-return-src: $$patch does not apply"; exit 1; }; \
	done
	python3 scripts/eco/design_json.py $(NR_SRC) $(NR_DIR)/design.json

# The no-return ECO on the 1.0 sign-off database (the timing ECO's). The
# patched RTL is synthesized in its copy for equivalence. The added gates are
# mapped alone, an unchanged copy of the database is routed first as a
# baseline, and then flow/eco_no_return.tcl edits and routes the database.
# Its first pass runs the router a few iterations to find the held nets that
# block the new routes, and each later pass releases them and routes in full
# (at most NR_PASSES). The router's checker (flow/eco_route_check.tcl, a
# session of its own) then reads the areas of the rerouted wires and new
# cells, and while it finds markers, a repair pass (flow/eco_route_repair.tcl)
# routes again the nets that they name, held or rerouted, and those of the
# router's own last markers, on that database (at most NR_REPAIRS). The loop
# ends when the checker finds none: router markers that it does not confirm
# (the clock tree's double-spacing rule, which sign-off does not check) are
# listed in eco_route_router_markers.txt and do not stop the stage. If markers remain after
# the last repair, the layout is still finished for sign-off to measure, and
# the stage fails (so does make signoff, after signing off what it can).
# The timing ECO's own stage (flow/eco.tcl) then mends hold and slew on it
# with sign-off's parasitics, in the flow variant eco_no_return.
NR_IN ?= $(ECO_RESULTS)/6_final.odb
NR_VARIANT := eco_no_return
NR_PASSES := 4
NR_REPAIRS := 6
NR_ROUTE := $(WORK)/results/asap7/rayl/$(NR_VARIANT)_route
NR_RESULTS := $(WORK)/results/asap7/rayl/$(NR_VARIANT)
NR_LOGS := $(WORK)/logs/asap7/rayl/$(NR_VARIANT)
NR_SIGNOFF_OUT ?= build/signoff/rayl_no_return
NR_LIBS := $(foreach name,AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 \
  SIMPLE_LVT_SS_nldm_211120,-liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(name).lib.gz)
NR_ROUTE_INPUTS = $(NR_IN) $(NR_DIR)/logic.json flow/eco_no_return.tcl flow/eco_route.tcl \
  flow/eco_route_check.tcl flow/eco_route_repair.tcl \
  constraints/rayl_flow.sdc flow/final_pre.tcl
.PHONY: eco-no-return eco-no-return-only eco-no-return-synth eco-no-return-logic eco-no-return-baseline

eco-no-return: eco
	$(MAKE) --no-print-directory eco-no-return-only

eco-no-return-synth: eco-no-return-src
	$(MAKE) --no-print-directory -C $(NR_SRC) synth THREADS=$(THREADS)

eco-no-return-logic:
	mkdir -p $(NR_DIR)
	yosys -q -l $(NR_DIR)/logic.log -p "read_verilog -sv flow/eco_no_return_logic.sv; \
	  synth -top eco_no_return_logic -flatten -noabc; \
	  abc -script $(FLOW_HOME)/scripts/abc_area.script $(NR_LIBS) \
	    -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use CKINV* -D 1000; \
	  opt_clean -purge; tee -o $(NR_DIR)/logic_cells.txt stat; write_json $(NR_DIR)/logic.json"

eco-no-return-baseline:
	mkdir -p $(NR_LOGS) $(NR_DIR)/baseline
	$(FLOW_ENV) ECO_IN=$(abspath $(NR_IN)) ECO_OUT=$(abspath $(NR_DIR))/baseline \
	  $(OPENROAD) flow/eco_route_baseline.tcl 2>&1 | tee $(NR_LOGS)/7_1_baseline.log

eco-no-return-only: eco-no-return-synth eco-no-return-logic eco-no-return-baseline
	mkdir -p $(NR_ROUTE) $(NR_LOGS) $(STAMPS)
	key=$$(flow/scripts/content_key.sh "$(THREADS)" $(NR_ROUTE_INPUTS)); \
	if [[ -f $(NR_ROUTE)/6_final.odb && "$$(cat $(STAMPS)/eco_no_return.key 2>/dev/null)" == "$$key" ]]; then \
	  echo "eco-no-return: inputs unchanged, keeping $(NR_ROUTE)/6_final.odb"; \
	else \
	  rm -f $(STAMPS)/eco_no_return.key $(NR_ROUTE)/eco_route_open.txt $(NR_RESULTS)/6_final.odb \
	    $(NR_ROUTE)/eco_route_router_markers.txt; \
	  release=$(NR_ROUTE)/eco_route_release.txt; \
	  : > $$release; \
	  for pass in $$(seq $(NR_PASSES)); do \
	    iterations=$$( (( pass == 1 )) && echo 3 || echo 20 ); \
	    status=0; \
	    $(FLOW_ENV) ECO_IN=$(abspath $(NR_IN)) ECO_OUT=$(NR_ROUTE) ECO_LOGIC=$(abspath $(NR_DIR))/logic.json \
	      ECO_SDC=$(CURDIR)/constraints/rayl_flow.sdc ECO_ROUTE_RELEASE=$$release \
	      ECO_ROUTE_ITERATIONS=$$iterations \
	      $(OPENROAD) flow/eco_no_return.tcl > $(NR_LOGS)/7_2_edit_route_$$pass.log 2>&1 || status=$$?; \
	    grep "^eco: \|^eco_route: " $(NR_LOGS)/7_2_edit_route_$$pass.log; \
	    if (( status == 0 )); then break; fi; \
	    if (( status != 2 || pass == $(NR_PASSES) )); then \
	      tail -20 $(NR_LOGS)/7_2_edit_route_$$pass.log; \
	      echo "eco-no-return: pass $$pass ended with status $$status"; \
	      exit 1; \
	    fi; \
	    cat $(NR_ROUTE)/eco_route_blocking.txt >> $$release; \
	    echo >> $$release; \
	    sort -u $$release | sed '/^$$/d' > $$release.new; \
	    mv $$release.new $$release; \
	  done; \
	  rm -rf $(NR_ROUTE)/repair_*; \
	  sed '/^$$/d; s/$$/ pass/' $(NR_ROUTE)/eco_route_nets.txt > $(NR_ROUTE)/eco_route_sessions.txt; \
	  for repair in $$(seq 0 $(NR_REPAIRS)); do \
	    check=0; \
	    $(FLOW_ENV) ECO_CHECK_DB=$(NR_ROUTE)/6_1_fill.odb ECO_OUT=$(NR_ROUTE) \
	      $(OPENROAD) flow/eco_route_check.tcl > $(NR_LOGS)/7_3_check_$$repair.log 2>&1 || check=$$?; \
	    grep "^eco_route" $(NR_LOGS)/7_3_check_$$repair.log; \
	    if (( check == 0 )); then \
	      if (( status != 0 )); then \
	        { echo "router markers left after repair $$repair, none of them found by the checker:"; \
	          grep -A2 "violation type" $(NR_ROUTE)/repair_$$repair/eco_route_drc.rpt; } \
	          > $(NR_ROUTE)/eco_route_router_markers.txt; \
	        cat $(NR_ROUTE)/eco_route_router_markers.txt; \
	      fi; \
	      break; \
	    fi; \
	    if (( check != 0 && check != 2 && check != 3 )); then \
	      tail -20 $(NR_LOGS)/7_3_check_$$repair.log; \
	      echo "eco-no-return: check $$repair ended with status $$check"; \
	      exit 1; \
	    fi; \
	    if (( repair == $(NR_REPAIRS) )); then \
	      { echo "after $$repair repairs: router status $$status, checker status $$check"; \
	        grep "^eco_route: check" $(NR_LOGS)/7_3_check_$$repair.log; } > $(NR_ROUTE)/eco_route_open.txt; \
	      break; \
	    fi; \
	    dir=$(NR_ROUTE)/repair_$$((repair + 1)); \
	    mkdir -p $$dir; \
	    cat $(NR_ROUTE)/eco_route_check_nets.txt > $$dir/nets.txt; \
	    echo >> $$dir/nets.txt; \
	    if (( status != 0 )); then \
	      cat $(NR_ROUTE)/repair_$$repair/eco_route_router_nets.txt >> $$dir/nets.txt; \
	    fi; \
	    sort -u $$dir/nets.txt | sed '/^$$/d' > $$dir/nets.new; \
	    mv $$dir/nets.new $$dir/nets.txt; \
	    status=0; \
	    $(FLOW_ENV) ECO_REPAIR_IN=$(NR_ROUTE)/6_1_fill.odb ECO_REPAIR_OUT=$$dir/6_1_fill.odb \
	      ECO_REPAIR_DIR=$$dir ECO_REPAIR_NETS=$$dir/nets.txt \
	      $(OPENROAD) flow/eco_route_repair.tcl > $(NR_LOGS)/7_4_repair_$$((repair + 1)).log 2>&1 || status=$$?; \
	    grep "^eco_route" $(NR_LOGS)/7_4_repair_$$((repair + 1)).log; \
	    if (( status != 0 && status != 2 )); then \
	      tail -20 $(NR_LOGS)/7_4_repair_$$((repair + 1)).log; \
	      echo "eco-no-return: repair $$((repair + 1)) ended with status $$status"; \
	      exit 1; \
	    fi; \
	    mv $$dir/6_1_fill.odb $(NR_ROUTE)/6_1_fill.odb; \
	    sed "/^$$/d; s/$$/ repair$$((repair + 1))/" $$dir/eco_route_nets.txt >> $(NR_ROUTE)/eco_route_sessions.txt; \
	    sort -u $(NR_ROUTE)/eco_route_nets.txt $$dir/eco_route_nets.txt | sed '/^$$/d' > $(NR_ROUTE)/nets.new; \
	    mv $(NR_ROUTE)/nets.new $(NR_ROUTE)/eco_route_nets.txt; \
	  done; \
	  cp $(NR_ROUTE)/6_1_fill.odb $(NR_ROUTE)/6_final.odb; \
	  cp $(basename $(NR_IN)).sdc $(NR_ROUTE)/6_final.sdc; \
	  [[ -f $(NR_ROUTE)/eco_route_open.txt ]] || echo "$$key" > $(STAMPS)/eco_no_return.key; \
	fi
	$(MAKE) --no-print-directory eco-only ECO_IN=$(NR_ROUTE)/6_final.odb ECO_VARIANT=$(NR_VARIANT) \
	  ECO_SPEF_RUN=build/signoff/eco-no-return-spef
	@if [[ -f $(NR_ROUTE)/eco_route_open.txt ]]; then \
	  echo "eco-no-return: FAIL, the checker's markers remain; the layout is written for sign-off to measure:"; \
	  cat $(NR_ROUTE)/eco_route_open.txt; \
	  exit 1; \
	fi

# Layout picture of the ECO: the area of its new cells, with the rerouted nets
.PHONY: image-eco-no-return
image-eco-no-return:
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen ECO_DB=$(NR_RESULTS)/6_final.odb \
	  ECO_NEW_INSTS=$(NR_ROUTE)/eco_route_new_insts.txt ECO_NETS=$(NR_ROUTE)/eco_route_nets.txt \
	  ECO_IMAGE=$(CURDIR)/runs/eco_no_return.png ECO_VIEW=$(NR_ROUTE)/save_image_view.tcl \
	  $(OPENROAD) flow/scripts/save_image_eco.tcl

# Release 1.1, after make signoff: the views from the ECO layout and their
# checks against the 1.1 configuration, then its release bars
NR_VIEWS_OUT ?= build/views_no_return
NR_RELEASE_OUT ?= build/signoff/release_no_return
.PHONY: release-no-return
release-no-return:
	status=0; \
	$(MAKE) --no-print-directory views-only VIEWS_LAYOUT=$(NR_RESULTS) VIEWS_OUT=$(NR_VIEWS_OUT) || \
	  { echo "make release-no-return: views-only failed"; status=1; }; \
	$(MAKE) --no-print-directory liberty-check VIEWS_OUT=$(NR_VIEWS_OUT) \
	  LIBERTY_CONFIG=signoff/rayl_no_return.toml || \
	  { echo "make release-no-return: liberty-check failed"; status=1; }; \
	$(MAKE) --no-print-directory abstract-check VIEWS_OUT=$(NR_VIEWS_OUT) || \
	  { echo "make release-no-return: abstract-check failed"; status=1; }; \
	signoff run signoff/rayl_no_return.toml --release --out $(NR_RELEASE_OUT) -j $(THREADS) || \
	  { echo "make release-no-return: signoff run --release failed"; status=1; }; \
	exit $$status

# Spare cells (release 1.2) on the 1.1 sign-off database. The stage starts
# with the routing baseline on an unchanged copy, then
# flow/scripts/eco_spares_route.sh places the groups (flow/eco_spares.tcl),
# routes their tie nets with every other net held, and runs the router's
# checker and repairs as the no-return stage does. The timing ECO's own
# stage then reads it with sign-off's parasitics in the flow variant
# eco_spares.
SP_IN ?= $(NR_RESULTS)/6_final.odb
SP_VARIANT := eco_spares
SP_DIR := build/eco/spares
SP_PASSES := 4
SP_REPAIRS := 6
SP_BANDS := 4
SP_ROUTE := $(WORK)/results/asap7/rayl/$(SP_VARIANT)_route
SP_RESULTS := $(WORK)/results/asap7/rayl/$(SP_VARIANT)
SP_LOGS := $(WORK)/logs/asap7/rayl/$(SP_VARIANT)
SP_SIGNOFF_OUT ?= build/signoff/rayl_spares
SP_ROUTE_INPUTS = $(SP_IN) flow/eco_spares.tcl flow/eco_spares_place.tcl flow/eco_route.tcl \
  flow/eco_route_check.tcl flow/eco_route_repair.tcl flow/eco_spares_finish.tcl flow/scripts/eco_spares_route.sh
.PHONY: eco-spares eco-spares-only eco-spares-baseline

eco-spares: eco-no-return
	$(MAKE) --no-print-directory eco-spares-only

eco-spares-baseline:
	mkdir -p $(SP_LOGS) $(SP_DIR)/baseline
	$(FLOW_ENV) ECO_IN=$(abspath $(SP_IN)) ECO_OUT=$(abspath $(SP_DIR))/baseline \
	  $(OPENROAD) flow/eco_route_baseline.tcl 2>&1 | tee $(SP_LOGS)/7_1_baseline.log

eco-spares-only: eco-spares-baseline
	mkdir -p $(STAMPS)
	key=$$(flow/scripts/content_key.sh "$(THREADS) $(SP_BANDS)" $(SP_ROUTE_INPUTS)); \
	if [[ -f $(SP_ROUTE)/6_final.odb && "$$(cat $(STAMPS)/eco_spares.key 2>/dev/null)" == "$$key" ]]; then \
	  echo "eco-spares: inputs unchanged, keeping $(SP_ROUTE)/6_final.odb"; \
	else \
	  rm -f $(STAMPS)/eco_spares.key $(SP_RESULTS)/6_final.odb; \
	  status=0; \
	  $(FLOW_ENV) OPENROAD="$(OPENROAD)" flow/scripts/eco_spares_route.sh $(abspath $(SP_IN)) \
	    $(SP_ROUTE) $(SP_LOGS) $(SP_PASSES) $(SP_REPAIRS) $(SP_BANDS) || status=$$?; \
	  [[ -f $(SP_ROUTE)/6_final.odb ]] || exit 1; \
	  (( status != 0 )) || echo "$$key" > $(STAMPS)/eco_spares.key; \
	fi
	$(MAKE) --no-print-directory eco-only ECO_IN=$(SP_ROUTE)/6_final.odb ECO_VARIANT=$(SP_VARIANT) \
	  ECO_SPEF_RUN=build/signoff/eco-spares-spef
	@if [[ -f $(SP_ROUTE)/eco_route_open.txt ]]; then \
	  echo "eco-spares: FAIL, the checker's markers remain; the layout is written for sign-off to measure:"; \
	  cat $(SP_ROUTE)/eco_route_open.txt; \
	  exit 1; \
	fi

# The planned 1.3 change built from spares in memory, with hold at FF
.PHONY: spares-example
SPARES_EXAMPLE_DB ?= $(SP_RESULTS)/6_final.odb
spares-example:
	mkdir -p $(SP_DIR)/example
	$(FLOW_ENV) SPARES_DB=$(abspath $(SPARES_EXAMPLE_DB)) SPARES_EXAMPLE_WORK=$(abspath $(SP_DIR))/example \
	  $(OPENROAD) flow/spares_example.tcl 2>&1 | tee $(SP_DIR)/example/spares_example.log

# Spare cells on a database: the list (spares.txt) and the report beside it.
# tests/cases/spare_report_quarter.tcl and spare_report_open_input.tcl make
# the two bad copies that it must fail on.
SPARE_DB ?= $(SP_RESULTS)/6_final.odb
SPARE_OUT ?= $(dir $(SPARE_DB))
.PHONY: spare-report
spare-report:
	mkdir -p $(SPARE_OUT)
	SPARE_DB=$(abspath $(SPARE_DB)) SPARE_OUT=$(abspath $(SPARE_OUT)) \
	  openroad -no_init -threads 4 -exit scripts/spare_report.tcl 2>&1 | tee $(SPARE_OUT)/rayl_spares.rpt

# The spare report, the scan shift and the clock report on bad copies of the
# spares layout, each of which must fail
.PHONY: spares-bad-inputs
spares-bad-inputs:
	THREADS=4 tests/spares_bad_inputs.sh $(SP_RESULTS) build/spares-bad

# Layout picture of the spares layout, spare and tie cells highlighted
.PHONY: image-spares
image-spares:
	mkdir -p $(SP_DIR)
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen SPARES_DB=$(abspath $(SPARE_DB)) \
	  SPARES_IMAGE=$(CURDIR)/runs/spares.png SPARES_VIEW=$(abspath $(SP_DIR))/save_image_view.tcl \
	  $(OPENROAD) flow/scripts/save_image_spares.tcl

# Release 1.2, after make signoff: the views from the spares layout and their
# checks against the spares configuration (the 1.1 port list), then its
# release bars
SP_VIEWS_OUT ?= build/views_spares
SP_RELEASE_OUT ?= build/signoff/release_spares
.PHONY: release-spares
release-spares:
	status=0; \
	$(MAKE) --no-print-directory views-only VIEWS_LAYOUT=$(SP_RESULTS) VIEWS_OUT=$(SP_VIEWS_OUT) || \
	  { echo "make release-spares: views-only failed"; status=1; }; \
	$(MAKE) --no-print-directory liberty-check VIEWS_OUT=$(SP_VIEWS_OUT) \
	  LIBERTY_CONFIG=signoff/rayl_spares.toml || \
	  { echo "make release-spares: liberty-check failed"; status=1; }; \
	$(MAKE) --no-print-directory abstract-check VIEWS_OUT=$(SP_VIEWS_OUT) || \
	  { echo "make release-spares: abstract-check failed"; status=1; }; \
	signoff run signoff/rayl_spares.toml --release --out $(SP_RELEASE_OUT) -j $(THREADS) || \
	  { echo "make release-spares: signoff run --release failed"; status=1; }; \
	exit $$status

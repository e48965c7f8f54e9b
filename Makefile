NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/flow

DESIGN_CONFIG := $(CURDIR)/flow/config.mk
RESULTS := $(CURDIR)/$(BUILD)/results/asap7/andrias_lpm/base
STAMPS := $(BUILD)/stamps

# The platform overwrites DONT_USE_CELLS, so the full list goes on the
# command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The project's constraints once they exist, else a private file in the build
SDC ?= $(firstword $(wildcard $(CURDIR)/constraints/andrias_lpm.sdc) $(CURDIR)/$(BUILD)/private.sdc)
RTL ?= $(wildcard rtl/*.sv)
GRADE := build/grade/grade.mk

# ECOs on the routed database: each has its own copy of the patched sources
# and its own build folder, and starts from the final database of the build
# before it (see ECO STAGES below)
ECO1_SRC := build/eco1/src
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/tb.patch
ECO1_BUILD ?= build/eco1/flow
ECO1_START_BUILD = $(BUILD)
ECO1_START_STAMPS = $(STAMPS)
ECO2_SRC := build/eco2/src
ECO2_PATCHES := $(ECO1_PATCHES) eco/eco2/rtl.patch eco/eco2/tb.patch
ECO2_BUILD ?= build/eco2/flow
ECO2_START_BUILD = $(ECO1_BUILD)
ECO2_START_STAMPS = $(ECO1_STAMPS)
define eco_folders
$(1)_RESULTS := $$(CURDIR)/$$($(1)_BUILD)/results/asap7/andrias_lpm/base
$(1)_REPORTS := $$(CURDIR)/$$($(1)_BUILD)/reports/asap7/andrias_lpm/base
$(1)_OBJECTS := $$(CURDIR)/$$($(1)_BUILD)/objects/asap7/andrias_lpm/base
$(1)_STAMPS := $$($(1)_BUILD)/stamps
$(1)_ORFS = $$(MAKE) -j1 --no-print-directory -C $$(FLOW_HOME) \
  DESIGN_CONFIG=$$(DESIGN_CONFIG) WORK_HOME=$$(CURDIR)/$$($(1)_BUILD) \
  NUM_CORES=$$(NUM_CORES) SDC_FILE=$$(SDC) DONT_USE_CELLS="$$(DONT_USE)"
$(1)_LATE = $$($(1)_ORFS) FLOW_STAGE=late
endef
$(eval $(call eco_folders,ECO1))
$(eval $(call eco_folders,ECO2))
# Registers whose cones are compared exactly (eco/cone.tcl, SCOPE), by their
# synthesized names: the AHB port's, which both ECOs change (those of u_ahb
# and those named after the port's outputs and queue wires), and for ECO 2
# the engine's count operation node, whose change lies behind a decode of
# the engine's state that random values do not reach
ECO1_SCOPE := u_ahb.* ahb_h* irq$$* cmd_push*
ECO2_SCOPE := $(ECO1_SCOPE) count_op_node*

# ORFS's targets on one command line run in order (-j1), also under make -j2.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(CURDIR)/$(BUILD) \
  NUM_CORES=$(NUM_CORES) SDC_FILE=$(SDC) DONT_USE_CELLS="$(DONT_USE)"
LATE = $(ORFS) FLOW_STAGE=late

.PHONY: ci all grade synth floorplan place cts route eco final views signoff check check_floorplan \
  check_scan check_clock trunk_wires cell_cuts scan_shift xcheck clean_flow FORCE
all: place

grade: $(GRADE)
$(GRADE): scripts/grade.tcl
	FLOW_HOME=$(FLOW_HOME) tclsh scripts/grade.tcl $(dir $@)

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on new content and never on a touched file. Stamps hold no paths, so
# a build folder keeps its stamps when it is copied or the clone moves.
define content_stamp
	@mkdir -p $(dir $@)
	@{ echo '$(DONT_USE)'; sha256sum $(filter-out FORCE,$^) | cut -c1-64; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth.hash: $(RTL) $(SDC) $(GRADE) flow/config.mk flow/synth.tcl FORCE
	$(content_stamp)

$(STAMPS)/floorplan.hash: $(STAMPS)/synth.done flow/config.mk flow/macro_row.tcl \
    flow/outline.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_replace.tcl FORCE
	$(content_stamp)

$(STAMPS)/place.hash: $(STAMPS)/floorplan.done flow/config.mk flow/place_report.tcl flow/scan_stitch.tcl \
    flow/stage_anchors.tcl flow/global_place_post.tcl flow/place_repair.tcl FORCE
	$(content_stamp)

# STAGES
# Each stage starts from the database that the stage before saved.
$(STAMPS)/synth.done: $(STAMPS)/synth.hash
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	sha256sum $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc | cut -c1-64 > $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash
	$(ORFS) do-floorplan
	sha256sum $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc | cut -c1-64 > $@

$(STAMPS)/place.done: $(STAMPS)/place.hash
	$(ORFS) do-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_6_place_report
	sha256sum $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc | cut -c1-64 > $@

# LATER STAGES
# Clock tree, routing and finish follow the same rule: each stage restarts
# from the database that the one before saved.
cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
eco: $(STAMPS)/eco.done
final: $(STAMPS)/final.done

$(STAMPS)/cts.hash: $(STAMPS)/place.done $(SDC) flow/config.mk flow/late.mk flow/cts_prepare.tcl \
    flow/clock_gate_clone.tcl flow/clock_tree.tcl flow/clock_report.tcl flow/cts_repair.tcl flow/scan_reorder.tcl flow/scan_stitch.tcl \
    flow/shift_hold.tcl FORCE
	$(content_stamp)

$(STAMPS)/route.hash: $(STAMPS)/cts.done flow/config.mk flow/late.mk flow/global_route_prepare.tcl flow/port_hold.tcl \
    flow/scan_enable_tree.tcl flow/clock_report.tcl flow/global_route_report.tcl flow/detail_route_trunk.tcl flow/cut_keepouts.tcl FORCE
	$(content_stamp)

$(STAMPS)/eco.hash: $(STAMPS)/route.done flow/config.mk flow/late.mk flow/eco_shift.tcl flow/eco.tcl flow/clock_report.tcl FORCE
	$(content_stamp)

$(STAMPS)/final.hash: $(STAMPS)/eco.done flow/config.mk flow/late.mk flow/final_prepare.tcl flow/cut_keepouts.tcl flow/final_timing.tcl FORCE
	$(content_stamp)

$(STAMPS)/cts.done: $(STAMPS)/cts.hash
	$(LATE) do-4_1_cts
	$(LATE) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	sha256sum $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc | cut -c1-64 > $@

$(STAMPS)/route.done: $(STAMPS)/route.hash
	$(LATE) do-route
	sha256sum $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc | cut -c1-64 > $@

# The ECO rewrites 5_route.odb. The router's database is set aside first while
# it still matches the route stamp, so a rerun starts from the router's output.
# Its first session extracts that database and chooses the shift-mode delay
# cells; the second makes every change and routes again.
$(STAMPS)/eco.done: $(STAMPS)/eco.hash
	if [ "$$(sha256sum < $(RESULTS)/5_route.odb | cut -c1-64)" = "$$(head -1 $(STAMPS)/route.done)" ]; then \
	  cp $(RESULTS)/5_route.odb $(RESULTS)/5_4_route_pre_eco.odb; fi
	$(LATE) run RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl RUN_LOG_NAME_STEM=5_4_eco_shift
	$(LATE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	sha256sum $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc | cut -c1-64 > $@

$(STAMPS)/final.done: $(STAMPS)/final.hash
	$(LATE) do-final
	$(LATE) do-gds
	sha256sum $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/6_final.spef | cut -c1-64 > $@

# HAND-OFF VIEWS
# Views are written from the final database as it stands, so that writing
# them never restarts the flow. Each timing model is written in a session
# with its corner alone, since with both loaded the fast model gets the slow
# clock-to-output. ASAP7 has one set of extraction rules, so one SPEF serves
# every corner.
VIEWS ?= build/views
VIEW_LOGS ?= $(abspath $(VIEWS))/logs
VIEW_RUN = $(ORFS) run LOG_DIR=$(VIEW_LOGS)
VIEW_SESSION = $(VIEW_RUN) RUN_SCRIPT=$(CURDIR)/flow/views.tcl VIEWS_DIR=$(abspath $(VIEWS))
VIEW_FILES := andrias_lpm.gds andrias_lpm.def andrias_lpm.v andrias_lpm_physical.v andrias_lpm.spef \
  andrias_lpm_func.sdc andrias_lpm_shift.sdc andrias_lpm.lef andrias_lpm_slow.lib andrias_lpm_fast.lib
views: $(GRADE) flow/views.tcl scripts/manifest.py
	@case "$(VIEWS)" in build/?*) ;; *) echo "VIEWS must be a folder under build/"; exit 1;; esac
	@for file in 6_final.odb 6_final.gds 6_final.def 6_final.spef; do \
	  test -s $(RESULTS)/$$file || { echo "$(RESULTS)/$$file is missing; run make final first"; exit 1; }; \
	done
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/logs
	$(VIEW_SESSION) RUN_LOG_NAME_STEM=model_slow CORNERS=slow VIEWS_TASK=model
	$(VIEW_SESSION) RUN_LOG_NAME_STEM=model_fast CORNERS=fast VIEWS_TASK=model
	$(VIEW_SESSION) RUN_LOG_NAME_STEM=sdc_func CORNERS=slow VIEWS_TASK=sdc VIEWS_MODE=func
	$(VIEW_SESSION) RUN_LOG_NAME_STEM=sdc_shift CORNERS=slow VIEWS_TASK=sdc VIEWS_MODE=shift
	cp $(RESULTS)/6_final.gds $(VIEWS)/andrias_lpm.gds
	cp $(RESULTS)/6_final.def $(VIEWS)/andrias_lpm.def
	cp $(RESULTS)/6_final.spef $(VIEWS)/andrias_lpm.spef
	python3 scripts/manifest.py --database $(RESULTS)/6_final.odb --out $(VIEWS)/manifest.json \
	  $(addprefix $(VIEWS)/,$(VIEW_FILES))

# Checks of the views, each on its own input so that a fault test can swap it
VIEW_LEF ?= $(abspath $(VIEWS))/andrias_lpm.lef
VIEW_LIB_DIR ?= $(abspath $(VIEWS))
VIEW_NETLISTS ?= $(VIEWS)/andrias_lpm.v $(VIEWS)/andrias_lpm_physical.v
VIEW_CORNERS ?= slow fast
VIEW_TOLERANCE_PS := 10
# The RTL whose ports the views must have, and views of the cells that it
# instantiates, for reading the RTL top
VIEW_RTL ?= rtl
RTL_CELL_VIEWS := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  fakeram7_2048x39.lib fakeregfile_128x64.lib)
.PHONY: check_views check_lef check_liberty check_netlist_ports
check_views:
	@failed=""; \
	for check in check_lef check_liberty check_netlist_ports; do \
	  $(MAKE) --no-print-directory $$check BUILD=$(BUILD) VIEWS=$(VIEWS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

check_lef:
	$(VIEW_RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_lef.tcl RUN_LOG_NAME_STEM=check_lef \
	  CHECK_LEF=$(VIEW_LEF) CHECK_ODB=$(RESULTS)/6_final.odb CHECK_RTL=$(CURDIR)/$(VIEW_RTL) CHECK_LIBERTY="$(RTL_CELL_VIEWS)"

check_liberty:
	@failed=""; \
	for corner in $(VIEW_CORNERS); do \
	  $(VIEW_RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_liberty.tcl RUN_LOG_NAME_STEM=check_liberty_$$corner \
	    CORNERS=$$corner CHECK_LIB=$(VIEW_LIB_DIR)/andrias_lpm_$$corner.lib CHECK_ODB=$(RESULTS)/6_final.odb \
	    CHECK_SPEF=$(RESULTS)/6_final.spef CHECK_TOLERANCE_PS=$(VIEW_TOLERANCE_PS) || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "check_liberty failed at:$$failed"; exit 1; fi

check_netlist_ports:
	python3 scripts/check_netlist_ports.py --rtl $(VIEW_RTL) $(addprefix --liberty ,$(RTL_CELL_VIEWS)) $(VIEW_NETLISTS)

# SIGN-OFF
# The command and every check of our own run to the end, and the target fails
# if any of them failed. RECORD=1 renews runs/signoff.csv.
SIGNOFF_OUT ?= build/signoff/andrias_lpm
OWN_CHECKS := scan_shift xcheck check_clock check_floorplan check_scan
# Release 1.3's configuration and own checks run on its final database, and
# each ECO's on the ECO's (signoff_eco1, signoff_eco2 in ECO STAGES), each to
# the end. Each part writes its failures to a
# file and the target fails if either lists one. With make -j2 the release's
# sign-off runs while the ECO is built.
.PHONY: signoff_release signoff_eco1 signoff_eco2 signoff_n14
signoff: signoff_release signoff_eco1 signoff_eco2 signoff_n14
	@failed="$$(cat $(BUILD)/signoff_failed.txt $(ECO1_BUILD)/signoff_failed.txt $(ECO2_BUILD)/signoff_failed.txt \
	  $(N14_BUILD)/signoff_failed.txt)"; \
	if [ -n "$$(echo $$failed)" ]; then echo "failed: $$failed"; exit 1; fi; \
	echo "make signoff: the four configurations and every own check passed"

signoff_release: $(GRADE) $(STAMPS)/final.done
	@failed=""; \
	signoff run signoff/andrias_lpm.toml -D build=$(BUILD) --out $(SIGNOFF_OUT) \
	  -j $(NUM_CORES) $(if $(RECORD),--record) || failed="signoff"; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check BUILD=$(BUILD) CHECK_ODB=$(RESULTS)/6_final.odb \
	    CHECK_SDC=$(RESULTS)/6_final.sdc CHECK_SPEF=$(RESULTS)/6_final.spef > $(BUILD)/$$check.log 2>&1 || failed="$$failed $$check"; \
	  echo "$$check: $$(grep -cE '^FAIL|FAIL:' $(BUILD)/$$check.log) failures, log in $(BUILD)/$$check.log"; \
	done; \
	echo "$$failed" > $(BUILD)/signoff_failed.txt

# CHECKS
CHECK_ODB ?= $(RESULTS)/3_place.odb
CHECK_SDC ?= $(RESULTS)/3_place.sdc
CHECK_SPEF ?=
SCAN_CHAINS ?= $(RESULTS)/scan_chains.txt
check: $(STAMPS)/place.done
	$(MAKE) --no-print-directory check_floorplan

check_floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(CHECK_ODB) CHECK_SYNTH_ODB=$(RESULTS)/1_synth.odb

check_scan:
	CHECK_ODB=$(CHECK_ODB) SCAN_CHAINS=$(SCAN_CHAINS) openroad -exit -no_splash scripts/check_scan.tcl

check_clock:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_clock.tcl RUN_LOG_NAME_STEM=check_clock \
	  CHECK_ODB=$(CHECK_ODB) CHECK_SDC=$(CHECK_SDC) CHECK_SPEF=$(CHECK_SPEF) \
	  CHECK_REPORT=$(or $(CHECK_REPORT),$(CURDIR)/$(BUILD)/clock_check.rpt)

# Trunk wires below M6 sorted by cause, with pictures of the first few when
# TRUNK_PICTURES names a folder
trunk_wires:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/trunk_wires.tcl RUN_LOG_NAME_STEM=trunk_wires \
	  CHECK_ODB=$(abspath $(CHECK_ODB)) TRUNK_REPORT=$(or $(TRUNK_REPORT),$(CURDIR)/$(BUILD)/trunk_wires.rpt) \
	  TRUNK_PICTURES=$(TRUNK_PICTURES)

# Router V1 cuts inside cells that draw their own, with the gap to the
# nearest of the cell's cuts (a listing for causes, no verdict)
cell_cuts:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/cell_cuts.tcl RUN_LOG_NAME_STEM=cell_cuts \
	  CHECK_ODB=$(abspath $(CHECK_ODB)) CUTS_REPORT=$(or $(CUTS_REPORT),$(CURDIR)/$(BUILD)/cell_cuts.rpt)

# Grade record of a final database. The clock check runs first when its
# report is missing or older than the database. Its own failures are left to
# make signoff, and the record refuses a report that is still missing or stale.
GRADE_RECORD ?= $(CURDIR)/$(BUILD)/grade_record.txt
grade_record: $(GRADE)
	clock_report=$(or $(CHECK_REPORT),$(CURDIR)/$(BUILD)/clock_check.rpt); \
	[ "$$clock_report" -nt $(abspath $(CHECK_ODB)) ] || $(MAKE) --no-print-directory check_clock \
	  CHECK_ODB=$(abspath $(CHECK_ODB)) CHECK_SDC=$(abspath $(CHECK_SDC)) CHECK_SPEF=$(abspath $(CHECK_SPEF)) \
	  CHECK_REPORT=$$clock_report || true
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/grade_record.tcl RUN_LOG_NAME_STEM=grade_record \
	  CHECK_ODB=$(abspath $(CHECK_ODB)) CHECK_SDC=$(abspath $(CHECK_SDC)) CHECK_SPEF=$(abspath $(CHECK_SPEF)) \
	  GRADE_MK=$(CURDIR)/$(GRADE) CLOCK_REPORT=$(or $(CHECK_REPORT),$(CURDIR)/$(BUILD)/clock_check.rpt) \
	  GRADE_RECORD=$(GRADE_RECORD)

# Shift through every chain of the final netlist
scan_shift:
	BUILD=$(BUILD) NETLIST=$(RESULTS)/6_final.v SCAN_CHAINS=$(SCAN_CHAINS) tests/scan_shift.sh

# Four-state reset check on the synthesized and the final netlist
xcheck:
	BUILD=$(BUILD) NETLIST=$(RESULTS)/1_2_yosys.v WORK=build/tests/xcheck_synth tests/xcheck.sh
	BUILD=$(BUILD) NETLIST=$(RESULTS)/6_final.v WORK=build/tests/xcheck_final tests/xcheck.sh

clean_flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(STAMPS)

# ECO STAGES
# The released rtl/ and tb/ stay as they are, so that the stages above still
# build release 1.3's database. An ECO's RTL and bench changes are patches,
# applied to a copy under build/ECO/src, which the ECO's sign-off
# configuration (signoff/andrias_lpm_ECO.toml) reads through
# eco/ECO/design.json. ECO 1 (lookup-error interrupt) starts from release
# 1.3's final database and ECO 2 (engine count read and register writes in a
# core reset) from ECO 1's. Each ECO's own build folder holds:
#   synthesis of the patched RTL with the frozen synthesis script,
#   the changed cones (eco/cone.tcl, against the start's netlist),
#   the change on the start's final database (eco/edit.tcl),
#   hold and setup of the changed pins in each mode (eco/hold.tcl),
#   the route (eco/route.tcl) and the flow's finish.
# $(1) is the ECO's name and $(2) the prefix of its settings.
define eco_stages
.PHONY: $(1)_src $(1) $(1)_synth $(1)_cone $(1)_edit $(1)_route $(1)_final $(1)_except
$(1)_src:
	rm -rf $$($(2)_SRC)
	mkdir -p $$($(2)_SRC)
	cp -r rtl tb $$($(2)_SRC)/
	for patch_file in $$($(2)_PATCHES); do \
	  patch -d $$($(2)_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$$$patch_file || exit 1; \
	done

$(1): $(1)_final
$(1)_synth: $$($(2)_STAMPS)/synth.done
$(1)_cone: $$($(2)_STAMPS)/cone.done
$(1)_edit: $$($(2)_STAMPS)/edit.done
$(1)_route: $$($(2)_STAMPS)/route.done
$(1)_final: $$($(2)_STAMPS)/final.done

$$($(2)_STAMPS)/synth.hash: $$($(2)_START_STAMPS)/synth.done $$(filter %rtl.patch,$$($(2)_PATCHES)) FORCE
	$$(content_stamp)

$$($(2)_STAMPS)/cone.hash: $$($(2)_STAMPS)/synth.done $$($(2)_START_STAMPS)/synth.done eco/cone.tcl Makefile FORCE
	$$(content_stamp)

$$($(2)_STAMPS)/edit.hash: $$($(2)_STAMPS)/cone.done $$($(2)_START_STAMPS)/final.done eco/edit.tcl \
    eco/hold.tcl flow/clock_report.tcl FORCE
	$$(content_stamp)

$$($(2)_STAMPS)/route.hash: $$($(2)_STAMPS)/edit.done eco/route.tcl flow/cut_keepouts.tcl FORCE
	$$(content_stamp)

$$($(2)_STAMPS)/final.hash: $$($(2)_STAMPS)/route.done flow/config.mk flow/late.mk flow/final_prepare.tcl \
    flow/cut_keepouts.tcl flow/final_timing.tcl eco/sdc.tcl FORCE
	$$(content_stamp)

# The patched RTL goes through the frozen synthesis script; its netlist is
# the ECO configuration's files.synth.
$$($(2)_STAMPS)/synth.done: $$($(2)_STAMPS)/synth.hash
	$$(MAKE) --no-print-directory $(1)_src
	files="$$(CURDIR)/$$($(2)_SRC)/rtl/lpm_pkg.sv $$$$(ls $$(CURDIR)/$$($(2)_SRC)/rtl/*.sv | grep -v '/lpm_pkg.sv$$$$' | tr '\n' ' ')"; \
	$$($(2)_ORFS) VERILOG_FILES="$$$$files" do-yosys-canonicalize do-yosys do-1_synth
	sha256sum $$($(2)_RESULTS)/1_2_yosys.v | cut -c1-64 > $$@

$$($(2)_STAMPS)/cone.done: $$($(2)_STAMPS)/cone.hash
	mkdir -p $$($(2)_OBJECTS)
	$$($(2)_ORFS) run RUN_SCRIPT=$$(CURDIR)/eco/cone.tcl RUN_LOG_NAME_STEM=$(1)_cone_start \
	  CONE_NETLIST=$$(CURDIR)/$$($(2)_START_BUILD)/results/asap7/andrias_lpm/base/1_2_yosys.v \
	  CONE_SIGNATURES=$$($(2)_OBJECTS)/cones_start.txt CONE_SCOPE='$$($(2)_SCOPE)'
	$$($(2)_ORFS) run RUN_SCRIPT=$$(CURDIR)/eco/cone.tcl RUN_LOG_NAME_STEM=$(1)_cone_patch \
	  CONE_NETLIST=$$($(2)_RESULTS)/1_2_yosys.v CONE_SIGNATURES=$$($(2)_OBJECTS)/cones_$(1).txt \
	  CONE_BEFORE=$$($(2)_OBJECTS)/cones_start.txt CONE_PATCH=$$($(2)_OBJECTS)/$(1)_patch.txt CONE_SCOPE='$$($(2)_SCOPE)'
	sha256sum $$($(2)_OBJECTS)/$(1)_patch.txt | cut -c1-64 > $$@

$$($(2)_STAMPS)/edit.done: $$($(2)_STAMPS)/edit.hash
	$$($(2)_LATE) run RUN_SCRIPT=$$(CURDIR)/eco/edit.tcl RUN_LOG_NAME_STEM=$(1)_1_edit ECO_NAME=$(1) \
	  ECO_START=$$(CURDIR)/$$($(2)_START_BUILD)/results/asap7/andrias_lpm/base/6_final.odb ECO_PATCH=$$($(2)_OBJECTS)/$(1)_patch.txt
	$$($(2)_LATE) run RUN_SCRIPT=$$(CURDIR)/eco/hold.tcl RUN_LOG_NAME_STEM=$(1)_2_hold_func ECO_NAME=$(1) \
	  ECO_MODE=func ECO_HOLD_IN=$$($(2)_RESULTS)/6_$(1)_3_scan.odb ECO_HOLD_OUT=$$($(2)_RESULTS)/6_$(1)_4_hold.odb \
	  ECO_HOLD_PINS=$$($(2)_REPORTS)/$(1)_endpoints.txt ECO_HOLD_REPORT=$$($(2)_REPORTS)/$(1)_hold_func.rpt \
	  ECO_FILLERS=$$($(2)_REPORTS)/$(1)_fillers.txt ECO_CELLS=$$($(2)_REPORTS)/$(1)_cells.txt
	$$($(2)_LATE) run RUN_SCRIPT=$$(CURDIR)/eco/hold.tcl RUN_LOG_NAME_STEM=$(1)_3_hold_shift ECO_NAME=$(1) \
	  ECO_MODE=shift ECO_HOLD_IN=$$($(2)_RESULTS)/6_$(1)_4_hold.odb ECO_HOLD_OUT=$$($(2)_RESULTS)/6_$(1)_5_shift.odb \
	  ECO_HOLD_PINS=$$($(2)_REPORTS)/$(1)_links.txt ECO_HOLD_REPORT=$$($(2)_REPORTS)/$(1)_hold_shift.rpt \
	  ECO_FILLERS=$$($(2)_REPORTS)/$(1)_fillers.txt
	sha256sum $$($(2)_RESULTS)/6_$(1)_5_shift.odb | cut -c1-64 > $$@

$$($(2)_STAMPS)/route.done: $$($(2)_STAMPS)/route.hash
	cp $$(CURDIR)/$$($(2)_START_BUILD)/results/asap7/andrias_lpm/base/5_route.sdc $$($(2)_RESULTS)/5_route.sdc
	$$($(2)_LATE) run RUN_SCRIPT=$$(CURDIR)/eco/route.tcl RUN_LOG_NAME_STEM=$(1)_4_route ECO_NAME=$(1) \
	  ECO_ROUTE_IN=$$($(2)_RESULTS)/6_$(1)_5_shift.odb ECO_CELLS=$$($(2)_REPORTS)/$(1)_cells.txt \
	  ECO_FILLERS=$$($(2)_REPORTS)/$(1)_fillers.txt
	sha256sum $$($(2)_RESULTS)/5_route.odb | cut -c1-64 > $$@

$$($(2)_STAMPS)/final.done: $$($(2)_STAMPS)/final.hash
	$$($(2)_LATE) do-final
	$$($(2)_LATE) do-gds
	$$($(2)_LATE) run RUN_SCRIPT=$$(CURDIR)/eco/sdc.tcl RUN_LOG_NAME_STEM=$(1)_5_sdc
	sha256sum $$($(2)_RESULTS)/6_final.odb $$($(2)_RESULTS)/6_final.gds $$($(2)_RESULTS)/6_final.v $$($(2)_RESULTS)/6_final.spef | cut -c1-64 > $$@

# The frozen table's exceptions are the cells that the edit step lists as
# removed and the new registers that it hangs on the clock tree, checked
# against the instance lists of the start and the final database. The file
# is committed; after a change of the ECO, this target writes it again.
$(1)_except:
	CELLS_ODB=$$(CURDIR)/$$($(2)_START_BUILD)/results/asap7/andrias_lpm/base/6_final.odb \
	  CELLS_OUT=$$($(2)_OBJECTS)/cells_start.txt openroad -exit -no_splash eco/cell_names.tcl
	CELLS_ODB=$$($(2)_RESULTS)/6_final.odb CELLS_OUT=$$($(2)_OBJECTS)/cells_$(1).txt openroad -exit -no_splash eco/cell_names.tcl
	python3 eco/frozen_except.py --name $(1) --edit $$($(2)_REPORTS)/$(1)_cells.txt \
	  --start $$($(2)_OBJECTS)/cells_start.txt --final $$($(2)_OBJECTS)/cells_$(1).txt \
	  --out signoff/andrias_lpm_$(1).except.toml
# The ECO's configuration and the own checks on its final database
signoff_$(1): $$(GRADE) $$($(2)_STAMPS)/final.done
	@failed=""; \
	$$(MAKE) --no-print-directory $(1)_src > /dev/null || failed="$(1)_src"; \
	signoff run signoff/andrias_lpm_$(1).toml -D start=$$($(2)_START_BUILD) -D eco=$$($(2)_BUILD) \
	  --out build/signoff/andrias_lpm_$(1) -j $$(NUM_CORES) $$(if $$(RECORD),--record) || failed="$$$$failed signoff_$(1)"; \
	for check in $$(OWN_CHECKS); do \
	  $$(MAKE) --no-print-directory $$$$check BUILD=$$($(2)_BUILD) CHECK_ODB=$$($(2)_RESULTS)/6_final.odb \
	    CHECK_SDC=$$($(2)_RESULTS)/6_final.sdc CHECK_SPEF=$$($(2)_RESULTS)/6_final.spef > $$($(2)_BUILD)/$$$$check.log 2>&1 \
	    || failed="$$$$failed $$$${check}_$(1)"; \
	  echo "$$$$check ($(1)): $$$$(grep -cE '^FAIL|FAIL:' $$($(2)_BUILD)/$$$$check.log) failures, log in $$($(2)_BUILD)/$$$$check.log"; \
	done; \
	echo "$$$$failed" > $$($(2)_BUILD)/signoff_failed.txt
endef
$(eval $(call eco_stages,eco1,ECO1))
$(eval $(call eco_stages,eco2,ECO2))

# DERIVATIVE N14: 1,792 NODES
# The released function with NODE_MACROS 14, laid out anew into its own
# build folder. Its sources are rtl/ and tb/ with ECO 1's and ECO 2's patches
# and the derivative's own (derivatives/n14/), applied to a copy under build/n14/src;
# its flow settings are derivatives/n14/config.mk, which includes the
# released flow/config.mk and overrides the sizing alone. The released
# stages above are not touched by these targets.
N14_SRC := build/n14/src
N14_PATCHES := $(ECO2_PATCHES) $(wildcard derivatives/n14/rtl.patch derivatives/n14/tb.patch)
N14_RTL_PATCHES := eco/eco1/rtl.patch eco/eco2/rtl.patch derivatives/n14/rtl.patch
N14_CONFIG := $(CURDIR)/derivatives/n14/config.mk
N14_BUILD ?= build/n14/flow
N14_RESULTS := $(CURDIR)/$(N14_BUILD)/results/asap7/andrias_lpm/base
N14_STAMPS := $(N14_BUILD)/stamps
N14_RTL := $(wildcard rtl/*.sv)
N14_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(N14_CONFIG) WORK_HOME=$(CURDIR)/$(N14_BUILD) \
  NUM_CORES=$(NUM_CORES) SDC_FILE=$(SDC) DONT_USE_CELLS="$(DONT_USE)"
N14_LATE = $(N14_ORFS) FLOW_STAGE=late
# Settings of the derivative's routing stage, which the stages after it also
# read, and the hooks that they name
N14_ROUTE_MK := $(wildcard derivatives/n14/route.mk)
N14_ROUTE_INPUTS := $(N14_ROUTE_MK) $(if $(N14_ROUTE_MK),$(sort $(wildcard $(addprefix derivatives/n14/,$(shell grep -o '[a-z_]*\.tcl' $(N14_ROUTE_MK))))))

.PHONY: n14_src n14_synth n14_floorplan n14_place n14_cts n14_route n14_eco n14_final
n14_src:
	rm -rf $(N14_SRC)
	mkdir -p $(N14_SRC)
	cp -r rtl tb $(N14_SRC)/
	for patch_file in $(N14_PATCHES); do \
	  patch -d $(N14_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch_file || exit 1; \
	done

n14_synth: $(N14_STAMPS)/synth.done
n14_floorplan: $(N14_STAMPS)/floorplan.done
n14_place: $(N14_STAMPS)/place.done
n14_cts: $(N14_STAMPS)/cts.done
n14_route: $(N14_STAMPS)/route.done
n14_eco: $(N14_STAMPS)/eco.done
n14_final: $(N14_STAMPS)/final.done

$(N14_STAMPS)/synth.hash: $(N14_RTL) $(N14_RTL_PATCHES) $(SDC) $(GRADE) flow/config.mk $(N14_CONFIG) flow/synth.tcl FORCE
	$(content_stamp)

$(N14_STAMPS)/floorplan.hash: $(N14_STAMPS)/synth.done flow/config.mk $(N14_CONFIG) flow/macro_row.tcl \
    flow/outline.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_replace.tcl FORCE
	$(content_stamp)

$(N14_STAMPS)/place.hash: $(N14_STAMPS)/floorplan.done flow/config.mk $(N14_CONFIG) flow/place_report.tcl \
    flow/scan_stitch.tcl flow/stage_anchors.tcl flow/global_place_post.tcl flow/place_repair.tcl FORCE
	$(content_stamp)

$(N14_STAMPS)/cts.hash: $(N14_STAMPS)/place.done $(SDC) flow/config.mk $(N14_CONFIG) flow/late.mk flow/cts_prepare.tcl \
    flow/clock_gate_clone.tcl flow/clock_tree.tcl flow/clock_report.tcl flow/cts_repair.tcl flow/scan_reorder.tcl \
    flow/scan_stitch.tcl flow/shift_hold.tcl FORCE
	$(content_stamp)

$(N14_STAMPS)/route.hash: $(N14_STAMPS)/cts.done flow/config.mk $(N14_CONFIG) flow/late.mk flow/global_route_prepare.tcl \
    flow/port_hold.tcl flow/scan_enable_tree.tcl flow/clock_report.tcl flow/global_route_report.tcl \
    flow/detail_route_trunk.tcl flow/cut_keepouts.tcl $(N14_ROUTE_INPUTS) FORCE
	$(content_stamp)

$(N14_STAMPS)/eco.hash: $(N14_STAMPS)/route.done flow/config.mk $(N14_CONFIG) flow/late.mk flow/eco_shift.tcl \
    flow/eco.tcl flow/clock_report.tcl derivatives/n14/eco_prepare.tcl derivatives/n14/net_names.tcl \
    $(N14_ROUTE_INPUTS) FORCE
	$(content_stamp)

$(N14_STAMPS)/final.hash: $(N14_STAMPS)/eco.done flow/config.mk $(N14_CONFIG) flow/late.mk flow/final_prepare.tcl \
    flow/cut_keepouts.tcl flow/final_timing.tcl $(N14_ROUTE_INPUTS) FORCE
	$(content_stamp)

$(N14_STAMPS)/synth.done: $(N14_STAMPS)/synth.hash
	$(MAKE) --no-print-directory n14_src
	$(N14_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	sha256sum $(N14_RESULTS)/1_2_yosys.v $(N14_RESULTS)/1_synth.sdc | cut -c1-64 > $@

$(N14_STAMPS)/floorplan.done: $(N14_STAMPS)/floorplan.hash
	$(N14_ORFS) do-floorplan
	sha256sum $(N14_RESULTS)/2_floorplan.odb $(N14_RESULTS)/2_floorplan.sdc | cut -c1-64 > $@

$(N14_STAMPS)/place.done: $(N14_STAMPS)/place.hash
	$(N14_ORFS) do-place
	$(N14_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_6_place_report
	sha256sum $(N14_RESULTS)/3_place.odb $(N14_RESULTS)/3_place.sdc | cut -c1-64 > $@

$(N14_STAMPS)/cts.done: $(N14_STAMPS)/cts.hash
	$(N14_LATE) do-4_1_cts
	$(N14_LATE) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	sha256sum $(N14_RESULTS)/4_cts.odb $(N14_RESULTS)/4_cts.sdc | cut -c1-64 > $@

$(N14_STAMPS)/route.done: $(N14_STAMPS)/route.hash
	$(N14_LATE) do-route
	sha256sum $(N14_RESULTS)/5_route.odb $(N14_RESULTS)/5_route.sdc | cut -c1-64 > $@

$(N14_STAMPS)/eco.done: $(N14_STAMPS)/eco.hash
	if [ "$$(sha256sum < $(N14_RESULTS)/5_route.odb | cut -c1-64)" = "$$(head -1 $(N14_STAMPS)/route.done)" ]; then \
	  cp $(N14_RESULTS)/5_route.odb $(N14_RESULTS)/5_4_route_router.odb; fi
	$(N14_LATE) run RUN_SCRIPT=$(CURDIR)/derivatives/n14/eco_prepare.tcl ECO_PREPARE_STEP=extract \
	  RUN_LOG_NAME_STEM=5_4_eco_prepare_extract
	$(N14_LATE) run RUN_SCRIPT=$(CURDIR)/derivatives/n14/eco_prepare.tcl ECO_PREPARE_STEP=change \
	  RUN_LOG_NAME_STEM=5_4_eco_prepare
	$(N14_LATE) run RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl RUN_LOG_NAME_STEM=5_4_eco_shift
	$(N14_LATE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(N14_LATE) run RUN_SCRIPT=$(CURDIR)/derivatives/n14/net_names.tcl RUN_LOG_NAME_STEM=5_4_net_names
	sha256sum $(N14_RESULTS)/5_route.odb $(N14_RESULTS)/5_route.sdc | cut -c1-64 > $@

$(N14_STAMPS)/final.done: $(N14_STAMPS)/final.hash
	$(N14_LATE) do-final
	$(N14_LATE) do-gds
	sha256sum $(N14_RESULTS)/6_final.odb $(N14_RESULTS)/6_final.gds $(N14_RESULTS)/6_final.v $(N14_RESULTS)/6_final.spef | cut -c1-64 > $@

# The derivative's configuration and own checks on its final database. The
# feed points are written for its own die first (derivatives/n14/feed_points.tcl).
N14_SIGNOFF_OUT ?= build/signoff/andrias_lpm_n14
N14_CHECKS = BUILD=$(N14_BUILD) DESIGN_CONFIG=$(N14_CONFIG) CHECK_ODB=$(N14_RESULTS)/6_final.odb \
  CHECK_SDC=$(N14_RESULTS)/6_final.sdc CHECK_SPEF=$(N14_RESULTS)/6_final.spef
signoff_n14: $(GRADE) $(N14_STAMPS)/final.done
	@failed=""; \
	$(MAKE) --no-print-directory n14_src > /dev/null || failed="n14_src"; \
	$(MAKE) --no-print-directory n14_feed_check || failed="$$failed n14_feed_points"; \
	signoff run signoff/andrias_lpm_n14.toml -D build=$(N14_BUILD) --out $(N14_SIGNOFF_OUT) \
	  -j $(NUM_CORES) $(if $(RECORD),--record) || failed="$$failed signoff_n14"; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(N14_CHECKS) > $(N14_BUILD)/$$check.log 2>&1 || failed="$$failed $${check}_n14"; \
	  echo "$$check (n14): $$(grep -cE '^FAIL|FAIL:' $(N14_BUILD)/$$check.log) failures, log in $(N14_BUILD)/$$check.log"; \
	done; \
	echo "$$failed" > $(N14_BUILD)/signoff_failed.txt

# Feed points of the derivative's die by the released rule. The committed
# file is written from the floorplan's grid; the check writes it again from
# the database being signed off and fails where the two differ.
.PHONY: n14_feed_points n14_feed_check
n14_feed_points: $(N14_STAMPS)/floorplan.done
	FEED_ODB=$(N14_RESULTS)/2_floorplan.odb FEED_TOML=signoff/andrias_lpm_n14.power.toml \
	  openroad -exit -no_splash derivatives/n14/feed_points.tcl

n14_feed_check:
	mkdir -p $(N14_BUILD)/feed
	FEED_ODB=$(N14_RESULTS)/6_final.odb FEED_TOML=$(N14_BUILD)/feed/power.toml \
	  openroad -exit -no_splash derivatives/n14/feed_points.tcl
	tail -n +2 $(N14_BUILD)/feed/power.toml > $(N14_BUILD)/feed/points.txt
	tail -n +2 signoff/andrias_lpm_n14.power.toml | diff - $(N14_BUILD)/feed/points.txt \
	  || { echo "FAIL: the feed points differ from the final database's grid"; exit 1; }

# CONTINUOUS INTEGRATION
# The landing checks, in five independent parts that run side by side:
#   ci_function  the model's self-test, the grade test, the released stages'
#                content stamps with their fault test, and sign-off of the
#                lock, design, bench, coverage and mutants of release 1.3
#   ci_eco1      lock, design and bench of ECO 1's configuration on its copy
#   ci_eco2      the same for ECO 2, and the frozen exceptions' fault test
#   ci_flow      release 1.3's flow through detailed placement, the early
#                sign-off on the placed database, the floorplan and scan
#                checks, and the four-state and latency runs of the
#                synthesized netlist, each with its bad-input tests
#   ci_n14       the derivative's flow through detailed placement, its early
#                sign-off and its floorplan and scan checks, and beside the
#                placement the lock, design and bench of its configuration
# Each part keeps its own log in CI_OUT; the target fails if any part does.
CI_OUT ?= build/ci
CI_PARTS := ci_function ci_eco1 ci_eco2 ci_flow ci_n14
CI_FLOW_CORES ?= 4
.PHONY: $(CI_PARTS) ci_n14_bench ci_n14_placed
ci: grade
	mkdir -p $(CI_OUT)
	@failed=""; \
	for part in $(CI_PARTS); do \
	  ( $(MAKE) --no-print-directory $$part > $(CI_OUT)/$$part.log 2>&1; echo $$? > $(CI_OUT)/$$part.status ) & \
	done; \
	wait; \
	for part in $(CI_PARTS); do \
	  status=$$(cat $(CI_OUT)/$$part.status); \
	  echo "===== $$part: exit $$status"; \
	  grep -E 'SIGNOFF|^PASS|^FAIL|FAIL:|Error|error:' $(CI_OUT)/$$part.log | tail -30; \
	  [ "$$status" = 0 ] || { failed="$$failed $$part"; tail -40 $(CI_OUT)/$$part.log; }; \
	done; \
	if [ -n "$$failed" ]; then echo "CI failed:$$failed"; exit 1; fi; \
	echo "CI passed: $(CI_PARTS)"

ci_function: grade
	cd model && python3 -m unittest -q
	tests/grade_refuses_looser.sh
	python3 scripts/release_stamps.py --check tests/cases/release_stamps.txt
	tests/release_stamps_faults.sh
	signoff run signoff/andrias_lpm.toml --only lock,design,bench,coverage,mutants -j 6 --out $(CI_OUT)/function

ci_eco1: grade
	$(MAKE) --no-print-directory eco1_src
	signoff run signoff/andrias_lpm_eco1.toml --only lock,design,bench -j 2 --out $(CI_OUT)/eco1_function

ci_eco2: grade
	tests/frozen_except_faults.sh
	$(MAKE) --no-print-directory eco2_src
	signoff run signoff/andrias_lpm_eco2.toml --only lock,design,bench -j 2 --out $(CI_OUT)/eco2_function

ci_flow: grade
	$(MAKE) --no-print-directory place NUM_CORES=$(CI_FLOW_CORES)
	signoff run signoff/andrias_lpm.toml --early $(RESULTS)/3_place.odb -D build=$(BUILD) --out $(CI_OUT)/early
	$(MAKE) --no-print-directory check_floorplan check_scan
	tests/check_floorplan_faults.sh
	tests/check_scan_faults.sh
	BUILD=$(BUILD) NETLIST=$(RESULTS)/1_2_yosys.v WORK=build/tests/xcheck_synth tests/xcheck.sh
	BUILD=$(BUILD) tests/xcheck_faults.sh
	BUILD=$(BUILD) tests/latency_faults.sh

# The derivative's synthesis writes the patched copy that its bench reads,
# so the bench starts once synthesis is done, beside the placement.
ci_n14: grade
	$(MAKE) --no-print-directory n14_synth NUM_CORES=$(CI_FLOW_CORES)
	$(MAKE) --no-print-directory -j2 ci_n14_bench ci_n14_placed

ci_n14_bench:
	signoff run signoff/andrias_lpm_n14.toml --only lock,design,bench -j 2 --out $(CI_OUT)/n14_function

ci_n14_placed:
	$(MAKE) --no-print-directory n14_place NUM_CORES=$(CI_FLOW_CORES)
	signoff run signoff/andrias_lpm_n14.toml --early $(N14_RESULTS)/3_place.odb -D build=$(N14_BUILD) --out $(CI_OUT)/n14_early
	$(MAKE) --no-print-directory check_floorplan check_scan BUILD=$(N14_BUILD) DESIGN_CONFIG=$(N14_CONFIG)

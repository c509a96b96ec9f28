export FLOW_HOME ?= /opt/orfs/flow
export NUM_THREADS ?= 4
export MACROS = fakeram_256x64 fakeregfile_64x64 fakeram7_64x256 fakeram7_256x32

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
OPENROAD = openroad -exit -no_init -threads $(NUM_THREADS)

# CONTENT STAMPS
# Stages depend on a hash of each source file rather than on its date, so a file that is touched but not changed
# redoes nothing. A new stamp takes its file's date, so the first run after a checkout rebuilds only what is stale.
STAMPS = build/stamps
stamps = $(addprefix $(STAMPS)/,$(addsuffix .md5,$(1)))

$(STAMPS)/%.md5: FORCE
	@mkdir -p $(@D)
	@if [ ! -f $@ ]; then md5sum $* > $@ && touch -r $* $@; \
	elif ! md5sum $* | cmp -s - $@; then md5sum $* > $@; fi

# LEVELS
# The lane is hardened alone and read by the top through its abstract.
lane_HARD_BLOCKS =
edge_validator_HARD_BLOCKS = lane
top = edge_validator

stage_env = LEVEL=$* BUILD_DIR=build/$* HARD_BLOCKS="$($*_HARD_BLOCKS)"
stage_lane = LEVEL=lane BUILD_DIR=build/lane HARD_BLOCKS=""
stage_top = LEVEL=$(top) BUILD_DIR=build/$(top) HARD_BLOCKS=lane

.PHONY: lane-scan top-scan lane-scan-bad lane-route top-route lane-place-check-bad
.PHONY: all lane top clean-lane clean-top lane-synth lane-floorplan lane-pdn lane-place lane-place-check lane-abstract \
  lane-check lane-check-bad lane-images top-synth top-floorplan top-pdn top-place top-place-check top-check top-images \
  FORCE
.DELETE_ON_ERROR:

# No file is intermediate, so make judges a stamp by its own date and makes a missing checkpoint again. With
# .SECONDARY it looked through a stamp to FORCE when it reached an existing checkpoint from a target that had to be
# made, and top-views wrote the lane's views again on an unchanged build.
.NOTINTERMEDIATE:

all: lane-place top-place

lane: lane-place
top: top-place

lane-synth: build/lane/1_synth.v
lane-floorplan: build/lane/2_floorplan.odb
lane-pdn: build/lane/3_pdn.odb
lane-place: build/lane/4_place_checks.log
lane-place-check: build/lane/4_place_checks.log
lane-route: build/lane/6_final.gds
top-route: build/$(top)/6_final.gds
lane-abstract: build/lane/lane.lef build/lane/lane_slow.lib build/lane/lane_typical.lib build/lane/lane_fast.lib
lane-check: build/lane/4_place.odb
	$(stage_lane) $(OPENROAD) scripts/floorplan_check.tcl
lane-images: build/lane/4_place.odb flow/images.tcl
	$(stage_lane) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/images.tcl > build/lane/images.log

top-synth: build/$(top)/1_synth.v
top-floorplan: build/$(top)/2_floorplan.odb
top-pdn: build/$(top)/3_pdn.odb
top-place: build/$(top)/4_place_checks.log
top-place-check: build/$(top)/4_place_checks.log
top-check: build/$(top)/4_place.odb
	$(stage_top) $(OPENROAD) scripts/floorplan_check.tcl
top-images: build/$(top)/4_place.odb flow/images.tcl
	$(stage_top) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/images.tcl > build/$(top)/images.log

# The placement checks must fail on a database with overlapping memories and an open supply pin.
lane-place-check-bad: build/lane/4_place.odb
	! $(stage_lane) CHECK_CASE=tests/cases/place_checks_bad.tcl $(OPENROAD) scripts/place_checks.tcl \
	  > build/lane/place_checks_bad.log
	grep -q "FAIL macros" build/lane/place_checks_bad.log
	grep -q "FAIL .* supply pins are on no net" build/lane/place_checks_bad.log

# The check must fail on this floorplan, which breaks one rule of each kind.
lane-check-bad: build/lane/4_place.odb
	! $(stage_lane) CHECK_CASE=tests/cases/floorplan_bad_lane.tcl $(OPENROAD) scripts/floorplan_check.tcl

# SYNTHESIS
# The lane reads only its own files, as listed for its sign-off, so a change at the top leaves it alone.
lane_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/lane.json"))["files"]))')
$(top)_RTL_FILES = $(RTL_FILES)

build/%/1_synth.v: $(call stamps,$(RTL_FILES) flow/synth.tcl)
	mkdir -p build/$*
	$(stage_env) RTL_FILES="$($*_RTL_FILES)" yosys -c flow/synth.tcl -l build/$*/1_synth.log > /dev/null

build/lane/1_synth.v: $(call stamps,$(lane_RTL_FILES) flow/synth.tcl)
	mkdir -p build/lane
	$(stage_lane) RTL_FILES="$(lane_RTL_FILES)" yosys -c flow/synth.tcl -l build/lane/1_synth.log > /dev/null

# FLOORPLAN
build/%/2_floorplan.odb: build/%/1_synth.v $(call stamps,flow/floorplan.tcl flow/libraries.tcl flow/%/settings.tcl \
  flow/%/macros.tcl flow/%/pins.tcl constraints/%_func.sdc)
	$(stage_env) $(OPENROAD) flow/floorplan.tcl > build/$*/2_floorplan.log

# The top is redone when the lane's abstract changes its content, not its date.
build/$(top)/2_floorplan.odb: $(call stamps,build/lane/lane.lef) | build/lane/lane.lef build/lane/lane_slow.lib

# POWER GRID
build/%/3_pdn.odb: build/%/2_floorplan.odb $(call stamps,flow/pdn.tcl flow/%/pdn.tcl)
	$(stage_env) $(OPENROAD) flow/pdn.tcl > build/$*/3_pdn.log

# BUMPS
# The sign-off sources and the IR maps take their bumps from the top's M9 straps.
build/$(top)/bumps.txt build/$(top)/bumps.toml &: build/$(top)/3_pdn.odb $(call stamps,scripts/bumps.tcl)
	$(stage_top) $(OPENROAD) scripts/bumps.tcl > build/$(top)/bumps.log

# PLACEMENT
build/%/4_place.odb: build/%/3_pdn.odb $(call stamps,flow/place.tcl constraints/%_func.sdc)
	$(stage_env) $(OPENROAD) flow/place.tcl > build/$*/4_place.log

# CLOCK TREE
build/%/5_1_tree.odb: build/%/4_place_checks.log $(call stamps,flow/cts.tcl constraints/%_func.sdc)
	$(stage_env) $(OPENROAD) flow/cts.tcl > build/$*/5_1_tree.log

# A level's own tree structure
build/lane/5_1_tree.odb: $(call stamps,flow/lane/clock_tree.tcl)
build/$(top)/5_1_tree.odb: $(call stamps,flow/$(top)/clock_tree.tcl flow/scan_reorder.tcl)

build/%/5_cts.odb: build/%/5_1_tree.odb $(call stamps,flow/cts_repair.tcl flow/shift_view.tcl)
	$(stage_env) $(OPENROAD) flow/cts_repair.tcl > build/$*/5_cts.log

# ROUTING
build/%/6_1_global_route.odb: build/%/5_cts.odb $(call stamps,flow/global_route.tcl flow/sizing.tcl scripts/spef_merge.py)
	$(stage_env) $(OPENROAD) flow/global_route.tcl > build/$*/6_1_global_route.log
build/$(top)/6_1_global_route.odb: $(call stamps,flow/$(top)/clock_wires.tcl)

build/%/6_2_route.odb: build/%/6_1_global_route.odb $(call stamps,flow/detail_route.tcl)
	$(stage_env) $(OPENROAD) flow/detail_route.tcl > build/$*/6_2_route.log

# ECO
# A level with flow/LEVEL/eco.tcl repairs its routed database in an ECO stage, which the final stage then reads.
build/lane/6_3_eco.odb: build/lane/6_2_route.odb $(call stamps,flow/eco.tcl flow/guides.tcl flow/sizing.tcl flow/lane/eco.tcl)
	$(stage_lane) $(OPENROAD) flow/eco.tcl > build/lane/6_3_eco.log

build/$(top)/6_3_eco.odb: build/$(top)/6_2_route.odb $(call stamps,flow/eco.tcl flow/guides.tcl flow/sizing.tcl flow/$(top)/eco.tcl)
	$(stage_top) $(OPENROAD) flow/eco.tcl > build/$(top)/6_3_eco.log

# FINAL DATABASE, NETLIST AND PARASITICS
build/%/6_final.odb build/%/6_final.def build/%/6_final.v build/%/6_final.spef &: build/%/6_2_route.odb \
  $(call stamps,flow/final.tcl)
	$(stage_env) $(OPENROAD) flow/final.tcl > build/$*/6_final.log

build/lane/6_final.odb build/lane/6_final.def build/lane/6_final.v build/lane/6_final.spef: build/lane/6_3_eco.odb
build/$(top)/6_final.odb build/$(top)/6_final.def build/$(top)/6_final.v build/$(top)/6_final.spef: \
  build/$(top)/6_3_eco.odb

# GDS
# The memories have no layout in the platform, so their cells stay empty in the stream (GDS_ALLOW_EMPTY).
KLAYOUT_TECH = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
CELL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
CELL_GDS = $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

build/%/klayout.lyt: $(call stamps,$(KLAYOUT_TECH))
	mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $@ \
	  --lef-files $(CELL_LEFS) $(foreach block,$($*_HARD_BLOCKS),$(abspath build/$(block)/$(block).lef)) \
	  --reference-dir build/$*

build/%/6_final.gds: build/%/6_final.def build/%/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$* -rd in_def=build/$*/6_final.def \
	  -rd in_files="$(CELL_GDS) $(foreach block,$($*_HARD_BLOCKS),build/$(block)/6_final.gds)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=build/$*/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > build/$*/6_gds.log 2>&1 || (tail -20 build/$*/6_gds.log; false)

# SCAN
# Flops are swapped for scan flops before global placement and stitched by location after it.
build/lane/4_place.odb build/$(top)/4_place.odb: $(call stamps,flow/scan_replace.tcl flow/scan_stitch.tcl)

# The shift simulation runs on a level's final netlist, and must fail on the lane's netlist with one chain cut.
build/%/scan_shift.log: build/%/6_final.v $(call stamps,scripts/scan_shift)
	HARD_BLOCKS="$($*_HARD_BLOCKS)" scripts/scan_shift build/$*/6_final.v build/$*/scan_chains.txt > $@.part || (cat $@.part; false)
	mv $@.part $@

lane-scan: build/lane/scan_shift.log
top-scan: build/$(top)/scan_shift.log

lane-scan-bad: build/lane/6_final.v
	tclsh tests/cases/scan_cut_chain.tcl build/lane/6_final.v build/lane/scan_chains.txt build/lane/scan_cut.v
	! HARD_BLOCKS="" scripts/scan_shift build/lane/scan_cut.v build/lane/scan_chains.txt

# The top's stream takes the lane's, its placement the lane's slow view, and its tree and routing the views at both
# corners.
build/$(top)/6_final.gds: build/lane/6_final.gds
build/$(top)/4_place.odb: $(call stamps,build/lane/lane_slow.lib)
build/$(top)/5_1_tree.odb: $(call stamps,build/lane/lane_slow.lib build/lane/lane_fast.lib)
$(STAMPS)/build/lane/lane.lef.md5: build/lane/lane.lef
$(STAMPS)/build/lane/lane_slow.lib.md5: build/lane/lane_slow.lib
$(STAMPS)/build/lane/lane_fast.lib.md5: build/lane/lane_fast.lib

# PLACEMENT CHECKS
# The placed level must have no unconstrained endpoint, no constraint that matches nothing, no illegal macro and
# no open supply pin. The log takes its name only when the checks pass, so a failing level is checked again.
build/%/4_place_checks.log: build/%/4_place.odb $(call stamps,scripts/place_checks.tcl flow/libraries.tcl)
	$(stage_env) $(OPENROAD) scripts/place_checks.tcl > $@.part || (cat $@.part; false)
	mv $@.part $@

# ABSTRACTS AND TIMING VIEWS
# Written from a level's final database and parasitics, one session for each corner, since a session with several
# gives every view the slow clock-to-output. The top's sessions read the lane's view of the same corner.
build/lane/lane.lef build/lane/lane_slow.lib &: build/lane/6_final.odb $(call stamps,flow/abstract.tcl)
	$(stage_lane) VIEW=slow LIB_CORNER=SS $(OPENROAD) flow/abstract.tcl > build/lane/abstract_slow.log

build/lane/lane_typical.lib: build/lane/6_final.odb $(call stamps,flow/abstract.tcl)
	$(stage_lane) VIEW=typical LIB_CORNER=TT $(OPENROAD) flow/abstract.tcl > build/lane/abstract_typical.log

build/lane/lane_fast.lib: build/lane/6_final.odb $(call stamps,flow/abstract.tcl)
	$(stage_lane) VIEW=fast LIB_CORNER=FF $(OPENROAD) flow/abstract.tcl > build/lane/abstract_fast.log

build/$(top)/$(top).lef build/$(top)/$(top)_slow.lib &: build/$(top)/6_final.odb build/lane/lane_slow.lib \
  $(call stamps,flow/abstract.tcl)
	$(stage_top) VIEW=slow LIB_CORNER=SS $(OPENROAD) flow/abstract.tcl > build/$(top)/abstract_slow.log

build/$(top)/$(top)_typical.lib: build/$(top)/6_final.odb build/lane/lane_typical.lib $(call stamps,flow/abstract.tcl)
	$(stage_top) VIEW=typical LIB_CORNER=TT $(OPENROAD) flow/abstract.tcl > build/$(top)/abstract_typical.log

build/$(top)/$(top)_fast.lib: build/$(top)/6_final.odb build/lane/lane_fast.lib $(call stamps,flow/abstract.tcl)
	$(stage_top) VIEW=fast LIB_CORNER=FF $(OPENROAD) flow/abstract.tcl > build/$(top)/abstract_fast.log

clean-lane:
	rm -rf build/lane
clean-top:
	rm -rf build/$(top)

# FLAT CHECKS
# The block is timed whole from both levels' final netlists and parasitics, one session for each mode and corner, with
# the lane's parasitics read under each copy. A log takes its name only when its check passes.
FLAT_DIR ?= build/flat
FLAT_TOP_NETLIST ?= build/$(top)/6_final.v
FLAT_LANE_NETLIST ?= build/lane/6_final.v
FLAT_TOP_SPEF ?= build/$(top)/6_final.spef
FLAT_LANE_SPEF ?= build/lane/6_final.spef
TIMING_CORNERS = SS TT FF
STA = sta -no_init -no_splash -threads $(NUM_THREADS) -exit

flat_netlists = $(FLAT_TOP_NETLIST) $(FLAT_LANE_NETLIST)
flat_parasitics = $(FLAT_TOP_SPEF) $(FLAT_LANE_SPEF)
flat_env = TOP_NETLIST=$(FLAT_TOP_NETLIST) LANE_NETLIST=$(FLAT_LANE_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
  LANE_SPEF=$(FLAT_LANE_SPEF)
flat_timing_logs = $(foreach mode,func shift,$(foreach corner,$(TIMING_CORNERS),$(FLAT_DIR)/timing_$(mode)_$(corner).log))
flat_insertion_logs = $(foreach corner,$(TIMING_CORNERS),$(FLAT_DIR)/insertion_$(corner).log)

.PHONY: flat-checks flat-timing clock-insertion slvt-share flat-checks-bad
flat-checks: flat-timing clock-insertion slvt-share
flat-timing: $(flat_timing_logs)
clock-insertion: $(flat_insertion_logs)
slvt-share: $(FLAT_DIR)/slvt_share.log

$(FLAT_DIR)/timing_%.log: $(flat_netlists) $(flat_parasitics) $(call stamps,scripts/flat_design.tcl \
  scripts/flat_timing.tcl constraints/$(top)_func.sdc constraints/$(top)_shift.sdc)
	mkdir -p $(@D)
	$(flat_env) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(STA) scripts/flat_timing.tcl \
	  > $@.part || (tail -n 1 $@.part; false)
	mv $@.part $@

$(FLAT_DIR)/insertion_%.log: $(flat_netlists) $(flat_parasitics) $(call stamps,scripts/flat_design.tcl \
  scripts/clock_insertion.tcl constraints/$(top)_func.sdc)
	mkdir -p $(@D)
	$(flat_env) CORNER=$* $(STA) scripts/clock_insertion.tcl > $@.part || (tail -n 1 $@.part; false)
	mv $@.part $@

$(FLAT_DIR)/slvt_share.log: $(flat_netlists) $(call stamps,scripts/flat_design.tcl scripts/slvt_share.tcl)
	mkdir -p $(@D)
	$(flat_env) CORNER=TT $(STA) scripts/slvt_share.tcl > $@.part || (tail -n 1 $@.part; false)
	mv $@.part $@

# Each check must fail on its case, and by its verdict rather than by an error.
flat-checks-bad: $(flat_netlists) $(flat_parasitics)
	mkdir -p $(FLAT_DIR)
	! $(flat_env) MODE=func CORNER=SS CHECK_CASE=tests/cases/flat_timing_uncertainty.tcl $(STA) scripts/flat_timing.tcl \
	  > $(FLAT_DIR)/bad_timing.log
	tail -n 1 $(FLAT_DIR)/bad_timing.log | grep ': FAIL$$'
	! $(flat_env) CORNER=SS CHECK_CASE=tests/cases/clock_insertion_late_lane.tcl $(STA) scripts/clock_insertion.tcl \
	  > $(FLAT_DIR)/bad_insertion.log
	tail -n 1 $(FLAT_DIR)/bad_insertion.log | grep ': FAIL$$'
	! $(flat_env) CORNER=TT CHECK_CASE=tests/cases/slvt_share_swapped.tcl $(STA) scripts/slvt_share.tcl \
	  > $(FLAT_DIR)/bad_slvt_share.log
	tail -n 1 $(FLAT_DIR)/bad_slvt_share.log | grep ': FAIL$$'

# POWER FIGURES AND IR MAPS
# Activity comes from the bench on both final netlists; power and the enable checks from the typical corner with the
# extracted parasitics; the IR maps at 1.25 times full load from each level's database.
power = build/power
final_nets = build/$(top)/6_final.v build/lane/6_final.v
power_env = TOP_NETLIST=build/$(top)/6_final.v LANE_NETLIST=build/lane/6_final.v \
  TOP_SPEF=build/$(top)/6_final.spef LANE_SPEF=build/lane/6_final.spef

.PHONY: power-figures ir-lane ir-top power-bad ir-bad activity-bad
$(power)/activity/windows.txt: $(final_nets) $(call stamps,scripts/power_activity.sh scripts/power_window_tb.sv \
  tb/edge_validator_tb.sv)
	NUM_THREADS=$(NUM_THREADS) scripts/power_activity.sh $(final_nets) $(power)/activity

power-figures: $(power)/activity/windows.txt build/$(top)/6_final.spef build/lane/6_final.spef
	$(power_env) WINDOWS=$< REPORT_DIR=$(power)/figures sta -no_init -exit -threads $(NUM_THREADS) \
	  scripts/power_figures.tcl

ir-lane: power-figures
	LEVEL=lane ODB=build/lane/6_final.odb SPEF=build/lane/6_final.spef VCD=$(power)/activity/full_load.vcd \
	  FIGURES_DIR=$(power)/figures REPORT_DIR=$(power)/ir QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/ir_maps.tcl

ir-top: power-figures build/$(top)/bumps.txt
	LEVEL=$(top) ODB=build/$(top)/6_final.odb SPEF=build/$(top)/6_final.spef VCD=$(power)/activity/full_load.vcd \
	  BUMPS=build/$(top)/bumps.txt LANE_LIB=build/lane/lane_typical.lib FIGURES_DIR=$(power)/figures \
	  REPORT_DIR=$(power)/ir QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/ir_maps.tcl

# Each must fail on its bad input.
power-bad: $(power)/activity/windows.txt
	! $(power_env) WINDOWS=tests/cases/power_windows_swapped.txt ACTIVITY_DIR=$(power)/activity \
	  REPORT_DIR=$(power)/figures_bad sta -no_init -exit -threads $(NUM_THREADS) scripts/power_figures.tcl

ir-bad: power-figures
	! LEVEL=$(top) ODB=build/$(top)/6_final.odb SPEF=build/$(top)/6_final.spef VCD=$(power)/activity/full_load.vcd \
	  BUMPS=tests/cases/bumps_one_corner.txt LANE_LIB=build/lane/lane_typical.lib FIGURES_DIR=$(power)/figures \
	  REPORT_DIR=$(power)/ir_bad QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/ir_maps.tcl

# The activity case must fail on the silent lane's bench, not on a missing input: in the first clean make run it
# ran before the top's netlist existed and failed with 'no netlist'.
activity-bad: build/$(top)/6_final.v
	mkdir -p $(power)
	! scripts/power_activity.sh build/$(top)/6_final.v tests/cases/power_lane_silent.v $(power)/activity_bad \
	  > $(power)/activity_bad.log 2>&1
	cat $(power)/activity_bad.log
	! grep -q "ACTIVITY FAIL \(arguments\|no netlist\|no Liberty\|cell models\|Verilator build\)" $(power)/activity_bad.log

# HAND-OFF VIEWS
# Each level's abstract, timing at each corner, final netlist, parasitics, layout and the SDC of each mode, under
# build/views with the level's name. Built files are linked rather than copied, because the top's stream and
# parasitics take several hundred megabytes. The platform has one set of extraction rules, so each corner's
# parasitics are the same extraction under the corner's name.
.PHONY: views lane-views top-views gds-check-bad lane-sdc-bad signoff lane-signoff top-signoff own-checks
PYTHON_EXE ?= python3
views = build/views
view_corners = slow typical fast
level_views = $(addprefix $(views)/$(1),.lef .v .gds _func.sdc _shift.sdc \
  $(foreach corner,$(view_corners),_$(corner).lib _$(corner).spef))

views: lane-views top-views
lane-views: $(call level_views,lane) build/lane/gds_check.log
top-views: $(call level_views,$(top)) build/$(top)/gds_check.log

$(addprefix $(views)/lane,.lef $(foreach corner,$(view_corners),_$(corner).lib)): $(views)/%: build/lane/%
	mkdir -p $(@D)
	ln -f $< $@

$(addprefix $(views)/$(top),.lef $(foreach corner,$(view_corners),_$(corner).lib)): $(views)/%: build/$(top)/%
	mkdir -p $(@D)
	ln -f $< $@

$(views)/%.v: build/%/6_final.v
	mkdir -p $(@D)
	ln -f $< $@

$(views)/%.gds: build/%/6_final.gds
	mkdir -p $(@D)
	ln -f $< $@

$(views)/%_slow.spef $(views)/%_typical.spef $(views)/%_fast.spef: build/%/6_final.spef
	mkdir -p $(@D)
	for corner in $(view_corners); do ln -f $< $(views)/$*_$$corner.spef; done

# SDC VIEWS
# Each mode's SDC is read on the level's final database and parasitics at SS and written out whole, so the port
# delays name their reference register and the file needs neither sdc.tcl nor the top's query for the cfg_clk gate.
# A fresh session must then read it with every query matched and time the level as the committed SDC did. The file
# takes its name only when that check passes.
view_logs = $(views)_logs
sdc_view_scripts = flow/sdc_view.tcl scripts/sdc_view_check.tcl flow/libraries.tcl

$(views)/lane_%.sdc: build/lane/6_final.odb build/lane/6_final.spef \
  $(call stamps,constraints/lane_%.sdc $(sdc_view_scripts))
	mkdir -p $(@D) $(view_logs)
	$(stage_lane) MODE=$* SDC_FILE=$@.part $(OPENROAD) flow/sdc_view.tcl > $(view_logs)/lane_$*.log
	$(stage_lane) SDC_FILE=$@.part SDC_LOG=$(view_logs)/lane_$*.log $(OPENROAD) scripts/sdc_view_check.tcl \
	  > $(view_logs)/lane_$*_check.log || (grep '^FAIL' $(view_logs)/lane_$*_check.log; false)
	mv $@.part $@

$(views)/$(top)_%.sdc: build/$(top)/6_final.odb build/$(top)/6_final.spef build/lane/lane.lef build/lane/lane_slow.lib \
  $(call stamps,constraints/$(top)_%.sdc $(sdc_view_scripts))
	mkdir -p $(@D) $(view_logs)
	$(stage_top) MODE=$* SDC_FILE=$@.part $(OPENROAD) flow/sdc_view.tcl > $(view_logs)/$(top)_$*.log
	$(stage_top) SDC_FILE=$@.part SDC_LOG=$(view_logs)/$(top)_$*.log $(OPENROAD) scripts/sdc_view_check.tcl \
	  > $(view_logs)/$(top)_$*_check.log || (grep '^FAIL' $(view_logs)/$(top)_$*_check.log; false)
	mv $@.part $@

# The check must fail on the lane's functional SDC with its clock removed, on the query that now matches nothing.
lane-sdc-bad: $(views)/lane_func.sdc
	tclsh tests/cases/sdc_view_no_clock.tcl $< $(view_logs)/lane_func_bad.sdc
	! $(stage_lane) SDC_FILE=$(view_logs)/lane_func_bad.sdc SDC_LOG=$(view_logs)/lane_func.log $(OPENROAD) \
	  scripts/sdc_view_check.tcl > $(view_logs)/lane_func_bad_check.log
	grep -q "^FAIL constraint matches nothing: .* clock 'clk' not found" $(view_logs)/lane_func_bad_check.log

# A lane cell in the stream must hold the lane's layout, not an empty outline, and the memories must be empty cells,
# since the platform has no layout for them. The log takes its name only when the check passes.
build/%/gds_check.log: build/%/6_final.gds $(call stamps,scripts/gds_check.py)
	HARD_BLOCKS="$($*_HARD_BLOCKS)" $(PYTHON_EXE) scripts/gds_check.py $< $* > $@.part || (tail -n 5 $@.part; false)
	mv $@.part $@

# The check must fail on the top's stream with a lane cell cut to its outline, a wire above M6 in it and a shape in
# one memory, and name each of the three.
gds-check-bad: build/$(top)/6_final.gds
	! HARD_BLOCKS=lane CHECK_CASE=tests/cases/gds_lane_outline.py $(PYTHON_EXE) scripts/gds_check.py $< $(top) \
	  > build/$(top)/gds_check_bad.log
	grep -q "^FAIL lane has no cells" build/$(top)/gds_check_bad.log
	grep -q "^FAIL lane has shapes on M7" build/$(top)/gds_check_bad.log
	grep -q "^FAIL fakeram7_256x32 has layout" build/$(top)/gds_check_bad.log

# SIGN-OFF
# Every level from the committed files to GDS, the sign-off command on the lane and then on the top, and the
# project's own checks. It takes hours; run it with -k to see every miss.
signoff: lane-signoff top-signoff own-checks

# The top's sign-off reads the lane's report, so the lane signs off first. A lane miss must not stop make -k
# from signing off the top, so the lane's run keeps its verdict in a file and lane-signoff judges that file.
lane-signoff: build/signoff/lane.verdict
	@tail -n 1 $< | grep -q '^SIGNOFF PASS' || (tail -n 1 $<; false)

build/signoff/lane.verdict: lane-views
	mkdir -p build/signoff
	signoff run signoff/lane.toml --out build/signoff/lane | tee $@.part
	mv $@.part $@

top-signoff: top-views build/$(top)/bumps.toml | build/signoff/lane.verdict
	signoff run signoff/$(top).toml --out build/signoff/$(top)

own-checks: lane-check top-check lane-check-bad lane-place-check-bad lane-scan lane-scan-bad top-scan \
  gds-check-bad lane-sdc-bad flat-checks flat-checks-bad four-state four-state-bad four-state-final power-figures \
  ir-lane ir-top power-bad ir-bad activity-bad bench-two-spheres bench-two-spheres-bad

# CONTINUOUS INTEGRATION
# The function checks run beside the lane's flow; both must pass.
.PHONY: ci ci-function ci-lane ci-early
ci:
	$(MAKE) ci-function > build/ci_function.log 2>&1 & function=$$!; \
	$(MAKE) ci-lane ci-early; flow=$$?; \
	wait $$function; result=$$?; \
	cat build/ci_function.log; \
	test $$flow -eq 0 -a $$result -eq 0

ci-function:
	mkdir -p build
	signoff run signoff/edge_validator.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci_function
	signoff run signoff/lane.toml --only coverage -j 6 --out build/signoff/ci_lane_coverage
	$(MAKE) four-state four-state-bad bench-two-spheres

# FOUR-STATE SIMULATION
# No control output may be unknown after reset. Exit status 1 is a failed check and 2 a run that could not be made,
# so the failing case must end with 1.
.PHONY: four-state four-state-bad four-state-final
four-state:
	scripts/four_state.sh --out build/four_state

four-state-bad:
	scripts/four_state.sh --out build/four_state_bad --patch tests/cases/four_state_unreset_valid.patch; test $$? -eq 1

four-state-final: build/edge_validator/6_final.v build/lane/6_final.v
	scripts/four_state.sh --out build/four_state_final build/edge_validator/6_final.v build/lane/6_final.v

ci-lane: lane-place lane-place-check lane-check lane-check-bad lane-place-check-bad

ci-early: build/lane/4_place.odb build/$(top)/1_synth.v
	signoff run signoff/lane.toml --early build/lane/4_place.odb --out build/signoff/ci_lane_early
	signoff run signoff/$(top).toml --early build/$(top)/1_synth.v --out build/signoff/ci_top_early

# TWO SPHERES A CYCLE
# The lane is built at one sphere a cycle, so sign-off's bench never elaborates the credits and the second lookup
# pipe. These targets run the same bench on a copy of the RTL with the lanes at two. The failing case takes a credit
# in every cycle without an issue, which slows the conflicting arm past its 16 cycles a pose.
.PHONY: bench-two-spheres bench-two-spheres-bad
bench-two-spheres:
	scripts/bench_two_spheres.sh --out build/bench_two_spheres

bench-two-spheres-bad:
	mkdir -p build
	scripts/bench_two_spheres.sh --out build/bench_two_spheres_bad --only conflicts \
	  --patch tests/cases/credits_taken_when_idle.patch > build/bench_two_spheres_bad.log; test $$? -eq 1
	grep -q "FAIL +test=conflicts: BENCH FAIL conflict_cycles_per_pose is .* more than 16.0" \
	  build/bench_two_spheres_bad.log

# TEST CASES
# The generated files are committed; this target writes them again from the reference model.
.PHONY: cases
cases:
	python3 model/make_cases.py tests/cases

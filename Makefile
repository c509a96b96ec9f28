export FLOW_HOME ?= /opt/orfs/flow
export NUM_THREADS ?= 4
export MACROS = fakeram_256x64 fakeregfile_64x64 fakeram7_64x256 fakeram7_256x32

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
OPENROAD = openroad -exit -no_init -threads $(NUM_THREADS)

# LEVELS
# The lane is hardened alone and read by the top through its abstract.
lane_HARD_BLOCKS =
edge_validator_HARD_BLOCKS = lane
top = edge_validator

stage_env = LEVEL=$* BUILD_DIR=build/$* HARD_BLOCKS="$($*_HARD_BLOCKS)"

.PHONY: all lane top lane-% top-% clean-lane clean-top
.SECONDARY:
.DELETE_ON_ERROR:

all: lane-place top-place

lane: lane-place
top: top-place

lane-synth: build/lane/1_synth.v
lane-floorplan: build/lane/2_floorplan.odb
lane-pdn: build/lane/3_pdn.odb
lane-place: build/lane/4_place.odb
lane-abstract: build/lane/lane.lef build/lane/lane_slow.lib
lane-check: build/lane/4_place.odb
	$(stage_lane) $(OPENROAD) scripts/floorplan_check.tcl
lane-images: build/lane/4_place.odb
	$(stage_lane) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/images.tcl > build/lane/images.log

top-synth: build/$(top)/1_synth.v
top-floorplan: build/$(top)/2_floorplan.odb
top-pdn: build/$(top)/3_pdn.odb
top-place: build/$(top)/4_place.odb
top-check: build/$(top)/4_place.odb
	$(stage_top) $(OPENROAD) scripts/floorplan_check.tcl
top-images: build/$(top)/4_place.odb
	$(stage_top) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/images.tcl > build/$(top)/images.log

stage_lane = LEVEL=lane BUILD_DIR=build/lane HARD_BLOCKS=""
stage_top = LEVEL=$(top) BUILD_DIR=build/$(top) HARD_BLOCKS=lane

# The check must fail on this floorplan, which breaks one rule of each kind.
lane-check-bad: build/lane/4_place.odb
	! $(stage_lane) CHECK_CASE=tests/cases/floorplan_bad_lane.tcl $(OPENROAD) scripts/floorplan_check.tcl

# SYNTHESIS
build/%/1_synth.v: $(RTL_FILES) flow/synth.tcl
	mkdir -p build/$*
	$(stage_env) RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl -l build/$*/1_synth.log > /dev/null

# FLOORPLAN
build/%/2_floorplan.odb: build/%/1_synth.v flow/floorplan.tcl flow/libraries.tcl flow/%/settings.tcl flow/%/macros.tcl flow/%/pins.tcl constraints/%_func.sdc
	$(stage_env) $(OPENROAD) flow/floorplan.tcl > build/$*/2_floorplan.log

build/$(top)/2_floorplan.odb: build/lane/lane.lef build/lane/lane_slow.lib

# POWER GRID
build/%/3_pdn.odb: build/%/2_floorplan.odb flow/pdn.tcl flow/%/pdn.tcl
	$(stage_env) $(OPENROAD) flow/pdn.tcl > build/$*/3_pdn.log

# PLACEMENT
build/%/4_place.odb: build/%/3_pdn.odb flow/place.tcl constraints/%_func.sdc
	$(stage_env) $(OPENROAD) flow/place.tcl > build/$*/4_place.log

# LANE ABSTRACT
build/lane/lane.lef build/lane/lane_slow.lib &: build/lane/4_place.odb flow/abstract.tcl
	$(stage_lane) $(OPENROAD) flow/abstract.tcl > build/lane/abstract.log

clean-lane:
	rm -rf build/lane
clean-top:
	rm -rf build/$(top)

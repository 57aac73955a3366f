# Physical flow through placement

FLOW_HOME ?= /opt/orfs/flow
PYTHON3 ?= python3
FLOW_KLAYOUT_PYTHON ?= $(PYTHON_EXE)

export FLOW_TOP := gingham_eq
export FLOW_DIR ?= build/flow
export FLOW_RESULTS = $(FLOW_DIR)
export FLOW_REPORTS = $(FLOW_DIR)/reports
export FLOW_RTL ?= $(shell $(PYTHON3) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Threads
export FLOW_THREADS ?= 4
export FLOW_PLACE_THREADS ?= 8

# Kit views, slow corner; the first Vt gives the flops, ties and clock buffers
export FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_LIB_DIR := $(FLOW_PLATFORM)/lib/NLDM
FLOW_VT := LVT RVT SLVT
FLOW_VT_TAG := L R SL
export FLOW_LIBS := $(foreach vt,$(FLOW_VT), \
  $(FLOW_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(FLOW_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(FLOW_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(FLOW_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(FLOW_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
export FLOW_MACRO_LIBS := $(FLOW_LIB_DIR)/fakeram7_256x32.lib $(FLOW_LIB_DIR)/fakeram_256x64.lib
export FLOW_TECH_LEF := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef
export FLOW_LEFS := $(foreach tag,$(FLOW_VT_TAG),$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(FLOW_PLATFORM)/lef/fakeram7_256x32.lef $(FLOW_PLATFORM)/lef/fakeram_256x64.lef
export FLOW_RC := $(FLOW_PLATFORM)/setRC.tcl
export FLOW_TRACKS := $(FLOW_PLATFORM)/openRoad/make_tracks.tcl
FLOW_KIT_VARS := FLOW_RESIZE_DONT_USE FLOW_LIBS FLOW_MACRO_LIBS FLOW_TECH_LEF FLOW_LEFS FLOW_THREADS

# Cells that repair must not use. Scan flops may be resized, unlike in
# synthesis, which must leave them out.
export FLOW_RESIZE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DHL* DLL*

# Constraints
export FLOW_SDC ?= constraints/func.sdc

# Synthesis
export FLOW_PARAMETERS ?=
export FLOW_ABC_TARGET_PS := 700
export FLOW_SYNTH_ARGS := -booth -arith_tree -extra-map +/choices/kogge-stone.v
export FLOW_DFF_LIB := $(FLOW_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Synthesis maps flops to DFFHQN only. DFFHQx4 has no scan twin, and the
# scan flops replace the plain ones after the floorplan.
export FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
export FLOW_ABC_DRIVER := BUFx2_ASAP7_75t_L
export FLOW_ABC_LOAD := 4
export FLOW_TIEHI := TIEHIx1_ASAP7_75t_L H
export FLOW_TIELO := TIELOx1_ASAP7_75t_L L

# Floorplan
export FLOW_CORE_UTILIZATION ?= 0.52
export FLOW_ASPECT := 2

# Outline fixed at RTL freeze: 52% of the synthesized cells and macros
FLOW_RELEASE_CORE_SIZE := 239.760 119.880
export FLOW_CORE_SIZE ?= $(FLOW_RELEASE_CORE_SIZE)
export FLOW_CHANNEL_UM := 10
export FLOW_MACRO_HALO_UM := 1.08
export FLOW_TAP_DISTANCE_UM := 25
# M5 power straps: width, spacing, pitch and the first strap's center from the core edge (um)
export FLOW_M5_STRAPS := 0.12 0.072 5.4 0.3

# Placement
export FLOW_PLACE_DENSITY ?= 0.60
export FLOW_SIGNAL_LAYERS := M2-M7
export FLOW_CLOCK_LAYERS := M4-M7
export FLOW_SCAN_CHAINS := 8
export FLOW_MAX_FANOUT := 24

FLOW_STAGE = $(PYTHON3) flow/stage.py --dir $(FLOW_DIR)
FLOW_OPENROAD = openroad -no_init -no_splash -exit
FLOW_ODB_PYTHON = openroad -python -no_splash -exit

.PHONY: flow flow-synth flow-floorplan flow-macros flow-pins flow-taps flow-pdn flow-scan \
  flow-global-place flow-stitch flow-detail-place flow-timing flow-check flow-check-fails flow-image flow-clean

flow: flow-detail-place flow-check flow-check-fails flow-timing

flow-synth:
	@mkdir -p $(FLOW_REPORTS)
	$(FLOW_STAGE) 1_synth --inputs flow/synth.tcl $(FLOW_RTL) \
	  --vars FLOW_RTL FLOW_PARAMETERS FLOW_LIBS FLOW_MACRO_LIBS FLOW_ABC_TARGET_PS FLOW_SYNTH_ARGS FLOW_DFF_LIB FLOW_DONT_USE FLOW_ABC_DRIVER FLOW_ABC_LOAD FLOW_TIEHI FLOW_TIELO \
	  --outputs 1_synth.v -- yosys -c flow/synth.tcl

flow-floorplan: flow-synth
	$(FLOW_STAGE) 2_1_floorplan --after 1_synth --inputs flow/floorplan.tcl flow/load.tcl $(FLOW_SDC) \
	  --vars $(FLOW_KIT_VARS) FLOW_SDC FLOW_CORE_UTILIZATION FLOW_ASPECT FLOW_CORE_SIZE \
	  --outputs 2_1_floorplan.odb -- $(FLOW_OPENROAD) flow/floorplan.tcl

flow-macros: flow-floorplan
	$(FLOW_STAGE) 2_2_macros --after 2_1_floorplan --inputs flow/macros.tcl flow/load.tcl \
	  --vars $(FLOW_KIT_VARS) FLOW_CHANNEL_UM FLOW_MACRO_HALO_UM \
	  --outputs 2_2_macros.odb -- $(FLOW_OPENROAD) flow/macros.tcl

flow-pins: flow-macros
	$(FLOW_STAGE) 2_3_pins --after 2_2_macros --inputs flow/pins.tcl flow/load.tcl \
	  --vars $(FLOW_KIT_VARS) FLOW_M5_STRAPS \
	  --outputs 2_3_pins.odb -- $(FLOW_OPENROAD) flow/pins.tcl

flow-taps: flow-pins
	$(FLOW_STAGE) 2_4_taps --after 2_3_pins --inputs flow/taps.tcl flow/load.tcl \
	  --vars $(FLOW_KIT_VARS) FLOW_MACRO_HALO_UM FLOW_TAP_DISTANCE_UM \
	  --outputs 2_4_taps.odb -- $(FLOW_OPENROAD) flow/taps.tcl

flow-pdn: flow-taps
	$(FLOW_STAGE) 2_5_pdn --after 2_4_taps --inputs flow/pdn.tcl flow/load.tcl \
	  --vars $(FLOW_KIT_VARS) FLOW_M5_STRAPS \
	  --outputs 2_5_pdn.odb -- $(FLOW_OPENROAD) flow/pdn.tcl

flow-scan: flow-pdn
	$(FLOW_STAGE) 2_6_scan --after 2_5_pdn --inputs flow/scan_swap.tcl flow/load.tcl \
	  --vars $(FLOW_KIT_VARS) \
	  --outputs 2_6_scan.odb -- $(FLOW_OPENROAD) flow/scan_swap.tcl

flow-global-place: flow-scan
	$(FLOW_STAGE) 3_1_global_place --after 2_6_scan --inputs flow/global_place.tcl flow/load.tcl $(FLOW_SDC) \
	  --vars $(FLOW_KIT_VARS) FLOW_SDC FLOW_PLACE_THREADS FLOW_PLACE_DENSITY FLOW_SIGNAL_LAYERS FLOW_CLOCK_LAYERS \
	  --outputs 3_1_global_place.odb -- $(FLOW_OPENROAD) flow/global_place.tcl

flow-stitch: flow-global-place
	$(FLOW_STAGE) 3_2_stitch --after 3_1_global_place --inputs flow/scan_stitch.tcl flow/load.tcl $(FLOW_SDC) \
	  --vars $(FLOW_KIT_VARS) FLOW_SDC FLOW_SCAN_CHAINS FLOW_SIGNAL_LAYERS FLOW_CLOCK_LAYERS \
	  --outputs 3_2_stitch.odb -- $(FLOW_OPENROAD) flow/scan_stitch.tcl

flow-detail-place: flow-stitch
	$(FLOW_STAGE) 3_3_place --after 3_2_stitch --inputs flow/detail_place.tcl flow/load.tcl $(FLOW_SDC) \
	  --vars $(FLOW_KIT_VARS) FLOW_SDC FLOW_PLACE_THREADS FLOW_MAX_FANOUT FLOW_SIGNAL_LAYERS FLOW_CLOCK_LAYERS \
	  --outputs 3_3_place.odb 3_3_place.def -- $(FLOW_OPENROAD) flow/detail_place.tcl

flow-timing: flow-detail-place
	$(FLOW_STAGE) 3_4_timing --after 3_3_place --inputs flow/report_timing.tcl flow/load.tcl $(FLOW_SDC) \
	  --vars $(FLOW_KIT_VARS) FLOW_SDC FLOW_SIGNAL_LAYERS FLOW_CLOCK_LAYERS \
	  --outputs reports/place_timing.rpt -- $(FLOW_OPENROAD) flow/report_timing.tcl

flow-check: flow-detail-place
	$(FLOW_ODB_PYTHON) flow/check_floorplan.py $(FLOW_DIR)/3_3_place.odb > $(FLOW_REPORTS)/check_floorplan.txt 2>&1; \
	  status=$$?; cat $(FLOW_REPORTS)/check_floorplan.txt; exit $$status

# The floorplan check must reject a placed database with one macro flipped,
# and one with the clock pin moved onto a power strap
flow-check-fails: flow-detail-place
	$(FLOW_ODB_PYTHON) flow/flip_macro.py $(FLOW_DIR)/3_3_place.odb $(FLOW_DIR)/check_flipped.odb
	@if $(FLOW_ODB_PYTHON) flow/check_floorplan.py $(FLOW_DIR)/check_flipped.odb > $(FLOW_REPORTS)/check_flipped.txt 2>&1; then \
	  echo "check_floorplan passed a flipped macro"; exit 1; fi
	@grep -q "^FAIL macro rows, orientation" $(FLOW_REPORTS)/check_flipped.txt || { cat $(FLOW_REPORTS)/check_flipped.txt; exit 1; }
	@echo "check_floorplan rejects the flipped macro, as it must"
	$(FLOW_ODB_PYTHON) flow/shift_clock_pin.py $(FLOW_DIR)/3_3_place.odb $(FLOW_DIR)/check_clock_pin.odb
	@if $(FLOW_ODB_PYTHON) flow/check_floorplan.py $(FLOW_DIR)/check_clock_pin.odb > $(FLOW_REPORTS)/check_clock_pin.txt 2>&1; then \
	  echo "check_floorplan passed a clock pin on a power strap"; exit 1; fi
	@grep -q "clk's M5 track" $(FLOW_REPORTS)/check_clock_pin.txt || { cat $(FLOW_REPORTS)/check_clock_pin.txt; exit 1; }
	@echo "check_floorplan rejects the clock pin on a power strap, as it must"

flow-image: flow-detail-place
	$(FLOW_KLAYOUT_PYTHON) flow/image.py $(FLOW_DIR)/3_3_place.def $(FLOW_REPORTS)/place.png

flow-clean:
	rm -rf $(FLOW_DIR)

# ============================================================================
# Makefile : physical flow of the channel and the chip
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

LEVELS := channel chip
STAGES := synth floorplan scan pdn place

# ----------------------------------------------------------------------------
# Level targets
# ----------------------------------------------------------------------------
ifeq ($(LEVEL),)

.PHONY: all $(LEVELS) chip-route chip-final channel-cts channel-final clean-channel clean-chip ci \
        check-floorplan scan-shift xcheck signoff release
all: chip

# Landing checks, the project's test command
ci:
	scripts/ci.sh

check-floorplan: chip
	openroad -no_init -exit scripts/check_floorplan.tcl

# Scan shift through every chain, and the four-state reset check
scan-shift: chip
	scripts/scan_shift.sh

xcheck:
	scripts/xcheck.sh

channel:
	$(MAKE) LEVEL=channel final views

chip: channel
	$(MAKE) LEVEL=chip place image

chip-route: chip
	$(MAKE) LEVEL=chip route

# Both levels to GDS
chip-final: channel
	$(MAKE) LEVEL=chip final image

# Both levels to GDS, sign-off at each level and the project's own checks
signoff:
	scripts/signoff.sh

# Hand-off views of both levels, with their manifest
release: chip-final
	scripts/release.sh

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(level)-$(stage))):
	$(MAKE) LEVEL=$(firstword $(subst -, ,$@)) $(lastword $(subst -, ,$@))

channel-views:
	$(MAKE) LEVEL=channel views

# Clock tree and routing, for the channel alone
channel-cts channel-final:
	$(MAKE) LEVEL=channel $(lastword $(subst -, ,$@))

# A script of one's own in the level's settings, e.g. to inspect a database
channel-run chip-run:
	$(MAKE) LEVEL=$(firstword $(subst -, ,$@)) run SCRIPT=$(SCRIPT)

clean-channel clean-chip:
	rm -rf build/$(subst clean-,,$@)

else

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF   := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export STDCELL_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_LIB_TYP  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
STDCELL_LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# Cells kept from synthesis and repair
# Flops map to sg13g2_dfrbpq_1 alone, the twin of the scan flop.
export DONT_USE_CELLS := sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf* \
                         sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dl* \
                         sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* \
                         sg13g2_einvn_*

# Tools
export THREADS := 6
export TMPDIR := /tmp
export FLOW_SCRIPTS := $(CURDIR)/flow/scripts
export BUILD_DIR := $(CURDIR)/build/$(LEVEL)
export CORNER ?= slow
export WIRE_MODEL ?=
YOSYS    := yosys
OPENROAD := openroad -no_init -no_splash -exit
TIMED     = /usr/bin/time -f "$@ %e s" -a -o $(BUILD_DIR)/run_times.txt

include flow/$(LEVEL).mk

export EXTRA_LEFS
export LIBS_SLOW := $(STDCELL_LIB_SLOW) $(EXTRA_LIBS_SLOW)
export LIBS_TYP  := $(STDCELL_LIB_TYP) $(EXTRA_LIBS_TYP)
export LIBS_FAST := $(STDCELL_LIB_FAST) $(EXTRA_LIBS_FAST)

B := $(BUILD_DIR)

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------
# A stage reruns when the checksum of its own inputs changes, or when the
# stage before it was rebuilt. A stamp is rewritten only when its text changes.
STAMP_synth     := flow/scripts/synth.tcl flow/scripts/abc.script $(RTL_FILES)
STAMP_floorplan := flow/scripts/common.tcl flow/scripts/floorplan_$(LEVEL).tcl $(SDC_FILE) \
                   $(EXTRA_LEFS) $(EXTRA_LIBS_SLOW)
STAMP_scan      := flow/scripts/common.tcl flow/scripts/scan_swap.tcl
STAMP_pdn       := flow/scripts/common.tcl flow/scripts/pdn_$(LEVEL).tcl
STAMP_place     := flow/scripts/common.tcl flow/scripts/place.tcl flow/scripts/scan_stitch.tcl flow/scripts/spares.tcl \
                   $(SCAN_SEGMENT_FILES)
STAMP_views     := flow/scripts/common.tcl flow/scripts/abstract.tcl
STAMP_route     := flow/scripts/common.tcl flow/scripts/route.tcl
STAMP_image     := flow/scripts/image.tcl flow/scripts/image.py
STAMP_cts       := flow/scripts/common.tcl flow/scripts/cts.tcl flow/scripts/macro_clock.tcl flow/scripts/clock_sinks.tcl
STAMP_hold      := flow/scripts/common.tcl flow/scripts/test_repair.tcl $(SDC_FILE)
STAMP_droute    := flow/scripts/common.tcl flow/scripts/droute.tcl flow/scripts/pin_diodes.tcl
STAMP_eco       := flow/scripts/common.tcl flow/scripts/eco.tcl flow/scripts/clock_sinks.tcl
STAMP_fix       := flow/scripts/common.tcl flow/scripts/eco_fix.tcl flow/scripts/eco.tcl
STREAM_SCRIPT   ?= flow/scripts/stream.py
STAMP_stream    := $(STREAM_SCRIPT) flow/scripts/fill.py $(BLOCK_GDS)

SETTINGS_synth     := TOP RTL_FILES CLOCK_PERIOD_PS BLACKBOX_LIBS BLACKBOX_MODULES DONT_USE_CELLS
SETTINGS_floorplan := SIGNOFF_MODE SDC_FILE DIE_AREA CORE_AREA $(FLOORPLAN_SETTINGS)
SETTINGS_scan      := SCAN_ENABLE_PINS
SETTINGS_pdn       := $(PDN_SETTINGS)
SETTINGS_place     := BUFFER_PORTS STATIC_PORTS SCAN_IN_PINS SCAN_OUT_PINS SCAN_BUCKET SCAN_SEGMENT_FILES \
                      SETUP_MARGIN PLACE_DENSITY ROUTING_LAYERS WIRE_MODEL SPARE_PITCH SPARE_REACH SPARE_CELLS
SETTINGS_views     :=
SETTINGS_route     := ROUTING_LAYERS
SETTINGS_image     :=
SETTINGS_cts       := CTS_BUFFERS CTS_SINK_BUFFER CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_BUFFER_DISTANCE CTS_LEAF_REACH SRAM_CLOCK_BRANCH \
                      CTS_TOP_LEAF_BUFFER CTS_SINK_REACH CTS_FANOUT_SPLIT \
                      SETUP_MARGIN HOLD_MARGIN ROUTING_LAYERS WIRE_MODEL
SETTINGS_hold      := SETUP_MARGIN HOLD_MARGIN DONT_USE_CELLS WIRE_MODEL
SETTINGS_droute    := ROUTING_LAYERS FILL_CELLS ANTENNA_ITERATIONS ANTENNA_MARGIN WIRE_MODEL GROUTE_REPAIR GROUTE_ARGS \
                      SETUP_MARGIN HOLD_MARGIN PIN_DIODE_MASTERS PIN_DIODE_DRIVERS
SETTINGS_eco       := ROUTING_LAYERS FILL_CELLS ANTENNA_ITERATIONS ANTENNA_MARGIN WIRE_MODEL ECO_ROUNDS \
                      ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_MEND_SETUP CLOCK_SINK_REACH ECO_STAGE_SLEW ECO_CLOCK_FANOUT ECO_CLOCK_SLEW
SETTINGS_fix       := ROUTING_LAYERS FILL_CELLS GROUTE_ARGS ANTENNA_ITERATIONS ANTENNA_MARGIN ECO_FANOUT_BUFFER ECO_BLOCK_HOLD_MARGIN ECO_BLOCK_HOLD_CELL \
                      ECO_HOLD_BLOCKS ECO_MEND_SETUP WIRE_MODEL ECO_CLOCK_DIODE_MASTERS \
                      ECO_MACRO_ANTENNA_MASTERS ECO_MACRO_ANTENNA_MARGIN ECO_FIX_ROUNDS
SETTINGS_stream    := CELL_GDS FILL_LAYERS FILL_EDGE FILL_ORIGIN_STEPS $(STREAM_SETTINGS)

FORCE:
$(B)/%.stamp: FORCE
	@mkdir -p $(B)/logs
	@{ md5sum $(STAMP_$*) && echo '$(foreach v,$(SETTINGS_$*),$(v)=$($(v)))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: synth floorplan scan pdn place views route image cts hold final run
synth:     $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
scan:      $(B)/2_scan.odb
pdn:       $(B)/2_pdn.odb
place:     $(B)/3_place.odb
views:     $(B)/views/$(TOP)_fast.lib
route:     $(B)/4_groute.odb
image:     $(B)/3_place.png
cts:       $(B)/4_cts.odb
hold:      $(B)/4_hold.odb
final:     $(B)/6_final.gds

run:
	$(OPENROAD) $(SCRIPT)

$(B)/1_synth.v: $(B)/synth.stamp
	$(TIMED) $(YOSYS) -q -l $(B)/logs/1_synth.log -c flow/scripts/synth.tcl

$(B)/2_floorplan.odb: $(B)/1_synth.v $(B)/floorplan.stamp
	$(TIMED) $(OPENROAD) flow/scripts/floorplan_$(LEVEL).tcl 2>&1 | tee $(B)/logs/2_floorplan.log

$(B)/2_scan.odb: $(B)/2_floorplan.odb $(B)/scan.stamp
	$(TIMED) $(OPENROAD) flow/scripts/scan_swap.tcl 2>&1 | tee $(B)/logs/2_scan.log

$(B)/2_pdn.odb: $(B)/2_scan.odb $(B)/pdn.stamp
	$(TIMED) $(OPENROAD) flow/scripts/pdn_$(LEVEL).tcl 2>&1 | tee $(B)/logs/2_pdn.log

$(B)/3_place.odb: $(B)/2_pdn.odb $(B)/place.stamp
	$(TIMED) $(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(B)/logs/3_place.log

# One session a corner, so a view never mixes the clock-to-output of two corners
$(B)/views/$(TOP)_fast.lib: $(B)/6_final.odb $(B)/views.stamp
	@mkdir -p $(B)/views
	for corner in slow typ fast; do \
	  CORNER=$$corner $(TIMED) $(OPENROAD) flow/scripts/abstract.tcl 2>&1 | tee $(B)/logs/4_views_$$corner.log || exit 1; \
	done

$(B)/4_groute.odb: $(B)/3_place.odb $(B)/route.stamp
	$(TIMED) $(OPENROAD) flow/scripts/route.tcl 2>&1 | tee $(B)/logs/4_groute.log

$(B)/3_place.png: $(B)/3_place.odb $(B)/image.stamp
	$(TIMED) $(OPENROAD) flow/scripts/image.tcl 2>&1 | tee $(B)/logs/3_image.log
	$(PYTHON_EXE) flow/scripts/image.py 2>&1 | tee -a $(B)/logs/3_image.log

$(B)/4_cts.odb: $(B)/3_place.odb $(B)/cts.stamp
	$(TIMED) $(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(B)/logs/4_cts.log

# Repair in the test modes, one session a mode
$(B)/4_hold.odb: $(B)/4_cts.odb $(B)/hold.stamp
	cp $(B)/4_cts.odb $(B)/4_hold.odb.tmp
	mv $(B)/4_hold.odb.tmp $(B)/4_hold.odb
	for mode in shift capture; do \
	  SIGNOFF_MODE=$$mode $(TIMED) $(OPENROAD) flow/scripts/test_repair.tcl 2>&1 | tee $(B)/logs/4_hold_$$mode.log || { rm -f $@; exit 1; }; \
	done

$(B)/5_route.odb: $(B)/4_hold.odb $(B)/droute.stamp
	$(TIMED) $(OPENROAD) flow/scripts/droute.tcl 2>&1 | tee $(B)/logs/5_route.log

# Extraction and repair rounds, each step in a session of its own
$(B)/6_eco.rounds: $(B)/5_route.odb $(B)/eco.stamp
	cp $(B)/5_route.odb $(B)/6_eco.odb
	cp $(B)/reports/5_route_drc.rpt $(B)/reports/6_route_drc.rpt
	rm -f $(B)/6_eco*.status $(B)/6_eco_stages_*.txt $(B)/6_eco_clock_pins.txt
	: > $(B)/logs/6_eco.log
	rounds=0; \
	while :; do \
	  ECO_STEP=check $(TIMED) $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee -a $(B)/logs/6_eco.log || exit 1; \
	  for mode in shift capture; do \
	    SIGNOFF_MODE=$$mode ECO_STEP=check $(TIMED) $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee -a $(B)/logs/6_eco.log || exit 1; \
	  done; \
	  if ! cat $(B)/6_eco.status $(B)/6_eco_shift.status $(B)/6_eco_capture.status | grep -q unmet \
	     || [ $$rounds -ge $(ECO_ROUNDS) ]; then break; fi; \
	  rounds=$$((rounds + 1)); \
	  ECO_STEP=repair $(TIMED) $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee -a $(B)/logs/6_eco.log \
	    || { echo "ECO round $$rounds failed, the last routed database stands" | tee -a $(B)/logs/6_eco.log; break; }; \
	done; \
	echo $$rounds > $(B)/6_eco.rounds.tmp
	for mode in shift capture; do \
	  SIGNOFF_MODE=$$mode ECO_STEP=test $(TIMED) $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee -a $(B)/logs/6_eco.log || exit 1; \
	done
	cp $(B)/6_eco.odb $(B)/6_rounds.odb
	mv $(B)/6_eco.rounds.tmp $(B)/6_eco.rounds

# Diodes and fanout splits for what the last route left, then the final
# database. The stage extracts the rounds' database again first, since its
# own checks overwrite the parasitics. The fix routes nets again, so all
# three modes are checked once more, and while a check misses, up to
# ECO_FIX_ROUNDS more repair rounds run, each with its checks and test steps.
$(B)/6_final.odb: $(B)/6_eco.rounds $(B)/fix.stamp
	cp $(B)/6_rounds.odb $(B)/6_eco.odb
	SIGNOFF_MODE=func ECO_STEP=check $(TIMED) $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(B)/logs/6_fix.log
	$(TIMED) $(OPENROAD) flow/scripts/eco_fix.tcl 2>&1 | tee -a $(B)/logs/6_fix.log
	rm -f $(B)/6_eco*.status $(B)/6_eco_stages_*.txt $(B)/6_eco_clock_pins.txt
	for mode in func shift capture; do \
	  SIGNOFF_MODE=$$mode ECO_STEP=check $(TIMED) $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee -a $(B)/logs/6_fix.log || exit 1; \
	done
	rounds=0; \
	while cat $(B)/6_eco.status $(B)/6_eco_shift.status $(B)/6_eco_capture.status | grep -q unmet \
	      && [ $$rounds -lt $(ECO_FIX_ROUNDS) ]; do \
	  rounds=$$((rounds + 1)); \
	  echo "Fix repair round $$rounds" | tee -a $(B)/logs/6_fix.log; \
	  ECO_STEP=repair $(TIMED) $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee -a $(B)/logs/6_fix.log || exit 1; \
	  for mode in func shift capture; do \
	    SIGNOFF_MODE=$$mode ECO_STEP=check $(TIMED) $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee -a $(B)/logs/6_fix.log || exit 1; \
	  done; \
	  for mode in shift capture; do \
	    SIGNOFF_MODE=$$mode ECO_STEP=test $(TIMED) $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee -a $(B)/logs/6_fix.log || exit 1; \
	  done; \
	done
	ECO_STEP=final $(TIMED) $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee -a $(B)/logs/6_eco.log

# A block's fill goes into its own GDS, which is the layout the chip reads
$(B)/6_final.gds: $(B)/6_final.odb $(B)/stream.stamp
	$(TIMED) $(PYTHON_EXE) $(STREAM_SCRIPT) 2>&1 | tee $(B)/logs/6_stream.log
ifeq ($(LEVEL),channel)
	$(TIMED) $(PYTHON_EXE) flow/scripts/fill.py $@ $@ 2>&1 | tee -a $(B)/logs/6_stream.log
endif

endif


# ============================================================================
# eco.mk : erratum E3 fix of the released channel
# ============================================================================

ifndef ECO_MK
ECO_MK := 1

# The released channel build, and the fix's own folder
export ECO_BASE      ?= $(CURDIR)/build/channel
export ECO_BUILD_DIR ?= $(CURDIR)/build/channel-eco

# ----------------------------------------------------------------------------
# Level targets
# ----------------------------------------------------------------------------
ifeq ($(LEVEL),)

.PHONY: channel-eco channel-eco-gds channel-eco-xor channel-eco-xor-test channel-eco-wires-test
channel-eco channel-eco-gds channel-eco-xor channel-eco-xor-test channel-eco-wires-test:
	$(MAKE) -f Makefile -f eco/eco.mk LEVEL=channel $(subst channel-,,$@)

else ifeq ($(LEVEL),channel)

# A session run in the fix's own folder (its views) takes the flow's rules
ifneq ($(abspath $(BUILD_DIR)),$(abspath $(ECO_BUILD_DIR)))

E := $(ECO_BUILD_DIR)
ECO_TIMED = /usr/bin/time -f "$@ %e s" -a -o $(E)/run_times.txt

.PHONY: eco eco-gds eco-xor eco-xor-test eco-wires-test
eco:            $(E)/e3_report.txt
eco-gds:        $(E)/6_final.gds
eco-xor:        $(E)/base_xor.txt
eco-xor-test:   $(E)/base_xor_bad.txt
eco-wires-test: $(E)/wires_bad.txt

# ----------------------------------------------------------------------------
# Fix, routing and extraction
# ----------------------------------------------------------------------------
$(E)/6_final.odb: $(ECO_BASE)/6_final.odb eco/e3_channel.tcl flow/scripts/common.tcl
	@mkdir -p $(E)/logs
	ECO_STEP=change THREADS=4 $(ECO_TIMED) $(OPENROAD) eco/e3_channel.tcl 2>&1 | tee $(E)/logs/e3_change.log

# Timing of the base and of the fix in each mode, one session a mode
$(E)/e3_report.txt: $(E)/6_final.odb $(SDC_FILE)
	for stage in base fix; do \
	  for mode in func shift capture; do \
	    ECO_STEP=timing ECO_TIMING=$$stage SIGNOFF_MODE=$$mode THREADS=4 $(ECO_TIMED) $(OPENROAD) eco/e3_channel.tcl \
	      2>&1 | tee $(E)/logs/e3_timing_$${stage}_$$mode.log || exit 1; \
	  done; \
	done
	cat $(E)/reports/e3_change.rpt $(foreach stage,base fix,$(foreach mode,func shift capture, \
	  $(E)/reports/e3_timing_$(stage)_$(mode).rpt)) > $@

# The wire check must fail on the release itself, in which the changed nets
# keep their old wires and the new nets have none
$(E)/wires_bad.txt: $(E)/6_final.odb $(ECO_BASE)/6_final.odb eco/e3_channel.tcl
	ECO_STEP=wires ECO_WIRES_DB=$(ECO_BASE)/6_final.odb $(ECO_TIMED) $(OPENROAD) eco/e3_channel.tcl \
	  > $(E)/logs/wires_bad.log 2>&1; status=$$?; \
	  cat $(E)/logs/wires_bad.log; \
	  if [ $$status -eq 0 ] || ! grep -q '^FAIL:' $(E)/logs/wires_bad.log \
	     || ! grep -q 'changed, wire equal' $(E)/logs/wires_bad.log; then \
	    echo "FAIL: the wire check did not reject the release"; exit 1; \
	  fi
	echo "PASS: the wire check rejected the release" | tee -a $(E)/logs/wires_bad.log
	cp $(E)/logs/wires_bad.log $@

# ----------------------------------------------------------------------------
# GDS, as the flow streams the channel
# ----------------------------------------------------------------------------
$(E)/6_final.gds: $(E)/6_final.odb $(STREAM_SCRIPT) flow/scripts/fill.py
	BUILD_DIR=$(E) $(ECO_TIMED) $(PYTHON_EXE) $(STREAM_SCRIPT) 2>&1 | tee $(E)/logs/e3_stream.log
	BUILD_DIR=$(E) $(ECO_TIMED) $(PYTHON_EXE) flow/scripts/fill.py $@ $@ 2>&1 | tee -a $(E)/logs/e3_stream.log

# ----------------------------------------------------------------------------
# Base layers against the release
# ----------------------------------------------------------------------------
$(E)/base_xor.txt: $(ECO_BASE)/6_final.gds $(E)/6_final.gds eco/base_xor.py
	$(ECO_TIMED) $(PYTHON_EXE) eco/base_xor.py $(ECO_BASE)/6_final.gds $(E)/6_final.gds \
	  2>&1 | tee $(E)/logs/base_xor.log
	cp $(E)/logs/base_xor.log $@

# The check must fail on a copy with one cell moved by a site
$(E)/base_xor_bad.txt: $(E)/6_final.gds eco/base_xor.py eco/tests/base_xor_bad.sh
	$(ECO_TIMED) eco/tests/base_xor_bad.sh $(E)/6_final.gds 2>&1 | tee $(E)/logs/base_xor_bad.log
	cp $(E)/logs/base_xor_bad.log $@

endif
endif
endif

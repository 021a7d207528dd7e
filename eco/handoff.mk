# ============================================================================
# handoff.mk : views and chip layout of the E3 fix
# ============================================================================

ifndef HANDOFF_MK
HANDOFF_MK := 1

export ECO_CHANNEL := $(CURDIR)/build/channel-eco
export ECO_CHIP    := $(CURDIR)/build/chip-eco

ifeq ($(LEVEL),)

.PHONY: channel-eco-views chip-eco chip-eco-xor release-eco

# Timing views and abstract of the fixed channel, one corner a session
channel-eco-views:
	for corner in slow typ fast; do \
	  $(MAKE) --no-print-directory LEVEL=channel run SCRIPT=flow/scripts/abstract.tcl \
	    BUILD_DIR=$(ECO_CHANNEL) CORNER=$$corner 2>&1 | tee $(ECO_CHANNEL)/logs/4_views_$$corner.log || exit 1; \
	done

# The chip's own database is unchanged; its GDS takes the fixed channel
chip-eco:
	$(MAKE) --no-print-directory LEVEL=chip eco-gds

# Base layers of the chip's GDS against the release's
chip-eco-xor:
	$(PYTHON_EXE) eco/base_xor.py build/chip/6_final.gds $(ECO_CHIP)/6_final.gds \
	  2>&1 | tee $(ECO_CHIP)/logs/base_xor.log

# Hand-off views of release 1.3
release-eco:
	RELEASE_DIR=build/release-eco \
	RELEASE_CHANNEL_ORIGIN="6_final.odb of make channel-eco (erratum E3 fix, eco/e3_channel.tcl)" \
	RELEASE_VIEWS_ORIGIN="make channel-eco-views" \
	  scripts/release.sh $(ECO_CHIP) $(ECO_CHANNEL)

else ifeq ($(LEVEL),chip)

.PHONY: eco-gds
eco-gds:
	mkdir -p $(ECO_CHIP)/logs
	cp $(B)/6_final.odb $(B)/6_final.def $(foreach corner,slow typ fast,$(B)/6_final_$(corner).spef) $(ECO_CHIP)/
	BUILD_DIR=$(ECO_CHIP) BLOCK_GDS=$(ECO_CHANNEL)/6_final.gds $(PYTHON_EXE) $(STREAM_SCRIPT) \
	  2>&1 | tee $(ECO_CHIP)/logs/6_stream.log

endif
endif

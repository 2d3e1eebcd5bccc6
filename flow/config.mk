export DESIGN_NAME = harbinger_enc
export DESIGN_NICKNAME = harbinger_enc
export PLATFORM = asap7

export VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SDC_FILE = constraints/func.sdc

# macros
export RAM_NAMES = fakeram_256x128 fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach ram,$(RAM_NAMES),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(RAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

# corners; the SRAMs have a single view, read at both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = LVT RVT SLVT

include flow/synth.mk
include flow/floorplan.mk
include flow/place.mk
include flow/cts.mk

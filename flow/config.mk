# Synthesis settings for OpenROAD-flow-scripts
DESIGN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM = asap7
export DESIGN_NAME = cupola_ssu
export DESIGN_NICKNAME = cupola_ssu

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(DESIGN_ROOT)/rtl/*.sv))
export SDC_FILE = $(DESIGN_ROOT)/constraints/func.sdc

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
# The register files ship no layout, so the GDS merge leaves them empty.
export GDS_ALLOW_EMPTY = fake.*

# Libraries
# The platform defaults to the fast corner. LVT comes first, so flops and
# clock buffers are LVT, and the T1 compare only closes in LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Mapping
# The stock full-adder map and ABC inside Yosys's own synth give slow adders
# and compares at this clock. The later ABC pass maps with the speed script.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Flat synthesis keeps the anchor buffers, which carry a keep attribute and
# keep their path in the instance name (u_write_tracker.u_t2_advance_keep.u_buffer).
export SYNTH_HIERARCHICAL = 0

# Kutno-UWD synthesis settings

KUTNO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = kutno_uwd
export PLATFORM = sky130hd

# Sources and constraints
export VERILOG_FILES = $(KUTNO_ROOT)/rtl/uwd_pkg.sv \
                       $(filter-out %/uwd_pkg.sv,$(sort $(wildcard $(KUTNO_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(KUTNO_ROOT)/constraints/kutno_uwd_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 12500

# SRAM run-time views
SRAM_VIEWS = $(KUTNO_ROOT)/build/views
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                         $(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
                         $(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# Corners
# The SRAMs ship one typical view, which serves both corners under a wider derate.
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Synthesis
# Map for delay with the area script and plain adders, and skip the early ABC pass; at ss this shortens
# a pipeline stage by about a third for some 10% more area.
export ABC_AREA = 1
export ADDER_MAP_FILE :=
# State machines keep their RTL encoding, so registers compare one to one with the RTL
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_HIERARCHICAL = 0
# Map register arrays word by word as written, so that every flip-flop keeps its RTL name
export SYNTH_CANONICALIZE_TCL = $(KUTNO_ROOT)/flow/synth_names.tcl
# Register arrays up to 6144 bits are meant as flops; the SRAMs are macros
export SYNTH_MEMORY_MAX_BITS = 8192

# Run settings
export TMPDIR = /tmp
export NUM_CORES = 4
export WORK_HOME = $(KUTNO_ROOT)/build/orfs

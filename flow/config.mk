export DESIGN_NAME = acq
export PLATFORM = sky130hd

# sources
export VERILOG_FILES = $(sort $(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/acq_func.sdc

# sram views from scripts/sram_views.sh
VIEWS ?= build/acq/views
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(VIEWS)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(VIEWS)/$(macro).lib)

# corners, with the typical-only sram view in both
KIT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# synthesis
# ABC's area script maps for delay, and the platform's full and half adders
# take the partial products, which leaves about half the cells and nets of
# a mapping without them (runs/synthesis-width.rst). Yosys's own quick ABC
# pass is left out, since it breaks up the adder structure first.
export ABC_AREA = 1
export SYNTH_ARGS = -noabc

# The SDC gives its period through a variable, which the flow doesn't parse.
export ABC_CLOCK_PERIOD_IN_PS = 13333

# The quarter-wave sine table (512 rows of 15 bits as read) is a constant
# table, which synthesis maps to logic.
export SYNTH_MEMORY_MAX_BITS = 8192

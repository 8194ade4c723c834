# synthesis of the top with agg_tile as a hardened macro, seen through its abstract
export DESIGN_NAME = agg_top
export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export SYNTH_HDL_FRONTEND = slang
# the top's own units; agg_tile comes from its Liberty
TOP_UNITS = agg_pkg agg_clock_gate agg_reset_pipe agg_ingress_retime agg_credit_return agg_beat_skid agg_pack agg_top
export VERILOG_FILES = $(foreach unit,$(TOP_UNITS),$(PROJECT_ROOT)/rtl/$(unit).sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/agg_top.sdc
export SDC_MODE = flow
export ABC_CLOCK_PERIOD_IN_PS = 1000

# the tile's views; its Liberty makes synthesis keep agg_tile as a black box
TILE_LEF ?= $(PROJECT_ROOT)/build/agg_tile/agg_tile.lef
TILE_LIB ?= $(PROJECT_ROOT)/build/agg_tile/agg_tile_SS.lib
export ADDITIONAL_LEFS = $(TILE_LEF)
export ADDITIONAL_LIBS = $(TILE_LIB)

# the platform's list plus DFFHQx4, which has no scan twin; make's command line carries it
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

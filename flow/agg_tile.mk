# synthesis
export DESIGN_NAME = agg_tile
export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export SYNTH_HDL_FRONTEND = slang
TILE_UNITS = agg_pkg agg_clock_gate agg_ingress agg_compare_exchange agg_sort_layer agg_sort agg_reduce \
  agg_carry_adder agg_carry agg_egress agg_tile
export VERILOG_FILES = $(foreach unit,$(TILE_UNITS),$(PROJECT_ROOT)/rtl/$(unit).sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/agg_tile.sdc
export SDC_MODE = flow
export ABC_CLOCK_PERIOD_IN_PS = 1000

# the stock adder map ripples the carry's 32-bit adds through FAx1 and HAxp5 and left the
# placed tile 200 ps short; without it and without the generic pre-mapping, ABC keeps the
# RTL's prefix adders and the tile placed with 83 ps to spare
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# the platform's list plus DFFHQx4, which has no scan twin; make's command line carries it
# because the platform sets the list outright
LEVEL_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# floorplan
# the core is sized for 52% at the end of the flow; the clock tree, hold buffers and sizing
# grew the cell area by 6.4% over the scan netlist in run tile-final-2
export TILE_UTILIZATION = 0.52
export TILE_GROWTH = 1.07
export TILE_ASPECT = 1.2
export TILE_MARGIN = 1.08
export PIN_LAYER = M5

# every port is on the north edge, which faces the spine. Ingress takes the west half in row
# order and egress the east half in slot order, so that the egress buses of the two tiles of a
# column face each other across the spine where the column merge sits. Clock, reset and scan
# sit in the middle, between the ingress control and the egress handshake.
export PIN_ORDER = ing_data ing_row_valid ing_valid ing_cfg ing_credit \
  clk rst_n scan_en scan_in scan_out \
  egr_ready egr_valid egr_slot_valid egr_kind egr_data
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# power grid
# at the placed tile's estimated power (28 mW at TT, activity 0.3) straps every 10.8 um
# dropped 2.5 mV on half the rails and 6.3 mV on the worst 1%, over the 4.2 mV share;
# every 5.4 um they drop 0.5 and 1.5 mV
export STRAP_PITCH = 5.4

# placement
export PLACE_DENSITY = 0.60

# scan chains, stitched by placement in bands of two rows
export SCAN_CHAINS = 4
export SCAN_BAND = 2.16

# clock tree and timing repair
# the platform estimates clock wires at 51 ohm/um, while the tree's M5 has 19, and a tree of
# the strongest buffers keeps insertion and slew low
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export CTS_BUFFERS = BUFx12_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export SETUP_MARGIN = 10
export HOLD_MARGIN = 5
# input port paths, whose hold sign-off reads up to 5 ps below the flow, are buffered at
# global route while within this margin
export PORT_HOLD_MARGIN = 15
export SLEW_MARGIN = 10

# routing
export ROUTE_ADJUSTMENT = 0.25

# views for the top, from the flow mode, which times every port
export VIEW_CORNERS = slow typical fast
export VIEW_MODE = flow

# checks
SDC_MODES = flow func capture shift

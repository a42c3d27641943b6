export DESIGN_NAME     = akermanite_fq
export DESIGN_NICKNAME = akermanite_fq
export PLATFORM        = asap7

# SOURCES
# The RTL clock gate is a behavioural latch and AND. Synthesis reads the
# ICG instance in flow/fq_clock_gate.sv in its place.
RTL_CLOCK_GATE           := $(shell grep -l '^\s*module\s\+fq_clock_gate\b' rtl/*.sv 2>/dev/null)
export VERILOG_FILES      = $(filter-out $(RTL_CLOCK_GATE),$(sort $(wildcard rtl/*.sv))) flow/fq_clock_gate.sv
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = flow/akermanite_fq.sdc

ENTRIES                  ?= 32
export VERILOG_TOP_PARAMS = ENTRIES $(ENTRIES)

# MACROS
MACRO_NAMES            = fakeram7_64x28 fakeram7_64x256 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# SYNTHESIS
# LVT comes first, so flops and clock buffers are LVT. ABC maps for the B0
# period, since the lookup loop must meet 1.111 ns at placement.
export ASAP7_USE_VT   = LVT SLVT
export CORNER         = WC
export DFF_LIB_FILE   = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export SYNTH_SCRIPT   = flow/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1111

# CORNERS
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# Macros are placed as the floorplan starts (FOOTPRINT_TCL), and the pins
# after the power grid, clear of its straps. With FOOTPRINT_TCL set, the
# stock pin placement leaves them alone.
export PRE_FLOORPLAN_TCL     = flow/floorplan.tcl
export FOOTPRINT_TCL         = flow/macros.tcl
export POST_FLOORPLAN_TCL    = flow/scan_replace.tcl
export PDN_TCL               = flow/pdn.tcl
export POST_PDN_TCL          = flow/pins.tcl
export FLOORPLAN_UTILIZATION = 52
export FLOORPLAN_ASPECT      = 1.3
export MACRO_ROWS_HALO_X     = 1.0
export MACRO_ROWS_HALO_Y     = 1.08

# ROUTING LAYERS
export LAYER_PARASITICS_FILE = flow/layer_rc.tcl
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
# Routability-driven placement took a third of the global placement time at
# 67,000 cells and 52% utilization, which the CI budget does not allow.
export PLACE_DENSITY          = 0.62
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = flow/supplies.tcl
export SCAN_CHAINS            = 16
export SCAN_CONTROL_CHAINS    = 2

# DESIGN REPAIR
# Sign-off found slew over its 0.32 ns limit at 124 pins after the flow had
# repaired to the limit itself, since its extraction and corners differ from
# the flow's estimates. Repair aims 20% inside the slew and capacitance limits.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

export SKIP_REPORT_METRICS = 1

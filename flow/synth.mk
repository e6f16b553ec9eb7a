# SYNTHESIS
# Slow corner, LVT first so that flops and clock buffers are LVT. DONT_USE_CELLS
# is given on make's command line, because the platform overwrites it.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          :=
export ABC_AREA                = 0
export SYNTH_CANONICALIZE_TCL  = $(FLOW_DIR)synth_names.tcl

# ABC maps for the 900 MHz period that placement is held to.
export ABC_CLOCK_PERIOD_IN_PS  = 1111

# ----------------------------------------------------------------------------
# stage_model.tcl    Timing model of the stage margins
# ----------------------------------------------------------------------------
# The stage margins apply to the slack timed under this model, which the
# stage report sources after its own reports and before its figures.

# Functional mode
# The flow's constraints leave scan_en free so that repair sees the shift
# paths, but the extracted slack that the margins predict is timed in func
# mode. Hold scan_en at 0 here, or a shift path at the core period sets the
# placed figure.
set_case_analysis 0 [get_ports scan_en]

# Clocks stay as the stage has them, ideal at placement and propagated from
# the clock tree on. A planned SRAM clock lead at placement widened the
# spread of the placement error between blocks, so it is not applied.

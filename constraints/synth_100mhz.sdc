set sdc_mode flow
source [file join [file dirname [info script]] core_clock_100mhz.sdc]
source [file join [file dirname [info script]] vpc_slice.sdc]

# synthesis times with ideal clocks, so the core clock keeps room for what the built tree takes from a path: its
# skew and the derate on the branches below the common point, 0.45 ns between the synthesis estimate and the
# first global route of the grade's trial build on the same endpoints
set_clock_uncertainty -setup [expr {$core_setup_uncertainty + 0.45}] [get_clocks core_clk]

# =============================================================================
# shift.sdc : scan shift mode of the segment
# =============================================================================

source /opt/signoff/sdc.tcl

# =============================================================================
# Clocks
# =============================================================================

create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# =============================================================================
# Mode
# =============================================================================

# Shift mode holds both scan controls high. The clock mux then passes
# scan_clk, and the divider gates pass every pulse through their test enable.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# =============================================================================
# Loads, drivers and derates
# =============================================================================

set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register file macro has only a typical view, so it is derated by 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# =============================================================================
# Ports
# =============================================================================

set scan [at_mean_arrival scan_clk]

set_input_delay  {*}$scan -max 4000 [all_inputs -no_clocks]
set_input_delay  {*}$scan -min 1000 [all_inputs -no_clocks]
set_output_delay {*}$scan -max 4000 [all_outputs]
set_output_delay {*}$scan -min 0    [all_outputs]

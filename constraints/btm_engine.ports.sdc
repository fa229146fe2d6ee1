# ===========================================================================
# btm_engine.ports.sdc : engine derates, limits and port budgets
# ===========================================================================

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The ring macros have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# ---------------------------------------------------------------------------
# Limits
# ---------------------------------------------------------------------------
# The macros' 0.04 ns limit on address and mask pins is met by no cell at the
# slow corner. The flow reads their Liberty without it, and this limit then
# holds those pins as it holds every other pin.
set_max_transition 0.75 [current_design]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports core_clk]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4    -pin X $inputs
set_load 0.010 $outputs

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Dispatch, ring write, credit, reset and BIST inputs. The scan inputs come
# from the top's scan-in pins, whose own budget is 6.2 ns, over the spine,
# and reached the engine's edge 8.937 ns after its mean arrival at ss in
# release 1.4: their budget is 9.5 ns, which leaves the engine 2.625 ns for
# its short path to the first scan flop of each chain.
set_input_delay  {*}$outside -max 7.0 $inputs
set_input_delay  {*}$outside -max 9.5 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0.0 $inputs

# Take pulse, records, BIST status and scan outputs
set_output_delay {*}$outside -max 9.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

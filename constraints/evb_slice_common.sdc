# Electrical limits, port loads and derates shared by both modes

# Drivers and loads at the boundary
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports s_axi_* -filter "direction == output"]

# The kit's own limit on every pin. The SRAM view asks for 0.04 ns at its
# inputs, which no driver meets, so the flow reads a copy without it and the
# block is held to this limit instead.
set_max_transition 1.5 [current_design]

# On-chip variation, 5% on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has only a typical view, so its arcs get 10% at every corner
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

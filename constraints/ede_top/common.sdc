# Top level: settings shared by every mode (ps, fF)

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The capture FIFO macros have a typical view only, so they get twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Drivers and loads at the ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Clock domain crossings of the capture FIFOs, in every mode. Each is bounded
# by one core period, which keeps the bits of a Gray pointer within a cycle of
# each other at its synchronizer, and has no hold check, since the two clocks
# are unrelated. The capture clock runs slower, so its period would not bound
# the core side.
set write_pointers [get_cells {g_group*.u_fifo/write_gray*}]
set write_pointer_syncs [get_pins {g_group*.u_fifo/u_write_pointer_sync.meta*/D}]
# Write pointer into the core domain
set_max_delay -ignore_clock_latency 941 -from $write_pointers -to $write_pointer_syncs
set_false_path -hold -from $write_pointers -to $write_pointer_syncs

set read_pointers [get_cells {g_group*.u_fifo/read_gray*}]
set read_pointer_syncs [get_pins {g_group*.u_fifo/u_read_pointer_sync.meta*/D}]
# Read pointer into the capture domain, bounded and without hold as above
set_max_delay -ignore_clock_latency 941 -from $read_pointers -to $read_pointer_syncs
set_false_path -hold -from $read_pointers -to $read_pointer_syncs

# A tag entry is written at least two core edges before its pop, and is read
# only once the write pointer has passed its synchronizer, so the core side
# takes it steady.
set tags [get_cells {g_group*.u_fifo/tag_store*}]
set tag_readers [get_pins {g_group*.u_fifo/cap_tag*/D g_group*.u_fifo/cap_data*/D}]
# Tag entries into the core side's output registers
set_max_delay -ignore_clock_latency 941 -from $tags -to $tag_readers
set_false_path -hold -from $tags -to $tag_readers

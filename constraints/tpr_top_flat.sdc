# Crossings inside the partitions, for the top read flat with the partitions'
# netlists; the partitions' own SDC bounds them, and their views hide them.
foreach index {0 1 2 3} {
  set partition u_port$index
  set port_clock [get_clocks clk_p$index]

  # Synchronizer first stages: Gray pointers, settings toggle, port levels.
  set first_stages [get_pins $partition/*.stage1*/D]
  set_max_delay 7.5 -ignore_clock_latency -from [all_clocks] -to $first_stages
  # No hold check between asynchronous clocks.
  set_false_path -hold -from [all_clocks] -to $first_stages

  # Write FIFO rows, read by the core-side head register once the synchronized
  # write pointer shows them written.
  set fifo_rows [get_cells $partition/u_record_fifo.g_row*.stored*]
  set fifo_head [get_pins $partition/u_record_fifo.head*/D]
  set_max_delay 7.5 -ignore_clock_latency -from $fifo_rows -to $fifo_head
  # No hold check between asynchronous clocks.
  set_false_path -hold -from $fifo_rows -to $fifo_head

  # Credit FIFO entries, read on the port clock once the synchronized write
  # pointer shows them written.
  set credit_entries [get_cells $partition/u_credit.entry*]
  set_max_delay 7.5 -ignore_clock_latency -from $credit_entries -to $port_clock
  # No hold check between asynchronous clocks.
  set_false_path -hold -from $credit_entries -to $port_clock
}

T1: first placement of the top
==============================

The top was synthesized with the partition as a black box (39,947 cells
without buffers and ties, 9,380 flops, 472 clock gates) and placed on the
strip against the views of P1's partition::

    strip                  8062.08 x 1617.84 um (4.98:1)
    top region             1969.92 x 1617.84 um, x 3046.08 to 5016.00
    read registers             512 placed under the bank pins
    utilization               51.8 %

Global route with layer adjustments of 0.65, 0.5 and 0.15 had no overflow
(Metal2 39.6%, Metal3 45.3%, Metal4 17.6%, Metal5 22.0%, TopMetal1 1.0%), so
the banks in the southern part with the logic by the north pins leave the
wiring over the banks light. The bank read path had +0.995 ns and the record
path across the strip +2.43 ns, but clk_core missed by 11.19 ns with 2,025
failing endpoints, all in two RTL blocks::

      wns_ns    tns_ns count  start -> end
     -11.190     -74.6     7  u_engine.field[]/Q -> flushed_count[]/D
      -4.818    -180.4    64  u_engine.field[]/Q -> stage_data[]/D
      -3.486   -1570.1   512  u_engine.field[]/Q -> u_table.g_entry[].entry_state[]/D
      -2.934    -623.0   256  u_engine.field[]/Q -> u_engine.open_context[]/D
      -2.042    -613.1   620  event_code[]/Q -> port_count_flat[]/D

An extra ``repair_timing`` on the placed database only reached -12.43 ns, so
the fix is in the RTL: the flushed-session population count is pipelined
after the flush decision, the record engine looks the block state up a cycle
ahead from registered indices, and the counters register the selected value
before the increment. The top's scan stage also failed: its 9,380 flops need
more than four chains of 2,000, so the top now has six chains of its own.

// Checks shared by the reset testbenches

  localparam integer MAX_CONTROLS = 64;

  reg released = 1'b0;
  reg before_reset = 1'b0;
  integer samples = 0;
  integer controls = 0;
  integer unknown_before = 0;
  integer scan_out_unknown = 0;
  integer core_edges = 0;
  integer first_access = 0;
  integer record_samples = 0;
  integer credit_samples = 0;
  integer unknown_count [0:MAX_CONTROLS-1];
  real first_unknown [0:MAX_CONTROLS-1];
  string labels [0:MAX_CONTROLS-1];

  // A reduction XOR of the signal is X when any bit is X or Z.
  task check_control(input integer index, input string label, input reg reduced);
    begin
      if (index >= controls) controls = index + 1;
      labels[index] = label;
      if (reduced !== 1'b0 && reduced !== 1'b1) begin
        if (before_reset) begin
          unknown_before = unknown_before + 1;
        end else begin
          if (unknown_count[index] == 0) first_unknown[index] = $realtime;
          unknown_count[index] = unknown_count[index] + 1;
        end
      end
    end
  endtask

  // Each scan_out follows the last flop of its chain, often a write FIFO row
  // that has no reset, so it is counted but not failed in functional mode.
  task check_scan_out(input reg reduced);
    if (!before_reset && reduced !== 1'b0 && reduced !== 1'b1) scan_out_unknown = scan_out_unknown + 1;
  endtask

  task run(input string access_label);
    integer index;
    integer failing;
    begin
      for (index = 0; index < MAX_CONTROLS; index = index + 1) begin
        unknown_count[index] = 0;
        first_unknown[index] = 0.0;
      end

      // Every flop starts at X, so the controls must show X before the reset.
      #(BEFORE_RESET_NS);
      before_reset = 1'b1;
      sample_controls;
      before_reset = 1'b0;
      $display("before reset: %0d of %0d controls unknown", unknown_before, controls);

      rst_n = 1'b0;
      #(RESET_NS);
      rst_n = 1'b1;
      released = 1'b1;
      $display("reset: rst_n low for %0.1f ns, released at %0.3f ns", RESET_NS, $realtime);

      repeat (CYCLES) begin
        @(negedge clk_core);
        samples = samples + 1;
        sample_controls;
      end

      failing = 0;
      for (index = 0; index < controls; index = index + 1) begin
        if (unknown_count[index] != 0) failing = failing + 1;
        $display("control %-32s unknown %0d of %0d first %0.3f", labels[index], unknown_count[index],
                 samples, first_unknown[index]);
      end
      $display("scan_out unknown in %0d of %0d samples", scan_out_unknown, samples);
      $display("first access: %s high after core edge %0d", access_label, first_access);
      $display("activity: a record valid in %0d samples, a credit valid in %0d", record_samples, credit_samples);
      $display("reset-sim finished: %0d controls, %0d core cycles, %0d failing", controls, samples, failing);
      $finish;
    end
  endtask

// =============================================================================
// enable_check.v
// Every input value of the patch's enable logic against its formula
// =============================================================================

`timescale 1ns / 1ps

module enable_check;

  reg  [15:0] high_n;
  reg         low_full_n, event_n, valid_n, repeat_n;
  wire        malformed, malformed_n, evictions, evictions_n, evictions_carry_n, repeated, repeated_n;
  integer     value, checked, faults;

  malformed_enable u_malformed (.high_n(high_n), .low_full_n(low_full_n), .event_n(event_n),
                                .enable(malformed), .enable_n(malformed_n));
  evictions_enable u_evictions (.high_n(high_n), .low_full_n(low_full_n), .event_n(event_n),
                                .enable(evictions), .enable_n(evictions_n), .enable_n_carry(evictions_carry_n));
  repeated_enable  u_repeated  (.high_n(high_n), .low_full_n(low_full_n), .valid_n(valid_n),
                                .repeat_n(repeat_n), .enable(repeated), .enable_n(repeated_n));

  // enable = event & ~(low_full & &count_high), from the QN pins
  function automatic expected(input [15:0] high_n, input low_full_n, input event_seen);
    expected = event_seen & ~(~low_full_n & (&(~high_n)));
  endfunction

  task automatic check(input [8*16-1:0] name, input event_seen, input enable, input enable_n);
    reg want;
    begin
      want    = expected(high_n, low_full_n, event_seen);
      checked = checked + 1;
      if (enable !== want || enable_n !== ~want) begin
        faults = faults + 1;
        if (faults <= 5)
          $display("FAIL  %0s: high_n %h low_full_n %b event %b gives enable %b enable_n %b, want %b",
                   name, high_n, low_full_n, event_seen, enable, enable_n, want);
      end
    end
  endtask

  initial begin
    checked = 0;
    faults  = 0;
    for (value = 0; value < (1 << 19); value = value + 1) begin
      // The two single-event counters read valid_n as their event and
      // are checked once, with repeat_n low.
      {repeat_n, valid_n, low_full_n, high_n} = value[18:0];
      event_n = valid_n;
      #1;
      if (!repeat_n) begin
        check("malformed", ~event_n, malformed, malformed_n);
        check("evictions", ~event_n, evictions, evictions_n);
        check("evictions carry", ~event_n, evictions, evictions_carry_n);
      end
      check("repeated", ~valid_n & ~repeat_n, repeated, repeated_n);
    end
    if (faults == 0 && checked == (5 << 18))
      $display("PASS  %0d checks over every input value, no fault", checked);
    else
      $error("FAIL  %0d faults in %0d checks", faults, checked);
    $finish;
  end

endmodule

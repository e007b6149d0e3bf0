// Switching activity of the top's sustained workload, from the start of the solver to its last record.
module power_window;

  string path;

  // The SAIF's duration counts from time 0, but its toggles and high times only from the start of
  // the dump, so the script takes the start away from the duration.
  initial begin
    if (!$value$plusargs("saif=%s", path)) begin
      path = "workload.saif";
    end
    wait (akaroa_xs_tb.ctrl_value[0]);
    @(posedge akaroa_xs_tb.clk);
    $display("WINDOW open at %0.0f ps, cycle %0d", $realtime * 1000.0, akaroa_xs_tb.cycle);
    $dumpfile(path);
    $dumpvars(0, akaroa_xs_tb.dut);

    // The bench raises force_ready once every record of the stream has come out, and only waits
    // and reads counters after that, so the run ends there.
    wait (akaroa_xs_tb.force_ready);
    @(posedge akaroa_xs_tb.clk);
    $display("WINDOW close at %0.0f ps, cycle %0d, last record in cycle %0d, %0d records, %0d failures",
             $realtime * 1000.0, akaroa_xs_tb.cycle, akaroa_xs_tb.last_record_edge, akaroa_xs_tb.records_total,
             akaroa_xs_tb.failures);
    $dumpflush;
    $finish;
  end

endmodule

bind akaroa_xs_tb power_window u_power_window ();

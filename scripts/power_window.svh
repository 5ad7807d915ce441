// Activity files of the power windows
//
// The SAIF writer of Verilator ignores $dumpoff and $dumpon. A file opened late
// by $dumpvars counts its DURATION and T0 from time 0 and takes every bit
// as 0 before it opened, so a bit that is 1 then counts one toggle too many.
// A file is written only when it closes. Each window is therefore written
// as two files, PREFIX.NAME.before.saif up to the window's start and
// PREFIX.NAME.saif over the window, each opened 1 ps after its first bound
// and closed 1 ps after its last, so that its DURATION is that bound. A
// file's toggle count is odd exactly where the bit is 1 at its end, so the
// window's toggles are its own file's count less the parity of the file
// before it. The including module defines POWER_SCOPE.

  bit windows_written = 1'b0;

  // Wait until time at_ps, in a step of its own, then 1 ps more. The time is
  // copied before any arithmetic, since Verilator 5.046 takes $realtime as
  // whole ns inside a product.
  task automatic pass_bound(longint at_ps);
    real now_ns;
    now_ns = $realtime;
    if (now_ns * 1000.0 >= at_ps)
      $fatal(1, "power_window: bound %0d ps is not after %0.3f ns", at_ps, now_ns);
    #(at_ps / 1000.0 - now_ns);
    now_ns = $realtime;
    if (longint'($rtoi(now_ns * 1000.0 + 0.5)) != at_ps)
      $fatal(1, "power_window: reached %0.3f ns, not the bound %0d ps", now_ns, at_ps);
    #0.001;
  endtask

  // Close the open file; the writer has no other call for it than the model's own
  task automatic close_activity();
    $c("vlSymsp->_traceDumpClose();");
  endtask

  task automatic open_activity(string file);
    $dumpfile(file);
    $dumpvars(0, `POWER_SCOPE);
  endtask

  // Write the files of each window, in time order, from time 0 on
  task automatic write_windows(string prefix, string names[$], longint from_ps[$], longint to_ps[$]);
    if (names.size() == 0)
      $fatal(1, "power_window: no power window for %s", prefix);
    if ($realtime != 0.0)
      $fatal(1, "power_window: the activity of %s must start at time 0", prefix);
    open_activity({prefix, ".", names[0], ".before.saif"});
    for (int w = 0; w < names.size(); w++) begin
      if (w > 0) begin
        pass_bound(to_ps[w - 1]);
        close_activity();
        open_activity({prefix, ".", names[w], ".before.saif"});
      end
      pass_bound(from_ps[w]);
      close_activity();
      open_activity({prefix, ".", names[w], ".saif"});
    end
    pass_bound(to_ps[names.size() - 1]);
    close_activity();
    windows_written = 1'b1;
    $display("power_window: %0d windows of %s written, the last up to %0.3f ns", names.size(), prefix,
             to_ps[names.size() - 1] / 1000.0);
  endtask

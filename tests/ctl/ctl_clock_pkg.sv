// Core clock period of the control benches, taken from the run's options.
package ctl_clock_pkg;

  // core_clk period in ps, 1.0 ns unless +period_ns gives another
  function automatic real core_period_ps();
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    return period_ns * 1000.0;
  endfunction

endpackage

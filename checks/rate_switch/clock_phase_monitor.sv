// ============================================================================
// clock_phase_monitor.sv : high and low phases of one clock net
// ============================================================================
`timescale 1ps/1fs
module clock_phase_monitor #(
  parameter real MIN_PHASE = 500.0,
  parameter real PERIOD_A  = 1250.0,
  parameter real PERIOD_B  = 1666.7
) (
  input logic clk,
  input logic enable
);

  // State-dependent cell delays move single edges by about a picosecond (the
  // test mux's delay follows scan_clk), so a period is matched within 5 ps.
  localparam real MATCH = 5.0;

  string name = "clock";
  real   min_high;
  real   min_low;
  real   max_low;
  real   min_switch_low;
  real   min_high_at;
  real   min_low_at;
  int    highs;
  int    lows;
  int    short_phases;
  int    unknowns;
  int    cycles_a;
  int    cycles_b;
  int    cycles_other;
  int    source_changes;

  real   last_rise;
  real   last_fall;
  logic  previous;
  int    source;

  initial begin
    min_high       = 1.0e12;
    min_low        = 1.0e12;
    max_low        = 0.0;
    min_switch_low = 1.0e12;
    min_high_at    = -1.0;
    min_low_at     = -1.0;
    highs          = 0;
    lows           = 0;
    short_phases   = 0;
    unknowns       = 0;
    cycles_a       = 0;
    cycles_b       = 0;
    cycles_other   = 0;
    source_changes = 0;
    last_rise      = -1.0;
    last_fall      = -1.0;
    previous       = 1'bx;
    source         = -1;
  end

  function automatic void short_phase(string kind, real width, real now);
    short_phases++;
    if (short_phases <= 10)
      $error("%s %s phase of %0.3f ps ending at %0.3f ps, shorter than %0.1f ps", name, kind,
             width, now, MIN_PHASE);
  endfunction

  // Leg of one cycle, from the rise-to-rise period
  function automatic int classify(real period);
    int leg = -1;
    if (period > PERIOD_A - MATCH && period < PERIOD_A + MATCH) begin
      leg = 0;
      cycles_a++;
    end else if (period > PERIOD_B - MATCH && period < PERIOD_B + MATCH) begin
      leg = 1;
      cycles_b++;
    end else
      cycles_other++;
    if (leg >= 0) begin
      if (source >= 0 && leg != source)
        source_changes++;
      source = leg;
    end
    return leg;
  endfunction

  // --------------------------------------------------------------------------
  // Edges
  // --------------------------------------------------------------------------
  // A phase is measured only between two edges of known values, so the start
  // from X is never taken as a phase. An unknown value once enabled fails.
  always @(clk) begin
    real now;
    now = $realtime;
    if (enable) begin
      if (clk === 1'b1 && previous === 1'b0) begin
        if (last_fall >= 0.0) begin
          lows++;
          if (now - last_fall < min_low) begin
            min_low    = now - last_fall;
            min_low_at = now;
          end
          if (now - last_fall > max_low)
            max_low = now - last_fall;
          if (now - last_fall < MIN_PHASE)
            short_phase("low", now - last_fall, now);
        end
        // A cycle of neither period holds the pause of a switch
        if (last_rise >= 0.0 && classify(now - last_rise) < 0 && last_fall > last_rise &&
            now - last_fall < min_switch_low)
          min_switch_low = now - last_fall;
        last_rise = now;
      end else if (clk === 1'b0 && previous === 1'b1) begin
        if (last_rise >= 0.0) begin
          highs++;
          if (now - last_rise < min_high) begin
            min_high    = now - last_rise;
            min_high_at = now;
          end
          if (now - last_rise < MIN_PHASE)
            short_phase("high", now - last_rise, now);
        end
        last_fall = now;
      end else if (clk !== 1'b0 && clk !== 1'b1) begin
        unknowns++;
        last_rise = -1.0;
        last_fall = -1.0;
        if (unknowns <= 10)
          $error("%s is %b at %0.3f ps", name, clk, now);
      end
    end
    previous = clk;
  end

  function automatic int errors();
    return short_phases + unknowns;
  endfunction

  function automatic string report();
    return $sformatf("%s: min high %0.3f ps at %0.1f ns, min low %0.3f ps at %0.1f ns, low phases across a switch %0.1f to %0.1f ps, %0d highs, %0d lows, cycles %0d on hbm_a %0d on hbm_b %0d other, %0d source changes, %0d short, %0d unknown",
                     name, min_high, min_high_at / 1000.0, min_low, min_low_at / 1000.0,
                     min_switch_low, max_low,
                     highs, lows, cycles_a, cycles_b, cycles_other, source_changes, short_phases,
                     unknowns);
  endfunction

endmodule

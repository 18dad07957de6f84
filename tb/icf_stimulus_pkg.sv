// Channel stimulus for the benches
package icf_stimulus_pkg;

  import icf_model_pkg::*;

  localparam real TWO_PI = 6.283185307179586;

  // Burst symbols of one constellation with a narrowband interferer
  class icf_channel_source;
    int constellation;
    real amplitude;
    real frequency;
    real phase;
    int noise;
    int burst_left;
    int gap_left;
    int mode;

    // Modes: 0 burst only, 1 bursts and gaps, 2 gaps only
    function new(int constellation, real amplitude, real frequency, int noise, int mode);
      this.constellation = constellation;
      this.amplitude = amplitude;
      this.frequency = frequency;
      this.noise = noise;
      this.mode = mode;
      phase = TWO_PI * $urandom_range(0, 999) / 1000.0;
      burst_left = $urandom_range(20, 120);
      gap_left = 0;
    endfunction

    // Pick a legal level on one axis
    function int random_level();
      int levels;
      levels = levels_of(constellation);
      return 2 * int'($urandom_range(0, levels - 1)) - (levels - 1);
    endfunction

    function void random_point(output int level_i, output int level_q);
      bit legal;
      do begin
        level_i = random_level();
        level_q = random_level();
        legal = 1;
        if (constellation == 2 && magnitude(level_i) == 5 && magnitude(level_q) == 5) legal = 0;
        if (constellation == 4 && magnitude(level_i) >= 9 && magnitude(level_q) >= 9) legal = 0;
      end while (!legal);
    endfunction

    function int dither();
      return int'($urandom_range(0, 2 * noise)) - noise;
    endfunction

    // Next received symbol
    function void next(output int y_re, output int y_im, output bit gap);
      int level_i;
      int level_q;
      real interferer_re;
      real interferer_im;
      int data_re;
      int data_im;

      // Alternate bursts and gaps
      if (mode == 1 && burst_left == 0 && gap_left == 0) begin
        gap_left = $urandom_range(2, 12);
        burst_left = $urandom_range(20, 120);
      end
      gap = (gap_left > 0) || (mode == 2);
      if (gap_left > 0) gap_left--;
      else if (mode == 1) burst_left--;

      data_re = 0;
      data_im = 0;
      if (!gap) begin
        random_point(level_i, level_q);
        data_re = level_i <<< half_spacing_log2(constellation);
        data_im = level_q <<< half_spacing_log2(constellation);
      end

      interferer_re = amplitude * $cos(phase);
      interferer_im = amplitude * $sin(phase);
      phase = phase + TWO_PI * frequency;
      if (phase > TWO_PI) phase = phase - TWO_PI;

      y_re = sat(data_re + $rtoi(interferer_re) + dither(), 12);
      y_im = sat(data_im + $rtoi(interferer_im) + dither(), 12);
    endfunction
  endclass

  // Clock of one trial in a sweep that steps a word by one clock from trial to trial. Each
  // round of trials starts seven clocks later, which moves the trials to another frame phase
  // when the trial spacing is a whole number of frames.
  function automatic int sweep_clock(int start, int spacing, int trials, int round, int trial);
    return start + spacing * (trials * round + trial) + 7 * round;
  endfunction

  // Slicer error with and without the canceller
  class icf_error_meter;
    real with_canceller;
    real without_canceller;
    int count;

    function new();
      with_canceller = 0.0;
      without_canceller = 0.0;
      count = 0;
    endfunction

    // Gap symbols count their residual noise, burst symbols their slicer error
    function void add(int constellation, int y_re, int y_im, decision_t result);
      int level_i;
      int level_q;
      int raw_re;
      int raw_im;
      if (result.gap) begin
        with_canceller += real'(result.z_re) * result.z_re + real'(result.z_im) * result.z_im;
        without_canceller += real'(y_re) * y_re + real'(y_im) * y_im;
      end else begin
        slice(constellation, y_re, y_im, level_i, level_q);
        raw_re = y_re - (level_i <<< half_spacing_log2(constellation));
        raw_im = y_im - (level_q <<< half_spacing_log2(constellation));
        with_canceller += real'(result.e_re) * result.e_re + real'(result.e_im) * result.e_im;
        without_canceller += real'(raw_re) * raw_re + real'(raw_im) * raw_im;
      end
      count++;
    endfunction

    function real gain_db();
      if (count == 0 || with_canceller <= 0.0) return 0.0;
      return 10.0 * $log10(without_canceller / with_canceller);
    endfunction
  endclass

endpackage

// Dual-polarization QPSK source for one lane, sampled at T/2 through a rotated, mildly dispersed channel.
package aeq_channel_pkg;

  class aeq_channel;

    // CHANNEL
    real rotation;                        // radians
    real phase;                           // radians, between the polarizations
    real dispersion;                      // imaginary neighbour taps at T/2
    real amplitude;                       // of each QPSK component
    real noise;                           // standard deviation of each component

    // SOURCE STATE
    int unsigned random_state;
    real symbol_i[2];
    real symbol_q[2];
    real previous_i[2];
    real previous_q[2];
    real line_i[2][3];                    // T/2 samples before the channel, newest first
    real line_q[2][3];

    function new(int unsigned seed, real rotation_degrees, real phase_degrees, real dispersion_tap, real noise_sigma);
      random_state = seed | 1;
      rotation = rotation_degrees * 3.14159265358979 / 180.0;
      phase = phase_degrees * 3.14159265358979 / 180.0;
      dispersion = dispersion_tap;
      amplitude = 0.5;
      noise = noise_sigma;
      for (int p = 0; p < 2; p++) begin
        symbol_i[p] = 0.0;
        symbol_q[p] = 0.0;
        previous_i[p] = 0.0;
        previous_q[p] = 0.0;
        for (int k = 0; k < 3; k++) begin
          line_i[p][k] = 0.0;
          line_q[p][k] = 0.0;
        end
      end
    endfunction

    // xorshift32
    function int unsigned next_random();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function real uniform();
      return (real'(next_random() >> 8) + 0.5) / 16777216.0;
    endfunction

    function real gaussian();
      return $sqrt(-2.0 * $ln(uniform())) * $cos(6.28318530717959 * uniform());
    endfunction

    static function logic [5:0] quantize(real value);
      int code;
      code = int'($floor(value * 32.0 + 0.5));
      if (code > 31) begin
        code = 31;
      end
      if (code < -32) begin
        code = -32;
      end
      return 6'(code);
    endfunction

    // One T/2 sample of both polarizations after dispersion, rotation and noise
    function void push_sample(real in_i[2], real in_q[2], output logic [11:0] sample[2]);
      real dispersed_i[2];
      real dispersed_q[2];
      real out_i;
      real out_q;
      for (int p = 0; p < 2; p++) begin
        line_i[p][2] = line_i[p][1];
        line_q[p][2] = line_q[p][1];
        line_i[p][1] = line_i[p][0];
        line_q[p][1] = line_q[p][0];
        line_i[p][0] = in_i[p];
        line_q[p][0] = in_q[p];
        // centre plus j * dispersion on both neighbours
        dispersed_i[p] = line_i[p][1] - dispersion * (line_q[p][0] + line_q[p][2]);
        dispersed_q[p] = line_q[p][1] + dispersion * (line_i[p][0] + line_i[p][2]);
      end

      // Jones matrix [c, -s e^-jf; s e^jf, c]
      for (int p = 0; p < 2; p++) begin
        real c;
        real s;
        real rotated_i;
        real rotated_q;
        c = $cos(rotation);
        s = $sin(rotation);
        if (p == 0) begin
          rotated_i = -s * ($cos(phase) * dispersed_i[1] + $sin(phase) * dispersed_q[1]);
          rotated_q = -s * ($cos(phase) * dispersed_q[1] - $sin(phase) * dispersed_i[1]);
          out_i = c * dispersed_i[0] + rotated_i;
          out_q = c * dispersed_q[0] + rotated_q;
        end else begin
          rotated_i = s * ($cos(phase) * dispersed_i[0] - $sin(phase) * dispersed_q[0]);
          rotated_q = s * ($cos(phase) * dispersed_q[0] + $sin(phase) * dispersed_i[0]);
          out_i = c * dispersed_i[1] + rotated_i;
          out_q = c * dispersed_q[1] + rotated_q;
        end
        out_i += noise * gaussian();
        out_q += noise * gaussian();
        sample[p] = {quantize(out_q), quantize(out_i)};
      end
    endfunction

    // Lane beat: sample 2n halfway between symbols, sample 2n+1 on the symbol
    function logic [47:0] next_beat();
      real half_i[2];
      real half_q[2];
      logic [11:0] early[2];
      logic [11:0] late[2];
      for (int p = 0; p < 2; p++) begin
        int unsigned draw;
        previous_i[p] = symbol_i[p];
        previous_q[p] = symbol_q[p];
        draw = next_random();
        symbol_i[p] = draw[20] ? amplitude : -amplitude;
        symbol_q[p] = draw[21] ? amplitude : -amplitude;
        half_i[p] = 0.5 * (previous_i[p] + symbol_i[p]);
        half_q[p] = 0.5 * (previous_q[p] + symbol_q[p]);
      end
      push_sample(half_i, half_q, early);
      push_sample(symbol_i, symbol_q, late);
      return {late[1], early[1], late[0], early[0]};
    endfunction

  endclass

endpackage

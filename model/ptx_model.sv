// Bit-exact reference model of the PTX drive, feedback and correlation arithmetic

package ptx_model_pkg;

class ptx_model;
  logic [63:0] env_ram  [4][256];
  logic [63:0] cap_ram  [8][256];
  logic [63:0] coef_ram [2][64];
  logic [31:0] norm     [8];
  logic [31:0] err_energy [8];
  int unsigned env_len;
  int unsigned interp;
  int unsigned loop_delay;
  int unsigned step_shift;
  int unsigned active_bank;

  // previous frame's basis b0..b2 per channel, the predistorter's taps 3..5
  protected longint prev_re [8][3];
  protected longint prev_im [8][3];

  // raw feedback history per channel: Iraw(j-1) and Qraw(j-1), Qraw(j-2), Qraw(j-3)
  protected longint iraw_1 [8];
  protected longint qraw_1 [8];
  protected longint qraw_2 [8];
  protected longint qraw_3 [8];

  function new();
    for (int r = 0; r < 4; r++)
      for (int w = 0; w < 256; w++)
        env_ram[r][w] = '0;
    for (int r = 0; r < 8; r++)
      for (int w = 0; w < 256; w++)
        cap_ram[r][w] = '0;
    for (int b = 0; b < 2; b++)
      for (int w = 0; w < 64; w++)
        coef_ram[b][w] = '0;
    for (int c = 0; c < 8; c++) begin
      norm[c] = 32'h0000_4000;
      err_energy[c] = '0;
    end
    env_len = 1;
    interp = 1;
    loop_delay = 0;
    step_shift = 0;
    active_bank = 0;
    start_pulse();
  endfunction

  function int unsigned frames();
    return env_len * interp;
  endfunction

  function int unsigned capture_count();
    int unsigned s;
    s = frames();
    return (s < 256) ? s : 256;
  endfunction

  function void start_pulse();
    start_drive();
    start_feedback();
  endfunction

  protected function void start_drive();
    for (int c = 0; c < 8; c++)
      for (int k = 0; k < 3; k++) begin
        prev_re[c][k] = 0;
        prev_im[c][k] = 0;
      end
  endfunction

  // saturation
  static function logic [15:0] sat16(input longint v);
    if (v > 32767)
      return 16'h7fff;
    if (v < -32768)
      return 16'h8000;
    return v[15:0];
  endfunction

  static function logic [31:0] sat32(input longint v);
    if (v > 64'sd2147483647)
      return 32'h7fff_ffff;
    if (v < -64'sd2147483648)
      return 32'h8000_0000;
    return v[31:0];
  endfunction

  protected static function longint s16(input logic [15:0] v);
    return longint'($signed(v));
  endfunction

  protected static function longint s32(input logic [31:0] v);
    return longint'($signed(v));
  endfunction

  // sign-extend from 40 bits, the accumulator width
  protected static function longint wrap40(input longint v);
    logic [63:0] bits;
    bits = v;
    return longint'({{24{bits[39]}}, bits[39:0]});
  endfunction

  // predistorter basis b0..b2 of one sample
  protected static function void basis(input longint ui, input longint uq,
                             output longint b_re[3], output longint b_im[3]);
    longint m2;
    longint m4;
    m2 = (ui * ui + uq * uq) >> 16;
    m4 = (m2 * m2) >> 16;
    b_re[0] = ui;
    b_im[0] = uq;
    b_re[1] = (ui * m2) >>> 15;
    b_im[1] = (uq * m2) >>> 15;
    b_re[2] = (ui * m4) >>> 15;
    b_im[2] = (uq * m4) >>> 15;
  endfunction

  // drive path
  function void drive_frame(input int unsigned n, output logic [15:0] dac_words[16],
                            output logic [31:0] u_out[8]);
    int unsigned j;
    int unsigned f;
    longint k;
    longint w;
    logic [31:0] point;
    logic [31:0] next_point;
    longint d_i;
    longint d_q;
    longint x_i;
    longint x_q;
    logic [63:0] gain_word;
    longint g_re;
    longint g_im;
    longint u_i;
    longint u_q;
    longint b_re [3];
    longint b_im [3];
    longint t_re [6];
    longint t_im [6];
    longint acc_re;
    longint acc_im;
    logic [63:0] coef_word;
    longint a_re;
    longint a_im;
    logic [15:0] y_i;
    logic [15:0] y_q;

    if (n == 0)
      start_drive();

    j = n / interp;
    f = n % interp;
    k = (131072 + longint'(interp)) / (2 * longint'(interp));
    w = (longint'(f) * k) & 64'hffff;

    for (int c = 0; c < 8; c++) begin
      // envelope interpolation
      point = (c % 2 == 0) ? env_ram[c / 2][j][31:0] : env_ram[c / 2][j][63:32];
      if (j + 1 < env_len)
        next_point = (c % 2 == 0) ? env_ram[c / 2][j + 1][31:0] : env_ram[c / 2][j + 1][63:32];
      else
        next_point = point;
      d_i = s16(next_point[15:0]) - s16(point[15:0]);
      d_q = s16(next_point[31:16]) - s16(point[31:16]);
      x_i = s16(point[15:0]) + ((d_i * w) >>> 16);
      x_q = s16(point[31:16]) + ((d_q * w) >>> 16);

      // rotator
      gain_word = coef_ram[active_bank][c];
      g_re = s16(gain_word[31:16]);
      g_im = s16(gain_word[63:48]);
      u_i = s16(sat16((g_re * x_i - g_im * x_q + 8192) >>> 14));
      u_q = s16(sat16((g_re * x_q + g_im * x_i + 8192) >>> 14));

      // predistorter
      basis(u_i, u_q, b_re, b_im);
      for (int t = 0; t < 3; t++) begin
        t_re[t] = b_re[t];
        t_im[t] = b_im[t];
        t_re[t + 3] = prev_re[c][t];
        t_im[t + 3] = prev_im[c][t];
        prev_re[c][t] = b_re[t];
        prev_im[c][t] = b_im[t];
      end
      acc_re = 0;
      acc_im = 0;
      for (int t = 0; t < 6; t++) begin
        coef_word = coef_ram[active_bank][8 + 6 * c + t];
        a_re = s16(coef_word[31:16]);
        a_im = s16(coef_word[63:48]);
        acc_re += a_re * t_re[t] - a_im * t_im[t];
        acc_im += a_re * t_im[t] + a_im * t_re[t];
      end
      y_i = sat16((acc_re + 8192) >>> 14);
      y_q = sat16((acc_im + 8192) >>> 14);

      dac_words[2 * c] = y_i;
      dac_words[2 * c + 1] = y_q;
      u_out[c] = {u_q[15:0], u_i[15:0]};
      if (n < capture_count())
        cap_ram[c][n][31:0] = {u_q[15:0], u_i[15:0]};
    end
  endfunction

  // feedback path
  function void feedback_frame(input int unsigned j, input logic [15:0] adc_words[16], input bit parity,
                               output logic [31:0] z_out[8]);
    longint i_raw;
    longint q_raw;
    longint f_i;
    longint f_q;
    longint h_i;
    longint h_q;
    logic [15:0] z_i;
    logic [15:0] z_q;

    if (j == 0)
      start_feedback();

    for (int c = 0; c < 8; c++) begin
      i_raw = parity ? -s16(adc_words[2 * c]) : s16(adc_words[2 * c]);
      q_raw = parity ? s16(adc_words[2 * c + 1]) : -s16(adc_words[2 * c + 1]);

      f_i = iraw_1[c];
      f_q = (9 * (qraw_2[c] + qraw_1[c]) - (qraw_3[c] + q_raw) + 8) >>> 4;

      iraw_1[c] = i_raw;
      qraw_3[c] = qraw_2[c];
      qraw_2[c] = qraw_1[c];
      qraw_1[c] = q_raw;

      h_i = s16(norm[c][15:0]);
      h_q = s16(norm[c][31:16]);
      z_i = sat16((h_i * f_i - h_q * f_q + 8192) >>> 14);
      z_q = sat16((h_i * f_q + h_q * f_i + 8192) >>> 14);
      z_out[c] = {z_q, z_i};

      if (j >= loop_delay && j < loop_delay + capture_count())
        cap_ram[c][j - loop_delay][63:32] = {z_q, z_i};
    end
  endfunction

  protected function void start_feedback();
    for (int c = 0; c < 8; c++) begin
      iraw_1[c] = 0;
      qraw_1[c] = 0;
      qraw_2[c] = 0;
      qraw_3[c] = 0;
    end
  endfunction

  // correlation update into the shadow bank
  function void update(input int unsigned target);
    int unsigned count;
    longint acc_re [6];
    longint acc_im [6];
    longint acc_err;
    longint b_re [3];
    longint b_im [3];
    longint p_re [3];
    longint p_im [3];
    longint t_re;
    longint t_im;
    longint u_i;
    longint u_q;
    longint e_re;
    longint e_im;
    logic [63:0] word;
    logic [63:0] act;

    count = capture_count();
    for (int c = 0; c < 8; c++) begin
      for (int t = 0; t < 6; t++) begin
        acc_re[t] = 0;
        acc_im[t] = 0;
      end
      acc_err = 0;
      for (int t = 0; t < 3; t++) begin
        p_re[t] = 0;
        p_im[t] = 0;
      end

      for (int n = 0; n < int'(count); n++) begin
        word = cap_ram[c][n];
        u_i = s16(word[15:0]);
        u_q = s16(word[31:16]);
        e_re = s16(word[47:32]) - u_i;
        e_im = s16(word[63:48]) - u_q;
        basis(u_i, u_q, b_re, b_im);
        for (int t = 0; t < 6; t++) begin
          t_re = (t < 3) ? b_re[t] : p_re[t - 3];
          t_im = (t < 3) ? b_im[t] : p_im[t - 3];
          acc_re[t] = wrap40(acc_re[t] + ((t_re * e_re + t_im * e_im) >>> 2));
          acc_im[t] = wrap40(acc_im[t] + ((t_re * e_im - t_im * e_re) >>> 2));
        end
        acc_err = wrap40(acc_err + ((e_re * e_re + e_im * e_im) >>> 2));
        for (int t = 0; t < 3; t++) begin
          p_re[t] = b_re[t];
          p_im[t] = b_im[t];
        end
      end

      coef_ram[target][c] = coef_ram[active_bank][c];
      for (int t = 0; t < 6; t++) begin
        act = coef_ram[active_bank][8 + 6 * c + t];
        coef_ram[target][8 + 6 * c + t] = {sat32(s32(act[63:32]) - (acc_im[t] >>> step_shift)),
                                           sat32(s32(act[31:0]) - (acc_re[t] >>> step_shift))};
      end
      err_energy[c] = acc_err[39:8];
    end
  endfunction
endclass

endpackage

`timescale 1ps/1fs

// Blade link device: four groups of eight sample lanes, a check lane and a frame clock at 560 Mb/s.
module link_device #(
  parameter int MAX_ROWS = 8192
) (
  output logic [31:0] data_p,    // lane 8q+l
  output logic [31:0] data_n,
  output logic [3:0]  check_p,
  output logic [3:0]  check_n,
  output logic [3:0]  frame_p,
  output logic [3:0]  frame_n
);

  localparam real CROSSING_PS = 25000.0;
  localparam int  BITS = 14;
  localparam int  PINS = 40;           // pin 10q+l: l = 0..7 sample, 8 check, 9 frame

  // CONFIGURATION
  // Set before start() or, for future crossings, while running. The defaults are initializers
  // rather than an initial block, because the testbench sets these at time 0 and the order of
  // two initial blocks at one time is not defined.
  real    start_ps      = 0.0;         // rising edge of crossing 0, group 0, before skew
  real    pin_skew_ps   [PINS] = '{default: 0.0};   // static lane skew inside a group
  real    group_skew_ps [4] = '{default: 0.0};      // frame-clock skew between groups
  real    drift_ppm_max = 0.0;         // period error ramps between +-drift_ppm_max
  int     drift_ramp    = 400;         // crossings from zero to the peak
  int     stop_from     [4] = '{default: 0};        // group q silent over crossings [stop_from, stop_to)
  int     stop_to       [4] = '{default: 0};
  int     halt_from     = 0;           // every pin low over bits [halt_from, halt_to), 14 a crossing from bit 0 of crossing 0
  int     halt_to       = 0;
  int     stuck_pin     = -1;          // pin held high from stuck_from on
  int     stuck_from    = 0;
  int     check_stuck_from [4] = '{default: 0};     // check lane of group q held high over [check_stuck_from, check_stuck_to)
  int     check_stuck_to   [4] = '{default: 0};
  int     seq_jump_from [4] = '{default: 1 << 30};  // group q sends its sequence seq_jump ahead from this crossing on
  int     seq_jump      [4] = '{default: 0};
  int     crc_error_group    = -1;     // check-lane CRC inverted once
  int     crc_error_crossing = -1;
  int     vector_start  = 1 << 30;     // crossing that carries row 0
  int     rows          = 0;
  int     repeat_to     = 0;           // case rows repeat from vector_start up to this crossing
  bit     running       = 0;

  logic [13:0] words [4 * MAX_ROWS * 9];  // case rows: group q, lane l at 9 (MAX_ROWS q + row) + l, check word at l = 8
  logic [3:0]  running_groups [MAX_ROWS];
  logic [5:0]  seq0 [4] = '{default: '0};
  logic [13:0] idle_word = 14'h0100;   // lead-in and tail, gain 0, adc 256

  // TIME BASE
  real    crossing_ps [];              // rising edge of each crossing, before skew
  real    period_ps   [];
  int     crossings   = 0;

  function automatic real drift_ppm(int n);
    int phase;
    if (drift_ppm_max == 0.0 || drift_ramp <= 0) return 0.0;
    phase = n % (4 * drift_ramp);
    if (phase < drift_ramp)          return drift_ppm_max * phase / drift_ramp;
    else if (phase < 3 * drift_ramp) return drift_ppm_max * (2 * drift_ramp - phase) / drift_ramp;
    else                             return drift_ppm_max * (phase - 4 * drift_ramp) / drift_ramp;
  endfunction

  function automatic void build_time_base(int count);
    crossing_ps = new[count + 1];
    period_ps   = new[count + 1];
    crossing_ps[0] = start_ps;
    for (int n = 0; n <= count; n++) begin
      period_ps[n] = CROSSING_PS * (1.0 + 1.0e-6 * drift_ppm(n));
      if (n < count) crossing_ps[n + 1] = crossing_ps[n] + period_ps[n];
    end
    crossings = count;
  endfunction

  // The serializers fetch a word up to one crossing ahead, so row 0 goes three crossings out.
  function automatic int start_vectors();
    vector_start = now_crossing() + 3;
    return vector_start;
  endfunction

  // A case starts on a crossing whose sequence number continues the idle rows, because the
  // design rejects a group whose check-lane sequence jumps until the group has realigned.
  function automatic int continuous_start(int earliest);
    return earliest + ((vector_start - earliest) % 64 + 64) % 64;
  endfunction

  function automatic void start(int count);
    build_time_base(count);
    running = 1;
  endfunction

  // Crossing in flight at the present time, taken at group 0.
  function automatic int now_crossing();
    int n;
    n = int'(($realtime - start_ps) / CROSSING_PS);
    if (n < 0) n = 0;
    if (n >= crossings) n = crossings - 1;
    while (n > 0 && crossing_ps[n] > $realtime) n--;
    while (n + 1 < crossings && crossing_ps[n + 1] <= $realtime) n++;
    return n;
  endfunction

  function automatic real edge_ps(int n, int q);
    return crossing_ps[n] + group_skew_ps[q];
  endfunction

  // WORDS
  // Outside the case rows every group sends the idle word with a good check word, and the
  // sequence count runs on from the case's seq0 in both directions.
  function automatic int row_of(int n);
    if (n >= vector_start && n < repeat_to) return (n - vector_start) % rows;
    return n - vector_start;
  endfunction

  function automatic bit in_case(int n);
    return rows != 0 && row_of(n) >= 0 && row_of(n) < rows;
  endfunction

  function automatic logic [13:0] sample_word(int n, int lane);
    if (!in_case(n)) return idle_word;
    return words[9 * (MAX_ROWS * (lane / 8) + row_of(n)) + lane % 8];
  endfunction

  function automatic logic [7:0] crc8(logic [13:0] lane_words [8], logic [5:0] seq);
    logic [7:0] crc;
    crc = 8'hFF;
    for (int l = 0; l < 8; l++)
      for (int b = 13; b >= 0; b--) crc = scp_pkg::crc8_bit(crc, lane_words[l][b]);
    for (int b = 5; b >= 0; b--) crc = scp_pkg::crc8_bit(crc, seq[b]);
    return crc;
  endfunction

  function automatic logic [13:0] check_word(int n, int q);
    logic [13:0] lane_words [8];
    logic [5:0]  seq;
    logic [7:0]  crc;
    if (in_case(n)) begin
      crc = words[9 * (MAX_ROWS * q + row_of(n)) + 8][7:0];
      seq = words[9 * (MAX_ROWS * q + row_of(n)) + 8][13:8];
    end else begin
      for (int l = 0; l < 8; l++) lane_words[l] = idle_word;
      seq = 6'(int'(seq0[q]) + row_of(n));
      crc = crc8(lane_words, seq);
    end
    if (n >= seq_jump_from[q]) begin
      for (int l = 0; l < 8; l++) lane_words[l] = sample_word(n, 8 * q + l);
      seq = seq + 6'(seq_jump[q]);
      crc = crc8(lane_words, seq);
    end
    if (q == crc_error_group && n == crc_error_crossing) crc = crc ^ 8'h01;
    return {seq, crc};
  endfunction

  function automatic logic [13:0] pin_word(int n, int pin);
    int q, l;
    q = pin / 10;
    l = pin % 10;
    if (l < 8)  return sample_word(n, 8 * q + l);
    if (l == 8) return check_word(n, q);
    return 14'b11111110000000;
  endfunction

  function automatic bit stopped(int n, int q);
    if (in_case(n) && !running_groups[row_of(n)][q]) return 1;
    return n >= stop_from[q] && n < stop_to[q];
  endfunction

  // Case folder of the vector generator: link_q<q>.hex, link_run.hex and seq0 from settings.hex.
  function automatic int load(string directory);
    logic [31:0] settings [13];
    int count;
    for (int i = 0; i < 13; i++) settings[i] = 'x;
    $readmemh({directory, "/settings.hex"}, settings);
    if ($isunknown(settings[0])) return -1;
    count = settings[0];
    if (count > MAX_ROWS) return -1;
    for (int q = 0; q < 4; q++) begin
      $readmemh($sformatf("%s/link_q%0d.hex", directory, q), words, 9 * MAX_ROWS * q, 9 * (MAX_ROWS * q + count) - 1);
      seq0[q] = settings[9 + q][5:0];
    end
    $readmemh({directory, "/link_run.hex"}, running_groups, 0, count - 1);
    rows = count;
    return count;
  endfunction

  // Random rows with good check words, for the behavioural stand-in.
  function automatic void fill_random(int count);
    logic [13:0] lane_words [8];
    for (int q = 0; q < 4; q++) begin
      seq0[q] = 6'($urandom());
      for (int r = 0; r < count; r++) begin
        for (int l = 0; l < 8; l++) begin
          lane_words[l] = 14'($urandom());
          words[9 * (MAX_ROWS * q + r) + l] = lane_words[l];
        end
        words[9 * (MAX_ROWS * q + r) + 8] = {6'(int'(seq0[q]) + r), crc8(lane_words, 6'(int'(seq0[q]) + r))};
      end
    end
    for (int r = 0; r < count; r++) running_groups[r] = 4'hF;
    rows = count;
  endfunction

  // SERIALIZERS
  for (genvar pin = 0; pin < PINS; pin++) begin : lane
    localparam int Q = pin / 10;
    localparam int L = pin % 10;
    logic level = 1'b0;

    initial begin
      logic [13:0] word;
      logic        value;
      real         t;
      wait (running);
      for (int n = 0; n < crossings; n++) begin
        word = pin_word(n, pin);
        for (int b = 0; b < BITS; b++) begin
          value = word[BITS - 1 - b];
          if (stopped(n, Q)) value = 1'b0;
          if (BITS * n + b >= halt_from && BITS * n + b < halt_to) value = 1'b0;
          if (pin == stuck_pin && n >= stuck_from) value = 1'b1;
          if (L == 8 && n >= check_stuck_from[Q] && n < check_stuck_to[Q]) value = 1'b1;
          if (value != level) begin
            t = edge_ps(n, Q) + b * period_ps[n] / BITS + (L == 9 ? 0.0 : pin_skew_ps[pin]);
            if (t > $realtime) #(t - $realtime);
            level = value;
          end
        end
      end
    end

    if (L < 8) begin : sample
      assign data_p[8 * Q + L] = level;
      assign data_n[8 * Q + L] = ~level;
    end else if (L == 8) begin : check
      assign check_p[Q] = level;
      assign check_n[Q] = ~level;
    end else begin : frame
      assign frame_p[Q] = level;
      assign frame_n[Q] = ~level;
    end
  end

endmodule

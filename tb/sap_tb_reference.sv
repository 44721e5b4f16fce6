// ============================================================================
// sap_tb_reference.sv : reference arithmetic and scoreboard of the testbench
// ============================================================================

package sap_tb_reference;

  localparam int SECTORS    = 4;
  localparam int BEAMS      = 64;
  localparam int ELEMENTS   = 32;
  localparam int PING_WORDS = SECTORS * BEAMS;
  localparam int GATE_LIMIT = 24;

  localparam longint ATAN [12] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5};

  typedef logic [63:0] word_t;

  // ==========================================================================
  // Number formats
  // ==========================================================================

  function automatic longint lane16(word_t word, int lsb);
    logic [15:0] bits;
    bits = word[lsb +: 16];
    return longint'($signed(bits));
  endfunction

  function automatic longint sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic longint wrap16(longint value);
    logic [15:0] bits;
    bits = value[15:0];
    return longint'($signed(bits));
  endfunction

  function automatic longint magnitude(longint value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int sine_entry(int index);
    real angle;
    angle = 3.14159265358979323846 / 2.0 * real'(index) / 64.0;
    return $rtoi(32767.0 * $sin(angle) + 0.5);
  endfunction

  // Redundant sign bits of a 33-bit value, 32 for 0 and -1
  function automatic int redundant_signs(longint value);
    int count;
    count = 0;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      if (value[bit_index] != value[32])
        break;
      count++;
    end
    return count;
  endfunction

  // ==========================================================================
  // Zero-phase-crossing search
  // ==========================================================================

  function automatic longint pair_phase(word_t pair);
    longint a_i;
    longint a_q;
    longint b_i;
    longint b_q;
    longint c_re;
    longint c_im;
    longint x;
    longint y;
    longint z;
    longint x_next;
    longint y_next;
    int     shift;

    a_i  = lane16(pair, 0);
    a_q  = lane16(pair, 16);
    b_i  = lane16(pair, 32);
    b_q  = lane16(pair, 48);
    c_re = a_i * b_i + a_q * b_q;
    c_im = a_q * b_i - a_i * b_q;

    shift = redundant_signs(c_re);
    if (redundant_signs(c_im) < shift)
      shift = redundant_signs(c_im);
    if (shift > 17)
      shift = 17;
    x = (c_re <<< shift) >>> 17;
    y = (c_im <<< shift) >>> 17;

    if (x < 0) begin
      x = -x;
      y = -y;
      z = 32768;
    end else begin
      z = 0;
    end

    for (int i = 0; i < 12; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z      = z + ATAN[i];
      end else begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z      = z - ATAN[i];
      end
      x = x_next;
      y = y_next;
    end
    return wrap16(z);
  endfunction

  // Crossing time and quality of one gate, fit_ok in bit 32 of the result
  function automatic longint fit_gate(longint phases [$], int t0);
    int     length;
    longint span;
    longint unwrapped;
    longint sum_u;
    longint sum_ku;
    longint sum_k;
    longint sum_kk;
    longint numerator;
    longint denominator;
    longint quotient;
    longint crossing;
    longint roughness;
    longint quality;

    length    = phases.size();
    unwrapped = phases[0];
    sum_u     = unwrapped;
    sum_ku    = 0;
    for (int k = 1; k < length; k++) begin
      unwrapped = unwrapped + wrap16(phases[k] - phases[k-1]);
      sum_u     = sum_u + unwrapped;
      sum_ku    = sum_ku + k * unwrapped;
    end
    span        = longint'(length);
    sum_k       = span * (span - 1) / 2;
    sum_kk      = (span - 1) * span * (2 * span - 1) / 6;
    numerator   = sum_k * sum_ku - sum_u * sum_kk;
    denominator = span * sum_ku - sum_k * sum_u;

    if (denominator == 0)
      return 0;
    quotient = (magnitude(numerator) * 256) / magnitude(denominator);
    if (quotient > 65535)
      quotient = 65535;
    if ((numerator < 0) != (denominator < 0))
      quotient = -quotient;
    crossing = longint'(t0) * 256 + quotient;
    if (crossing < 0 || crossing > 65535)
      return 0;

    roughness = 0;
    for (int k = 2; k < length; k++)
      roughness = roughness + magnitude(wrap16(phases[k] - 2 * phases[k-1] + phases[k-2]));
    quality = 2048 * span - roughness;
    if (quality < 0)
      quality = 0;
    if (quality > 65535)
      quality = 65535;
    return (longint'(1) << 32) | (crossing << 16) | quality;
  endfunction

  // ==========================================================================
  // Sounding words
  // ==========================================================================

  function automatic word_t sounding_word(int ping, int beam, bit detected, bit truncated,
                                          bit fit_ok, int crossing, int quality, int t0, int length);
    word_t word;
    word        = '0;
    word[63:60] = 4'(ping);
    word[59:54] = 6'(beam);
    word[53]    = detected;
    word[52]    = truncated;
    word[51]    = fit_ok;
    word[47:32] = 16'(crossing);
    word[31:16] = 16'(quality);
    word[15:8]  = 8'(t0);
    word[4:0]   = 5'(length);
    return word;
  endfunction

  function automatic string describe(word_t word);
    return $sformatf("ping %0d sector %0d beam %0d det %0d trunc %0d fit %0d hand %0d T %0d q %0d t0 %0d len %0d rsv %0d",
                     word[63:60], word[49:48], word[59:54], word[53], word[52], word[51], word[50],
                     word[47:32], word[31:16], word[15:8], word[4:0], word[7:5]);
  endfunction

  // ==========================================================================
  // Handover rule
  // ==========================================================================

  // Row of the rule that a pair of edge soundings falls under, by fit_ok first
  function automatic int handover_row(word_t left, word_t right);
    if (!left[51] && right[51])
      return 1;
    if (left[51] && !right[51])
      return 2;
    if (!left[51])
      return 3;
    if (left[31:16] != right[31:16])
      return 4;
    return 5;
  endfunction

  function automatic bit handover_to_left(word_t left, word_t right);
    case (handover_row(left, right))
      1:       return 1'b1;
      4:       return left[31:16] < right[31:16];
      default: return 1'b0;
    endcase
  endfunction

  function automatic string handover_rule(int row);
    case (row)
      1:       return "left failed or without detection, right fitted";
      2:       return "left fitted, right failed or without detection";
      3:       return "both failed or without detection";
      4:       return "both fitted, unequal quality";
      default: return "both fitted, equal quality";
    endcase
  endfunction

  // ==========================================================================
  // Sector partition
  // ==========================================================================

  class sap_sector_model;

    int     sector;

    // Configuration shadow
    int     steps [BEAMS];
    int     shade [ELEMENTS];
    int     det_on;
    int     det_off;
    int     det_blank;
    int     window;
    bit     weights_stale;
    longint weight_re [BEAMS][ELEMENTS];
    longint weight_im [BEAMS][ELEMENTS];
    longint sine [65];

    // Ping being received
    bit     active;
    bit     closed;
    int     ping;
    int     next_ping;
    int     count;
    int     snapshots;
    word_t  partial [ELEMENTS];
    word_t  beats [$];

    // Closed pings, 64 soundings each
    int     result_ping [$];
    word_t  result_words [$];

    function new(int sector_index);
      sector = sector_index;
      for (int i = 0; i <= 64; i++)
        sine[i] = longint'(sine_entry(i));
      foreach (steps[b])
        steps[b] = 0;
      reset();
    endfunction

    function void reset();
      foreach (shade[n])
        shade[n] = 'hFFFF;
      det_on        = 'h1000;
      det_off       = 'h800;
      det_blank     = 2;
      window        = 64;
      weights_stale = 1;
      active        = 0;
      closed        = 0;
      ping          = 0;
      next_ping     = 0;
      count         = 0;
      snapshots     = 0;
      beats.delete();
      result_ping.delete();
      result_words.delete();
    endfunction

    function int window_length();
      return (window == 0) ? 256 : window;
    endfunction

    function void write(int address, logic [31:0] data);
      if (address < 'h040) begin
        steps[address] = int'(data[15:0]);
        weights_stale  = 1;
      end else if (address >= 'h100 && address < 'h120) begin
        shade[address - 'h100] = int'(data[15:0]);
        weights_stale          = 1;
      end else if (address == 'h120) begin
        det_on = int'(data[17:0]);
      end else if (address == 'h121) begin
        det_off = int'(data[17:0]);
      end else if (address == 'h122) begin
        det_blank = int'(data[7:0]);
      end else if (address == 'h123) begin
        window = int'(data[7:0]);
      end
    endfunction

    function void refresh_weights();
      int     phase;
      int     quadrant;
      int     index;
      longint sin_value;
      longint cos_value;
      for (int b = 0; b < BEAMS; b++) begin
        for (int n = 0; n < ELEMENTS; n++) begin
          phase    = (n * steps[b]) & 'hFFFF;
          quadrant = (phase >> 14) & 3;
          index    = (phase >> 8) & 63;
          case (quadrant)
            0: begin sin_value =  sine[index];      cos_value =  sine[64 - index]; end
            1: begin sin_value =  sine[64 - index]; cos_value = -sine[index];      end
            2: begin sin_value = -sine[index];      cos_value = -sine[64 - index]; end
            default: begin sin_value = -sine[64 - index]; cos_value = sine[index]; end
          endcase
          weight_re[b][n] = (longint'(shade[n]) * cos_value) >>> 16;
          weight_im[b][n] = (longint'(shade[n]) * -sin_value) >>> 16;
        end
      end
      weights_stale = 0;
    endfunction

    function word_t form_beam(int snapshot, int beam);
      longint a_re;
      longint a_im;
      longint b_re;
      longint b_im;
      longint w_re;
      longint w_im;
      word_t  element;
      word_t  pair;
      a_re = 0;
      a_im = 0;
      b_re = 0;
      b_im = 0;
      for (int n = 0; n < ELEMENTS; n++) begin
        element = beats[snapshot * ELEMENTS + n];
        w_re    = weight_re[beam][n];
        w_im    = weight_im[beam][n];
        a_re    = a_re + lane16(element, 0)  * w_re - lane16(element, 16) * w_im;
        a_im    = a_im + lane16(element, 0)  * w_im + lane16(element, 16) * w_re;
        b_re    = b_re + lane16(element, 32) * w_re - lane16(element, 48) * w_im;
        b_im    = b_im + lane16(element, 32) * w_im + lane16(element, 48) * w_re;
      end
      pair[15:0]  = 16'(sat16(a_re >>> 20));
      pair[31:16] = 16'(sat16(a_im >>> 20));
      pair[47:32] = 16'(sat16(b_re >>> 20));
      pair[63:48] = 16'(sat16(b_im >>> 20));
      return pair;
    endfunction

    // Detector and search over the snapshots of the ping, the window end or
    // the next strobe having closed it
    function void close();
      int     used;
      int     last;
      word_t  pairs [$];
      word_t  pair;
      longint amplitude;
      longint phases [$];
      longint fit;
      int     state;
      int     t0;
      int     length;
      bit     detected;
      bit     truncated;

      if (weights_stale)
        refresh_weights();
      used = (snapshots < window_length()) ? snapshots : window_length();
      last = window_length() - 1;
      for (int k = 0; k < used; k++)
        for (int b = 0; b < BEAMS; b++)
          pairs.push_back(form_beam(k, b));

      for (int b = 0; b < BEAMS; b++) begin
        state     = 0;
        t0        = 0;
        length    = 0;
        detected  = 0;
        truncated = 0;
        for (int sidx = 0; sidx < used; sidx++) begin
          pair      = pairs[sidx * BEAMS + b];
          amplitude = magnitude(lane16(pair, 0) + lane16(pair, 32)) + magnitude(lane16(pair, 16) + lane16(pair, 48));
          if (state == 0) begin
            if (sidx >= det_blank && amplitude >= longint'(det_on)) begin
              state  = 1;
              t0     = sidx;
              length = 1;
            end
          end else if (state == 1) begin
            if (amplitude < longint'(det_off)) begin
              state    = 2;
              detected = 1;
            end else begin
              length++;
              if (length == GATE_LIMIT) begin
                state    = 2;
                detected = 1;
              end
            end
          end
          if (sidx == last && state == 1) begin
            state     = 2;
            detected  = 1;
            truncated = 1;
          end
        end

        // Sweep of a gate still open
        if (state == 1) begin
          detected  = 1;
          truncated = 1;
        end

        if (!detected) begin
          result_words.push_back(sounding_word(ping, b, 0, 0, 0, 0, 0, 0, 0));
        end else begin
          phases.delete();
          for (int k = 0; k < length; k++)
            phases.push_back(pair_phase(pairs[(t0 + k) * BEAMS + b]));
          fit = fit_gate(phases, t0);
          result_words.push_back(sounding_word(ping, b, 1, truncated, fit[32], int'(fit[31:16]),
                                               int'(fit[15:0]), t0, length));
        end
      end
      result_ping.push_back(ping);
      closed = 1;
      beats.delete();
    endfunction

    function void strobe();
      if (active && !closed)
        close();
      active    = 1;
      closed    = 0;
      ping      = next_ping;
      next_ping = next_ping + 1;
      count     = 0;
      snapshots = 0;
      beats.delete();
    endfunction

    function void beat(word_t data);
      if (!active)
        return;
      partial[count] = data;
      count++;
      if (count < ELEMENTS)
        return;
      count = 0;
      if (closed)
        return;
      foreach (partial[n])
        beats.push_back(partial[n]);
      snapshots++;
      if (snapshots == window_length())
        close();
    endfunction

  endclass

  // ==========================================================================
  // Top assembly, handover and stream
  // ==========================================================================

  class sap_scoreboard;

    sap_sector_model sectors [SECTORS];
    bit     enabled;
    int     errors;
    int     skipped;
    int     missing [$];
    int     streamed;
    int     detected;
    int     truncated;
    int     fitted;
    int     handovers;
    int     handover_rows [2][SECTORS-1][1:5];
    int     handover_zero [2][SECTORS-1];
    int     expected_ping [$];
    word_t  expected_words [$];
    bit     keep_history;
    word_t  history [$];

    function new();
      for (int s = 0; s < SECTORS; s++)
        sectors[s] = new(s);
      detected  = 0;
      truncated = 0;
      fitted    = 0;
      handovers = 0;
      foreach (handover_rows[p, s, row])
        handover_rows[p][s][row] = 0;
      foreach (handover_zero[p, s])
        handover_zero[p][s] = 0;
      reset();
    endfunction

    string  situation;

    function void fail(string message);
      if (situation.len() > 0)
        $display("BENCH FAIL %s, at %0.3f us in %s", message, $realtime / 1us, situation);
      else
        $display("BENCH FAIL %s, at %0.3f us", message, $realtime / 1us);
      errors++;
    endfunction

    function void reset();
      for (int s = 0; s < SECTORS; s++)
        sectors[s].reset();
      enabled  = 0;
      skipped  = 0;
      streamed = 0;
      missing.delete();
      expected_ping.delete();
      expected_words.delete();
    endfunction

    function void register_write(logic [11:0] address, logic [31:0] data);
      if (address[11]) begin
        if (address[7:0] == 8'h01) begin
          if (data[0] && !enabled)
            for (int s = 0; s < SECTORS; s++)
              sectors[s].next_ping = 0;
          enabled = data[0];
        end
      end else begin
        sectors[address[10:9]].write(int'(address[8:0]), data);
      end
    endfunction

    function void strobe(int sector);
      if (enabled)
        sectors[sector].strobe();
      assemble();
    endfunction

    function void beat(int sector, word_t data);
      sectors[sector].beat(data);
      assemble();
    endfunction

    function void assemble();
      word_t words [PING_WORDS];
      int    ping;
      int    low;
      int    high;
      for (;;) begin
        for (int s = 0; s < SECTORS; s++)
          if (sectors[s].result_ping.size() == 0)
            return;
        ping = sectors[0].result_ping[0];
        for (int s = 1; s < SECTORS; s++)
          if (sectors[s].result_ping[0] != ping)
            fail($sformatf("scoreboard: sector %0d closed ping %0d while sector 0 closed ping %0d",
                           s, sectors[s].result_ping[0], ping));
        for (int s = 0; s < SECTORS; s++) begin
          for (int b = 0; b < BEAMS; b++) begin
            words[s * BEAMS + b]        = sectors[s].result_words.pop_front();
            words[s * BEAMS + b][49:48] = 2'(s);
          end
          void'(sectors[s].result_ping.pop_front());
        end
        for (int s = 0; s < SECTORS - 1; s++) begin
          low  = s * BEAMS + BEAMS - 1;
          high = (s + 1) * BEAMS;
          if (handover_to_left(words[low], words[high]))
            words[low][50] = 1'b1;
          else
            words[high][50] = 1'b1;
        end
        expected_ping.push_back(ping);
        foreach (words[i])
          expected_words.push_back(words[i]);
        if (keep_history)
          foreach (words[i])
            history.push_back(words[i]);
      end
    endfunction

    function int pending();
      return expected_ping.size();
    endfunction

    function int next_expected_ping();
      return (expected_ping.size() > 0) ? expected_ping[0] : -1;
    endfunction

    // A ping missing between two streamed pings counts as dropped
    function void stream_ping(word_t words [$]);
      int ping_field;
      int mismatches;
      ping_field = int'(words[0][63:60]);
      while (expected_ping.size() > 0 && (expected_ping[0] % 16) != ping_field) begin
        $display("BENCH NOTE ping %0d missing from the stream", expected_ping[0]);
        missing.push_back(expected_ping[0]);
        void'(expected_ping.pop_front());
        for (int i = 0; i < PING_WORDS; i++)
          void'(expected_words.pop_front());
        skipped++;
      end
      if (expected_ping.size() == 0) begin
        fail($sformatf("stream carries ping number %0d, which the scoreboard does not expect", ping_field));
        return;
      end
      check_handover(words, expected_ping[0], ping_field % 2);
      mismatches = 0;
      for (int i = 0; i < PING_WORDS; i++) begin
        if (words[i] !== expected_words[i]) begin
          if (mismatches < 6)
            $display("BENCH NOTE ping %0d word %0d\n  expected %016h %s\n  streamed %016h %s",
                     expected_ping[0], i, expected_words[i], describe(expected_words[i]),
                     words[i], describe(words[i]));
          mismatches++;
        end
      end
      if (mismatches > 0)
        fail($sformatf("ping %0d: %0d of %0d stream words differ from the scoreboard",
                       expected_ping[0], mismatches, PING_WORDS));
      for (int i = 0; i < PING_WORDS; i++) begin
        detected  = detected + int'(expected_words[i][53]);
        truncated = truncated + int'(expected_words[i][52]);
        fitted    = fitted + int'(expected_words[i][51]);
        handovers = handovers + int'(expected_words[i][50]);
      end
      void'(expected_ping.pop_front());
      for (int i = 0; i < PING_WORDS; i++)
        void'(expected_words.pop_front());
      streamed++;
    endfunction

    function string edge_beam(int sector, int beam);
      return $sformatf("sector %0d beam %0d", sector, beam);
    endfunction

    // Flags of the three pairs of a streamed ping against the scoreboard's
    function void check_handover(word_t words [$], int ping, int store);
      int    low;
      int    high;
      int    row;
      bit    to_left;
      string flagged;
      for (int s = 0; s < SECTORS - 1; s++) begin
        low     = s * BEAMS + BEAMS - 1;
        high    = (s + 1) * BEAMS;
        row     = handover_row(expected_words[low], expected_words[high]);
        to_left = expected_words[low][50];
        handover_rows[store][s][row]++;
        if (row == 1 && expected_words[high][31:16] == 16'd0)
          handover_zero[store][s]++;
        if (words[low][50] === to_left && words[high][50] === !to_left)
          continue;
        if (words[low][50] === 1'b1 && words[high][50] === 1'b1)
          flagged = "both beams";
        else if (words[low][50] === 1'b1)
          flagged = edge_beam(s, BEAMS - 1);
        else if (words[high][50] === 1'b1)
          flagged = edge_beam(s + 1, 0);
        else
          flagged = "neither beam";
        fail($sformatf("handover: ping %0d store %0d pair %0d (%s, %s), row %0d (%s), left fit %0d q %0d, right fit %0d q %0d: flag on %s, expected on %s",
                       ping, store, s, edge_beam(s, BEAMS - 1), edge_beam(s + 1, 0), row, handover_rule(row),
                       expected_words[low][51], expected_words[low][31:16],
                       expected_words[high][51], expected_words[high][31:16],
                       flagged, to_left ? edge_beam(s, BEAMS - 1) : edge_beam(s + 1, 0)));
      end
    endfunction

    function void report_handover();
      for (int p = 0; p < 2; p++)
        for (int s = 0; s < SECTORS - 1; s++)
          $display("BENCH NOTE handover store %0d pair %0d: rows 1 2 3 4 5 checked %0d %0d %0d %0d %0d times, row 1 with right quality 0 %0d times",
                   p, s, handover_rows[p][s][1], handover_rows[p][s][2], handover_rows[p][s][3],
                   handover_rows[p][s][4], handover_rows[p][s][5], handover_zero[p][s]);
    endfunction

  endclass

endpackage

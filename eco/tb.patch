--- a/tb/sap_tb_reference.sv
+++ b/tb/sap_tb_reference.sv
@@ -197,6 +197,41 @@
   endfunction
 
   // ==========================================================================
+  // Handover rule
+  // ==========================================================================
+
+  // Row of the rule that a pair of edge soundings falls under, by fit_ok first
+  function automatic int handover_row(word_t left, word_t right);
+    if (!left[51] && right[51])
+      return 1;
+    if (left[51] && !right[51])
+      return 2;
+    if (!left[51])
+      return 3;
+    if (left[31:16] != right[31:16])
+      return 4;
+    return 5;
+  endfunction
+
+  function automatic bit handover_to_left(word_t left, word_t right);
+    case (handover_row(left, right))
+      1:       return 1'b1;
+      4:       return left[31:16] < right[31:16];
+      default: return 1'b0;
+    endcase
+  endfunction
+
+  function automatic string handover_rule(int row);
+    case (row)
+      1:       return "left failed or without detection, right fitted";
+      2:       return "left fitted, right failed or without detection";
+      3:       return "both failed or without detection";
+      4:       return "both fitted, unequal quality";
+      default: return "both fitted, equal quality";
+    endcase
+  endfunction
+
+  // ==========================================================================
   // Sector partition
   // ==========================================================================
 
@@ -459,6 +494,8 @@
     int     truncated;
     int     fitted;
     int     handovers;
+    int     handover_rows [2][SECTORS-1][1:5];
+    int     handover_zero [2][SECTORS-1];
     int     expected_ping [$];
     word_t  expected_words [$];
     bit     keep_history;
@@ -471,6 +508,10 @@
       truncated = 0;
       fitted    = 0;
       handovers = 0;
+      foreach (handover_rows[p, s, row])
+        handover_rows[p][s][row] = 0;
+      foreach (handover_zero[p, s])
+        handover_zero[p][s] = 0;
       reset();
     endfunction
 
@@ -542,7 +583,7 @@
         for (int s = 0; s < SECTORS - 1; s++) begin
           low  = s * BEAMS + BEAMS - 1;
           high = (s + 1) * BEAMS;
-          if (words[low][31:16] < words[high][31:16])
+          if (handover_to_left(words[low], words[high]))
             words[low][50] = 1'b1;
           else
             words[high][50] = 1'b1;
@@ -580,6 +621,7 @@
         fail($sformatf("stream carries ping number %0d, which the scoreboard does not expect", ping_field));
         return;
       end
+      check_handover(words, expected_ping[0], ping_field % 2);
       mismatches = 0;
       for (int i = 0; i < PING_WORDS; i++) begin
         if (words[i] !== expected_words[i]) begin
@@ -605,6 +647,51 @@
       streamed++;
     endfunction
 
+    function string edge_beam(int sector, int beam);
+      return $sformatf("sector %0d beam %0d", sector, beam);
+    endfunction
+
+    // Flags of the three pairs of a streamed ping against the scoreboard's
+    function void check_handover(word_t words [$], int ping, int store);
+      int    low;
+      int    high;
+      int    row;
+      bit    to_left;
+      string flagged;
+      for (int s = 0; s < SECTORS - 1; s++) begin
+        low     = s * BEAMS + BEAMS - 1;
+        high    = (s + 1) * BEAMS;
+        row     = handover_row(expected_words[low], expected_words[high]);
+        to_left = expected_words[low][50];
+        handover_rows[store][s][row]++;
+        if (row == 1 && expected_words[high][31:16] == 16'd0)
+          handover_zero[store][s]++;
+        if (words[low][50] === to_left && words[high][50] === !to_left)
+          continue;
+        if (words[low][50] === 1'b1 && words[high][50] === 1'b1)
+          flagged = "both beams";
+        else if (words[low][50] === 1'b1)
+          flagged = edge_beam(s, BEAMS - 1);
+        else if (words[high][50] === 1'b1)
+          flagged = edge_beam(s + 1, 0);
+        else
+          flagged = "neither beam";
+        fail($sformatf("handover: ping %0d store %0d pair %0d (%s, %s), row %0d (%s), left fit %0d q %0d, right fit %0d q %0d: flag on %s, expected on %s",
+                       ping, store, s, edge_beam(s, BEAMS - 1), edge_beam(s + 1, 0), row, handover_rule(row),
+                       expected_words[low][51], expected_words[low][31:16],
+                       expected_words[high][51], expected_words[high][31:16],
+                       flagged, to_left ? edge_beam(s, BEAMS - 1) : edge_beam(s + 1, 0)));
+      end
+    endfunction
+
+    function void report_handover();
+      for (int p = 0; p < 2; p++)
+        for (int s = 0; s < SECTORS - 1; s++)
+          $display("BENCH NOTE handover store %0d pair %0d: rows 1 2 3 4 5 checked %0d %0d %0d %0d %0d times, row 1 with right quality 0 %0d times",
+                   p, s, handover_rows[p][s][1], handover_rows[p][s][2], handover_rows[p][s][3],
+                   handover_rows[p][s][4], handover_rows[p][s][5], handover_zero[p][s]);
+    endfunction
+
   endclass
 
 endpackage
--- a/tb/sap_top_tb.sv
+++ b/tb/sap_top_tb.sv
@@ -145,6 +145,7 @@
     real level;
     real crossing;
     real slope;
+    real bend;
   } echo_t;
 
   echo_t echoes [$];
@@ -155,6 +156,12 @@
 
   function automatic void add_echo(int sector, int ping, real step, int onset, int length,
                                    real level, real crossing, real slope);
+    add_bent_echo(sector, ping, step, onset, length, level, crossing, slope, 0.0);
+  endfunction
+
+  // The phase difference between the halves gains bend * (snapshot - crossing)^2
+  function automatic void add_bent_echo(int sector, int ping, real step, int onset, int length,
+                                        real level, real crossing, real slope, real bend);
     echo_t echo;
     echo.sector   = sector;
     echo.ping     = ping;
@@ -164,6 +171,7 @@
     echo.level    = level;
     echo.crossing = crossing;
     echo.slope    = slope;
+    echo.bend     = bend;
     echoes.push_back(echo);
   endfunction
 
@@ -206,6 +214,7 @@
     real b_im;
     real offset;
     real envelope;
+    real lag;
     real delta;
     real phase;
     snapshot = index / ELEMENTS;
@@ -221,7 +230,8 @@
         continue;
       offset   = (real'(snapshot - echoes[e].onset) + 0.5) / real'(echoes[e].length) - 0.5;
       envelope = echoes[e].level * (1.0 - 0.3 * offset * offset);
-      delta    = echoes[e].slope * (real'(snapshot) - echoes[e].crossing);
+      lag      = real'(snapshot) - echoes[e].crossing;
+      delta    = echoes[e].slope * lag + echoes[e].bend * lag * lag;
       phase    = real'(element) * echoes[e].step / 65536.0 + 0.0917 * real'(snapshot) + 0.31 * real'(e);
       a_re     = a_re + envelope * $cos(TURN * (phase + delta / 2.0));
       a_im     = a_im + envelope * $sin(TURN * (phase + delta / 2.0));
@@ -860,6 +870,8 @@
 
   task automatic finish_pass();
     core_cycles(4);
+    check_handover_scenes();
+    board.report_handover();
     $display("BENCH NOTE soundings checked: %0d detected, %0d truncated, %0d fits, %0d handover flags",
              board.detected, board.truncated, board.fitted, board.handovers);
     if (board.errors > 0) begin
@@ -896,6 +908,100 @@
   endfunction
 
   // ==========================================================================
+  // Handover scenes
+  // ==========================================================================
+
+  localparam int EDGE_QUIET     = 0;
+  localparam int EDGE_FAILED    = 1;
+  localparam int EDGE_FIT_ZERO  = 2;
+  localparam int EDGE_FIT_SHORT = 3;
+  localparam int EDGE_FIT       = 4;
+
+  typedef struct {
+    int ping;
+    int pair;
+    int left;
+    int right;
+  } handover_scene_t;
+
+  handover_scene_t handover_scenes [$];
+
+  // A gate of one snapshot fails its fit and one of two has quality 4096
+  // exactly. A bend of 0.07 turn gives the three samples of the last kind a
+  // second difference of 0.14 turn (9,175), more than 3 x 2048, while their
+  // crossing stays inside the gate, so that a good fit reports quality 0.
+  function automatic void add_edge_echo(int sector, int ping, real beam, int kind, int onset);
+    real step;
+    step = beam_step(beam);
+    case (kind)
+      EDGE_FAILED:    add_echo(sector, ping, step, onset, 1, 5500.0, real'(onset) + 0.5, 0.05);
+      EDGE_FIT_ZERO:  add_bent_echo(sector, ping, step, onset, 3, 5500.0, real'(onset) + 1.0, 0.05, 0.07);
+      EDGE_FIT_SHORT: add_echo(sector, ping, step, onset, 2, 5500.0, real'(onset) + 0.5, 0.05);
+      EDGE_FIT:       add_echo(sector, ping, step, onset, 3, 5500.0, real'(onset) + 1.0, 0.05);
+      default: ;
+    endcase
+  endfunction
+
+  // Each echo is aimed 1.1 beams inside its edge beam, which keeps the other
+  // edge beam of the sector, 2.1 beams away, well below DET_OFF. Pair 1 starts
+  // three snapshots later than pairs 0 and 2, so that the two edge beams of
+  // sectors 1 and 2 never carry echoes at once.
+  function automatic void add_handover(int ping, int pair, int left, int right, int onset);
+    handover_scene_t scene;
+    int              start;
+    start = (pair == 1) ? onset + 3 : onset;
+    add_edge_echo(pair, ping, real'(BEAMS) - 2.1, left, start);
+    add_edge_echo(pair + 1, ping, 1.1, right, start);
+    scene.ping  = ping;
+    scene.pair  = pair;
+    scene.left  = left;
+    scene.right = right;
+    handover_scenes.push_back(scene);
+    board.keep_history = 1;
+  endfunction
+
+  function automatic string edge_kind(int kind);
+    case (kind)
+      EDGE_QUIET:     return "no detection";
+      EDGE_FAILED:    return "a failed fit of one sample";
+      EDGE_FIT_ZERO:  return "a fit of quality 0";
+      EDGE_FIT_SHORT: return "a fit of two samples";
+      default:        return "a fit of three samples";
+    endcase
+  endfunction
+
+  function automatic bit edge_holds(word_t word, int kind);
+    case (kind)
+      EDGE_QUIET:     return !word[53];
+      EDGE_FAILED:    return word[53] && !word[51] && word[4:0] == 5'd1;
+      EDGE_FIT_ZERO:  return word[51] && word[31:16] == 16'd0;
+      EDGE_FIT_SHORT: return word[51] && word[4:0] == 5'd2 && word[31:16] == 16'd4096;
+      default:        return word[51] && word[4:0] == 5'd3 && word[31:16] > 16'd4096;
+    endcase
+  endfunction
+
+  // The scoreboard's soundings must hold what each scene intends, or the
+  // pair would test another row of the rule than the one it was built for
+  function automatic void check_handover_scenes();
+    int    base;
+    word_t left;
+    word_t right;
+    foreach (handover_scenes[i]) begin
+      base = handover_scenes[i].ping * PING_WORDS + handover_scenes[i].pair * BEAMS;
+      if (base + BEAMS >= board.history.size()) begin
+        fail($sformatf("handover scene: ping %0d was never closed", handover_scenes[i].ping));
+        continue;
+      end
+      left  = board.history[base + BEAMS - 1];
+      right = board.history[base + BEAMS];
+      if (!edge_holds(left, handover_scenes[i].left) || !edge_holds(right, handover_scenes[i].right))
+        fail($sformatf("handover scene of ping %0d pair %0d: intended %s beside %s, the scoreboard gives\n  %s\n  %s",
+                       handover_scenes[i].ping, handover_scenes[i].pair, edge_kind(handover_scenes[i].left),
+                       edge_kind(handover_scenes[i].right), describe(left), describe(right)));
+    end
+  endfunction
+
+  // ==========================================================================
   // Test: sustained workload
   // ==========================================================================
 
@@ -1103,6 +1209,21 @@
         add_bottom(s, p, real'((9 + 13 * s + 5 * p) % 58) + 2.4, 2, 3 + (s + p) % 4, 6500.0);
         add_echo(s, p, beam_step(real'((33 + 7 * s + 9 * p) % 60) + 0.7), 3, 4, 5000.0, 4.9, 0.07);
       end
+
+    // Handover: a fit of quality 0 beside no good fit at every pair on
+    // both stores, then the rows between two good fits or with the right failed
+    add_handover(0, 0, EDGE_QUIET, EDGE_FIT_ZERO, 2);
+    add_handover(0, 1, EDGE_FAILED, EDGE_FIT_ZERO, 2);
+    add_handover(0, 2, EDGE_QUIET, EDGE_FIT_ZERO, 2);
+    add_handover(1, 0, EDGE_FAILED, EDGE_FIT_ZERO, 2);
+    add_handover(1, 1, EDGE_QUIET, EDGE_FIT_ZERO, 2);
+    add_handover(1, 2, EDGE_FAILED, EDGE_FIT_ZERO, 2);
+    add_handover(2, 0, EDGE_FIT, EDGE_QUIET, 2);
+    add_handover(2, 1, EDGE_FIT_SHORT, EDGE_FIT, 2);
+    add_handover(2, 2, EDGE_FIT_SHORT, EDGE_FIT_SHORT, 2);
+    add_handover(3, 0, EDGE_FIT_ZERO, EDGE_FAILED, 2);
+    add_handover(3, 1, EDGE_FIT, EDGE_FIT_SHORT, 2);
+    add_handover(3, 2, EDGE_FIT_ZERO, EDGE_FIT_ZERO, 2);
     configure();
     enable_strobes();
 
@@ -1152,6 +1273,18 @@
       add_bottom(s, 3, real'(10 + 14 * s) + 0.5, 3, 4, 6000.0);
       add_bottom(s, 4, real'(17 + 9 * s) + 0.2, 2, 5, 6000.0);
     end
+
+    // Handover between good fits and beside a failed right beam; pings 1
+    // and 2 keep every edge beam without detection
+    add_handover(0, 0, EDGE_FIT, EDGE_FIT_SHORT, 2);
+    add_handover(0, 1, EDGE_FIT_ZERO, EDGE_FIT_ZERO, 2);
+    add_handover(0, 2, EDGE_FIT_ZERO, EDGE_FAILED, 2);
+    add_handover(3, 0, EDGE_FIT_SHORT, EDGE_FIT_SHORT, 2);
+    add_handover(3, 1, EDGE_FIT, EDGE_QUIET, 2);
+    add_handover(3, 2, EDGE_FIT_SHORT, EDGE_FIT, 2);
+    add_handover(4, 0, EDGE_FIT_SHORT, EDGE_FIT_SHORT, 2);
+    add_handover(4, 1, EDGE_FIT_SHORT, EDGE_QUIET, 2);
+    add_handover(4, 2, EDGE_FIT_ZERO, EDGE_FIT, 2);
     configure();
     enable_strobes();
 
@@ -1176,6 +1309,9 @@
       add_bottom(s, 5, real'(21 + 11 * s) + 0.3, 251, 9, 6000.0);
       add_bottom(s, 5, real'(44 + 5 * s) + 0.6, 240, 6, 6000.0);
     end
+    add_handover(5, 0, EDGE_FIT, EDGE_FIT_ZERO, 100);
+    add_handover(5, 1, EDGE_FIT_SHORT, EDGE_FIT_SHORT, 100);
+    add_handover(5, 2, EDGE_FIT_SHORT, EDGE_FAILED, 100);
     for (int s = 0; s < SECTORS; s++) begin
       push_ping(s, 258, 0, 0, 0, 1);
       push_wait(s);
@@ -1394,6 +1530,15 @@
     for (int p = 0; p < 4; p++)
       for (int s = 0; s < SECTORS; s++)
         add_bottom(s, p, real'((7 + 15 * s + 11 * p) % 60) + 1.6, 2 + p % 2, 4, 6000.0);
+
+    // Handover with the left beam failed or without detection
+    add_handover(0, 0, EDGE_FAILED, EDGE_FIT, 2);
+    add_handover(0, 1, EDGE_FAILED, EDGE_FAILED, 2);
+    add_handover(0, 2, EDGE_QUIET, EDGE_FIT_SHORT, 2);
+    add_handover(1, 0, EDGE_QUIET, EDGE_FIT, 2);
+    add_handover(1, 1, EDGE_QUIET, EDGE_FAILED, 2);
+    add_handover(1, 2, EDGE_FAILED, EDGE_FIT_SHORT, 2);
+    add_handover(2, 1, EDGE_FAILED, EDGE_QUIET, 2);
     configure();
     reg_read_word(sector_address(0, SEC_ID), sector_id);
     fill_spares();

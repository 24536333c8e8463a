diff -ruN a/tb/limmat_rop_tb.sv b/tb/limmat_rop_tb.sv
--- a/tb/limmat_rop_tb.sv
+++ b/tb/limmat_rop_tb.sv
@@ -8,10 +8,31 @@
   logic rst_n;
   logic ahb_hresetn;
 
-  // Core clock from +period_ns, fabric clock at 400 MHz with its own phase
+  // Core clock from +period_ns, fabric clock at 400 MHz with its own phase.
+  // A run may change the core clock's period or place its next rising edge.
+  // Both take effect at a falling edge, so no phase is ever cut short.
   initial begin
+    real low_ns;
     void'($value$plusargs("period_ns=%f", period_ns));
-    forever #(period_ns / 2.0) clk = ~clk;
+    low_ns = period_ns / 2.0;
+    forever begin
+      #(low_ns) clk = 1;
+      #(period_ns / 2.0) clk = 0;
+      if (rop_scoreboard_pkg::clk_period_next > 0.0) begin
+        period_ns = rop_scoreboard_pkg::clk_period_next;
+        rop_scoreboard_pkg::clk_period_ns = period_ns;
+        rop_scoreboard_pkg::clk_period_next = 0.0;
+      end
+      low_ns = period_ns / 2.0;
+      if (rop_scoreboard_pkg::clk_rise_next > 0.0) begin
+        if (rop_scoreboard_pkg::clk_rise_next - $realtime < low_ns)
+          rop_scoreboard_pkg::fail($sformatf("bench: clk edge asked for at %0.3f ns, too soon",
+                                             rop_scoreboard_pkg::clk_rise_next));
+        else
+          low_ns = rop_scoreboard_pkg::clk_rise_next - $realtime;
+        rop_scoreboard_pkg::clk_rise_next = 0.0;
+      end
+    end
   end
 
   initial begin
diff -ruN a/tb/rop_scoreboard_pkg.sv b/tb/rop_scoreboard_pkg.sv
--- a/tb/rop_scoreboard_pkg.sv
+++ b/tb/rop_scoreboard_pkg.sv
@@ -14,6 +14,11 @@
   int max_errors = 10;
   longint last_progress = 0;
 
+  // Core clock changes for the clock generator, 0 for none: the next
+  // period, and the time of the next rising edge
+  real clk_period_next = 0.0;
+  realtime clk_rise_next = 0.0;
+
   // Traffic knobs, set by each test
   int disp_ready_pct = 100;
   int disp_dip_pct = 0;
@@ -61,6 +66,7 @@
   bit ahb_request = 0;
   bit ahb_release = 0;
   int ahb_reset_cycles = 0;
+  int ahb_reset_offset = -1;
 
   // Register set as written, and the set the core holds
   logic [31:0] regs [5];
@@ -130,6 +136,39 @@
 
   marker_entry_t marker_entries [$];
 
+  // Bins that may use any of a few register sets. Their quads and bursts
+  // are kept and judged after the last burst, against the model's outcome
+  // for each allowed set.
+  typedef struct {
+    string name;
+    state_t state;
+  } named_set_t;
+
+  class set_outcome;
+    string name;
+    state_t state;
+    rop_image image;
+    quad_t quads [$];
+  endclass
+
+  class choice_bin;
+    int bin;
+    int bin_x;
+    int bin_y;
+    string label;
+    triangle_t triangles [$];
+    set_outcome allowed [$];
+    int known_before;
+    int seen_quads [logic [56:0]];
+    int quad_count = 0;
+    logic [31:0] addresses [$];
+    logic [255:0] beats [$];
+  endclass
+
+  // Every set the core may take in the run, the starting set first
+  named_set_t known_sets [$];
+  choice_bin choices [$];
+
   // Protocol cases seen
   int resume_checks = 0;
   int wrap_batches = 0;
@@ -213,6 +252,7 @@
       markers_pending = 0;
       last_tag = -1;
       marker_entries.delete();
+      choices.delete();
       beats_in_bin = 0;
       burst_index = 0;
       model.reset();
@@ -223,7 +263,7 @@
 
     static function bit busy();
       return prim_words.size() != 0 || binner_holding || groups.size() != 0 || images.size() != 0
-          || outstanding_count != 0;
+          || choices.size() != 0 || outstanding_count != 0;
     endfunction
 
     // Stimulus with the model's expectations
@@ -334,6 +374,8 @@
       int expected_tag;
       int bin;
       quads_dispatched++;
+      if (groups.size() == 0 && choices.size() != 0)
+        return choice_quad(tag, quad);
       if (groups.size() == 0) begin
         fail($sformatf("unexpected quad tag %0d handle %h at quad (%0d,%0d) coverage %b",
                        tag, quad.handle, quad.quad_x, quad.quad_y, quad.coverage));
@@ -388,6 +430,10 @@
       int misses;
       int x;
       int y;
+      if (images.size() == 0 && choices.size() != 0) begin
+        choice_burst(address, beats);
+        return;
+      end
       if (images.size() == 0) begin
         fail($sformatf("unexpected resolve burst at %h", address));
         return;
@@ -422,6 +468,241 @@
       end
     endfunction
 
+    // Choice bins
+
+    static function string state_text(state_t s);
+      return $sformatf("compare %0d write %0d factors %0d/%0d clear %h/%h base %h", s.depth_func, s.depth_write,
+                       s.src_factor, s.dst_factor, s.clear_color, s.clear_depth, s.resolve_base);
+    endfunction
+
+    // Fields by field_mask bit
+    static function string field_names(int mask);
+      string names [7];
+      string text;
+      names = '{"depth compare", "depth write", "clear depth", "source factor", "destination factor",
+                "clear color", "resolve base"};
+      text = "";
+      for (int f = 0; f < 7; f++)
+        if (mask[f])
+          text = {text, text == "" ? "" : ", ", names[f]};
+      return text;
+    endfunction
+
+    static function int field_mask(state_t a, state_t b);
+      int mask;
+      mask = 0;
+      mask[0] = a.depth_func != b.depth_func;
+      mask[1] = a.depth_write != b.depth_write;
+      mask[2] = a.clear_depth != b.clear_depth;
+      mask[3] = a.src_factor != b.src_factor;
+      mask[4] = a.dst_factor != b.dst_factor;
+      mask[5] = a.clear_color != b.clear_color;
+      mask[6] = a.resolve_base != b.resolve_base;
+      return mask;
+    endfunction
+
+    // Fields of b where the mask is set, of a elsewhere
+    static function state_t mix_fields(state_t a, state_t b, int mask);
+      state_t s;
+      s = a;
+      if (mask[0])
+        s.depth_func = b.depth_func;
+      if (mask[1])
+        s.depth_write = b.depth_write;
+      if (mask[2])
+        s.clear_depth = b.clear_depth;
+      if (mask[3])
+        s.src_factor = b.src_factor;
+      if (mask[4])
+        s.dst_factor = b.dst_factor;
+      if (mask[5])
+        s.clear_color = b.clear_color;
+      if (mask[6])
+        s.resolve_base = b.resolve_base;
+      return s;
+    endfunction
+
+    static function set_outcome predict(choice_bin choice, state_t state, string name);
+      set_outcome outcome;
+      rop_model bin_model;
+      outcome = new();
+      outcome.name = name;
+      outcome.state = state;
+      bin_model = new();
+      bin_model.bin_start(choice.bin_x, choice.bin_y, 1, state);
+      foreach (choice.triangles[i])
+        void'(bin_model.draw(choice.triangles[i], outcome.quads));
+      outcome.image = bin_model.bin_end();
+      return outcome;
+    endfunction
+
+    static function bit outcome_seen(choice_bin choice, set_outcome outcome);
+      int expected [logic [56:0]];
+      if (choice.quad_count != outcome.quads.size())
+        return 0;
+      for (int k = 0; k < 4; k++)
+        if (choice.addresses[k] != outcome.image.address + 32'(4096 * k))
+          return 0;
+      for (int b = 0; b < 512; b++)
+        if (choice.beats[b] !== outcome.image.beats[b])
+          return 0;
+      foreach (outcome.quads[i])
+        if (expected.exists(outcome.quads[i]))
+          expected[outcome.quads[i]]++;
+        else
+          expected[outcome.quads[i]] = 1;
+      if (expected.size() != choice.seen_quads.size())
+        return 0;
+      foreach (expected[quad])
+        if (!choice.seen_quads.exists(quad) || choice.seen_quads[quad] != expected[quad])
+          return 0;
+      return 1;
+    endfunction
+
+    // A cleared bin of whole triangles
+    static function void send_choice_bin(int bin_x, int bin_y, triangle_t triangles [$], named_set_t allowed [$],
+                                         string label);
+      choice_bin choice;
+      choice = new();
+      choice.bin_x = bin_x;
+      choice.bin_y = bin_y;
+      choice.label = label;
+      choice.triangles = triangles;
+      choice.known_before = known_sets.size();
+      foreach (allowed[i])
+        choice.allowed.push_back(predict(choice, allowed[i].state, allowed[i].name));
+      send_word(bin_start_word(bin_x, bin_y, 1) | (junk() << 15), 1);
+      foreach (triangles[i]) begin
+        send_word(triangle_word(triangles[i], 0) | (junk() << 39), 0);
+        for (int w = 1; w < 4; w++)
+          send_word(triangle_word(triangles[i], w), w == 3);
+      end
+      send_word(bin_end_word() | (junk() << 2), 1);
+      bins_sent++;
+      current_bin = bins_sent;
+      choice.bin = current_bin;
+      choices.push_back(choice);
+    endfunction
+
+    static function int choice_quad(logic [6:0] tag, quad_t quad);
+      choice_bin choice;
+      choice = null;
+      foreach (choices[i])
+        if (choice == null && choices[i].bin_x == quad.quad_x / 32 && choices[i].bin_y == quad.quad_y / 32)
+          choice = choices[i];
+      if (choice == null) begin
+        fail($sformatf("quad (%0d,%0d) coverage %b handle %h tag %0d outside every bin in flight",
+                       quad.quad_x, quad.quad_y, quad.coverage, quad.handle, tag));
+        return 0;
+      end
+      if (choice.seen_quads.exists(quad))
+        choice.seen_quads[quad]++;
+      else
+        choice.seen_quads[quad] = 1;
+      choice.quad_count++;
+      last_tag = tag;
+      last_dispatch_cycle = cycle;
+      if (!bin_dispatched.exists(choice.bin)) begin
+        bin_dispatched[choice.bin] = 0;
+        bin_first_tag[choice.bin] = tag;
+      end
+      bin_dispatched[choice.bin]++;
+      last_dispatched_bin = choice.bin;
+      return choice.bin;
+    endfunction
+
+    static function void choice_burst(logic [31:0] address, logic [255:0] beats [128]);
+      choice_bin choice;
+      choice = choices[0];
+      choice.addresses.push_back(address);
+      for (int b = 0; b < 128; b++)
+        choice.beats.push_back(beats[b]);
+      burst_index++;
+      if (burst_index < 4)
+        return;
+      burst_index = 0;
+      judge(choice);
+      last_resolved_bin = choice.bin;
+      bin_resolved[choice.bin] = cycle;
+      void'(choices.pop_front());
+    endfunction
+
+    static function void judge(choice_bin choice);
+      string names;
+      foreach (choice.allowed[i])
+        if (outcome_seen(choice, choice.allowed[i])) begin
+          note($sformatf("bin %0d (%s) drawn with %s", choice.bin, choice.label, choice.allowed[i].name));
+          return;
+        end
+      names = "";
+      foreach (choice.allowed[i]) begin
+        names = {names, i == 0 ? "" : " or ", choice.allowed[i].name};
+        note($sformatf("%s: %s", choice.allowed[i].name, state_text(choice.allowed[i].state)));
+      end
+      fail($sformatf("bin %0d (%s): expected %s, seen %s", choice.bin, choice.label, names, seen_text(choice)));
+    endfunction
+
+    // What a failed bin used: a known set, a mix of two sets field by field,
+    // or neither. The model draws only candidates whose base gives the
+    // address of the first burst.
+    static function string seen_text(choice_bin choice);
+      string found;
+      named_set_t pool [$];
+      bit tried [logic [$bits(state_t)-1:0]];
+      set_outcome outcome;
+      state_t mix;
+      int diff;
+      int pixel_x;
+      int pixel_y;
+      found = "";
+      foreach (known_sets[i])
+        if (bin_address(known_sets[i].state.resolve_base, choice.bin_x, choice.bin_y) == choice.addresses[0]) begin
+          outcome = predict(choice, known_sets[i].state, known_sets[i].name);
+          if (outcome_seen(choice, outcome))
+            found = {found, found == "" ? "" : " or ", known_sets[i].name};
+        end
+      if (found != "")
+        return found;
+
+      // Mixes among the allowed sets, the starting set, the last sets
+      // written before the bin and those with the base seen
+      foreach (choice.allowed[i])
+        pool.push_back('{choice.allowed[i].name, choice.allowed[i].state});
+      foreach (known_sets[i])
+        if (i == 0 || i >= choice.known_before - 8
+            || bin_address(known_sets[i].state.resolve_base, choice.bin_x, choice.bin_y) == choice.addresses[0])
+          pool.push_back(known_sets[i]);
+      foreach (pool[a])
+        for (int b = a + 1; b < pool.size(); b++) begin
+          diff = field_mask(pool[a].state, pool[b].state);
+          for (int mask = 1; mask < 127; mask++) begin
+            if ((mask & ~diff) != 0 || mask == diff)
+              continue;
+            mix = mix_fields(pool[a].state, pool[b].state, mask);
+            if (tried.exists(mix) || bin_address(mix.resolve_base, choice.bin_x, choice.bin_y) != choice.addresses[0])
+              continue;
+            tried[mix] = 1;
+            outcome = predict(choice, mix, "");
+            if (outcome_seen(choice, outcome))
+              return $sformatf("a mix of two sets: %s of %s with %s of %s", field_names(diff & ~mask),
+                               pool[a].name, field_names(mask), pool[b].name);
+          end
+        end
+
+      // First difference from the first allowed set
+      outcome = choice.allowed[0];
+      for (int b = 0; b < 512; b++)
+        for (int lane = 0; lane < 8; lane++)
+          if (choice.beats[b][32*lane +: 32] !== outcome.image.beats[b][32*lane +: 32]) begin
+            beat_pixel(b, lane, pixel_x, pixel_y);
+            return $sformatf("no known set nor a mix of two: base %h, %0d quads (%0d for %s), pixel (%0d,%0d) %h for %h",
+                             choice.addresses[0] >> 14, choice.quad_count, outcome.quads.size(), outcome.name, pixel_x, pixel_y,
+                             choice.beats[b][32*lane +: 32], outcome.image.beats[b][32*lane +: 32]);
+          end
+      return $sformatf("no known set nor a mix of two: burst at %h, %0d quads (%0d for %s)", choice.addresses[0],
+                       choice.quad_count, outcome.quads.size(), outcome.name);
+    endfunction
+
   endclass
 
   // Package-level names for the callers. Verilator inlines a package function
@@ -500,4 +781,9 @@
     scoreboard::check_burst(address, beats);
   endfunction
 
+  function automatic void send_choice_bin(int bin_x, int bin_y, triangle_t triangles [$], named_set_t allowed [$],
+                                          string label);
+    scoreboard::send_choice_bin(bin_x, bin_y, triangles, allowed, label);
+  endfunction
+
 endpackage
diff -ruN a/tb/rop_tb_ahb.sv b/tb/rop_tb_ahb.sv
--- a/tb/rop_tb_ahb.sv
+++ b/tb/rop_tb_ahb.sv
@@ -73,6 +73,17 @@
     regs_default();
   endtask
 
+  // Fabric reset right after a run, first sampled `offset` cycles after the
+  // edge at which the last write's request rises. The caller releases it.
+  task automatic reset_after_run(int offset);
+    repeat (offset) @(posedge hclk);
+    if (offset > 0)
+      #(0.25 * hclk_period_ns);
+    ahb_hresetn = 0;
+    idle();
+    regs_default();
+  endtask
+
   initial begin
     ahb_hresetn = 0;
     ahb_hready = 1;
@@ -80,11 +91,15 @@
     idle();
     forever begin
       wait (ahb_request);
-      if (ahb_reset_cycles > 0)
+      if (ahb_reset_cycles > 0) begin
         reset_assert(ahb_reset_cycles);
-      else
+      end else begin
         run();
+        if (ahb_reset_offset >= 0)
+          reset_after_run(ahb_reset_offset);
+      end
       ahb_reset_cycles = 0;
+      ahb_reset_offset = -1;
       ahb_release = 0;
       ahb_request = 0;
     end
diff -ruN a/tb/rop_tb_control.sv b/tb/rop_tb_control.sv
--- a/tb/rop_tb_control.sv
+++ b/tb/rop_tb_control.sv
@@ -27,6 +27,7 @@
   int low_edges = 0;
   int high_edges = 0;
   int fabric_reset_edges = 0;
+  realtime core_reset_start = 0.0;
 
   // Port values in reset, X after reset, watchdog
   always @(posedge clk) begin
@@ -143,10 +144,15 @@
 
   task automatic core_reset_assert();
     rst_n = 0;
+    core_reset_start = $realtime;
     core_reset_flush();
   endtask
 
+  // rst_n is held low for at least four hclk cycles, so that the fabric side
+  // of the state crossing has dropped its request before the core is released
   task automatic core_reset_release();
+    if ($realtime - core_reset_start < 4 * hclk_period_ns)
+      #(4 * hclk_period_ns - ($realtime - core_reset_start));
     @(posedge clk);
     #(0.1 * clk_period_ns);
     rst_n = 1;
@@ -235,6 +241,7 @@
       "state_change": limmat_rop_tb.u_state.state_change();
       "core_reset": limmat_rop_tb.u_state.core_reset();
       "fabric_reset": limmat_rop_tb.u_state.fabric_reset();
+      "state_crossing": limmat_rop_tb.u_state.state_crossing();
       default: fail({"unknown test ", test});
     endcase
 
diff -ruN a/tb/rop_tb_state.sv b/tb/rop_tb_state.sv
--- a/tb/rop_tb_state.sv
+++ b/tb/rop_tb_state.sv
@@ -1,5 +1,6 @@
 `timescale 1ns/1ps
-// State and reset runs: state changes between bins, core reset, fabric reset
+// State and reset runs: state changes between bins, core reset, fabric reset,
+// and the state crossing at any clock ratio
 module rop_tb_state;
 
   import rop_pkg::*;
@@ -323,4 +324,363 @@
     end
   endtask
 
+  // State crossing run
+
+  localparam string REGISTER_NAMES [5] = '{"DEPTH_CTRL", "BLEND_CTRL", "CLEAR_COLOR", "CLEAR_DEPTH", "RESOLVE_BASE"};
+
+  int crossing_bins = 0;
+  int set_count = 0;
+  named_set_t core_set;
+  named_set_t default_set;
+  logic [17:0] bases_used [$];
+
+  function automatic logic [31:0] register_value(state_t s, int index);
+    case (index)
+      0: return {28'h0, s.depth_write, s.depth_func};
+      1: return {26'h0, s.dst_factor, 2'b00, s.src_factor};
+      2: return s.clear_color;
+      3: return {8'h0, s.clear_depth};
+      default: return {s.resolve_base, 14'h0};
+    endcase
+  endfunction
+
+  function automatic logic [17:0] new_base();
+    logic [17:0] base;
+    do
+      base = 18'($urandom_range(18'h3FFFF, 1));
+    while (base inside {bases_used});
+    bases_used.push_back(base);
+    return base;
+  endfunction
+
+  // Fields differ from those of the sets to avoid where there are values
+  // enough, and the write enable is the opposite of the first one's. Never,
+  // equal and always are left out because they hide the write enable.
+  function automatic state_t new_set(state_t avoid [$]);
+    logic [2:0] funcs [5];
+    state_t s;
+    bit clash;
+    funcs = '{CMP_LESS, CMP_LEQUAL, CMP_GREATER, CMP_NOTEQUAL, CMP_GEQUAL};
+    for (int tries = 0; tries < 40; tries++) begin
+      s.depth_func = funcs[$urandom_range(4, 0)];
+      s.src_factor = 2'($urandom);
+      s.dst_factor = 2'($urandom);
+      s.clear_color = $urandom;
+      s.clear_depth = 24'(65536 * $urandom_range(231, 24));
+      clash = 0;
+      foreach (avoid[i])
+        clash |= s.depth_func == avoid[i].depth_func || s.src_factor == avoid[i].src_factor
+              || s.dst_factor == avoid[i].dst_factor || s.clear_color == avoid[i].clear_color
+              || s.clear_depth == avoid[i].clear_depth;
+      if (!clash)
+        break;
+    end
+    s.depth_write = avoid.size() == 0 ? 1'($urandom) : !avoid[0].depth_write;
+    s.resolve_base = new_base();
+    return s;
+  endfunction
+
+  function automatic string next_set_name();
+    set_count++;
+    return $sformatf("set %0d", set_count);
+  endfunction
+
+  // The core's set first
+  function automatic void recent_sets(ref state_t avoid [$]);
+    avoid.push_back(core_set.state);
+    for (int i = known_sets.size() - 3; i < known_sets.size(); i++)
+      if (i >= 0)
+        avoid.push_back(known_sets[i].state);
+  endfunction
+
+  // The register file after each write is a set the core may take
+  function automatic void queue_set_writes(state_t s, string name, int first, int last, ref named_set_t sent [$]);
+    logic [31:0] file [5];
+    named_set_t snapshot;
+    file = regs;
+    for (int i = first; i <= last; i++) begin
+      ahb_ops.push_back(ahb_op(1, 12'(4 * i), register_value(s, i)));
+      file[i] = register_value(s, i);
+      snapshot.state = state_from_registers(file[0], file[1], file[2], file[3], file[4]);
+      snapshot.name = snapshot.state == s ? name : $sformatf("%s through %s", name, REGISTER_NAMES[i]);
+      known_sets.push_back(snapshot);
+      sent.push_back(snapshot);
+    end
+  endfunction
+
+  // Every field of the set shows in the bin. Four layers of two triangles
+  // cover its top-left 16x16 pixels on a ramp of 65536 depth codes a pixel
+  // along x (16 pixels a row), so a clear depth on the ramp meets exactly
+  // one pixel. The second layer repeats the first plane, the other two lie
+  // half a step above and below it, and the rest of the bin keeps the clear
+  // color.
+  task automatic draw_bin(string label, named_set_t allowed [$]);
+    triangle_t triangles [$];
+    logic [30:0] handle;
+    longint offsets [4];
+    int alphas [4];
+    int bx;
+    int by;
+    int ox;
+    int oy;
+    offsets = '{0, 0, 32768, -32768};
+    alphas = '{8'h5A, 8'hB4, 8'h2D, 8'h87};
+    bx = crossing_bins % 64;
+    by = 16 + crossing_bins / 64;
+    crossing_bins++;
+    ox = 1024 * bx;
+    oy = 1024 * by;
+    for (int layer = 0; layer < 4; layer++) begin
+      handle = new_handle(SHADE_FIXED_ALPHA, 0, alphas[layer]);
+      triangles.push_back(plane_triangle(ox, oy, ox + 256, oy, ox, oy + 256, offsets[layer], 65536, 1048576,
+                                         ox + 8, oy + 8, handle));
+      triangles.push_back(plane_triangle(ox + 256, oy, ox + 256, oy + 256, ox, oy + 256, offsets[layer], 65536,
+                                         1048576, ox + 8, oy + 8, handle));
+    end
+    send_choice_bin(bx, by, triangles, allowed, label);
+  endtask
+
+  task automatic draw_final_bin(string label, named_set_t final_set);
+    named_set_t allowed [$];
+    allowed.push_back(final_set);
+    draw_bin(label, allowed);
+  endtask
+
+  task automatic set_clock(real period);
+    note($sformatf("core clock to %0.1f MHz", 1000.0 / period));
+    clk_period_next = period;
+  endtask
+
+  // A few handshakes at the slowest clock
+  task automatic crossing_wait();
+    repeat (40) @(posedge limmat_rop_tb.hclk);
+    repeat (40) @(posedge limmat_rop_tb.clk);
+  endtask
+
+  // Five writes back to back, a bin at once and one after a quiet period
+  task automatic whole_set_case(string label);
+    state_t avoid [$];
+    state_t s;
+    named_set_t sent [$];
+    recent_sets(avoid);
+    s = new_set(avoid);
+    sent.push_back(core_set);
+    queue_set_writes(s, next_set_name(), 0, 4, sent);
+    limmat_rop_tb.u_control.ahb_run();
+    draw_bin({label, ", at once"}, sent);
+    crossing_wait();
+    core_set = sent[$];
+    draw_final_bin(label, core_set);
+    limmat_rop_tb.u_control.wait_bin_started();
+  endtask
+
+  // Four registers of a set are written and crossed before its base, so
+  // that the base write's request carries the whole set
+  task automatic set_before_base(output state_t s, output string name);
+    state_t avoid [$];
+    named_set_t sent [$];
+    recent_sets(avoid);
+    s = new_set(avoid);
+    name = next_set_name();
+    queue_set_writes(s, name, 0, 3, sent);
+    limmat_rop_tb.u_control.ahb_run();
+    crossing_wait();
+    core_set = sent[$];
+  endtask
+
+  // None, the base alone onto the defaults, or a whole set
+  function automatic void queue_after_reset(int after, ref named_set_t sent [$]);
+    state_t avoid [$];
+    state_t s;
+    if (after == 1) begin
+      s = regs_state();
+      s.resolve_base = new_base();
+      queue_set_writes(s, next_set_name(), 4, 4, sent);
+    end else if (after == 2) begin
+      recent_sets(avoid);
+      s = new_set(avoid);
+      queue_set_writes(s, next_set_name(), 0, 4, sent);
+    end
+  endfunction
+
+  function automatic string after_text(int after);
+    return after == 0 ? "no write after it" : after == 1 ? "the base written after it" : "a set written after it";
+  endfunction
+
+  // Fabric reset first sampled `offset` hclk edges after the one at which a
+  // whole set's request rises, and low for `low_edges` edges
+  task automatic fabric_case(int offset, int low_edges, int after, bit early, real period_after = 0.0);
+    state_t s;
+    string name;
+    string label;
+    named_set_t sent [$];
+    named_set_t final_set;
+    label = $sformatf("fabric reset %0d cycles after a request, %0d long, %s", offset, low_edges,
+                      after_text(after));
+    set_before_base(s, name);
+    sent.push_back(core_set);
+    queue_set_writes(s, name, 4, 4, sent);
+    ahb_reset_offset = offset;
+    limmat_rop_tb.u_control.ahb_run();
+    if (period_after > 0.0)
+      set_clock(period_after);
+
+    // A reset at the request's own edge keeps it from rising, and the set is
+    // never sent
+    if (offset == 0)
+      void'(sent.pop_back());
+    repeat (low_edges - 1) @(posedge limmat_rop_tb.hclk);
+    queue_after_reset(after, sent);
+    final_set = sent[$];
+    limmat_rop_tb.u_control.ahb_run(1);
+    if (early)
+      draw_bin({label, ", at once"}, sent);
+    crossing_wait();
+    core_set = final_set;
+    draw_final_bin(label, core_set);
+    limmat_rop_tb.u_control.wait_bin_started();
+  endtask
+
+  // Core reset `offset` hclk cycles after a whole set's request rose: alone
+  // (mode 0), inside a fabric reset that came first (1), or around one that
+  // starts while it lasts (2). The fabric is released first, with the writes
+  // in its first address phase, and with the core reset alone they are made
+  // while it lasts.
+  task automatic core_case(int offset, int mode, int after);
+    state_t s;
+    string name;
+    string label;
+    named_set_t sent [$];
+    named_set_t final_set;
+    label = $sformatf("core reset %0d cycles after a request, %s, %s", offset,
+                      mode == 0 ? "alone" : mode == 1 ? "inside a fabric reset" : "around a fabric reset",
+                      after_text(after));
+    limmat_rop_tb.u_control.wait_idle("bins before a core reset");
+    set_before_base(s, name);
+    queue_set_writes(s, name, 4, 4, sent);
+    if (mode == 1)
+      ahb_reset_offset = offset;
+    limmat_rop_tb.u_control.ahb_run();
+    repeat (mode == 1 ? 2 : offset + 1) @(posedge limmat_rop_tb.hclk);
+    #(0.4 * hclk_period_ns);
+    note(label);
+    limmat_rop_tb.u_control.core_reset_assert();
+
+    // Then only the register file after the reset can reach the core
+    sent.delete();
+    if (mode == 2) begin
+      repeat (2) @(posedge limmat_rop_tb.hclk);
+      limmat_rop_tb.u_control.ahb_reset(1);
+    end
+    if (mode == 0) begin
+      sent.push_back('{name, s});
+      queue_after_reset(after, sent);
+      limmat_rop_tb.u_control.ahb_run();
+    end else begin
+      sent.push_back(default_set);
+      queue_after_reset(after, sent);
+      limmat_rop_tb.u_control.ahb_run(1);
+    end
+    final_set = sent[$];
+    repeat (2) @(posedge limmat_rop_tb.hclk);
+    limmat_rop_tb.u_control.core_reset_release();
+    draw_bin({label, ", at once"}, sent);
+    crossing_wait();
+    core_set = final_set;
+    draw_final_bin(label, core_set);
+    limmat_rop_tb.u_control.wait_bin_started();
+  endtask
+
+  // The state crossing model's lost set, at 100 MHz. A clk edge falls in the
+  // middle of a request that a 1.0 fabric reset cuts to one cycle, the core
+  // takes that set two edges later, just after the reset, and a base written
+  // in the first address phase after the reset must still arrive.
+  task automatic lost_set_case();
+    state_t s;
+    string name;
+    realtime start;
+    named_set_t sent [$];
+    named_set_t final_set;
+    set_before_base(s, name);
+
+    // The write starts at hclk edge 8 from here and its request rises at
+    // edge 12. The reset is sampled low from edge 13 to 19.
+    @(posedge limmat_rop_tb.hclk);
+    start = $realtime;
+    clk_rise_next = start + 12.5 * hclk_period_ns;
+    repeat (8) @(posedge limmat_rop_tb.hclk);
+    queue_set_writes(s, name, 4, 4, sent);
+    ahb_reset_offset = 1;
+    limmat_rop_tb.u_control.ahb_run();
+    repeat (6) @(posedge limmat_rop_tb.hclk);
+    queue_after_reset(1, sent);
+    final_set = sent[$];
+    limmat_rop_tb.u_control.ahb_run(1);
+    crossing_wait();
+    core_set = final_set;
+    draw_final_bin("set lost behind a cut request, at 100 MHz", core_set);
+    limmat_rop_tb.u_control.wait_bin_started();
+  endtask
+
+  task automatic state_crossing();
+    shade_latency_min = 2;
+    shade_latency_max = 24;
+    default_set = '{"register defaults", regs_state()};
+    core_set = default_set;
+    known_sets.push_back(default_set);
+
+    // Slower than hclk, at a ratio that is not a whole number
+    set_clock(2.857);
+    whole_set_case("first set");
+
+    // Directed case
+    set_clock(10.0);
+    lost_set_case();
+
+    // Fabric resets at every phase of a request, at 350 MHz
+    fabric_case(2, 2, 1, 1, 2.857);
+    for (int offset = 0; offset <= 15; offset++) begin
+      fabric_case(offset, 1 + (2 * offset) % 7, 0, 0);
+      fabric_case(offset, 1 + (2 * offset + 3) % 7, 1, 0);
+      if (offset % 3 == 0)
+        fabric_case(offset, 1 + offset % 2, 2, 1);
+    end
+
+    // Same at 120 MHz, up to the acknowledge's fall
+    fabric_case(5, 3, 0, 1, 8.333);
+    for (int offset = 0; offset <= 30; offset++) begin
+      if (offset <= 14 || offset % 2 == 0)
+        fabric_case(offset, 1 + offset % 8, 0, 0);
+      if (offset <= 14 || offset % 2 == 1)
+        fabric_case(offset, 1 + (offset + 3) % 8, 1, 0);
+      if (offset % 5 == 0)
+        fabric_case(offset, 2, 2, 1);
+    end
+
+    // Core resets
+    core_case(0, 0, 0);
+    core_case(2, 1, 0);
+    core_case(5, 2, 1);
+    core_case(9, 0, 2);
+    core_case(14, 1, 2);
+
+    // Faster than hclk
+    fabric_case(1, 2, 2, 1, 1.0);
+    for (int offset = 0; offset <= 6; offset++)
+      fabric_case(offset, 1 + offset % 3, offset % 3, 0);
+    core_case(1, 0, 0);
+    core_case(3, 1, 1);
+    core_case(2, 2, 2);
+
+    // Back to 350 MHz
+    fabric_case(3, 2, 0, 1, 2.857);
+    core_case(0, 2, 0);
+    core_case(3, 0, 1);
+    core_case(6, 1, 2);
+    core_case(10, 2, 2);
+
+    // Last set written
+    whole_set_case("last set");
+  endtask
+
 endmodule

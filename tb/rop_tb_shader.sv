`timescale 1ns/1ps
// Shader cluster: takes quads, returns them shaded out of order
module rop_tb_shader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         disp_valid,
  input  logic [63:0]  disp_data,
  output logic         disp_ready,
  output logic         shd_valid,
  output logic [135:0] shd_data,
  input  logic         shd_ready
);

  import rop_pkg::*;
  import rop_model_pkg::*;
  import rop_scoreboard_pkg::*;

  typedef struct packed {
    logic [6:0] tag;
    logic [56:0] quad;
    logic [31:0] bin;
    logic [63:0] due;
    logic [63:0] seq;
  } job_t;

  job_t jobs [$];
  job_t batch [$];
  longint tag_seq [128];
  int issue_order [$];
  bit outstanding [128] = '{default: 0};
  job_t current;
  bit current_stray = 0;
  bit returning = 0;
  bit stalled = 0;
  logic [63:0] stalled_data;
  int low_left = 0;
  int hold_left = 0;
  int pattern_index = 0;
  int edges_out_of_reset = 0;

  // Port history of the last two cycles
  bit valid_1 = 0;
  bit ready_1 = 0;
  bit ready_2 = 1;
  bit valid_2 = 0;
  int resume_state = 0;
  bit resume_armed = 0;
  int held_tag = -1;
  int returned_tag = -1;
  longint returned_seq = -1;

  function automatic logic [135:0] shade(logic [6:0] tag, quad_t quad);
    logic [135:0] data;
    int px;
    int py;
    data[6:0] = tag;
    data[7] = shade_discard(quad.handle, quad.quad_x, quad.quad_y);
    for (int i = 0; i < 4; i++) begin
      px = 2 * int'(quad.quad_x) + (i & 1);
      py = 2 * int'(quad.quad_y) + (i >> 1);
      data[8 + 32*i +: 32] = quad.coverage[i] ? shade_color(quad.handle, px, py) : $urandom;
    end
    return data;
  endfunction

  // Dispatch side
  task automatic take_quad();
    job_t job;
    quad_t quad;
    logic [6:0] tag;
    tag = disp_data[6:0];
    quad = disp_data[63:7];
    if (outstanding[tag])
      fail($sformatf("tag %0d sent again while outstanding", tag));
    outstanding[tag] = 1;
    outstanding_count++;

    // Entries from the oldest quad still at the shader to this one are all
    // in the reorder buffer
    issue_order.push_back(tag);
    while (!outstanding[issue_order[0]])
      void'(issue_order.pop_front());
    if (((int'(tag) - issue_order[0]) & 127) + 1 > rob_span_peak)
      rob_span_peak = ((int'(tag) - issue_order[0]) & 127) + 1;
    if (outstanding_count > outstanding_peak)
      outstanding_peak = outstanding_count;
    job.tag = tag;
    job.quad = quad;
    job.bin = check_dispatch(tag, quad);
    job.seq = quads_dispatched - 1;
    tag_seq[tag] = job.seq;
    if (chance(shade_long_pct))
      job.due = cycle + $urandom_range(shade_long_max, shade_latency_max);
    else
      job.due = cycle + $urandom_range(shade_latency_max, shade_latency_min);
    jobs.push_back(job);
    last_progress = cycle;
  endtask

  // Return side
  task automatic finish_return();
    int bin;
    last_progress = cycle;
    if (current_stray)
      return;
    bin = current.bin;
    outstanding[current.tag] = 0;
    outstanding_count--;
    if (!shd_data[7]) begin
      blended_returns++;
      if (!bin_blended.exists(bin)) begin
        bin_blended[bin] = 0;
        bin_first_return[bin] = cycle;
      end
      bin_blended[bin]++;
      bin_last_return[bin] = cycle;
    end
  endtask

  task automatic pick_return();
    int pick;
    if (stray_tags.size() != 0) begin
      current_stray = 1;
      shd_data = shade(7'(stray_tags.pop_front()), quad_t'(57'({$urandom, $urandom})));
      strays_sent++;
      returning = 1;
      return;
    end
    if (reverse_batch > 0) begin
      pick_reverse();
      return;
    end
    if (!chance(shade_return_pct))
      return;
    // The quad that finished first goes next, so the order of returns is
    // the order of the random finishing times
    pick = -1;
    foreach (jobs[i])
      if (jobs[i].due <= 64'(cycle) && (pick < 0 || jobs[i].due < jobs[pick].due))
        pick = i;
    if (pick < 0)
      return;
    current = jobs[pick];
    jobs.delete(pick);
    current_stray = 0;
    shd_data = shade(current.tag, current.quad);
    returning = 1;
  endtask

  // Returns in batches, newest first. Before the first return of a batch a
  // stray goes to a marker entry that waits behind the batch's oldest quad,
  // and after it one goes to the entry just returned, which waits too. A
  // stray also goes to the oldest tag of the batch before, unless the tail
  // is within 16 entries of it.
  task automatic pick_reverse();
    int newest;
    bit has_low;
    bit has_high;
    if (batch.size() == 0) begin
      if (jobs.size() < reverse_batch && (jobs.size() == 0 || cycle - last_dispatch_cycle < 30))
        return;
      while (jobs.size() != 0) begin
        newest = 0;
        foreach (jobs[i])
          if (jobs[i].seq > jobs[newest].seq)
            newest = i;
        batch.push_back(jobs[newest]);
        jobs.delete(newest);
      end
      // A batch spans about 40 tags at most, so one with tags below 32
      // and above 95 crosses the wrap
      has_low = 0;
      has_high = 0;
      foreach (batch[i]) begin
        has_low |= batch[i].tag < 7'd32;
        has_high |= batch[i].tag >= 7'd96;
      end
      wrap_batches += has_low && has_high;
      foreach (marker_entries[i])
        if (marker_entries[i].quads_before > batch[$].seq && marker_entries[i].quads_before <= batch[0].seq) begin
          stray_tags.push_back(marker_entries[i].tag);
          marker_strays++;
          break;
        end
      if (returned_tag >= 0 && tag_seq[returned_tag] == returned_seq && !outstanding[returned_tag]
          && ((returned_tag - last_tag) & 127) >= 16) begin
        stray_tags.push_back(returned_tag);
        returned_strays++;
      end
      returned_tag = batch[$].tag;
      returned_seq = batch[$].seq;
      held_tag = batch.size() > 1 ? batch[0].tag : -1;
      if (stray_tags.size() != 0)
        return;
    end
    current = batch.pop_front();
    current_stray = 0;
    shd_data = shade(current.tag, current.quad);
    returning = 1;
    if (held_tag >= 0) begin
      stray_tags.push_back(held_tag);
      held_strays++;
      held_tag = -1;
    end
  endtask

  function automatic bit next_ready();
    if (disp_ready_waits_valid)
      return disp_valid && chance(disp_ready_pct);
    if (disp_pattern.size() != 0) begin
      pattern_index = (pattern_index + 1) % disp_pattern.size();
      return disp_pattern[pattern_index];
    end
    if (hold_left > 0) begin
      hold_left--;
      resume_armed = hold_left == 0;
      return 0;
    end
    if (disp_holds.size() != 0 && quads_dispatched >= disp_holds[0].after) begin
      hold_left = disp_holds[0].cycles - 1;
      void'(disp_holds.pop_front());
      return 0;
    end
    if (low_left > 0) begin
      low_left--;
      return 0;
    end
    if (chance(disp_dip_pct))
      return 0;
    if (!chance(disp_ready_pct)) begin
      low_left = $urandom_range(disp_low_max, 1) - 1;
      return 0;
    end
    return 1;
  endfunction

  initial begin
    disp_ready = 0;
    shd_valid = 0;
    shd_data = '0;
    returning = 0;
    stalled = 0;
    low_left = 0;
    edges_out_of_reset = 0;
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        jobs.delete();
        batch.delete();
        issue_order.delete();
        held_tag = -1;
        returned_tag = -1;
        resume_state = 0;
        resume_armed = 0;
        hold_left = 0;
        valid_1 = 0;
        ready_1 = 0;
        ready_2 = 0;
        valid_2 = 0;
        foreach (outstanding[i])
          outstanding[i] = 0;
        outstanding_count = 0;
        returning = 0;
        stalled = 0;
        edges_out_of_reset = 0;
      end else begin
        edges_out_of_reset++;

        // Port rules of disp_*
        if (stalled && !disp_valid)
          fail("disp_valid fell without a transfer");
        else if (stalled && disp_data !== stalled_data)
          fail($sformatf("disp_data changed while stalled: %h to %h", stalled_data, disp_data));
        // No new quad on the second edge after a cycle with a quad held at
        // the port. A quad is new when disp_valid is high after a handshake.
        if (edges_out_of_reset > 3 && valid_2 && !ready_2 && disp_valid && ready_1)
          fail($sformatf("quad with tag %0d loaded on the second edge after disp_ready was low",
                         disp_data[6:0]));

        // After a hold, the next quad follows the handshake by one idle cycle
        if (resume_state == 2 && disp_valid)
          fail("disp_valid still high in the cycle after the handshake that ended a hold");
        if (resume_state == 1) begin
          if (!disp_valid)
            fail("no quad on the second edge after disp_ready rose at the end of a hold");
          resume_checks++;
        end
        if (resume_state > 0)
          resume_state--;
        if (resume_armed && disp_ready) begin
          if (!disp_valid)
            fail("bench: no quad waiting at the end of a disp_ready hold");
          else if (resume_check)
            resume_state = 2;
          resume_armed = 0;
        end
        ready_2 = ready_1;
        valid_2 = valid_1;
        ready_1 = disp_ready;
        valid_1 = disp_valid;

        if (disp_valid && disp_ready)
          take_quad();
        stalled = disp_valid && !disp_ready;
        if (stalled)
          disp_wait_cycles++;
        if (!disp_valid)
          disp_idle_cycles++;
        stalled_data = disp_data;

        // Shaded return
        if (shd_valid && shd_ready) begin
          finish_return();
          returning = 0;
        end else if (shd_valid && edges_out_of_reset > 3) begin
          fail("shd_ready low out of reset");
        end
      end

      #(0.25 * clk_period_ns);
      if (rst_n) begin
        disp_ready = next_ready();
        if (!returning)
          pick_return();
        shd_valid = returning;
        if (!returning)
          shd_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
      end else begin
        disp_ready = 0;
        shd_valid = 0;
      end
    end
  end

endmodule

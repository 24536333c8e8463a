Limmat-ROP carry and truncation search
======================================

The clear fault of releases 1.0 to 1.2 (the design review's M1) is a sum cut
to its operands' width before it sets a bound. Once it was found, every sum,
difference, increment, multiply and shift in the RTL that feeds a register, a
compare, a bound, a select or an address was listed and judged, in every
file. The RTL read was release 1.2's with both its patches, and release 1.3
keeps its line numbers. Bounds are worked from the port ranges of the
interface specification (S12.4 coordinates in -65536..65535, plane values
signed 32-bit, bins 0..63).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Verdict
     - Meaning
   * - fault
     - The result leaves its width in a reachable state, and the design needs
       the lost bits.
   * - wraps by design
     - The result wraps, and the wrap is what the design means (modulo
       pointers and counters).
   * - saturates by design
     - The result is clamped or saturated as specified.
   * - wrap unused
     - The result wraps, but the wrapped value is never used.
   * - bounded
     - The operands' bounds keep the result within its width.
   * - no carry
     - A compare, select, concatenation, constant or Gray code, where nothing
       can carry.

Where one table holds two files, the line number carries the file's short
name (depth, slice, fine, eval, lane, blend, regs, cdc).

Expressions by file
-------------------

``rop_color.sv``
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 32 12 12 34

   * - Line
     - Expression
     - Widths
     - Verdict
     - Reason
   * - 128
     - ``sweep_addr != sweep_end``
     - 9 vs 9
     - bounded
     - Both stay in 0..256 once line 348 keeps its carry.
   * - 269
     - ``start_base <= resolve_base + {6'd0, bin_y, bin_x}``
     - 18 + 18 into 18
     - wraps by design
     - The bin base is defined modulo 2^32, and bits 31:14 taken modulo 2^18
       are exactly that.
   * - 286
     - ``resolve_beat <= resolve_beat + 9'd1``
     - 9 + 9 into 9
     - wraps by design
     - The beat wraps from 511 to 0 on the read that clears ``resolve_active``
       (line 296). The address select and the follow registers use the beat
       only while resolve is active, or its value before the increment.
   * - 296
     - ``resolve_beat == 9'd511``
     - 9 vs 9
     - no carry
     - Compare only.
   * - 328-329
     - ``follow_pair <= resolve_beat[0]``, ``follow_addr <= resolve_beat[8:1]``
     - bit selects
     - no carry
     - Bit selects of the beat just read.
   * - 348
     - ``(resolve_beat + 9'd1) >> 1``
     - 9 + 9, shift in 9
     - fault
     - At beat 511 the sum wraps to 0, so the sweep end is 0 and no sweep runs
       (the design review's M1). Release 1.3 keeps the carry with
       ``9'((10'(resolve_beat) + 10'd1) >> 1)``.
   * - 350
     - ``sweep_addr <= sweep_addr + 9'd1``
     - 9 + 9 into 9
     - bounded
     - Runs only while ``sweep_addr != sweep_end``, and the sweep end is at
       most 256.
   * - 377-378, 395-396
     - ``resolve_beat[0] == 1'(k / 2)``, ``addr = resolve_beat[8:1]``
     - constant divide, select
     - no carry
     - k is a constant from 0 to 3.
   * - 400
     - ``addr = sweep_addr[7:0]``
     - 9 into 8
     - bounded
     - Used only while ``sweep_addr < sweep_end <= 256``, so bit 8 is 0
       whenever the sweep writes.

``rop_resolve.sv``
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 32 12 12 34

   * - Line
     - Expression
     - Widths
     - Verdict
     - Reason
   * - 48
     - ``aw_burst == 2'd3``
     - 2 vs 2
     - no carry
     - Compare only.
   * - 63
     - ``aw_burst <= aw_burst + 2'd1``
     - 2 + 2 into 2
     - wraps by design
     - Four bursts per bin, so it wraps from 3 to 0 on the fourth address, and
       the next bin's start reloads 0.
   * - 84
     - ``axi_awaddr = {aw_base, aw_burst, 12'd0}``
     - 18, 2, 12 into 32
     - no carry
     - Concatenation, bursts at base + 4096k.
   * - 97
     - ``free_next - 3'd1``
     - 3 - 3 into 3
     - bounded
     - An issue needs ``beat_ready``, which is ``free != 0`` one edge earlier,
       so ``free`` never goes below 0.
   * - 99
     - ``free_next + 3'd1``
     - 3 + 3 into 3
     - bounded
     - A W handshake returns a credit that an earlier issue took, so ``free``
       stays at most 4.
   * - 108
     - ``free_next != 3'd0``
     - compare
     - no carry
     - Compare only.
   * - 134, 136
     - ``fifo_write``/``fifo_read`` ``== 2 ? 0 : + 2'd1``
     - 2 + 2 into 2
     - bounded
     - The pointers wrap explicitly, modulo 3.
   * - 138
     - ``fifo_count + 2'd1``
     - 2 + 2 into 2
     - bounded
     - Four credits cover the output register and three entries, so the count
       stays at most 3. Three of the runs reach 3.
   * - 140
     - ``fifo_count - 2'd1``
     - 2 - 2 into 2
     - bounded
     - Only on a pop, which needs a count above 0.
   * - 152
     - ``arrival_count + 7'd1``
     - 7 + 7 into 7
     - wraps by design
     - Beat number within a burst. Bins are a whole number of bursts, and a
       core reset clears it.
   * - 155
     - ``arrival_count == 7'd127``
     - compare
     - no carry
     - Compare only.

``rop_rob.sv``
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 32 12 12 34

   * - Line
     - Expression
     - Widths
     - Verdict
     - Reason
   * - 72
     - ``tail_q <= tail_q + 7'd1``
     - 7 + 7 into 7
     - wraps by design
     - Modulo-128 tag.
   * - 113
     - ``count_up = count_q + 8'd1``
     - 8 + 8 into 8
     - bounded
     - The almost-full mark of 126 bounds the count at 128, since two pops can
       follow the compare. Every run reaches 128.
   * - 114
     - ``count_down = count_q - 8'd1``
     - 8 - 8 into 8
     - bounded
     - A drain needs a returned entry, which is counted on the edge that sets
       its flag.
   * - 126
     - ``count_q >= ALMOST_FULL`` (126)
     - 8 vs 8
     - no carry
     - Compare only.
   * - 165, 174
     - ``stray_count + 8'd1``, gated by ``stray_count != 8'hff``
     - 8 + 8 into 8
     - saturates by design
     - Saturates at 255 through its clock gate. Two runs reach 255.
   * - 243
     - ``head_next_q + 7'd1``
     - 7 + 7 into 7
     - wraps by design
     - Modulo-128 pointer.
   * - 303
     - ``count_q + 8'(alloc_valid_q) != 8'(ENTRIES)``
     - 8 + 8 vs 8
     - bounded
     - Assertion only, and the sum is at most 128.

``rop_dispatch.sv``
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 32 12 12 34

   * - Line
     - Expression
     - Widths
     - Verdict
     - Reason
   * - 34
     - ``HIGH_WATER = 5'(QUEUE_SIZE - 1)``
     - constant 15
     - no carry
     - Constant, 15.
   * - 61
     - ``mask[4 * (2 * (q >> 1) + (b >> 1)) + 2 * (q & 1) + (b & 1)]``
     - int index 0..15
     - no carry
     - Constant loop indices.
   * - 125
     - ``remaining & (remaining - 4'd1)``
     - 4 - 4 into 4
     - wraps by design
     - At ``remaining = 0`` the difference wraps to 4'hF, and the AND with 0 is
       still 0. An entry always has a visible quad, since depth pushes no empty
       tile.
   * - 130
     - ``level_up = level_q + 1'b1``
     - 5 + 1 into 5
     - bounded
     - The level is at most 16. The runs reach 16, and ``a_no_overflow`` holds.
   * - 131
     - ``level_down = level_q - 1'b1``
     - 5 - 1 into 5
     - bounded
     - Used only on a pop, which needs ``level_q != 0``.
   * - 145, 148
     - ``write_ptr_q + 1'b1``, ``read_ptr_q + 1'b1``
     - 4 + 1 into 4
     - wraps by design
     - Modulo-16 pointers.
   * - 158
     - ``level_q >= HIGH_WATER``
     - 5 vs 5
     - no carry
     - Compare only.
   * - 193-194
     - ``{bin_x, tile_x, quad[0]}``
     - 6, 4, 1 into 11
     - no carry
     - Concatenation, exactly ``32 bin_x + 2 tile_x + qx``.
   * - 201
     - ``level_q == 5'(QUEUE_SIZE)``
     - compare
     - no carry
     - Assertion only.

``rop_depth.sv``, ``rop_depth_slice.sv``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 32 12 12 34

   * - Line
     - Expression
     - Widths
     - Verdict
     - Reason
   * - depth 67
     - ``clear_count_q == 8'hff``
     - compare
     - no carry
     - Compare only.
   * - depth 93
     - ``clear_count_q + 8'd1``
     - 8 + 8 into 8
     - wraps by design
     - The clear count starts from 0 and wraps from 255 to 0 at the end of
       every clear, which leaves it at 0 for the next one. It is not reloaded
       when a clear starts, so the design relies on the wrap. A core reset also
       clears it.
   * - depth 150-154
     - ``mem_addr`` select of ``{tile_y, tile_x}``
     - 4, 4 into 8
     - no carry
     - Concatenation of ``{tile_y, tile_x}``.
   * - slice 65-71, 76-77
     - less/equal tree
     - bitwise
     - no carry
     - Bitwise less and equal tree.

``rop_prim_in.sv``
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 32 12 12 34

   * - Line
     - Expression
     - Widths
     - Verdict
     - Reason
   * - 69
     - ``count_q + {1'b0, push} - {1'b0, pop}``
     - 2 + 2 - 2 into 2
     - bounded
     - ``prim_ready`` is ``count_next != 2`` registered, so a push needs a
       count of at most 1, and a pop needs a count above 0.
   * - 105
     - ``count_next != 2'd2``
     - compare
     - no carry
     - Compare only.
   * - 152
     - ``index_q + 2'd1``
     - 2 + 2 into 2
     - bounded
     - Only at index 1 and 2. Index 3 returns to 0 in its own branch.

``rop_setup.sv``
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 32 12 12 34

   * - Line
     - Expression
     - Widths
     - Verdict
     - Reason
   * - 41
     - ``18'($signed(minuend)) - 18'($signed(subtrahend))``
     - 17 - 17 in 18
     - bounded
     - The difference of two S12.4 values is within +-131071.
   * - 209-210
     - ``{2'b0, bin_x, 10'b0}``
     - 18
     - no carry
     - Concatenation, 1024 bin_x.
   * - 226-227
     - ``18'($signed(in_x)) - bin_x_offset``
     - 18 - 18 in 18
     - bounded
     - The result lies in -130048..65535.
   * - 238
     - ``s1_phase_q + 2'd1`` guarded by ``!= 2'd3``
     - 2 + 2 into 2
     - saturates by design
     - Saturates at phase 3.
   * - 262-263
     - ``18'd8 - s1_rel_x_q``
     - 18 - 18 in 18
     - bounded
     - The result lies in -65527..130056, inside +-131071.
   * - 296-297
     - ``$signed(m0_c) < 0``, ``m0_c == '0``, ``$signed(m0_a) > 0``
     - compares
     - no carry
     - Top-left tests on exact 18-bit differences.
   * - 299
     - ``depth_offset[17:9]`` signed and ``{1'b0, depth_offset[8:0]}``
     - 9 + 9 split of 18
     - no carry
     - Exact split of the offset into 512 high + low.
   * - 319-322
     - ``27'(a * b[17:9])``, ``28'(a * {0, b[8:0]})``, same for c, d
     - 18 x 9 in 27, 18 x 10 in 28
     - bounded
     - At most 2^25 and 2^26.
   * - 323-324
     - ``26'(zm[31:16] * zs)``, ``27'({0, zm[15:0]} * zs)``
     - 16 x 10 in 26, 17 x 10 in 27
     - bounded
     - At most 2^24 and 2^25.
   * - 331-335
     - ``edge_sum`` = four inverted or plain partial products + ``2 - bias``
     - 37
     - bounded
     - Area and edges at the bin's pixel (0,0) are below 2^35. The inversion's
       two carries come back in the constant, and the rest is exact modulo
       2^37.
   * - 342-343
     - ``edge_sum[36]``, ``edge_sum == '0``
     - sign, compare
     - no carry
     - Sign and zero tests, exact because lines 331-335 cannot overflow.
   * - 59-62
     - ``saturate_edge``: ``value[36:29]`` all sign, else +-2^29 bound
     - 37 into 31
     - saturates by design
     - Clamped at 2^29 - 1 and -2^29. Inside a bin an edge moves by less than
       63 x 2 x 2^21 < 2^28, so a clamped value keeps its sign at every pixel.
       The depth and fill_rule runs reach the clamp.
   * - 365-367
     - ``{48'($signed(z0)), 4'b0}``, ``{27'(high), 25'b0}``, ``{36'(high),
       16'b0}``, ``{43'(low), 9'b0}``
     - into 52
     - no carry
     - Exact shifts of 16 z0 and the four partial products.
   * - 377
     - ``depth_acc_q <= base + high + low + 1024 (phase 0)``
     - 52
     - bounded
     - 16 z0 + dzdx rx + dzdy ry is below 2^49.1.
   * - 68-71
     - ``saturate_depth``: ``value[51:43]`` all sign, else +-2^43
     - 52 into 45
     - saturates by design
     - Clamped at +-2^43. Inside a bin the plane moves by less than 2^42, so a
       clamped base stays beyond the 24-bit code range on the same side. No run
       of the bench reaches it (the design review's T3).
   * - 383-384
     - ``-s1_dx_q``, ``-s1_dy_q``
     - 18 into 18
     - bounded
     - The magnitude is at most 131071, never -131072.
   * - 404-408
     - ``{s1_dy_q, 4'b0}``, ``{s1_dx_negated, 4'b0}``
     - 18 + 4 into 22
     - no carry
     - Concatenation, 16 times an exact difference.
   * - 411-414
     - ``s1_rel_x_q[k][17:4]`` into ``min3``/``max3``
     - 14 signed
     - no carry
     - floor(x/16) as an arithmetic select, with signed compares.
   * - 449-450
     - ``$signed(meta_x_high_q) < 0``, ``$signed(meta_x_low_q) > 63``
     - 14 signed vs int
     - no carry
     - Signed compares.
   * - 464
     - ``edge_raw[meta_swap_q ? 2 - k : k]``
     - index
     - no carry
     - Constant index from 0 to 2.
   * - 467-468
     - ``(dx >= 0 ? dx : 0) + (dy >= 0 ? dy : 0)``
     - 22 + 22 into 23
     - bounded
     - At most 2^22 - 32.
   * - 474-477
     - ``meta_x_low_q[5:2]``, ``meta_x_high_q[5:2]`` and the bounds 0 and 15
     - 14 into 4
     - bounded
     - The slice is taken only for a value in 0..63. Smaller and larger values
       are clamped, and an empty box is dropped.
   * - 522, 524
     - ``back_write_q + 2'd1``, ``back_read_q + 2'd1``
     - 2 + 2 into 2
     - wraps by design
     - Modulo-4 FIFO pointers.
   * - 525-526
     - ``back_count_q + 3'(back_push) - 3'(back_take)``
     - 3 into 3
     - bounded
     - A bin start leaves the issue stage only while ``back_count_q[2]`` is 0,
       so the count stays in 0..4. The fill_rule and protocol runs reach 4.

``rop_pkg.sv``
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 32 12 12 34

   * - Line
     - Expression
     - Widths
     - Verdict
     - Reason
   * - 34-36
     - ``edge_multiple``: ``31'($signed(single))``, ``31'($signed({single,
       1'b0}))``, ``31'($signed(triple))``
     - 22, 23, 24 into 31
     - bounded
     - Sign extension of at most 3 x 2^21.
   * - 46-48
     - ``depth_multiple``: same for 36, 37, 38 bits into 45
     - into 45
     - bounded
     - At most 3 x 2^35.

``rop_raster_coarse.sv``
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 32 12 12 34

   * - Line
     - Expression
     - Widths
     - Verdict
     - Reason
   * - 108-109
     - ``24'(dx) + 24'({dx, 1'b0})``
     - 22, 23 in 24
     - bounded
     - 3 x 2^21 < 2^23.
   * - 110
     - ``{rise, 4'b0} - 27'(rise)``
     - 27 - 27 in 27
     - bounded
     - 15 x rise < 2^26.
   * - 133-134
     - ``38'(ddx) + 38'({ddx, 1'b0})``
     - 36, 37 in 38
     - bounded
     - 3 x 2^35 < 2^37.
   * - 142-143
     - ``walk_x_q == coef_x_max_q[3:2]``
     - compare
     - no carry
     - Compare only.
   * - 159
     - ``walk_x_q + 2'd1``
     - 2 + 2 into 2
     - bounded
     - Counts only while the column is below ``x_max[3:2]``, which is at most
       3.
   * - 160
     - ``walk_y_q + 2'd1``
     - 2 + 2 into 2
     - wrap unused
     - Wraps from 3 to 0 after the last tile row, but the walk ends on the same
       issue and the next take reloads the row.
   * - 168-170
     - ``base + 31'(edge_multiple(...) << 4)`` twice
     - 31
     - bounded
     - The shifted step is below 3 x 2^25, and the tile origin stays below 2^29
       + 2^27.6.
   * - 174-176
     - ``depth_base + 45'(depth_multiple(...) << 4)`` twice
     - 45
     - bounded
     - Below 2^43 + 3 x 2^40.
   * - 199, 204
     - ``sum_negative``: ``1'((a + b) >> 30)`` with ``a = c1_edge_q``, ``b =
       31'(reach)``
     - 31 + 31 in 31, bit 30
     - bounded
     - At most 2^29 + 2^27.6 + 2^25.9 < 2^30, so bit 30 is the sign of the true
       sum.

``rop_raster_fine.sv``, ``rop_pixel_eval.sv``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 32 12 12 34

   * - Line
     - Expression
     - Widths
     - Verdict
     - Reason
   * - fine 167
     - ``queue_count_q + {1'b0, push} - {1'b0, pop}``
     - 2 into 2
     - bounded
     - ``coarse_space`` is ``count_next != 2`` registered, so the count is at
       most 2.
   * - fine 209
     - ``queue_count_next != 2'd2``
     - compare
     - no carry
     - Compare only.
   * - fine 265
     - ``fine_x + 2'd1``
     - 2 + 2 into 2
     - bounded
     - Counts only while the column is below ``x_last``, which is at most 3.
   * - fine 266
     - ``fine_y + 2'd1``
     - 2 + 2 into 2
     - wrap unused
     - Wraps from 3 to 0 after the last row, but the pop on the same load
       clears ``started_q``, so the next entry takes ``y_first``.
   * - fine 273-275
     - ``edge_value + 31'(edge_multiple(...) << 2)`` twice
     - 31
     - bounded
     - As coarse lines 168-170.
   * - fine 279-281
     - ``depth + 45'(depth_multiple(...) << 2)`` twice
     - 45
     - bounded
     - As coarse lines 174-176.
   * - fine 324
     - ``f1_edge_q + edge_multiple(r, dy, dy3)``
     - 31 + 31 into 31
     - bounded
     - Below 2^29 + 2^28 within the bin.
   * - fine 326
     - ``f1_depth_q + depth_multiple(r, ...)``
     - 45 + 45 into 45
     - bounded
     - Below 2^43 + 2^42.
   * - fine 371
     - ``{f2_bin_q, f2_front_q} <= row_depth_q[0][40:0]``
     - 45 into 41
     - bounded
     - A marker's payload passes with zero steps (the walk at (0,0)), so bits
       44:41 are 0.
   * - eval 30, 41
     - ``sum_negative(row_edge, edge_multiple(COLUMN, ...))``
     - 31, bit 30
     - bounded
     - Below 2^30 in magnitude at every pixel of the bin.
   * - eval 35, 46
     - ``upper_sum``: ``34'((a + b) >> 11)``
     - 45 + 45 in 45, bits 44:11
     - bounded
     - The sum stays below 2^44, so bit 33 of the result is its sign and the
       floor shift is exact.
   * - eval 62-64
     - ``depth_sum_q[33]``, ``|depth_sum_q[32:24]``
     - clamp
     - saturates by design
     - Clamped to 0 and to 16777215, as specified.

``rop_blend_lane.sv``, ``rop_blend.sv``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 32 12 12 34

   * - Line
     - Expression
     - Widths
     - Verdict
     - Reason
   * - lane 21
     - ``{8'd0, x} * {8'd0, y} + 16'd128``
     - 16
     - bounded
     - At most 65153.
   * - lane 22
     - ``8'((product + {8'd0, product[15:8]}) >> 8)``
     - 16 into 8
     - bounded
     - The sum is at most 65407, and the result at most 255.
   * - lane 95-96
     - ``{1'b0, s} + {1'b0, d}``, ``sum[8] ? 8'hFF : sum[7:0]``
     - 9, saturated into 8
     - saturates by design
     - The carry is kept and the sum saturates at 255, as specified.
   * - blend 47
     - ``LATENCY = (LANES == 4) ? 3 : 5``
     - constant
     - no carry
     - Constant.
   * - blend 90, 96, 99
     - bank and address compares of the age stages and the buffer
     - compares
     - no carry
     - Bank and address compares.

``rop_regs.sv``, ``rop_state_cdc.sv``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 32 12 12 34

   * - Line
     - Expression
     - Widths
     - Verdict
     - Reason
   * - regs 51
     - ``ahb_haddr[4:2] <= REG_STATUS``
     - 3 vs 3
     - no carry
     - Compare only.
   * - regs 55
     - ``4'b0001 << ahb_haddr[1:0]``
     - 4
     - bounded
     - A shift of at most 3.
   * - regs 194
     - ``resolve_base[8*b-14 +: 8]``
     - constant index
     - no carry
     - Constant index. b = 2 and 3 give bits 9:2 and 17:10.
   * - cdc 194
     - ``stray_count ^ (stray_count >> 1)``
     - 8
     - no carry
     - Gray code.
   * - cdc 101
     - ``^stray_gray_seen[7:i]``
     - 8
     - no carry
     - Gray to binary conversion.

Files with no arithmetic
~~~~~~~~~~~~~~~~~~~~~~~~

``limmat_rop.sv``, ``rop_stall.sv``, ``rop_clock_gate.sv``, ``rop_sync2.sv``,
``rop_reset_sync.sv``, ``rop_sram_sp.sv`` and ``rop_sram_1r1w.sv`` hold no
sum, difference or shift. Expressions such as ``STALL_COPIES-1`` there are
declaration bounds.

Result
------

The search found no other fault of the class. Of the 100 expressions, ten
wrap as the design means: the reorder tag and head, the dispatch and setup
FIFO pointers, the resolve burst and beat numbers, the depth clear count, the
color beat after its last read, the bin base modulo 2^18, and the step in
dispatch's quad mask that wraps only at zero. Six clamp or saturate by design
(the edge and depth clamps in setup, the depth code, the blend sum, the
stray count and setup's phase). Two end-of-walk increments in the raster
wrap, and their value is never used.

The nearest relative of the fault is the depth clear count
(``rop_depth.sv`` line 93). It is not reloaded when a clear starts, and it
relies on its wrap from 255 to return to 0 for the next clear. That holds
because a clear always runs its 256 cycles and a core reset clears the count,
but a change that cut a clear short would misplace the next one.

========================
niltava_me specification
========================

niltava_me is the motion search unit of the encoder's gradual decoding refresh (GDR) path. It takes one 16x16 luma CU at a time,
searches it against a resident window of 128x64 samples of one reference picture, and returns the best translational MV and the best
4-parameter affine control-point MVs, each with its cost. For a CU in the clean area the unit never uses a reference sample at or right
of the first dirty column of its 4-row band. It replaces such a sample by the last clean column, as a decoder does at a subpicture
boundary that is treated as a picture, and marks invalid any candidate that would still need a sample the window cannot give. A CU in the
dirty area may reference any sample, so its command turns the clamp off. The encoder carries 16 units, one per 1080p60 session. Each unit
runs one search at a time with C = 12 integer SAD columns (``SAD_COLUMNS`` in ``me_pkg``) and is built flat as one level.

The ports, commands, results and registers are specified in the interface specification.

Units
=====

The cell counts below come from the synthesis of the present RTL at C = 12 (``build/niltava_me/reports/synth_units.txt``).

.. list-table::
   :header-rows: 1
   :widths: 20 16 52 12

   * - Unit
     - Instance
     - Function
     - Cells
   * - Command and map control
     - ``u_cmd``
     - Decodes commands, queues searches in order, passes map writes and swaps to the fetcher when the ordering rule allows
     - 1,187
   * - Sequencer
     - ``u_seq``
     - Runs the phases and the search pattern, decides candidate validity, orders refill against window reads
     - 3,357
   * - Reference fetcher
     - ``u_fetch``
     - Owns the window banks and the map macros, reads one clamped 32-sample row span a cycle, keeps the 16 band extents of the window
     - 5,280
   * - Source buffer
     - ``u_src``
     - Writes source beats into the source macro and copies a full slot into the 16x16 CU register array
     - 2,920
   * - Integer SAD array
     - ``u_sad``
     - C columns of 16 absolute differences and an adder tree each, one CU row a cycle
     - 11,181
   * - Interpolator
     - ``u_interp``
     - 8-tap predictions for the half and quarter steps, 6-tap predictions of affine 4x4 subblocks
     - 33,008
   * - Affine unit
     - ``u_affine``
     - Subblock MVs and footprint verdict, prediction cost, gradients, 48-bit normal equations, Q16.16 solve and update
     - 48,145
   * - Cost and result
     - ``u_cost``
     - MV bits, cost, best-candidate compare and the result beats
     - 4,379
   * - Register port and crossings
     - ``u_regs``, ``u_cfg_core``
     - Register port on ``reg_clk``, configuration transfer and status snapshot across the clock domains
     - 152 and 62
   * - Ports and resets
     - top level
     - Refill and result skid buffers, reset synchronizers and glue
     - 1,734
   * - Total
     -
     -
     - 111,405

The netlist holds 24,067 registers and takes 21,630 um2 with the macros. SRAMs, clock gates and synchronizers are placed behind
wrappers (``me_sram_256x64``, ``me_sram_128x64``, ``me_clock_gate``, ``me_sync``, ``me_reset_sync``), and every valid/ready port has a
two-entry skid buffer (``me_skid``). On the refill port the second entry never fills after a core reset, because the fetcher
opens the port for exactly the beats that it still expects and always takes a beat that waits. A formal proof shows this
(``make formal``), so that entry and its 128 data bits are redundant there and no test can reach them.

The plan was about 50,000 cells with C = 16. A trial synthesis at C = 16 gave 114,262 cells, because the interpolator and the affine
unit came out at four and five times the architecture's estimates of 8,000 and 9,000 cells. C moves mainly the SAD array, and the
requirements accept C from 12 to 20, so we took the smallest. At C = 12 the block has 111,405 cells, which is the nearest to the
planned size that the choice of C allows. The RTL supports C = 12 and 16 only (see `Group spans and the choice of C`_).

Cycle budget
============

A search starts in the first cycle in which both of its command beats, all of its refill beats and all 32 of its source beats have been
accepted, and the previous search's last result beat has left the cost unit for the result port's skid buffer. Its length ``cu_cycles``
counts from that cycle to the cycle of its own last result beat, both included, and with ``res_ready`` held at 1 must not exceed
8,192/C + 1,500 cycles, which is 2,182 at C = 12.
The phases run in order. The budgets below are the plan's, and the measured column gives the longest phase seen in the workload run
and the unit testbenches at C = 12.

.. list-table::
   :header-rows: 1
   :widths: 12 56 12 12

   * - Phase
     - Work and derivation
     - Budget
     - Measured
   * - Start
     - 32 source words are copied into the CU register array (copy done at most 38 cycles after it is asked for). The band-extent load
       runs beside it and reads at most four map words, because 16 consecutive bands touch at most four 5-band words.
     - 40
     - 36
   * - Integer
     - 16 raster rows times ceil(32/C) groups times 16 CU rows gives 256 ceil(32/C) span reads, one a cycle, and 12 more cycles drain
       the read, clamp, adder and compare pipeline. At C = 12 that is 256 x 3 + 12.
     - exactly 780
     - 780
   * - Fractional
     - 8 half and 8 quarter candidates read at most 23 reference rows each, which is 368 reads. The other 32 cycles cover the pipeline
       and the two compare steps.
     - 400
     - 390
   * - Affine
     - Up to 3 evaluations of at most 170 cycles and 2 solves with update of at most 140 cycles, 790 in all. Most of an evaluation is
       the 8-cycle verdict and 16 subblocks of at most 9 reference rows (144 reads), which leaves 18 cycles for the pipeline.
     - 800
     - 758
   * - Result
     - Last compare and the two result beats, without stalls at the result port.
     - 10
     - 4

The budgets add up to 2,030 cycles against the bound of 2,182, a margin of 152 cycles (7%). The integer phase is the only part that
depends on C (524 cycles at C = 16), and an RTL assertion in ``me_seq`` holds it to its exact length, so that a pattern change cannot
hide in the margin. In the affine phase an evaluation takes at most 159 cycles from its control points to its cost, and each solve with
its update exactly 139.

Refill is not part of a search. Its beats for the next search are taken only after the current search's last window read, which comes
near the end of the affine phase, so the spacing of results is about one search plus the refill. A sliding window needs 64 beats (one
16-column stripe) and a new window at the start of a CU row needs 512. With a fetch engine that delivers a beat every cycle, a CU row of
120 CUs averages at most about (119 x (2,030 + 64) + (2,030 + 512)) / 120 = 2,098 cycles per CU. 1080p60 at 1.125 GHz allows
1,125 MHz / (60 x 120 x 68 CUs), about 2,298 cycles, because 1080 rows are coded as 68 CU rows.

The workload run of the testbench (24 CUs of one CU row) measures these figures at C = 12.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Limit
   * - ``cu_cycles``, longest search
     - 1,993
     - 2,182
   * - ``cu_interval``, mean spacing of results
     - 1,678
     - 2,298
   * - ``cu_latency``, longest from the first command beat to the last result beat
     - 7,275
     - none

The phases are counted inside the sequencer and ``cu_cycles`` at the ports, so ``cu_cycles`` lies above the sum of the measured phases
(1,968). ``cu_latency`` includes the time a search waits behind earlier ones and has no limit.

Group spans and the choice of C
-------------------------------

One span read gives four window words, 32 samples from a word boundary. A group of n adjacent candidates starting at raster offset o
is read from the span that starts at the word holding column L + o, and needs samples (o mod 8) to (o mod 8) + n + 14 of it, because each
candidate covers 16 columns. The group fits one read only if::

    (o mod 8) + n + 14 < 32

With groups of C candidates (the last one shorter), this holds for every group only at C = 12, 16 and 17. At C = 13, 14 and 15 the
second group starts at o = C and needs samples up to 32, 34 and 36, which would be a fifth word in the same bank as the first. From
C = 18 the first group fails in the same way. The table gives the integer phase and the search length from the phase budgets above.

.. list-table::
   :header-rows: 1

   * - C
     - Groups
     - Integer cycles
     - Search cycles
     - Bound 8,192/C + 1,500
     - Margin
     - Worst group (o, n, last sample)
     - One span per group
   * - 12
     - 3
     - 780
     - 2,030
     - 2,182
     - 152
     - 12, 12, 30
     - yes
   * - 13
     - 3
     - 780
     - 2,030
     - 2,130
     - 100
     - 13, 13, 32
     - no
   * - 14
     - 3
     - 780
     - 2,030
     - 2,085
     - 55
     - 14, 14, 34
     - no
   * - 15
     - 3
     - 780
     - 2,030
     - 2,046
     - 16
     - 15, 15, 36
     - no
   * - 16
     - 2
     - 524
     - 1,774
     - 2,012
     - 238
     - 16, 16, 30
     - yes
   * - 17
     - 2
     - 524
     - 1,774
     - 1,981
     - 207
     - 0, 17, 31
     - yes

The bound is rounded down to whole cycles. C = 17 fits the spans too, but the RTL supports only C = 12 and 16. At C = 17 a raster row
has a group of 17 candidates, and the cost unit forms one rate term a cycle, so it cannot finish 17 candidates in the 16 cycles of a
group.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Instances
     - Macro
     - Contents
   * - ``u_win_bank[0..3]``
     - ``fakeram_256x64``
     - The window, 64 rows of 16 words of 8 samples. Word column w of window row r is in bank w & 3 at address 4 r + (w >> 2).
   * - ``u_map[0..1]``
     - ``fakeram_256x64``
     - The boundary map, ping-ponged per picture. Address 56 ref_idx + word holds bands 5 word to 5 word + 4 of one reference picture,
       entry k at bits [12k+11:12k], bits [63:60] zero. 56 words cover 280 bands, which is 1,120 rows.
   * - ``u_src_buf``
     - ``fakeram7_128x64``
     - Two source slots at addresses 0 to 31 and 32 to 63. Addresses 64 to 127 are unused.

Every macro has one port. Address, enables and write data are sampled at the rising clock edge, a write replaces the word, and read data
is registered in a flop beside the macro in the next cycle, so a read reaches a register output two cycles after its address. The kit's
``fakeram_256x64`` model ORs writes and ``fakeram7_128x64`` ships none, so our simulations use our own models of both. The macro views
are typical-only, so every figure that rests on them is an estimate.

Window
------

Window sample (x, y) sits in window row r = y - Y0, word column w = (x >>> 3) & 15, byte x & 7 (bits [8k+7:8k] hold column
8 (x >>> 3) + k). The 16 words of a window row are 16 consecutive absolute words, so any four consecutive words lie in four different
banks and a span read takes all four banks in one cycle. Words keep their slot as the window slides, which is why a slide only replaces the
words that leave.

Refill mapping
--------------

The window is replaced in stripes of two word columns. Stripe s holds word columns 2s and 2s + 1, so its words go to banks 2s & 3 and
(2s + 1) & 3 at address 4 r + (s >> 1). The refill beats of a search carry every stripe whose mask bit is set, in ascending s, with 64
beats of rows 0 to 63 each (see the interface specification for the beat format). The host fills the window so that word column w holds
the absolute word k with k & 15 = w. The unit never checks the contents.

For example, when the window slides right by 16 columns from X0 = 512 to X0 = 528, it holds absolute words 66 to 81 instead of 64 to 79.
Words 80 and 81 are new and land in word columns 0 and 1, so the search carries mask 0x01 and 64 refill beats. The next slide brings words
82 and 83 with mask 0x02. A change of Y0 moves every row, so the first CU of a CU row needs mask 0xFF and 512 beats.

Map
---

A map entry F is the first dirty column of one 4-row band of one reference picture. F = 0 means the band has no clean column, and F at
or above the picture width means the whole band is clean. The band of absolute row y is b(y) = 0 for y < 0 and min(y >> 2, 279)
otherwise. Rows above the picture therefore use band 0's extent, and the host writes the entries of the bands below the picture up to
band 279. At search start the fetcher reads the 16 extents b(Y0 + 4k), k = 0 to 15, of the active map into its extent cache, and
``me_affine`` takes its own copy of them. MAP_WRITE fills the other macro, and MAP_SWAP exchanges the two. The active index is a core
register that resets to 0. Map contents are not reset.

Source buffer
-------------

CUs fill the two slots alternately, starting at slot 0 after a core reset. Beat n of a CU (n = 0 to 31) holds row n >> 1, columns
8 (n & 1) to 8 (n & 1) + 7. A slot is freed when its copy into the CU register array ends, and beats are written only into a free slot,
so a write never meets the slot being read.

Reference access and validity
=============================

Samples are 8-bit unsigned. MVs are in 1/16 sample, two's complement, and ``>>>`` is an arithmetic (floor) shift. The window covers
columns X0 to X0 + 127 and rows Y0 to Y0 + 63, with X0 = 8 win_x and Y0 = 4 win_y from the command. Both may be negative. The RTL keeps
sample coordinates (x_start, L, T, X0, Y0, the window bounds and candidate positions) as 16-bit signed numbers. The host keeps the window
within 1,024 samples of the CU and the start MV below 16,384 (see the interface specification, SEARCH), so none of them can wrap.

With the clamp on, the sample used for reference position (x, y) is window(min(x, F(y) - 1), y), where F(y) is the active map's
extent of band b(y) for the search's ref_idx. With the clamp off it is window(x, y).

A candidate's footprint is the set of reference rows, and per row the columns xl to xr, that the section for its kind of candidate gives
(Integer search, Fractional search, Subblock prediction and verdict). A fractional candidate counts all eight tap positions, zero taps
included. The
candidate is invalid if any footprint row lies outside Y0 to Y0 + 63, or if any used column lies outside X0 to X0 + 127, or if the clamp is
on and a footprint row has F = 0. A used column is min(x, F - 1) with the clamp and x without it. Because min() is monotonic, the check
per row is min(xl, F - 1) >= X0 and min(xr, F - 1) <= X0 + 127 with the clamp, and xl >= X0 and xr <= X0 + 127 without it. The same rule
serves integer, fractional and affine candidates. Without it a candidate near the window edge would be scored on wrapped samples of
the other side of the window.

Validity is a bit of its own ahead of the cost in every compare, never a saturated cost. An invalid candidate never wins.

The fetcher clamps a whole span at once and returns it 4 cycles after the request. Samples of the span at or right of F take the value of
column F - 1. A span that lies wholly at or right of F reads the word that holds column F - 1 instead of its own, and every sample takes
that column's value.

Example. Take X0 = 512, Y0 = 256, the clamp on, and a band with F = 600 (clean columns up to 599).

- An integer candidate at column 590 reads 590 to 605 in that band. Columns 600 to 605 take the value of column 599. The used columns
  run from 590 to 599, inside 512 to 639, so the candidate is valid.
- The span read of words 73 to 76 (columns 584 to 615) has columns 600 to 615 replaced by column 599. A span starting at column 608 is
  wholly right of F, so the fetcher reads word 74 (columns 592 to 599) instead and spreads column 599.
- If the band had F = 500, column F - 1 = 499 would lie left of the window, so every candidate that touches the band is invalid. The same
  holds for F = 0.
- With the clamp off, a candidate at column 630 reads columns 630 to 645 and is invalid, because 645 is outside the window.

Integer search
==============

The raster is 32 candidates wide and 16 high around the start position x_start = cu_x + (start_mv_x >>> 4),
y_start = cu_y + (start_mv_y >>> 4). Its left edge is rounded down to a word boundary and its top edge is not rounded::

    L = 8 * floor((x_start - 12) / 8)
    T = y_start - 8

Candidate (c, r), c = 0 to 31 and r = 0 to 15, sits at (L + c, T + r). Its index is 32 r + c and its MV is
(16 (L + c - cu_x), 16 (T + r - cu_y)). Its footprint is rows T + r to T + r + 15 and columns L + c to L + c + 15, and its SAD is the sum
over i, j = 0 to 15 of \|src[i][j] - ref(L + c + j, T + r + i)\| with the clamp above.

Example. A CU at cu_x = 64 with start_mv_x = 48 (3 samples) has x_start = 67 and L = 8 floor(55/8) = 48. The candidates cover columns 48 to
79, which is 19 columns left and 12 right of x_start. At C = 12 group 0 (candidates 0 to 11) reads the span at word 6 (columns 48 to 79),
group 1 (candidates 12 to 23, which need columns 60 to 86) the span at word 7 (columns 56 to 87), and group 2 (candidates 24 to 31) the
span at word 9 (columns 72 to 103). For x_start = 5 the floor matters, because (5 - 12) / 8 = -0.875 gives L = -8.

The hardware walks raster row r, then group g = 0 to ceil(32/C) - 1 (candidates gC to min(gC + C, 32) - 1), then CU row i = 0 to 15, one
cycle each. In each cycle it reads the span that starts at word (L + 8 floor(gC/8)) >>> 3 of window row T + r + i.

MV bits, cost and compare
=========================

The bits of one MV difference d (in 1/16 sample) are 1 for d = 0 and 2 floor(log2 \|d\|) + 3 otherwise, so d = 1 gives 3, d = -5
gives 7 and d = 16 gives 11. Differences are formed at 19 bits, which cannot overflow.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Candidate
     - mv_bits
   * - Translational
     - bits(mv_x - mvp_x) + bits(mv_y - mvp_y)
   * - Affine
     - bits(cp0_x - mvp_x) + bits(cp0_y - mvp_y) + bits(cp1_x - cp0_x) + bits(cp1_y - cp0_y)

The cost is min(SAD + ((lambda x mv_bits) >> 4), 2^20 - 1). Note that the saturation cannot act with these widths. A 19-bit difference
gives at most 37 bits, a SAD is at most 256 x 255 = 65,280, and lambda is at most 65,535, so an affine cost stays at or below
65,280 + (65,535 x 148) >> 4 = 671,478 and a translational one at or below 368,379. A test of a saturated cost therefore cannot be built,
so the compare order has to be tested with a high-cost valid candidate against an invalid one of lower index and lower cost.

Candidates compare by validity first (valid wins), then by lower cost, then by lower index. The affine search breaks ties by the earlier
evaluation instead.

Fractional search
=================

The fractional steps run only when the configuration's frac_enable is 1 and a valid integer best exists. The eight neighbours are taken in
the order k = 0 to 7 of (dx, dy) = (-1,-1), (0,-1), (1,-1), (-1,0), (1,0), (-1,1), (0,1), (1,1).

- Half step: candidate k has MV best_int_mv + 8 (dx, dy) and index 512 + k. The best of the integer best and these eight is best_half.
- Quarter step: candidate k has MV best_half_mv + 4 (dx, dy) and index 520 + k. The best of best_half and these eight is the
  translational result.

Because every half index is above every integer index and every quarter index above both, a tie always keeps the earlier step's winner.

The prediction follows ITU-T H.266, "Versatile video coding", 8.5.6.3.2 (luma sample interpolation filtering process) for 8-bit video
(shift1 = 0, shift2 = 6, shift3 = 6), followed by the default weighted sample prediction of 8.5.6.6.2 (shift 6, offset 32). For a
candidate with MV (mx, my), xi = cu_x + (mx >>> 4), fx = mx & 15, and yi, fy likewise. For i, j = 0 to 15::

    h[k] = sum over t = 0..7 of fL[fx][t] * ref(xi + j + t - 3, yi + i + k - 3),   k = 0..7
    v    = (sum over k = 0..7 of fL[fy][k] * h[k]) >>> 6
    pred = clip(0, 255, (v + 32) >>> 6)

This one formula gives the standard's result for every fx and fy, 0 included, because fL[0] is a single tap of 64. The search uses
phases 0, 4, 8 and 12 of the 8-tap table.

.. list-table::
   :header-rows: 1

   * - Phase
     - fL taps t = 0 to 7
   * - 0
     - 0, 0, 0, 64, 0, 0, 0, 0
   * - 4
     - -1, 4, -10, 58, 17, -5, 1, 0
   * - 8
     - -1, 4, -11, 40, 40, -11, 4, -1
   * - 12
     - 0, 1, -5, 17, 58, -10, 4, -1

The footprint is columns xi - 3 to xi + 19 if fx is not 0, else xi to xi + 15, and rows yi - 3 to yi + 19 if fy is not 0, else yi to
yi + 15. SAD and cost are formed as for integer candidates. A candidate reads one span a cycle for each of its footprint rows, 23 rows
when fy is not 0 and only its 16 rows when fy = 0, so the length of the phase depends on the MVs (at most 400 cycles). The 23 columns
always fit one span, because (xi - 3) mod 8 + 22 is at most 29.

Affine search
=============

The affine search starts from the command's control points v0 = (cp0_x, cp0_y) at the CU's top-left corner and v1 = (cp1_x, cp1_y) at
its top-right corner (16, 0), and runs at most limit = min(affine_limit, affine_cap) evaluations. With limit = 0 it does not run. One
evaluation of a set (v0, v1) goes as follows.

Subblock MVs
------------

The 4-parameter model of H.266 8.5.5.9 (subblock motion vectors from affine control-point motion vectors) with W = 16 gives,
for subblock (sx, sy) with sx, sy = 0 to 3, index n = 4 sy + sx and centre (xc, yc) = (4 sx + 2, 4 sy + 2)::

    dHorX = (v1x - v0x) << 3      dVerX = (v1y - v0y) << 3
    dHorY = -dVerX                dVerY = dHorX
    mx = (v0x << 7) + dHorX * xc + dHorY * yc
    my = (v0y << 7) + dVerX * xc + dVerY * yc

A set past the fallback bound of 8.5.5.9 for uni-prediction,
``(9 + (|v1x - v0x + 256| >> 6)) x (9 + (|v1y - v0y| >> 6)) > 165`` (both of its products equal this for W = 16), takes
(xc, yc) = (8, 8) for every subblock. Each of mx and my is rounded as in
8.5.2.14 (rounding process for motion vectors) with rightShift 7, m = (m + 64 - (m >= 0 ? 1 : 0)) >>> 7, and clipped to -2^17 to
2^17 - 1. Halves go toward zero, so 192 gives 1 and -192 gives -1.

Example. v0 = (0, 0) and v1 = (16, 0) describe a zoom in which the top-right corner moves one sample right. dHorX = dVerY = 128,
so subblock 0 gets mx = my = (256 + 63) >>> 7 = 2 and subblock 15 gets (1,792 + 63) >>> 7 = 14 in both components. The set
v0 = (-32, 26), v1 = (-32, 282) is past the bound (13 x 13 = 169), and all 16 subblocks take (-160, 154).

Subblock prediction and verdict
-------------------------------

Subblock n is predicted from xi = cu_x + 4 sx + (mx >>> 4), fx = mx & 15, and yi, fy likewise, with the formula of the fractional
search on a 4x4 block and the 6-tap affine table of H.266 8.5.6.3.2 in place of fL. Taps 0 and 7 are zero in every phase.

.. list-table::
   :header-rows: 1

   * - Phase
     - fA taps t = 1 to 6
     - Phase
     - fA taps t = 1 to 6
   * - 0
     - 0, 0, 64, 0, 0, 0
     - 8
     - 3, -11, 40, 40, -11, 3
   * - 1
     - 1, -3, 63, 4, -2, 1
     - 9
     - 3, -10, 34, 45, -11, 3
   * - 2
     - 1, -5, 62, 8, -3, 1
     - 10
     - 3, -10, 31, 47, -9, 2
   * - 3
     - 2, -8, 60, 13, -4, 1
     - 11
     - 2, -8, 26, 52, -11, 3
   * - 4
     - 3, -10, 58, 17, -5, 1
     - 12
     - 1, -5, 17, 58, -10, 3
   * - 5
     - 3, -11, 52, 26, -8, 2
     - 13
     - 1, -4, 13, 60, -8, 2
   * - 6
     - 2, -9, 47, 31, -10, 3
     - 14
     - 1, -3, 8, 62, -5, 1
   * - 7
     - 3, -11, 45, 34, -10, 3
     - 15
     - 1, -2, 4, 63, -3, 1

A subblock footprint is columns xi - 2 to xi + 6 if fx is not 0, else xi to xi + 3, and rows yi - 2 to yi + 6 if fy is not 0, else yi to
yi + 3. The set is valid only if all 16 footprints pass the validity rule of `Reference access and validity`_, which is the fetcher's own
rule, so a footprint that crosses the clean boundary is fine as long as the clamp can serve it. One failing subblock makes the set
invalid. An invalid set is not predicted and ends the loop with end reason 1.

The verdict for all 16 subblocks must be ready at most 8 cycles after the set's control points are registered in ``me_affine``. For the
first set that is the start of the affine phase, and for a later set the end of its update. ``me_affine`` derives four subblocks a cycle
and checks them against its own copy of the 16 band extents, so it does not compete with the fetcher for the extent cache. Its verdict
comes exactly 8 cycles after the control points, and an RTL assertion in ``me_affine`` checks the bound.

The verdict works on 16-bit positions relative to the window, so it is exact. The subblock positions that ``me_affine`` hands to the
sequencer for the prediction (``sb_xi``, ``sb_yi``) are 16-bit signed too. Control points near the 18-bit clip can put a subblock as far
right as column 12,298 (cu_x = 4,095), and with the clamp on such a set is valid whenever F - 1 lies inside the window. Every sample of
the subblock then comes from column F - 1. An earlier 14-bit version of these positions wrapped there, so the fetcher did not clamp and
the affine cost differed from the model's; the clamp case keeps a search with cp0 = cp1 = (131,071, 0) to hold this.

Cost and best set
-----------------

A valid set is predicted subblock by subblock into a 16x16 block P. Its SAD against the source and the affine mv_bits give its cost. The
unit keeps the valid set with the lowest cost, and a tie keeps the earlier evaluation. For example, costs of 900, 850 and 870 in three
evaluations report the second set with best evaluation 2.

If this was evaluation number limit, the loop ends with end reason 0. Otherwise the normal equations are built and solved.

Normal equations
----------------

With x = j and y = i, for every sample of the CU::

    e(i,j)  = src[i][j] - P[i][j]
    gx(i,j) = P[i][min(j+1,15)] - P[i][max(j-1,0)]
    gy(i,j) = P[min(i+1,15)][j] - P[max(i-1,0)][j]
    phi     = (gx, gy, gx*x + gy*y, gy*x - gx*y)

A[k][l] is the sum of phi_k phi_l and B[k] the sum of phi_k e over the 256 samples, in 48-bit signed accumulators. A is symmetric, so
10 distinct sums are kept. No sum can exceed 256 x (2 x 255 x 15)^2, about 1.5 x 10^10, which is under 2^34, so the
accumulators cannot overflow.

Solve
-----

All arithmetic is integer and exact unless a saturation is named. The functions used are::

    rnd_shift(v, s) = sign(v) * ((|v| + 2^(s-1)) >> s)   for s > 0, and v for s = 0
    div_q16(a, b)   = sign(a) * sign(b) * floor((2 |a| 2^16 + |b|) / (2 |b|)), saturated to -2^31 .. 2^31 - 1
    sat(v, n)       = v saturated to n-bit signed

div_q16 is a x 2^16 / b rounded half away from zero, so div_q16(1, 3) = 21,845 and div_q16(1, 2^17) = 1 while div_q16(-1, 2^17) = -1.
The matrix is first normalised to 24 bits, then reduced by Gaussian elimination without pivot search, and solved by back substitution::

    m = max of |A[k][l]| and |B[k]|
    s = max(0, bitlen(m) - 24)               bitlen(0) = 0
    M[k][l] = rnd_shift(A[k][l], s)          M[k][4] = rnd_shift(B[k], s)

    for p = 0..3:
        if M[p][p] <= 0: stop with end reason 2
        for r = p+1..3:
            f = div_q16(M[r][p], M[p][p])
            for c = p+1..4:
                M[r][c] = sat(M[r][c] - rnd_shift(f * M[p][c], 16), 40)

    for p = 3..0:
        t    = M[p][4] - sum over c = p+1..3 of rnd_shift(M[p][c] * q[c], 16)
        q[p] = div_q16(sat(t, 40), M[p][p])

q is Q16.16 in 32-bit signed. The sum for t is formed exactly and then saturated to 40 bits. A zero or negative pivot leaves the loop
without an update, and the result is the best valid set found so far. A flat block gives all-zero gradients and stops at p = 0. Vertical
stripes give gy = 0 everywhere, so row and column 1 of A are zero and the loop stops at p = 1.

Update
------

::

    dv0x = rnd_shift(q0, 11)               dv0y = rnd_shift(q1, 11)
    dv1x = rnd_shift(q0 + 16 q2, 11)       dv1y = rnd_shift(q1 + 16 q3, 11)
    v0 = clip18(v0 + dv0)                  v1 = clip18(v1 + dv1)

The sums q0 + 16 q2 and q1 + 16 q3 are formed exactly. The shift follows from the model. The error is about
(gx/2)(p0 + p2 x - p3 y) + (gy/2)(p1 + p3 x + p2 y), so the displacement p is 2q samples, and a control point moves by 32 q in 1/16
sample (p0 + 16 p2 at v1). With q in Q16.16 that is a right shift by 11. The next evaluation then starts from the new set.

Affine result
-------------

The result reports the best set (if any) with its cost, the number of evaluations done, the end reason and which evaluation was best.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - End reason
     - Meaning
   * - 0
     - The limit was reached
   * - 1
     - A set failed the verdict
   * - 2
     - A zero or negative pivot stopped the solve
   * - 3
     - Not run, because limit = 0

An evaluation is counted once its verdict is formed, so a set that fails the verdict is counted. Best evaluation is 1 to 3, or 0 when no
set was valid.

Configuration and resets
========================

Configuration
-------------

CONTROL holds enable, frac_enable and affine_cap in the ``reg_clk`` domain. The core keeps an active copy of these 4 bits, which it uses,
and a staging register, which the crossing loads. It moves the staging register into the active copy only in a cycle in which no search is
in progress, and every search that starts later uses the new value. The sequencer always spends at least one cycle idle between two
searches, so a value that reaches the staging register during a search is applied before the next one starts. enable = 0 holds cmd_ready at
0 but lets accepted commands run. frac_enable = 0 skips the fractional steps, so the integer best is the translational result. affine_cap
limits the evaluations.

The 4 bits cross from ``reg_clk`` to ``clk`` with a four-phase handshake:

1. The register side writes a holding register, then raises req. The holding register has no reset and changes only while req and
   the synchronised ack are both 0.
2. The core synchronises req in two flops. When it sees req at 1 while its own ack is 0, it loads the held bus into the staging register
   and raises ack.
3. The register side sees ack through its synchronizer and drops req.
4. The core sees req at 0 and drops ack.

The register side starts a transfer after every CONTROL write and whenever the core asks for one with its ``cfg_needed`` level. If a
transfer is already running, the next one starts after it, with the CONTROL value of that moment, so values written in between may never
reach the core. Note that the core must load on the level of req with ack at 0 rather than on an edge it remembers across its reset. A
request that is still up when a core reset ends is then served, and is not left waiting for an edge that already passed.

The status snapshot uses the same handshake in the other direction. A STATUS read raises sreq, the core copies its status into a holding
register and raises sack, and the register side answers the read from that register and drops sreq. After a reg reset the register side
must see sack at 0 before it raises sreq again, to avoid answering from the previous request's snapshot.

Resets
------

Each reset pin enters its domain through a two-flop synchronizer whose flops have no reset. ASAP7 scan flops have no asynchronous
reset, so both the assertion and the release are synchronous, and the synchronised reset stays asserted for at least two cycles after
the pin rises. While a domain is in reset, none of its ports accepts a transfer.

A core reset alone (``rst_n``) flushes the command skid buffers and queue, abandons the search in progress and any result beat not yet
sent, empties both source slots, sets the active map to 0, forgets the window and clears the configuration. The map and window macros
keep their contents, but the host must rewrite the map and send a full refill (mask 0xFF) before the next search. After the reset the
core raises cfg_needed, the register side sends the current CONTROL value, and cmd_ready stays 0 until that transfer has completed. The
register side keeps running. While it sees the core in reset through its own synchronizer of the core reset, STATUS reads answer at
once with the core's bits at 0.

A reg reset alone (``reg_rst_n``) sets CONTROL back to its reset value and drops any register request in progress without an
acknowledge. The core keeps running with its configuration. The register side's ack synchronizer resets to 1, so it waits for the core's
ack to read 0 before it writes the holding register again. A transfer cut by the reset is therefore either completed by the core with the
value that was already held, or never seen by it, and the core never loads a changing bus. After the reset the register side sends the
reset CONTROL value, which the core applies between searches. The argument relies on ``clk`` being much faster than ``reg_clk``. The
core follows req within three cycles (under 3 ns), while the register side cannot change the holding register until at least two
``reg_clk`` cycles (8 ns) after req fell.

With both resets at once, each side does what it does alone, and the core ends with the reset CONTROL value.

Floorplan
=========

Size
----

The outline is a rectangle 1.6 times as wide as tall, sized for 53% utilisation, that is, standard cells (with scan flops) plus macros
over the core area. The cell area is that of the first synthesis at C = 12 once its flops are replaced by scan flops.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Area
   * - Six ``fakeram_256x64`` at 16.72 x 42.0 um
     - 4,213.4 um2
   * - One ``fakeram7_128x64`` at 16.72 x 21.6 um
     - 361.2 um2
   * - 109,743 cells, 23,984 of them scan flops
     - 18,732.0 um2
   * - Cells and macros
     - 23,306.6 um2
   * - Core at 53%
     - 43,975 um2
   * - Core rounded to whole sites and rows
     - 265.3 x 166.1 um, 44,053 um2

The plan assumed a mean of 0.12 um2 a cell with about one flop in five cells. The netlist has 22% flops, each a scan flop (``SDFHx1``)
of 0.36 um2, and averages 0.171 um2 a cell. The macros take 10% of the core. Counting the tap cells as well, the
floorplan check measures 53.2%.

Macros
------

The kit's macros have every signal pin on their west edge (M4) in R0, and supply stripes on M4 across their full width. We place the six
256x64 macros along the north edge in three back-to-back pairs, one of each pair mirrored (MY), so that every pin edge faces a 16 um
channel into the core. Each channel is kept at half density by a partial placement blockage, so the placer leaves room for the pin wiring.
The map pair sits at the northwest corner (x = 18.1 to 51.5 um in die coordinates), and the four window banks stand east of it under the
refill pins (x = 67.5 to 100.9 um and 116.9 to 150.4 um). The outer pin edge of the map pair keeps its channel along the west edge. The
macro row is 42.0 um deep, a quarter of the core height, and leaves about 100 um free at the east end.

The fetcher's read registers and clamp stage sit directly under the window banks, and the SAD columns spread beneath them across the same
width. Each column gets the one registered span and the CU register array beside it. Every window sample fans out to all C columns, so
the span is registered once near the banks and copied per group of columns. The interpolator and the affine unit sit south and east of
the array, and the cost compare and the result registers at the east edge. The source buffer macro sits on the west edge below the map
macros (y = 96.6 to 118.2 um), next to the source pins, mirrored so that its pins face the core. The command decoder and the sequencer
are on the west side, and the register port with its synchronizers is at the southwest corner.

Pins
----

Pin ranges are measured along the die edge from its south or west end.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Pins
     - Edge
   * - Window refill
     - ``refill_*``
     - 130
     - North, 67.5 to 150.4 um, above the window banks
   * - Commands
     - ``cmd_*``
     - 130
     - West, 122.2 to 167.3 um
   * - Source samples
     - ``src_*``
     - 66
     - West, 92.6 to 122.2 um
   * - Results
     - ``res_*``
     - 130
     - East, full height
   * - Register port, clocks and resets
     - ``reg_*``, ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``
     - 75
     - Southwest corner, west 3.1 to 42.6 um and south 3.1 to 67.4 um
   * - Scan
     - ``scan_*``
     - 33
     - South, 67.4 to 134.7 um

The commands and source samples put 196 pins on 74.7 um of the west edge, about 0.38 um a pin, and the refill pins get about 0.64 um a
pin over the window banks. The block owns M1 to M7. The router's wires use M2 to M7, and on M1 it only reaches the cells'
pins, because a router wire on M1 runs through the pins and widens them over the cells' own V0 cuts, which the kit's rules
forbid.

Placement
---------

The placement stage of the flow, timed at SS with ideal clocks, ends with a WNS of +15 ps and a TNS of 0. Paths that start or end at a
macro rest on its typical-only timing model, so their slacks are estimates.

Clocking and scan
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode func
     - Mode shift
   * - ``clk``
     - ``clk``
     - 889 ps (1.125 GHz)
     - 10 ns
   * - ``reg_clk``
     - ``reg_clk``
     - 4.0 ns, asynchronous to ``clk``
     - 10 ns, asynchronous to ``clk``

Timing is closed at SS (0.63 V, 100 C) with 5% OCV for setup, and hold is checked at FF as well. The uncertainty is 27 ps for setup and
8 ps for hold. In mode shift, scan_en is 1 and both clocks run at 100 MHz from the tester. Clock gates are used throughout, and every gate
takes scan_en on its test-enable pin.

Clock tree
----------

The clock enters at the southwest corner, where the encoder's clock spine ends. The centre of the core is about 216 um of Manhattan
distance from there (133 + 83 um), and the northeast corner about 431 um. The core clock must reach every sink with at most 350 ps of
insertion delay and at most 80 ps of skew at every corner, to balance with the other fifteen units. The plan budgeted about 60 ps for the
run from the pin to the centre and about 260 ps for the tree below it at SS, 320 ps in all, for a core of 182.5 x 114.0 um.

The sign-off tool's notes on ASAP7 give about 300 ps of tree in LVT and 260 ps in SLVT for a 52,000-cell block with clock wires on M5, so
our budget needs the faster cells where LVT runs long. Clock buffers and clock gates are therefore LVT or SLVT (about 1% of cells), and
clock wires are estimated on M5 instead of the platform's default resistance. The tree builder balances gated and free branches together
with a skew bound. A hand-built trunk is used only if all its gated nets are listed and the free branches are padded, because a trunk over
unlisted gated nets left 84 ps of skew in those notes. The SRAM clock pins hang on the register tree, not on a separate macro tree that
would clock them early (see SRAM clocking below). Registers on port paths sit near the mean clock arrival, because sign-off checks the port registers against it. The
insertion and skew are measured by our own script at SS, TT and FF after the first clock tree, and again on the recovered database.

The core as built is larger. At the plan's rate of about 56 ps for 148 um, the run to its centre takes about 82 ps, which leaves 8 ps over
a 260 ps tree. That tree figure is for a 52,000-cell block, and ours has twice the cells, so the insertion delay is the tightest clock
target.

SRAM clocking
-------------

The SRAMs are clocked about 10 ps ahead of the mean arrival at the registers. At SS the paths into a macro (address, enables, write
data, with 55 ps of setup once the 10% derate of the typical-only view is applied) had more than 290 ps of slack in the first
sign-off run, and the read paths out of it (240 ps from clock to data with the derate, into the wrapper's read register beside the macro)
more than 500 ps. Either side could therefore take an earlier or a later macro clock. Hold into a macro is the tight side, because the
macro needs 50 ps of hold at every corner where a register needs about 10 ps, and every picosecond that the macro runs ahead of the
registers that drive it saves a picosecond of hold padding. The macros are kept no earlier than the registers themselves run, so that
they do not widen the skew.

The clock-tree stage therefore builds the tree for the registers alone and then gives each SRAM clock pin a buffer of its own
(BUFx4, SLVT) beside the macro. That buffer taps the register tree one level above the nearest ungated leaf, and moves up or down a level
while the pin's arrival at SS is more than 8 ps from the target of the register mean less 10 ps, ending on the nearest level. A level
of the tree is 20 to 30 ps, so the pins land within about 30 ps of the mean. The leaves keep their register loads only, so they drive
what the tree builder sized them for. The wrapper's read registers stay on ordinary leaves. Our clock-tree script prints each SRAM clock
pin's arrival against the register mean at SS, TT and FF.

Clock gates
-----------

The RTL gates the clocks of its large datapath registers itself. Each gate is an ``me_clock_gate`` wrapper around one kit cell
(``ICGx1_ASAP7_75t_R``, instance ``u_icg``), whose latch takes the enable while ``clk`` is low. The gated clock therefore rises at
every ``clk`` edge that follows a cycle with the enable at 1, and stays low otherwise. Every enable comes from registers that a core
reset clears, and ``scan_en`` opens every gate in mode shift. The table lists the 37 gates of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 16 26 26 32

   * - Unit
     - Gate
     - Enable
     - The gated clock runs
   * - Interpolator
     - ``u_interp.u_gate``
     - ``interp_enable``, a register set in the cycle after each fractional or affine cycle
     - Once for every cycle of the fractional and affine phases, one cycle late, so the last edge ends the first cycle after the
       phases
   * - SAD array
     - ``u_sad.u_gate``
     - ``sad_enable``, a register set in the cycle after the last start cycle and after each integer and fractional cycle
     - Once for the last start cycle and for every integer and fractional cycle, one cycle late, so 781 edges for an integer-only
       search
   * - Affine accumulator line
     - ``u_affine.u_accum.u_line_gate``
     - ``shift``, a predicted subblock row arrives or the line drains
     - Once per predicted row and for 13 drain cycles after the last one, 77 edges for each set that passes the verdict
   * - Affine accumulator bank
     - ``u_affine.u_accum.u_bank_gate``
     - ``start`` or ``busy`` of the accumulator
     - From the verdict of a valid set until its 14 sums are complete, about 21 cycles after its last predicted row
   * - Affine solver
     - ``u_affine.u_solve.u_gate``
     - ``start`` or ``busy`` of the solver
     - From the end of an accumulation through the solve and update, 122 edges, fewer when a pivot of zero or less stops it
   * - Source words
     - ``u_src.g_cu_word[n].u_word_gate``, n = 0 to 31
     - ``word_load[n]``
     - One edge per search, when word n of the slot reaches the CU register array during the copy of the start phase

Synthesis of the present RTL adds 477 more gates for registers with a load enable (``clockgate$_N`` in the netlists). They follow the enables of
their registers, and many of them run while the block is idle. The data registers of the skid buffers load in every cycle in which
the buffer is empty, for example, and so do the control-point registers of ``me_affine`` while it waits. The rules below therefore
cover only the 37 gates of the table.

The gates must keep two rules, which tie the gated clocks to events at the ports. A search counts as taken in once its second
command beat is accepted.

1. While the block is idle, none of the 37 gated clocks rises. The block is idle from 32 cycles after the later of two events, the
   acceptance of the last result beat of the last search taken in and the fall of ``rst_n``, until the second beat of the next
   SEARCH is accepted. Source beats, refill beats, MAP_WRITE, MAP_SWAP, register accesses and CONTROL transfers do not end it,
   because none of them opens a gate. The 32 cycles cover the accumulator. When the last set of a search reaches the limit, its
   accumulation is not needed, but it runs to the end on its own, and its two gates may run up to 12 cycles past the last result
   beat (11 in our runs). Every other gate stops before the first result beat.
2. The interpolator's clock runs only in the fractional and affine phases and the cycle after them. A search without either phase
   therefore never clocks it. Such a search has an invalid translational result or frac_enable at 0, and reports 0 affine
   evaluations. From the acceptance of the previous search's last result beat (or the core reset before the search) to the
   appearance of its own first result beat, the interpolator's clock must not rise. For example, with CONTROL 0xD and an
   affine_limit of 0 a search runs its start and integer phases with the interpolator stopped. No later search can reach its
   fractional phase inside that window, because it starts only after the result has left the cost unit and then spends at
   least 780 cycles in its integer phase.

The clock-gate check of the testbench holds the RTL and the netlists to both rules (see the testbench document, Clock-gate
check).

Scan
----

Full scan runs in 16 chains, stitched by location after the first global placement. A chain holds flops of one clock only, so the
``reg_clk`` flops form their own chain, and no chain ends on a synchronizer's first stage. The ``clk`` chains are balanced to within one
flop, and the ``reg_clk`` chain is no longer than they are. With the 24,067 flops of the present synthesis, nearly all on ``clk``,
the 15 ``clk`` chains hold 1,599 or 1,600 each.

``scan_en`` reaches 24,067 SE pins of scan flops and 514 SE pins of clock gates. Its buffer tree is built in the clock-tree stage, with
the other design-rule repairs of that stage, to 20% below each pin's slew limit (256 ps against the 320 ps limit of the SE pins at SS).
The net is kept untouched until then, so that no repair at placement leaves a tree sized without the margin. The margin covers the step
from wires estimated in the clock-tree stage to wires extracted after routing, and the difference between our extraction and sign-off's.
A tree sized with no margin ended 1.7 ps over the limit at one clock-gate SE pin in the first sign-off run. The repair stage on the routed
database reads every pin again, with the case analysis lifted, and repairs any that comes within 10% of its limit.

Power grid and IR drop
======================

The supplies are ``VDD`` and ``VSS``. The grid uses M1 and M2 rails and M5, M6 and M7 straps, with M7 as the block's top supply layer.
It reaches every macro's supply pins through a grid over the macros that lands on their M4 stripes. The static IR drop must stay at or
below 2% on each rail. That figure is the block's own share, because the encoder grid's drop adds to it at the top. The check is fed at
the points where the encoder grid lands on our M7 straps, not at every strap, and each 256x64 macro is charged 3 mW and the 128x64 one
2 mW, 20 mW for the seven. Those macro figures are estimates. The feed points are those of the nominal M8 phase (y = 20, 60, 100 and
140 um). With the encoder's straps at other phases the drop at the source buffer macro on the west edge passed 2% (run record
"Subblock-MV fallback: relayout and sign-off"), so the nominal phase is a placement condition of the unit (integration notes, M8 phase).

Vt mix and leakage recovery
===========================

Closure starts with RVT and LVT cells and allows SLVT only where a path needs it. At every stage SLVT is at most 35% of cells and RVT at
least 30%. Leakage recovery is an ECO on the closed, routed database. It moves cells toward RVT (SLVT to LVT or RVT, LVT to RVT) in
order of slack, and leaves clock-tree cells and port registers alone. Placement, wires, pins and outline stay frozen. Every timing target
must still hold afterwards, and the ECO has its own sign-off configuration with the same limits. The hand-off carries the final Vt census.

Compact outline
===============

The level ``niltava_me_compact`` lays out the netlist of ``niltava_me`` on a smaller outline, started at 65% utilisation instead of
53%, because every square micron of a unit is spent sixteen times in the encoder. The RTL, the synthesised netlist (both outlines start
from the same one), the constraints and modes, the clocks, the port budgets and every target other than the outline stay as they are.
The level has limits of its own, with an outline target of 1.6:1 and at least 65% by the count of `Size`_, and its leakage recovery is
the level ``niltava_me_compact_recovered``. The released level keeps its 53% outline and rebuilds to the same DEFs. Placed figures
below come from the compact trial, the first run of the level.

Core and die
------------

The cells with scan flops and the macros take 23,306.6 um2, so at 65% the core may take at most 35,856 um2, about 149.7 um tall at
1.6:1. We round it down to whole rows (0.270 um) and sites (0.054 um), because the level's limits hold the die at most 37,530 um2. One
more site column would give 64.99% and a die of 37,531 um2, and one more row 64.89% and 37,588 um2, so rounding up either way misses
both. The core margins are the released 2.052 um (x) and 2.16 um (y).

.. list-table::
   :header-rows: 1

   * - Item
     - Compact
     - Released
   * - Core
     - 554 rows of 4,439 sites, 239.706 x 149.580 um, 65.00%, aspect 1.603
     - 615 rows of 4,914 sites, 265.356 x 166.050 um
   * - Die
     - 243.810 x 153.900 um, 37,522 um2
     - 269.460 x 170.370 um, 45,908 um2

The compact die is 8,386 um2 (18%) smaller, about 134,000 um2 over the sixteen units. The floorplan stage of the compact trial counts a
slightly different set of cells and reports "cells with scan flops 18744.3 um2, macros 4574.6 um2, utilisation 65.0%".

Macro row and logic
-------------------

The macro row keeps the released order and pairing, with the map pair at the northwest corner, the window banks east of it and every
pin edge facing a 16 um channel. Three back-to-back pairs of 33.44 um and four channels take 164.3 um of the 239.7 um core width. The
row is still 42.0 um deep, now 28% of the core height instead of 25%, and the strip east of it is about 75 um wide instead of about 100
um. The source buffer stays on the west edge below the map pair, with its pins toward the core. The compact trial placed the macros
(16.72 x 42.0 um, and 16.72 x 21.6 um for the source buffer) with their lower-left corners, in die coordinates, at:

- ``u_map[0]`` R0 at x = 18.052 um and ``u_map[1]`` MY at 34.772 um, both at y = 109.728 um
- ``u_win_bank[0]`` R0 at 67.492 um and ``u_win_bank[1]`` MY at 84.212 um, same y
- ``u_win_bank[2]`` R0 at 116.932 um and ``u_win_bank[3]`` MY at 133.652 um, same y
- ``u_src_buf`` MY at (2.052, 80.160) um

The fetcher's read stage and the SAD columns stay under the window banks, and the cost compare and result registers at the east edge.
The interpolator and the affine unit have about 13,500 um2 of cells, which would need 120% density in the 75 x 150 um east strip alone.
At 65% the strip holds about half of them, so they sit in the east strip and in the rows south of the SAD array, about half in each,
with no region constraint.

Pin placement
-------------

Pins keep their edges and their order, and each interface gets its range by the released rules. The table gives the ranges measured on
the placed layout of the compact trial, from the south or west end of the edge, and the pitch as the span over the pins less one.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Edge, range and pitch
   * - Window refill
     - 130
     - North, 67.5 to 150.3 um over the four window banks, 0.64 um
   * - Commands
     - 130
     - West, 105.8 to 150.3 um, 0.35 um
   * - Source samples
     - 66
     - West, 97.9 to 105.7 um, 0.12 um
   * - Results
     - 130
     - East, 70.8 to 118.9 um, 0.37 um
   * - Register port, clocks and resets
     - 75
     - West 3.1 to 11.4 um (11 pins, 0.84 um) and south 3.1 to 60.9 um (64 pins, 0.92 um)
   * - Scan
     - 33
     - South, 61.0 to 121.8 um, 1.90 um

The command and source pins may use 74.7 um of the west edge (76.2 to 150.8 um), as on the released outline. The placer takes 52.3 um
of it, about 0.27 um a pin, and packs the source pins at the top of their range.

Placement density
-----------------

We count the free rows as the core less the macros, with the four 16 x 42 um channels at half because their blockages hold them at 50%,
and leave out tap cells and halos. The compact core has 35,855.2 - 4,574.6 - 1,344.0 = 29,936.6 um2 of free rows, and the 18,732.0 um2
of cells fill 62.6% of them (released 38,143.8 um2 and 49.1%). If the clock tree, hold and repair buffers add the released 7.5%, the
rows end at about 67%. The released global-placement target of 0.62 is below that and cannot run, so the compact level uses 0.70, which
leaves 1.12 times the uniform density as headroom against 1.26 released.

The released global route already had its fullest spot (116%) at the channel mouth between window banks 1 and 2 (run record "First
clock tree and route"), and the window samples now fan out to the twelve SAD columns through a denser strip. The first compact run is
therefore a trial through global placement and global route, and detailed routing starts only when global route shows no overflow. If
three different, well-founded attempts at 65% leave overflow, the outline is set again before any closure work.

Supply feed and IR drop
-----------------------

The grid is that of `Power grid and IR drop`_, with M7 straps every 10.8 um (VSS from x = 4.052 um, VDD from 4.724 um), and the compact
core holds 22 VDD and 23 VSS straps instead of 25 of each. Where the encoder's M8 straps cross them at y = 20, 60, 100 and 140 um, that
gives 88 and 92 feed points instead of 100, so a feed point carries about 14% more current on VDD and 9% more on VSS. The load is the
released one. Of the 70.9 mW that the released block draws at the workload after recovery, 42.2 mW is charged to the SRAMs (22.2 mW by
their typical models and 20 mW of estimates that sign-off adds on top) and about 28.7 mW to the cells, and it now falls on 82% of the
area. Scaled from the 1.61% (VDD) and 1.73% (VSS) of run closure, the released arrangement would land near 1.9% to 2.1% on the compact
outline.

The released hot spot is at the SRAM clock buffers, up to 4.3 um along the M1 and M2 rails from the nearest via (run record "Static IR
drop of the closed layout"). The plan stood each of them on the nearest M5 strap pair of its channel, in a step for the compact outline
only. In the compact trial every such pair lay inside the channel's placement blockage, which the legaliser keeps clear, so each buffer
ended beside the blockage, at most 0.7 um from where the released flow puts it, and the step was taken out again. The compact outline
needs it less, because the top of its macro row lies 11.7 um above the nearest M8 strap (y = 140 um), against 28.2 um on the released
outline. Both rails must stay at least 0.2 points under the 2% limit. The run record of the compact closure gives the measured drop.

The compact core is 149.6 um tall, 3.74 pitches of the 40 um M8 grid, so at about a quarter of the possible offsets only three M8
straps cross it, with 66 feed points on VDD and 69 on VSS. Sign-off feeds the nominal phase (y = 20, 60, 100 and 140 um), which the
integration notes state as a placement condition, and the drop at a three-strap phase is measured as well.

Clock insertion
---------------

The clock still enters at the southwest corner. The northeast corner of the core comes about 42 um closer in Manhattan distance and the
top of the macro row about 16 um, so insertion should fall a little from the 302 ps of run closure at SS. The tree settings and the
SRAM clocking are the released ones. The clock-tree stage of the compact trial built 268.7 to 298.4 ps of latency and 29.7 ps of skew, the tree builder's own estimate on placement wires and not a sign-off figure.
Insertion at most 350 ps and skew at most 80 ps hold for this level too, at SS, TT and FF.

Scan, Vt and leakage recovery
-----------------------------

Scan keeps its 16 chains and their rules, stitched by location on the compact placement, and the Vt rules are unchanged. Leakage
recovery is the same ECO on the compact closed, routed database. Its frozen table names that database, and its leakage goal is derived
from it in the same way as the released goal (run record "Leakage recovery") and set before the recovery runs.


1.2 GHz speed grade
===================

The level ``niltava_me_fast`` is the released block closed at 1.2 GHz: ``clk`` at 833 ps in mode ``func`` at the same slow corner (SS,
0.63 V, 100 C) with 5% OCV, then leakage-recovered in the same way as the level ``niltava_me_fast_recovered``. It is a drop-in for the
released unit. Figures marked "trial" below come from the fast trial, the first run of the level (run record "Fast closure").

What changes and what stays
---------------------------

Only the period of ``clk`` in ``func`` changes, and with it the synthesis, placement, clock-tree, grid and repair results. The fast
level's own steps are a synthesis that weighs area beside the clock, the released pins placed from the released abstract
(``place_pins`` on another netlist would place them elsewhere), the port registers' latency windows and the second set of M5 straps
below. The period is a
setting of the level. The functional constraints take it from ``CORE_PERIOD_PS`` and keep 889 ps without it. The fast sign-off passes it
as a variable of mode ``func``, and the fast design description is the base one with that period written in. The released and compact
levels set nothing, and read the same constraints as before. The fast level has a synthesis of its own for 833 ps and builds in
``build/niltava_me_fast/``. It keeps everything else as released: the RTL, the outline and die, the macro placement, the pin shapes and
order, the M7 straps and the power pins, the register clock (4 ns), scan shift (10 ns), uncertainty (27 ps setup, 8 ps hold), the port
budgets in picoseconds (480, 355, 400 and 2,000), insertion at most 350 ps and skew at most 80 ps at SS, TT and FF, SLVT at most 35% and
RVT at least 30%, static IR drop at most 2% per rail, the die at most 45,910 um2, and the cycle goals. A CU still takes 1,993 cycles,
1.66 us at 1.2 GHz.

Timing budget
-------------

The released closed layout kept +25.1 ps of setup at 889 ps, so its worst path needs 863.9 ps, and at 833 ps it would miss by 30.9 ps.
Its worst cones are the ``u_affine`` accumulator and solver, the affine MV-bit count and the quarter-sample entries of ``u_cost``, 19 to
26 cells deep and already mostly LVT and SLVT (run record "Closure"). To keep +10 ps at 833 ps the worst path must fall to 823 ps. The
27 ps of uncertainty cannot shrink, so the logic and wires must lose 40.9 of their 836.9 ps, 4.9%. The levers, in order, are synthesis
for 833 ps (the adder and comparator structure), SLVT on the critical cones, placement that keeps each cone together, the port
registers' latency windows, and the repair margins. The closed fast layout must keep at least +10 ps of setup at SS on its internal
paths, so that leakage recovery has slack to trade.

The first synthesis for 833 ps, of the RTL of 941a5f6, gave 113,065 cells and 21,727 um2 of cell area, against 109,776 cells and 21,465
um2 for 889 ps (+3.0% and +1.2%), with 14.9% SLVT and 25.9% LVT against 12.7% and 22.9%. In the trial the worst setup at placement,
with ideal clocks, was +16.9 ps (released +17.5 ps at 889 ps), on the affine MV-bit count into ``u_affine.rate``, the interpolator's
column taps into ``va_part`` and ``u_cost``'s ``term_shift``. After the tree it was +14.2 ps on the flow's placement estimate, and
sign-off of the trial's routed layout gave +18.7 ps on internal paths, so synthesis alone took the 40.9 ps. The closed figures are in
the run record.

The fast netlist must fit the released core, and our floorplan check allows it 52.5% to 54.0% of the core at the floorplan. With the
RTL of commit 8b3264c (subblock-MV fallback) the balanced synthesis for 833 ps gave 115,997 cells and 22,052 um2, 54.26%, so the fast
synthesis weighs area beside the clock. It gives 113,328 cells and 21,803 um2 (53.70%) with 15.8% SLVT, and still meets 833 ps by the
synthesis estimate (run record "Fast grade: synthesis for area and relayout").

Interfaces at 833 ps
--------------------

Port budgets count from the mean clock arrival at the registers and stay in picoseconds, because the neighbours' wires do not speed up
with the clock. The table gives, for each interface, what the released views leave at 889 ps (``make port_timing`` on the views of commit 08ba64f, from the integration
notes), what that becomes
at 833 ps with nothing else changed, and the worst port path of the trial's sign-off (inside the block, with the budget as the outside
delay).

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
     - Released views at 889 ps
     - Same at 833 ps
     - Trial sign-off at 833 ps, in / out
   * - Window refill
     - 480 ps
     - +69.0 ps
     - about +13 ps
     - +18.5 / +103.0 ps
   * - Commands
     - 355 ps
     - +116.3 ps
     - about +60 ps
     - +101.2 / +142.7 ps
   * - Source samples
     - 355 ps
     - +63.6 ps
     - about +8 ps
     - +76.5 / +222.6 ps
   * - Results
     - 400 ps
     - +63.4 ps
     - about +7 ps
     - +118.7 / +114.5 ps

Source and results would sit under +10 ps in the views, and a port path's slack follows its register's clock arrival against the mean
one for one (1.05 ps a picosecond with 5% OCV). A tree whose mean moved by 8 ps would then fail a budget while every clock limit passed.
The fast tree therefore gives the port registers latency windows against the register mean: a register that launches an output from
15 ps early to on time (-15 to 0 ps), one that captures an input from on time to 15 ps late (0 to +15 ps), and one that does both within
15 ps either way. All lie inside the window of 5% of the period (41.7 ps) that sign-off allows around the mean. The clock-tree stage
moves a register outside its window one level up the tree or behind a clock buffer of its own, and takes back a move that leaves it
further out. Registers behind a clock gate cannot be moved that way and keep their place. The internal paths into and out of the port
registers, and hold at FF on the inputs, are timed with that skew in. Each interface's margin on the fast views is in the integration
notes.

Paths at the SRAMs
------------------

The SRAMs keep their released clocking, about 10 ps ahead of the register mean, and their views stay typical-only with 10% derates.
In the trial's sign-off at 833 ps, the worst setup into a macro had +414.9 ps at SS (write data of window bank 3) and the worst read path
out of one +498.4 ps (the source buffer's read data), so the 56 ps taken from the period leaves them far from binding. Hold into a macro
was +16.4 ps at FF, and does not depend on the period. These paths rest on the typical-only views and are estimates.

Grid and IR drop
----------------

Dynamic power scales with the frequency (x 1.067), and leakage rises with the SLVT share. Scaled from the released 1.61% (VDD) and 1.73%
(VSS), frequency alone gives about 1.72% and 1.85%, and VSS would reach 2% at about 33 mW of cells. Strengthening the grid of a closed,
routed layout would move cells and wires, so the grid is decided before placement, from the first fast database after the clock tree,
with at least 0.2 points of margin on each rail. Any strengthening would be on M5, M6 and the vias below M7, in a step for the fast level
only, so that the M7 straps where the encoder's M8 lands, and with them the abstract's supply pins, stay as released.

Sign-off's ir check extracts the routed wires, and on the trial's clock-tree database it stopped with "extraction found no routed net".
The forecast therefore comes from the trial routed on that clock-tree database with the released grid, at the workload's own power and
leakage: 1.64% on VDD and 1.78% on VSS, margins of 0.36 and 0.22 points, with the hot spot at the clock buffer of window bank 2 at the
top of its channel, as on the released layout. Both margins met the 0.2 points, and the grid was first kept as released. The trial,
however, had pins of its own. With the released pins, the refill port buffers and repair buffers crowd the top rows of the channels,
and the first closed layout read 2.31% on VSS at the top of the channel between window banks 1 and 2. There the last VSS M5 strap of
the 5.4 um pitch stands 4.6 um short of the macro halo, because the next one falls inside the halo, so the M1 and M2 rails run that far
from a via up. The fast level therefore has a second set of M5 straps half a pitch from the first (offset 3.0 um), with their vias
down to the rails and up to M6, which halves the longest run of rail to a via everywhere. M6, M7 and the abstract's supply pins stay as
released. The run record "Fast closure" gives the drop of the closed and recovered fast databases.

Clock tree and Vt
-----------------

The tree keeps its root, its structure and the SRAM branches, and is built on the fast placement. Its skew costs a larger share of the
period (40 ps is 4.8% of 833 ps), and it is measured at every corner. In the trial's sign-off the mean arrival at the registers was
261.3 ps at SS and the skew 40.8 ps, and the port registers lay at most 24.3 ps from the mean. The Vt rules are those of the released
level: synthesis and repair start from RVT and LVT and use SLVT where a path needs it, under the caps of 35% SLVT and at least 30% RVT.
After the trial's tree the census was RVT 56.7%, LVT 28.0%, SLVT 15.3% of 124,072 cells. Leakage recovery is the released ECO on the fast
closed, routed database, with its own frozen table and a leakage goal derived from that database before the recovery runs.

If 833 ps could not be closed on the frozen RTL, the limiting unit would get a pipeline stage as a patch in ``eco/`` that make applies to
a copy of the RTL for the fast level only, because even a parameter around the existing logic would rename instances and change the
released layouts. The trial closed without one.

Hierarchy
=========

niltava_me is built flat, as one level. At about 110,000 cells and seven macros it still fits one flat ASAP7 run and one sign-off run, and
a partition would only add views, budgets and flat-timing work. Sign-off times the flat layout directly, so the project has no flat-timing
script.

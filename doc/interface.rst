===================================
niltava_me interface specification
===================================

The unit has four valid/ready streams on ``clk``: commands, source samples and window refill come in, and results go out. A 32-bit
request and acknowledge port on its own clock ``reg_clk`` carries the registers. Each clock domain has its own active-low reset, and
there are 16 scan chains. Every valid/ready port is registered on both sides of the handshake. Inputs enter a two-entry skid buffer whose
ready is a flop output, outputs leave from flops, and no combinational path runs from an input port to an output port. The search itself
is described in the specification.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register domain reset, active low
   * - ``cmd_valid``
     - in
     - 1
     - ``clk``
     - Command beat offered
   * - ``cmd_ready``
     - out
     - 1
     - ``clk``
     - Command beat can be taken
   * - ``cmd_data``
     - in
     - 128
     - ``clk``
     - Command beat
   * - ``src_valid``
     - in
     - 1
     - ``clk``
     - Source beat offered
   * - ``src_ready``
     - out
     - 1
     - ``clk``
     - Source beat can be taken
   * - ``src_data``
     - in
     - 64
     - ``clk``
     - Eight source samples
   * - ``refill_valid``
     - in
     - 1
     - ``clk``
     - Refill beat offered
   * - ``refill_ready``
     - out
     - 1
     - ``clk``
     - Refill beat can be taken
   * - ``refill_data``
     - in
     - 128
     - ``clk``
     - Two window words
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - Result beat offered
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - Result beat can be taken
   * - ``res_data``
     - out
     - 128
     - ``clk``
     - Result beat
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - Register request, held until ``reg_ack``
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 4
     - ``reg_clk``
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - Acknowledge, one cycle
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - Read data while ``reg_ack`` answers a read, else 0
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable and clock-gate test enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - Chain inputs, unused in the RTL
   * - ``scan_out``
     - out
     - 16
     -
     - Chain outputs, 0 in the RTL and stitched after placement

Port timing
-----------

Each budget is the delay outside the block, counted from the mean clock arrival at the block's registers. It applies to both directions
of an interface, so ``cmd_ready`` has the same 355 ps as ``cmd_data``. Minimum delays are 0. Every port is driven by a
``BUFx4_ASAP7_75t_R`` and loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget outside the block
   * - Window refill
     - ``refill_*``
     - ``clk``
     - 480 ps
   * - Commands and source samples
     - ``cmd_*``, ``src_*``
     - ``clk``
     - 355 ps
   * - Results
     - ``res_*``
     - ``clk``
     - 400 ps
   * - Register port
     - ``reg_*``
     - ``reg_clk``
     - 2.0 ns
   * - Scan
     - ``scan_*``
     - the clock that times them
     - 40% of its period, in both modes

Valid/ready rule
================

A beat transfers at a rising ``clk`` edge at which valid and ready are both 1. Once the sender raises valid, it holds valid and data
unchanged until the beat transfers. The unit follows the same rule on ``res_*``. Ready may rise and fall at any time and never depends
combinationally on valid.

Commands
========

The opcode is in ``cmd_data[3:0]``. Commands take effect in the order in which they are accepted. Fields marked signed are two's
complement, and MVs are in 1/16 sample.

SEARCH
------

A search takes two beats. The second beat is the one right after a SEARCH beat, whatever its bits [3:0] hold.

.. list-table:: SEARCH beat 0
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Meaning
   * - [3:0]
     - opcode
     - 4'h1
   * - [11:4]
     - tag
     - Returned in both result beats
   * - [23:12]
     - cu_x
     - Column of the CU's top-left sample, unsigned
   * - [35:24]
     - cu_y
     - Row of the CU's top-left sample, unsigned
   * - [46:36]
     - win_x
     - Window origin X0 / 8, signed (X0 = 8 win_x)
   * - [56:47]
     - win_y
     - Window origin Y0 / 4, signed (Y0 = 4 win_y)
   * - [58:57]
     - ref_idx
     - Reference picture 0 to 3, which selects its map entries
   * - [59]
     - clamp
     - 1 clamps to the clean extent (CU in the clean area), 0 does not (CU in the dirty area)
   * - [61:60]
     - affine_limit
     - Affine evaluations 0 to 3, 0 for none
   * - [69:62]
     - refill_mask
     - Bit s set: this search's refill replaces window stripe s
   * - [85:70]
     - lambda
     - Unsigned
   * - [103:86]
     - mvp_x
     - MV predictor, signed 18 bits
   * - [121:104]
     - mvp_y
     - MV predictor, signed 18 bits
   * - [127:122]
     - reserved
     - Ignored

.. list-table:: SEARCH beat 1
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Meaning
   * - [17:0]
     - start_mv_x
     - Start MV of the integer raster, signed 18 bits
   * - [35:18]
     - start_mv_y
     - Signed 18 bits
   * - [53:36]
     - cp0_x
     - Top-left control-point MV, signed 18 bits
   * - [71:54]
     - cp0_y
     - Signed 18 bits
   * - [89:72]
     - cp1_x
     - Top-right control-point MV, signed 18 bits
   * - [107:90]
     - cp1_y
     - Signed 18 bits
   * - [127:108]
     - reserved
     - Ignored

Every SEARCH must keep its window within 1,024 samples of the CU, that is \|X0 - cu_x\| <= 1,024 and \|Y0 - cu_y\| <= 1,024, and its
start MV below 16,384 in each component, \|start_mv_x\| < 16,384 and \|start_mv_y\| < 16,384. The results of a search outside these
limits are not specified.

MAP_WRITE and MAP_SWAP
----------------------

.. list-table:: MAP_WRITE, one beat
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Meaning
   * - [3:0]
     - opcode
     - 4'h2
   * - [5:4]
     - ref_idx
     - Reference picture 0 to 3
   * - [11:6]
     - word
     - 0 to 55 writes bands 5 word to 5 word + 4. 56 to 63 write nothing
   * - [71:12]
     - entries
     - Entry k (k = 0 to 4) at [12 + 12k +: 12] is F, the first dirty column, of band 5 word + k
   * - [127:72]
     - unused
     - Ignored

MAP_WRITE writes the shadow map, which no search reads. MAP_SWAP (opcode 4'h3, one beat, other bits ignored) makes the shadow map the
active one and the active one the shadow. A MAP_WRITE or MAP_SWAP takes effect only after every earlier SEARCH has loaded its band
extents, so a search always uses the map that was active at its place in the command stream. Opcodes 0 and 4 to 15 are taken and have
no effect.

Source samples
==============

Every SEARCH needs 32 source beats, sent in the order of the searches. Beat n (n = 0 to 31) of a CU carries row n >> 1, and
``src_data[8k+7:8k]`` is the sample at column 8 (n & 1) + k of that row. The unit holds two CUs. ``src_ready`` is 1 while a slot is free,
and a slot is freed when its search has copied it at the start. The copy takes 35 cycles and has the source macro's single port to
itself, so ``src_ready`` can stay 0 for up to about 31 cycles of a copy even while the other slot is free.

Window refill
=============

The window is 16 words wide and 64 rows high. Word column w holds the window word whose absolute word index k = x >>> 3 has k & 15 = w,
and byte j of a word (bits [8j+7:8j]) is column 8 k + j. Stripe s is word columns 2s and 2s + 1. For every bit s set in a search's
refill_mask, in ascending s, the host sends 64 beats for window rows r = 0 to 63, where row r is absolute row Y0 + r of that search.

.. list-table:: Refill beat
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Contents
   * - [63:0]
     - Word column 2s of window row r
   * - [127:64]
     - Word column 2s + 1 of window row r

The unit never checks the contents. Refill beats of a search are taken only after the previous search's last window read and before
this search starts, and ``refill_ready`` is 0 at all other times. It opens for exactly the beats of the search that owns this refill
window, 64 for each bit of its mask, so beats of a later search wait even when they are offered early. A search with refill_mask 0
takes no beats.

Results
=======

Every search returns two beats, beat 0 and then beat 1, in command order.

.. list-table:: Result beat 0, translational
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - tag
     - From the command
   * - [8]
     - beat
     - 0
   * - [9]
     - t_valid
     - 1 if a valid translational candidate exists
   * - [29:10]
     - t_cost
     - Cost of the best candidate
   * - [47:30]
     - t_mv_x
     - Its MV, signed 18 bits
   * - [65:48]
     - t_mv_y
     - Signed 18 bits
   * - [75:66]
     - t_index
     - Its index, 0 to 527
   * - [127:76]
     - zero
     -

.. list-table:: Result beat 1, affine
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - tag
     - From the command
   * - [8]
     - beat
     - 1
   * - [9]
     - a_valid
     - 1 if a valid affine set was evaluated
   * - [29:10]
     - a_cost
     - Cost of the best set
   * - [47:30]
     - cp0_x
     - Its top-left control-point MV, signed 18 bits
   * - [65:48]
     - cp0_y
     - Signed 18 bits
   * - [83:66]
     - cp1_x
     - Its top-right control-point MV, signed 18 bits
   * - [101:84]
     - cp1_y
     - Signed 18 bits
   * - [103:102]
     - evaluations
     - Evaluations done, 0 to 3
   * - [105:104]
     - end
     - End reason: 0 limit reached, 1 invalid set, 2 zero pivot, 3 not run
   * - [107:106]
     - best
     - Evaluation (1 to 3) that gave the best set, 0 for none
   * - [127:108]
     - zero
     -

With t_valid = 0, t_cost, t_mv_x, t_mv_y and t_index are 0. With a_valid = 0, a_cost and the four control-point fields are 0, and
evaluations, end and best are reported as usual.

Registers
=========

Registers sit in the ``reg_clk`` domain at word addresses. Addresses that are not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 16 52

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0
     - ID
     - RO
     - 0x4D45_0C01 at C = 12
     - [31:16] 0x4D45, [15:8] C (``SAD_COLUMNS``), [7:0] version 0x01
   * - 1
     - CONTROL
     - RW
     - 0x0000_000F
     - [0] enable, [1] frac_enable, [3:2] affine_cap (0 to 3). Other bits read 0
   * - 2
     - STATUS
     - RO
     - 0
     - Core state, see below

.. list-table:: STATUS
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - done
     - Searches completed since the core reset, wrapping. A search counts once its last result beat has entered the result port's
       two-entry skid buffer, so the count can be one ahead of the beats taken at the port, with both beats of that search still waiting
   * - [16]
     - busy
     - From the start of a search until its last result beat has entered the result port's two-entry skid buffer
   * - [17]
     - configured
     - The core holds a configuration
   * - [18]
     - cfg_pending
     - A CONTROL value is waiting or in flight to the core. It clears once the core has loaded the value
   * - [31:19]
     - zero
     -

Bits [17:0] are a snapshot that the core takes for each read. Bit 18 is kept on the register side and is valid also during a core reset.
While the core is in reset, a STATUS read answers at once with bits [17:0] at 0.

A CONTROL value that the core has loaded (cfg_pending = 0) is applied in the next cycle in which no search is in progress, and every
search that starts after that uses it. The core has at least one such cycle between two searches. enable = 0 holds ``cmd_ready`` at 0,
and commands already taken still run. frac_enable = 0 makes the integer best the translational result. affine_cap limits the
evaluations to min(affine_limit, affine_cap).

Register protocol
=================

A request is taken at a rising ``reg_clk`` edge at which ``reg_req`` is 1 and ``reg_ack`` is 0. ``reg_we``, ``reg_addr`` and
``reg_wdata`` must be stable from then until ``reg_ack``. Some cycles later ``reg_ack`` is 1 for exactly one cycle, with the read data on
``reg_rdata``. The host lowers ``reg_req`` after the edge at which it sees ``reg_ack``, and a ``reg_req`` still at 1 at the next edge
starts a new request. Every request is acknowledged unless a reg reset cuts it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Request taken at edge E0
     - ``reg_ack``
   * - ID, CONTROL, any write, unlisted address
     - 1 in the cycle from edge E1 to edge E2, so the host sees it at E2
   * - STATUS read
     - 1 in the cycle from edge E5 to edge E6, or one cycle later, once the core's snapshot has arrived, so the host sees it at E6
       or E7
   * - STATUS read while the core is in reset
     - 1 in the cycle from edge E1 to edge E2, with bits [17:0] at 0

Resets
======

Each reset takes effect two to three cycles of its own clock after its pin falls and ends two to three cycles after the pin rises. Its
ports are quiet (ready and valid at 0, ``reg_ack`` at 0) within three cycles after the pin falls and stay quiet until the synchronised
reset ends. While a domain is in reset, none of its ports takes a transfer, and the other domain goes on running.

``reg_rst_n`` must stay low for at least three ``reg_clk`` cycles. ``rst_n`` must stay low for at least three ``clk`` cycles and also at
least two ``reg_clk`` cycles (8 ns), because the register side watches the core reset through its own synchronizer on ``reg_clk``, which
can miss a pulse shorter than about one ``reg_clk`` cycle. A STATUS read in flight over such a reset would return the snapshot taken
before it.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - Ports
     - While the core is in reset
     - After the core reset ends
   * - ``cmd_*``
     - ``cmd_ready`` 0
     - ``cmd_ready`` stays 0 until a configuration has arrived from the register side (STATUS configured = 1) and while enable is 0
   * - ``src_*``
     - ``src_ready`` 0
     - Both slots are empty, ``src_ready`` rises and the next beat is beat 0 of a CU in slot 0
   * - ``refill_*``
     - ``refill_ready`` 0
     - ``refill_ready`` stays 0 until a search with a refill mask has been taken
   * - ``res_*``
     - ``res_valid`` 0
     - ``res_valid`` stays 0 until a search started after the reset has finished
   * - ``reg_*``
     - Register port works. STATUS reads answer at once with bits [17:0] at 0
     - STATUS reads take a snapshot again

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - Ports
     - While the register side is in reset
     - After the reg reset ends
   * - ``reg_*``
     - ``reg_ack`` 0. A request in progress is dropped without an acknowledge
     - CONTROL reads 0x0000_000F, and that value is sent to the core. A ``reg_req`` still held is taken as a new request
   * - ``cmd_*``, ``src_*``, ``refill_*``, ``res_*``
     - Unaffected. The core keeps its configuration
     - The core applies the reset CONTROL value between searches

A core reset abandons the search in progress, queued commands, source beats already taken and any result beat not yet sent. If beat 0 of
a result has been taken but beat 1 has not, beat 1 is never sent. It also sets the active map to 0 and forgets the window and the
configuration. Before the next search the host must write the map entries that the search uses (they go to the shadow map), make them
active with MAP_SWAP, and send a SEARCH whose refill_mask is 0xFF with its 512 refill beats.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - MAP_WRITE behind a search that is queued or starting
     - The write waits until that search and every earlier one has loaded its band extents. The write goes to the shadow map, so it never
       changes what a search reads
   * - MAP_SWAP against a search being started
     - A swap after the search in command order waits until the search has loaded its extents. A search after the swap loads from the
       new active map
   * - Refill beats against window reads
     - They never meet. The next search's beats are taken only after the current search's last window read, and ``refill_ready`` is 0
       before that
   * - Source beats against the slot being read
     - They never meet. Beats are written only into a free slot, and a slot becomes free only when its copy has ended
   * - CONTROL write while a transfer is in flight
     - CONTROL reads back the new value at once. The transfer in flight completes with the value it holds, and a new transfer follows with
       the CONTROL value of that moment. The core ends with the last value written, and values written in between may never reach it
   * - CONTROL write while a search runs
     - The value reaches the core's staging register within a few cycles but is applied only after the search, in a cycle with no
       search in progress
   * - Reg reset during a transfer
     - The core either loads the value that was held before the reset, complete, or does not see the transfer. It never loads a
       changing value. The reset CONTROL value follows
   * - Core reset during a transfer
     - The core drops its configuration and asks again after the reset. The register side then sends the current CONTROL value
   * - CONTROL write in the first cycle after a reg reset
     - Taken. The core ends with the written value, and may apply the reset value before it
   * - STATUS read during a core reset
     - Answered at once with bits [17:0] at 0
   * - STATUS read when a core reset starts
     - Answered with the snapshot or with 0 in bits [17:0], whichever comes first
   * - STATUS read just after a core reset ends
     - Bits [17:0] read 0 whether the register side still sees the reset or takes a snapshot, because the count, busy and configured are
       0 after the reset until a configuration arrives
   * - Command during a core reset
     - Not taken
   * - Command in the first cycle after a core reset
     - Held by the host under the valid/ready rule and taken once ``cmd_ready`` rises, after the configuration has arrived
   * - Source or refill beat in the first cycle after a core reset
     - A source beat is taken as soon as ``src_ready`` is 1 and goes to slot 0. A refill beat waits for its search
   * - Register request in the first cycle after a reg reset
     - Taken as a new request and acknowledged as usual

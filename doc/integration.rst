============================
niltava_me integration notes
============================

niltava_me is the gradual-decoding-refresh motion search unit of the encoder, and the chip carries sixteen of them, one per 1080p60
session. Each is a flat ASAP7 hard block of 127,024 cells and seven SRAM macros. It takes commands and source samples on its west
edge and window refill on its north edge, and returns results on its east edge. The core runs on ``clk`` at 1.125 GHz, and the register
port runs on its own ``reg_clk`` at 250 MHz. What is seen at the ports is specified in the interface specification.

We hand over the leakage-recovered databases laid out from the RTL of commit 8b3264c, whose affine unit takes the fallback mode of
H.266 8.5.5.9 (specification, Subblock MVs): the released outline, the compact outline of the section Compact outline and the 1.2 GHz
speed grade of the section 1.2 GHz speed grade. Each is its closed layout with logic cells moved toward RVT, and its placement, wires,
pins and clock tree are those of the closed layout. Every pin is placed as in the abstract of release 1.3, so the three abstracts are
unchanged; the Liberty models are new. The fast grade's netlist is synthesised with an area goal since commit 37fcb9c. The whole
sign-off of each closed database and of each recovered one with the release bars ended SIGNOFF PASS, each in a run of its own
(fallback_closed, fallback_recovered, fallback_compact_closed and fallback_compact_recovered, ``runs/fallback.rst``; fast_area_closed
and fast_area_recovered, ``runs/fast_area.rst``). A clean checkout of commit 60335f5 rebuilt all six DEFs byte for byte (run
release_1_4), but the six have not yet passed one ``make signoff`` together. Releases 1.1 to 1.3 (``runs/release_1_1.rst`` to
``runs/release_1_3.rst``) carry the same abstracts and the RTL before the fallback change. Each figure below names the run or the make
target that produced it.

Outline and pins
================

The die is 269.460 x 170.370 um, and the core is 265.356 x 166.050 um with its origin at (2.052, 2.160) um. Signal wires use M2 to M7,
and M1 carries only the pins of the cells and the supply rails. The block owns M1 to M7, and the abstract blocks all seven layers over
the whole die, so the chip routes across the block on M8 and above. Pins on the west and east edges are on M4, and pins on the north
and south edges are on M5. A span is measured along the edge from its south end (west and east edges) or from its west end (north and
south edges). The table is read from the abstract of the views of commit 08ba64f (make handoff), and the recovery left every pin where
the closed layout put it.

=====  =====  ==============================================================================  ====  ==============
Edge   Layer  Signals                                                                         Pins  Span (um)
=====  =====  ==============================================================================  ====  ==============
West   M4     ``cmd_valid``, ``cmd_ready``, ``cmd_data``                                      130   122.2 to 167.2
West   M4     ``src_valid``, ``src_ready``, ``src_data``                                      66    100.7 to 122.1
West   M4     ``rst_n``                                                                       1     31.0
West   M4     ``clk``                                                                         1     14.5
West   M4     ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_ack``  9     3.5 to 4.4
North  M5     ``refill_valid``, ``refill_ready``, ``refill_data``                             130   67.5 to 126.5
East   M4     ``res_valid``, ``res_ready``, ``res_data``                                      130   85.5 to 129.0
South  M5     ``reg_wdata``, ``reg_rdata``                                                    64    3.1 to 67.3
South  M5     ``scan_en``, ``scan_in``, ``scan_out``                                          33    67.4 to 134.7
=====  =====  ==============================================================================  ====  ==============

That makes 564 signal pins. The register port, both clocks and both resets sit at the southwest corner, where the clock spine of the
encoder ends.

Views
=====

The views are built from the recovered database in ``build/niltava_me_recovered/`` into ``build/niltava_me_views/``, and the port
timing below is measured on them::

    make recover
    make handoff
    make port_timing

==============================================  ===============================================================================
File                                            Contents
==============================================  ===============================================================================
``niltava_me.gds``                              Merged layout, a copy of the one that the recovery writes
``niltava_me.lef``                              Abstract with the pins on the die edge, VDD and VSS on M7, and M1 to M7 blocked
``niltava_me.v``                                Verilog netlist without filler and tap cells
``niltava_me_SS.lib``, ``niltava_me_FF.lib``    Timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), mode func
``niltava_me_SS.spef``, ``niltava_me_FF.spef``  Parasitics of the routed layout at each corner, as the flow extracts them
``niltava_me.sdc``                              Functional constraints of the recovered database, without ``set_driving_cell``
``pin_map.txt``                                 Pins by edge, layer and direction, read from the LEF
==============================================  ===============================================================================

Each Liberty model is written in a session of its own, at one corner and in mode func. It comes from the SDC of the database with the
``set_driving_cell`` lines taken out, because the model would otherwise count the driver of the clock port into each arc. The SDC of the
views is that same file. Its port delays name a register clock pin inside the block as ``-reference_pin``
(``u_src.g_cu_word[16].samples[0]$_DFF_P_/CLK`` for ``clk`` and ``u_reg_rst_sync.meta$_DFF_P_/CLK`` for ``reg_clk``), so it serves to
time the netlist with its SPEF, not the Liberty model. Note that the ``area`` of the models is not the die area. The LEF gives the
outline.

``make handoff`` reads every view back before it copies anything. The abstract and each model are placed in a small top on the routing
tracks, and each pin is routed. The constraints are timed with the netlist and the SPEF of each corner, and the GDS is checked against
the die of the abstract and the cells of the netlist. Every read-back passed on the views of commit 99312d0. ``make handoff_test`` feeds
each read-back a bad input on which it must fail. The LEF and the two Liberty files are also committed under ``views/``. The copies
there are those of the recovered database, equal to the ones that ``make handoff`` builds, and the rebuilt check of each recovered
sign-off run compares the two.

Clocks
======

===========  ===========  ==================  ==========  =======================
Clock        Port         Mode func           Mode shift  Relation
===========  ===========  ==================  ==========  =======================
``clk``      ``clk``      889 ps (1.125 GHz)  10 ns
``reg_clk``  ``reg_clk``  4.0 ns (250 MHz)    10 ns       asynchronous to ``clk``
===========  ===========  ==================  ==========  =======================

The chip clock tree sees each clock pin as one sink and balances it against the other fifteen units. For that it needs the insertion
delay inside the block. The specification holds the ``clk`` tree to at most 350 ps of insertion and 80 ps of skew at every corner. The
Liberty models carry the tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` on each clock pin, and they should be timed with
propagated clocks.

======================================  ==============  ============  ==============  ================================================
Figure (ps)                             SS              TT            FF              Source
======================================  ==============  ============  ==============  ================================================
``clk`` insertion, latest sink          304             239           207             clock-tree script after fallback_recovered
``clk`` skew                            47              37            36              clock-tree script after fallback_recovered
``clk`` mean arrival at the registers   265.2           not measured  176.2           make port_timing on the views of commit 99312d0
``clk`` tree in the model, min to max   230.1 to 290.8  no model      156.9 to 193.9  views of commit 99312d0 (make handoff)
``reg_clk`` insertion and skew          80 and 8        61 and 6      51 and 5        clock-tree script after fallback_recovered
``reg_clk`` mean arrival                72.7            not measured  46.8            make port_timing on the views of commit 99312d0
======================================  ==============  ============  ==============  ================================================

Insertion and skew come from our clock-tree script (``make checks_recovered`` after run fallback_recovered) with sign-off's SPEF of
the recovered layout, over every register and SRAM clock pin of ``clk`` and the 68 of ``reg_clk``.

The mean arrival is the reference of the port budgets below. It is the mean over the register clock pins (macros and clock gates left
out) of the midpoint between early and late arrival, with the block's constraints, as sign-off takes it. The model is measured
differently and reads lower. It starts from a sharp edge at the clock pin (its table at zero transition), whereas the script starts from
a ``BUFx4`` driving the pin as the SDC of the block sets.

The SRAM clock pins hang on the register tree. Each has a buffer of its own beside the macro, which taps the tree at the level that
clocks the macro nearest to 10 ps ahead of the mean arrival at the registers, because hold into a macro is tighter than hold into a
register (specification, SRAM clocking). In release_1_0, on the layout before the subblock-MV fallback, the seven pins lay between
15.2 ps ahead of and 13.3 ps behind that mean at SS; that spread was not measured again on the present layout.

``reg_clk`` is asynchronous to ``clk``, and the two must be declared asynchronous at the top. Every crossing is a synchronised bit or a
bus held by a four-phase handshake. The case of a reset during a configuration transfer relies on ``clk`` being much faster than
``reg_clk`` (the core answers within three ``clk`` cycles, and the register side waits at least two ``reg_clk`` cycles, 8 ns). ``reg_clk``
must therefore stay well below ``clk``, as it does at 250 MHz against 1.125 GHz.

Port timing
===========

Every valid/ready port is registered inside the block, and no path runs combinationally from an input to an output. Each budget is the
delay allowed outside the block, counted from the mean clock arrival at the block's registers, and it holds for both directions of the
interface. Minimum delays are 0. For example, ``refill_data`` launched by a fetch-engine flop that is clocked together with our
registers must reach our pins within 480 ps, which leaves the block 889 - 27 - 480 = 382 ps for its input path and setup at SS.

``make port_timing`` times each model in a small top of its own, one corner a session. The top has propagated clocks, a
``BUFx4_ASAP7_75t_R`` driving each input, 5 fF on each output, 27 ps of setup and 8 ps of hold uncertainty, and ``clk`` and ``reg_clk``
asynchronous. Each input arrives at the mean clock arrival of that corner plus its budget, and each output is required by the next mean
arrival less its budget. The mean is measured in a separate session on the netlist and SPEF of the views. The table gives the worst
slack over both directions of each interface, setup at SS and hold at FF, from ``make port_timing`` on the views of commit 99312d0.
Adding the setup slack to the budget gives the largest budget that the model accepts, 533 ps for window refill for example. No port
path passes through an SRAM, so these figures do not rest on the SRAM models.

================  ==============  ===========  ======  ====================  ===================
Interface         Ports           Clock        Budget  Setup slack SS (ps)   Hold slack FF (ps)
================  ==============  ===========  ======  ====================  ===================
Window refill     ``refill_*``    ``clk``      480 ps  53.6                  34.4
Commands          ``cmd_*``       ``clk``      355 ps  113.0                 39.3
Source samples    ``src_*``       ``clk``      355 ps  115.4                 42.0
Results           ``res_*``       ``clk``      400 ps  93.7                  36.9
Register port     ``reg_*``       ``reg_clk``  2.0 ns  1,681.0               19.5
================  ==============  ===========  ======  ====================  ===================

The mean clock arrival at the registers, which the budgets count from, is 265.2 ps for ``clk`` and 72.7 ps for ``reg_clk`` at SS, and
176.2 ps and 46.8 ps at FF. The worst slack over the whole block is +3.0 ps of setup at SS and +8.7 ps of hold at FF in the read-back
of the views of commit 99312d0 (make handoff), which times the netlist with the SPEF of the views. Sign-off of the recovered database
gives +3.2 ps of setup at SS and +9.5 ps of hold at FF (run fallback_recovered).

The scan ports have 40% of the period of the clock that times their chain, in both modes. ``scan_en`` has no arc in the models, because
mode func holds it at 0.

Resets
======

Each clock domain has its own active-low reset, ``rst_n`` for ``clk`` and ``reg_rst_n`` for ``reg_clk``. Each enters its domain through
a two-flop synchroniser and is applied synchronously, on assertion and on release, because the block has no flop with an asynchronous
set or reset. The pins may therefore change at any time. In mode func the constraints bound only the wire to the first synchroniser flop
(one ``clk`` period for ``rst_n``, 4 ns for ``reg_rst_n``) and check no hold on it.

While a domain is in reset, none of its ports accepts a transfer, and the other domain goes on running. ``reg_rst_n`` must stay low for
at least three ``reg_clk`` cycles. ``rst_n`` must stay low for at least three ``clk`` cycles and also two ``reg_clk`` cycles, because
the register side watches the core reset through a synchroniser on ``reg_clk``.

After ``rst_n`` the core asks the register side for its configuration, and ``cmd_ready`` stays at 0 until the whole of it has arrived
(STATUS configured = 1). The core has also forgotten the window and set the active map to 0. Before the next search the host must write
the map entries that it uses, make them active with MAP_SWAP, and send a SEARCH whose refill_mask is 0xFF with its 512 refill beats.
After ``reg_rst_n`` CONTROL returns to 0x0000_000F, which is sent to the core and applied between searches. The interface specification,
section Resets, gives the behaviour of each port.

Scan
====

Full scan runs in sixteen chains, stitched by location after placement. In mode shift ``scan_en`` is 1 and both clocks run at
10 ns (100 MHz) from the tester. ``scan_en`` is the shift enable of each scan flop and the test enable of each of the 514 clock gates,
and with it at 1 the gates pass their clocks. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, which is driven from the last flop of
the chain through a port buffer. A bit shifted in on ``scan_in[k]`` appears on ``scan_out[k]`` after as many rising edges as the chain
has flops.

=======  ===========  ==========  ================================
Chain    Clock        Flops each  ``scan_out`` against ``scan_in``
=======  ===========  ==========  ================================
0 to 13  ``clk``      1,600       true
14       ``clk``      1,599       complement
15       ``reg_clk``  68          true
=======  ===========  ==========  ================================

The ASAP7 scan flop (``SDFH``) has only a QN output, and each flop inverts. A chain of odd length returns the complement of what went
in, and each flop holds its bit true or inverted according to its place in the chain. The ATPG tool sees this in the netlist. A chain
holds flops of one clock only and keeps the two stages of each synchroniser together. Our shift simulation passed through all sixteen
chains of the closed netlist in 1,856 shift cycles (``make checks`` after run fallback_closed), and the table comes from the
chain report of that layout (``reports/scan_chains.txt``); the recovery keeps the chains.

Power
=====

The supplies are ``VDD`` and ``VSS``, with their pins on the M7 straps of the block. Each net has 25 straps, 0.544 um wide at a pitch of
10.8 um, running from y = 2.151 to 168.219 um. The first VSS strap is centred at x = 4.052 um and the first VDD strap at x = 4.724 um,
which leaves a gap of 0.128 um between each VSS strap and its VDD strap. We assume that the encoder's M8 straps of each net cross ours
every 40 um, at y = 20, 60, 100 and 140 um (the nominal phase), and the IR-drop check of every sign-off run feeds each strap at those
four points, 100 points a net. A coarser encoder grid would make the drop figure below optimistic. At other phases the drop can pass
the limit, so the nominal phase is a placement condition (section M8 phase below).

The static IR drop limit of 2% per rail is the share of the block, because the drop in the encoder grid adds to it at the top. Power and
IR drop are taken from the testbench's sustained workload (24 CUs of one CU row, 37.4 us) at TT (0.7 V, 25 C).

.. list-table::
   :header-rows: 1
   :widths: 40 32 28

   * - Figure
     - Value
     - Source
   * - Static IR drop on VDD (limit 2%), nominal phase
     - 1.64% (11.5 mV), margin 0.36 points
     - fallback_recovered
   * - Static IR drop on VSS (limit 2%), nominal phase
     - 1.60% (11.2 mV), margin 0.40 points
     - fallback_recovered
   * - Power at the workload, closed database
     - 71.2 mW
     - fallback_closed
   * - Power at the workload, recovered database
     - 70.8 mW
     - fallback_recovered
   * - Leakage at TT, closed database
     - 1.159 mW
     - fallback_closed
   * - Leakage at TT, recovered database (goal at most 1.137 mW)
     - 1.072 mW
     - fallback_recovered
   * - Leakage at SS, closed database
     - 2.466 mW
     - recovery of the layout of commit f89e546 (make recover)
   * - Leakage at SS, recovered database
     - 2.013 mW
     - recovery of the layout of commit f89e546 (make recover)
   * - Vt census, recovered database (SLVT at most 35%, RVT at least 30%)
     - RVT 74.5%, LVT 19.0%, SLVT 6.5% of 127,024 cells
     - vt_census after fallback_recovered

Of the 71.2 mW of the closed database, 42.2 mW is charged to the seven SRAMs and 7.22 mW to the clock network (fallback_closed). The SRAM
share is the power that the typical models of the macros give at the workload plus the estimates of 3 mW for each 256x64 macro and 2 mW
for the 128x64 one (20.0 mW), which sign-off adds on top. The IR-drop check is fed the same figures.

At the nominal phase the hot spot of the static IR drop is at the top edge, at the clock buffer of window bank 2 in the top row of the
channel between window banks 1 and 2 (rebuffer1747 (114.318, 167.94)). The clock-tree stage places each SRAM clock buffer beside its macro's clock pin at the
top of the macro row, where the channel's M1 and M2 rails run a few um from the nearest via up.

The leakage at SS comes from the flow's own power report with default activity, on our extraction. Both figures hold 0.902 mW for the
seven SRAMs, which their typical models give at every corner. The recovery swapped 16,473 of 45,462 free logic cells toward RVT and
left the clock tree, clock gates, port registers and port buffers as they were.

M8 phase
--------

Units of 170.37 um abutted in a column drift by 10.37 um of M8 phase a unit, so their first M8 strap can lie anywhere in the 40 um
pitch. ``make ir_phase IR_FIRST_Y=N`` runs sign-off's power and IR checks with the feed points of the phase whose first M8 strap is at
y = N um of the unit (``scripts/feed_points.py``; a strap feeds the M7 straps where it crosses them, from y = 2.151 to 168.219 um, so a
first strap at 2.2 to 8.2 um gives five straps and 125 points a net). These are the phases measured on the recovered databases of the
released and fast levels. The fast rows at 2.1, 8.3 and 39.9 um were measured on the fast layout before its synthesis took the area
goal, which has the same grid and the same hot spot, and not again on the present one:

.. list-table::
   :header-rows: 1
   :widths: 10 10 20 12 12 36

   * - Level
     - First M8 strap (um)
     - Straps at y (um)
     - VDD
     - VSS
     - Worst point (VSS), run
   * - fast
     - 2.1
     - 42.1, 82.1, 122.1, 162.1
     - 1.96%
     - 1.97%
     - u_src.u_src_buf.u_macro (10.412, 107.04), niltava_me_fast_recovered_ir_2.1
   * - fast
     - 8.3
     - 8.3, 48.3, 88.3, 128.3
     - 2.32% (over 2%)
     - 2.23% (over 2%)
     - u_src.u_src_buf.u_macro (10.412, 107.04), niltava_me_fast_recovered_ir_8.3
   * - fast
     - 10.4
     - 10.4, 50.4, 90.4, 130.4
     - 2.34% (over 2%)
     - 2.25% (over 2%)
     - u_src.u_src_buf.u_macro (10.412, 107.04), niltava_me_fast_recovered_ir_10.4 (present layout; 2.33% and 2.25% before)
   * - fast
     - 20
     - 20, 60, 100, 140
     - 1.43%
     - 1.45%
     - input13229 (103.761, 167.94), fast_area_recovered
   * - fast
     - 39.9
     - 39.9, 79.9, 119.9, 159.9
     - 1.73%
     - 1.73%
     - u_src.u_src_buf.u_macro (10.412, 107.04), niltava_me_fast_recovered_ir_39.9
   * - released
     - 5
     - 5, 45, 85, 125, 165
     - 2.18% (over 2%)
     - 2.13% (over 2%)
     - u_src.u_src_buf.u_macro (10.412, 107.04), niltava_me_recovered_ir_5
   * - released
     - 8.3
     - 8.3, 48.3, 88.3, 128.3
     - 2.34% (over 2%)
     - 2.28% (over 2%)
     - u_src.u_src_buf.u_macro (10.412, 107.04), niltava_me_recovered_ir_8.3
   * - released
     - 10.4
     - 10.4, 50.4, 90.4, 130.4
     - 2.36% (over 2%)
     - 2.28% (over 2%)
     - u_src.u_src_buf.u_macro (10.412, 107.04), niltava_me_recovered_ir_10.4
   * - released
     - 20
     - 20, 60, 100, 140
     - 1.64%
     - 1.60%
     - rebuffer1747 (114.318, 167.94), fallback_recovered
   * - released
     - 39.9
     - 39.9, 79.9, 119.9, 159.9
     - 1.73%
     - 1.74%
     - u_src.u_src_buf.u_macro (10.412, 107.04), niltava_me_recovered_ir_39.9

Away from the nominal phase the hot spot moves to the supply of the source buffer macro on the west edge (``u_src.u_src_buf.u_macro``
at x = 10.4 um, y = 107.0 to 107.4 um). The drop there follows the distance from that point to the nearest M8 strap: it stayed under 2%
with a strap within 14.7 um (phases 2.1, 20 and 39.9) and passed 2% with the nearest strap 17.0 um or more away (phases 5, 8.3 and
10.4). **The limit is therefore not met at every phase.** The unit meets 2% at the nominal phase, at which every sign-off run measures it.

**Placement condition.** Each released or fast unit must be placed so that the encoder's M8 straps of each net cross it at y = 20, 60,
100 and 140 um of the unit (the nominal phase). In a column, a unit pitch of 200 um (five M8 pitches) keeps every unit at the nominal
phase, with a gap of 29.63 um between neighbours: sixteen units then span 15 x 200 + 170.37 = 3,170.37 um instead of 2,725.92 um abutted.
Phases other than those in the table were not measured, so no range around the nominal phase is claimed.

Compact outline
===============

The compact unit (level ``niltava_me_compact``) is the same block on a smaller die, for a chip that wants the area back. It has the same
netlist, ports, clocks, constraints, modes and scan chains, and its own layout, views and sign-off. Its recovered database is handed
over under the same cell name, ``niltava_me``, with the views named ``niltava_me_compact*`` (``build/niltava_me_compact_views/``, and
under ``views/`` the LEF and the SS and FF Liberty models). A chip uses either outline, never both, because both views define the cell
``niltava_me``. Figures in this section come from runs fallback_compact_closed and fallback_compact_recovered (``runs/fallback.rst``) and
the views committed under ``views/``, as each row names.

The die is 243.810 x 153.900 um (37,522 um2, 18% less than the released 45,908 um2), and the core is 239.706 x 149.580 um with its
origin at (2.052, 2.160) um. Pins keep the released edges, layers and order. The spans below are read from the compact abstract.

=====  =====  ==============================================================================  ====  ==============
Edge   Layer  Signals                                                                         Pins  Span (um)
=====  =====  ==============================================================================  ====  ==============
West   M4     ``cmd_valid``, ``cmd_ready``, ``cmd_data``                                      130   105.8 to 150.3
West   M4     ``src_valid``, ``src_ready``, ``src_data``                                      66    97.9 to 105.7
West   M4     ``rst_n``                                                                       1     6.3
West   M4     ``clk``                                                                         1     11.4
West   M4     ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_ack``  9     3.1 to 3.9
North  M5     ``refill_valid``, ``refill_ready``, ``refill_data``                             130   67.5 to 150.3
East   M4     ``res_valid``, ``res_ready``, ``res_data``                                      130   70.8 to 118.9
South  M5     ``reg_wdata``, ``reg_rdata``                                                    64    3.1 to 60.9
South  M5     ``scan_en``, ``scan_in``, ``scan_out``                                          33    61.0 to 121.8
=====  =====  ==============================================================================  ====  ==============

Each net has 22 (VDD) or 23 (VSS) M7 straps, at the released pitch and offsets, from y = 2.151 to 151.749 um.

**Placement condition.** The unit must be placed so that the encoder's M8 straps of each net cross it at y = 20, 60, 100 and 140 um
of the unit (the nominal phase). The core is 3.74 pitches of 40 um tall, so a placement with the first M8 strap above y = 31.7 um
leaves only three straps on the unit, and the static drop then passes the 2% limit (run record "Compact closure").

**Arrays.** The compact die is 153.9 um tall, not a multiple of the encoder's 40 um M8 pitch. Compact units abutted in a column
therefore drift by 6.1 um of phase a unit (4 x 40 - 153.9): with the first unit at the nominal phase, the second has its first M8
strap at y = 26.1 um and the third at 32.2 um, which leaves it three straps. A column pitch of 160 um, four M8 pitches, keeps every unit
at the nominal phase, with a gap of 6.1 um between neighbours. A column of sixteen units then spans 15 x 160 + 153.9 = 2,553.9 um
instead of 2,462.4 um abutted, 91.5 um more. Counted as 243.81 x 160 um slots, each unit takes 39,010 um2 instead of 37,522 um2
(1,488 um2 more), so sixteen units keep 110,374 um2 of the 134,176 um2 that the compact die saves over sixteen released dies of
45,908 um2. The released die has a placement condition of its own (section M8 phase above). These figures are
arithmetic on the die sizes above and the 40 um pitch; no array was laid out.

.. list-table::
   :header-rows: 1
   :widths: 44 30 26

   * - Figure
     - Value
     - Source
   * - Static IR drop at the nominal phase
     - 1.21% on VDD, 1.21% on VSS, margins 0.79 and 0.79 points
     - fallback_compact_recovered (closed 1.21% and 1.21%, fallback_compact_closed)
   * - Static IR drop with M8 straps at y = 37, 77, 117 um
     - 2.17% on VDD, 2.16% on VSS (fails 2%), on the compact layout of release 1.2
     - compact_ir_37 (``make ir_phase``)
   * - Static IR drop with M8 straps at y = 32, 72, 112 um
     - 2.28% on VDD, 2.29% on VSS (fails 2%), on the compact layout of release 1.2
     - compact_ir_32 (``make ir_phase``)
   * - ``clk`` insertion at SS, TT, FF
     - 276, 213, 180 ps
     - clock-tree script after fallback_compact_recovered
   * - ``clk`` skew at SS, TT, FF
     - 45, 34, 29 ps
     - clock-tree script after fallback_compact_recovered
   * - Setup at SS, hold at FF, recovered database
     - +2.8 ps, +7.2 ps (closed +20.5 ps, +7.3 ps)
     - fallback_compact_recovered, fallback_compact_closed
   * - Power at the workload, recovered database
     - 70.2 mW (closed 70.5 mW)
     - fallback_compact_recovered, fallback_compact_closed
   * - Leakage at TT, recovered database (goal at most 1.103 mW)
     - 1.056 mW (closed 1.120 mW)
     - fallback_compact_recovered, fallback_compact_closed
   * - Vt census, recovered database (SLVT at most 35%, RVT at least 30%)
     - RVT 74.2%, LVT 19.7%, SLVT 6.0% of 125,393 cells
     - vt_census after fallback_compact_recovered
   * - Clock-pin slew at TT (limit 60 ps)
     - 35.3 ps
     - fallback_compact_recovered

At the nominal phase the hot spot is the supply of the source buffer macro on the west edge, at (10.4, 90.6 to 91.0) um, in the closed
compact database (fallback_compact_closed). The three-strap phases were measured on the compact layout of release 1.2 and not again on
the present one. The SRAM clock buffers stand where the released flow puts them, beside the channel
blockages, and are not the hot spot on this outline.

The port timing of the compact views, from ``make port_timing OUTLINE=compact`` on the views committed under ``views/``, with the same top and
budgets as above:

================  ==============  ===========  ======  ====================  ===================
Interface         Ports           Clock        Budget  Setup slack SS (ps)   Hold slack FF (ps)
================  ==============  ===========  ======  ====================  ===================
Window refill     ``refill_*``    ``clk``      480 ps  69.6                  21.2
Commands          ``cmd_*``       ``clk``      355 ps  135.6                 22.2
Source samples    ``src_*``       ``clk``      355 ps  100.8                 24.3
Results           ``res_*``       ``clk``      400 ps  137.1                 43.7
Register port     ``reg_*``       ``reg_clk``  2.0 ns  1,665.4               22.8
================  ==============  ===========  ======  ====================  ===================

The mean clock arrival at the registers, which the budgets count from, is 244.2 ps for ``clk`` and 115.7 ps for ``reg_clk`` at SS, and
160.9 ps and 73.0 ps at FF.

1.2 GHz speed grade
===================

The fast unit (level ``niltava_me_fast``) is the same RTL synthesised and closed with ``clk`` at 833 ps (1.2 GHz) in mode func, at
the same slow corner and with the same budgets, and then leakage-recovered. It is a drop-in for the released unit: same die, same
pins, same supply straps, the cell name ``niltava_me``. Its recovered database is handed over with the views named
``niltava_me_fast*`` (``build/niltava_me_fast_views/``, and under ``views/`` the LEF and the SS and FF Liberty models). A chip uses one
grade, because both define the cell ``niltava_me``. Figures in this section come from runs fast_area_closed (closed database,
``runs/fast_area.rst``) and fast_area_recovered (recovered database) and from the views built from the recovered database, as each
row names.

===========  ===========  ==================  ==========  =======================
Clock        Port         Mode func           Mode shift  Relation
===========  ===========  ==================  ==========  =======================
``clk``      ``clk``      833 ps (1.2 GHz)    10 ns
``reg_clk``  ``reg_clk``  4.0 ns (250 MHz)    10 ns       asynchronous to ``clk``
===========  ===========  ==================  ==========  =======================

**Drop-in condition.** ``make GRADE=fast lef_compare`` compares the fast abstract with the committed released one, section by section:
the macro's name, class and ``SIZE 269.46 BY 170.37``, and every one of the 566 pins (the 564 signal pins and VDD and VSS on M7) with its
direction, use, layer, shape and place. It printed "lef_compare PASS views/niltava_me_fast.lef equals views/niltava_me.lef in the macro's header
(SIZE 269.46 BY 170.37 ;) and all 566 pins, 4014 lines compared; OBS not compared" on the committed views. The OBS sections are not compared and differ, because the cells and wires
inside differ. The fast unit therefore takes the released unit's place, pin for pin, with the same placement condition at the
nominal M8 phase (section M8 phase). Its Liberty models and SPEF are its own.

**Grid.** The fast unit has a second set of M5 straps inside, half a pitch from the released ones, because the first fast layout with
the released pins passed 2% of static drop on VSS at the top of the channel between window banks 1 and 2. The M6 and M7 straps and the
supply pins are the released ones.

.. list-table::
   :header-rows: 1
   :widths: 44 30 26

   * - Figure
     - Value
     - Source
   * - Static IR drop at the nominal phase (the released feed points)
     - 1.43% on VDD, 1.45% on VSS
     - fast_area_recovered (closed 1.43% and 1.45%, fast_area_closed)
   * - Static IR drop at other M8 phases
     - 2.34% and 2.25% with the first M8 strap at 10.4 um (section M8 phase); over 2% at 8.3 um too on the fast layout before the
       area goal
     - niltava_me_fast_recovered_ir_10.4 (``make ir_phase GRADE=fast``)
   * - ``clk`` insertion at SS, TT, FF
     - 303, 236, 201 ps
     - clock-tree script after fast_area_closed (the recovery leaves the tree alone)
   * - ``clk`` skew at SS, TT, FF
     - 56, 44, 38 ps
     - clock-tree script after fast_area_closed
   * - Setup at SS, hold at FF, recovered database
     - +4.8 ps, +8.5 ps (closed +20.7 ps, +8.5 ps)
     - fast_area_recovered, fast_area_closed
   * - Power at the workload, recovered database
     - 74.9 mW (closed 75.3 mW, 43.6 mW of it on the seven SRAMs, 8.33 mW on the clock network)
     - fast_area_recovered, fast_area_closed
   * - Leakage at TT, recovered database (goal at most 1.181 mW)
     - 1.101 mW (closed 1.204 mW)
     - fast_area_recovered, fast_area_closed
   * - Vt census, recovered layout (SLVT at most 35%, RVT at least 30%)
     - RVT 70.4%, LVT 21.8%, SLVT 7.9% of 127,574 cells
     - vt_census after fast_area_recovered
   * - Clock-pin slew at TT (limit 60 ps)
     - 39.7 ps
     - fast_area_recovered

The port timing of the fast views, from ``make port_timing GRADE=fast`` on the views committed in a40623b (the recovered database,
whose recovery keeps every cell on a port path at its closed threshold), with the same top and budgets as above and ``clk`` at 833 ps:

================  ==============  ===========  ======  ====================  ===================
Interface         Ports           Clock        Budget  Setup slack SS (ps)   Hold slack FF (ps)
================  ==============  ===========  ======  ====================  ===================
Window refill     ``refill_*``    ``clk``      480 ps  47.1                  21.9
Commands          ``cmd_*``       ``clk``      355 ps  103.0                 29.4
Source samples    ``src_*``       ``clk``      355 ps  155.3                 25.4
Results           ``res_*``       ``clk``      400 ps  126.3                 45.5
Register port     ``reg_*``       ``reg_clk``  2.0 ns  1,635.6               20.1
================  ==============  ===========  ======  ====================  ===================

The mean clock arrival at the registers, which the budgets count from, is 260.9 ps for ``clk`` and 81.1 ps for ``reg_clk`` at SS, and
173.9 ps and 52.3 ps at FF. At 833 ps every interface keeps more than the +10 ps that the specification asks of internal paths.

The latency windows of the fast tree place the port registers that launch an output from 15 ps early to on time, and those that capture
an input from on time to 15 ps late, against the mean arrival (specification, 1.2 GHz speed grade). Registers behind a clock gate keep
their place; sign-off's clocks check puts every port register within 27.4 ps of the mean at SS (run fast_area_recovered) (limit
41.7 ps).

Estimates and open items
========================

These parts of the figures rest on estimates:

- The SRAM views are typical-only models from the kit, used at every corner. Sign-off derates their cell delays by 10%, early and late,
  and each path that starts or ends at an SRAM is an estimate.
- The SRAM power figures of 3 mW and 2 mW are estimates, and so are the SRAM share of power and IR drop above and the SRAM leakage.
- The activity for power comes from a simulation without cell delays, so glitch power is left out.
- The IR drop rests on the assumed encoder feed points.
- The kit has no layout for its SRAMs. The GDS holds the seven SRAM instances as references to empty cells of the macro names.

No miss is listed in ``signoff/pending``. One miss stands outside sign-off: the static IR drop of the released and fast units passes
2% at some M8 phases (section M8 phase), so their placement at the nominal phase is a condition of the hand-over.

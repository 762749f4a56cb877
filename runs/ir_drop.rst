Static IR drop of the closed layout
===================================

Sign-off's ir check gave 1.31% on VDD and 1.36% on VSS in run first_signoff (commit 96302a5), and 1.61% and
1.73% in run closure (commit acd76ef), against the specification's limit of 2% a rail. Both runs fed the grid
at the same 100 points a net on the M7 straps, and power at the workload moved only from 70.8 to 71.2 mW. No
ir output of first_signoff was kept, so we rebuilt its layout and ran the check on it again. We also ran the
check on the layout of run route_m1 (commit c1ed77e), which has every change of closure except the router's
layers, to tell the routing change from the others.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Layout
     - Sign-off
     - Result
   * - ir_first
     - 96302a5 (RTL of 941a5f6)
     - Rebuilt in a fresh clone with ``make final CPUS=0-5 THREADS=6`` (8.5 minutes)
     - ``signoff run signoff/niltava_me.toml -j 3 --only ir``, with ``--out`` outside the clone
     - PASS, 1.31% and 1.36%, 1,000 s
   * - ir_route_m1
     - c1ed77e (RTL of 941a5f6)
     - The routed database of run route_m1, copied into the clone's ``build/niltava_me``
     - The same command
     - PASS, 1.61% and 1.74%, 988 s

The two sign-off runs shared six cores, so each took ``-j 3``. The ir check pulls the power check and the
workload behind it, and nothing else was run. The rebuilt layout has the 125,273 cells and 20,234 um2 of
first_signoff, and the flow's own extracted timing of that run (setup +7.9 ps at SS, hold +8.0 ps at FF), and
its ir figures are those of first_signoff to the digits that run recorded, so we take it as that layout. For closure we used
the output of its own sign-off run. The DEFs of the three layouts have byte for byte the same SPECIALNETS and
VIAS sections, rows and die, so the M1 and M2 rails, their vias and the straps are the same in all three.

Lines of the sign-off reports::

    first_signoff  drop/VDD  1.315 % (at most 2), 9.2 mV at u_fetch.u_win_bank[2].u_sram.u_macro (125.292, 147.36)
    first_signoff  drop/VSS  1.358 % (at most 2), 9.51 mV at u_fetch.u_win_bank[2].u_sram.u_macro (125.292, 146.976)
    route_m1       drop/VDD  1.6099 % (at most 2), 11.3 mV at input11697 (114.642, 167.67)
    route_m1       drop/VSS  1.7411 % (at most 2), 12.2 mV at input11724 (114.642, 167.94)
    closure        drop/VDD  1.6097 % (at most 2), 11.3 mV at input11697 (114.615, 167.67)
    closure        drop/VSS  1.7286 % (at most 2), 12.1 mV at input11724 (114.615, 167.94)

The report names one instance at the worst node. ``input11697`` and ``input11724`` are refill port
buffers that draw almost nothing, and they share that node with the clock buffer of window bank 2.

Maps and worst instances
------------------------

The tables below come from ``scripts/ir_compare.py``, run as::

    python3 scripts/ir_compare.py first_signoff=OUT route_m1=OUT closure=OUT

where each ``OUT`` is a sign-off output folder with ``ir/``, ``power/`` and ``layout/`` in it. The script
reads each net's voltage file (every instance's supply pin), the power of each instance from the power check,
and the sign-off's DEF for the driver of each SRAM clock pin and for the vias up from the M2 rails. Places
are in die coordinates (um). A bin's figure is the worst node in it. These are four of its six tables. The
other two, for VDD, show the same four clock buffers in the same order, between 10.2 and 11.3 mV.

.. list-table:: Static IR drop by run
   :header-rows: 1

   * - Figure
     - first_signoff
     - route_m1
     - closure
   * - Power at the workload (mW)
     - 70.8
     - 71.1
     - 71.2
   * - VDD drop (%)
     - 1.31
     - 1.61
     - 1.61
   * - Worst VDD node (mV)
     - 9.20 at (125.3, 147.4)
     - 11.27 at (114.6, 167.7)
     - 11.27 at (114.8, 167.7)
   * - Worst VDD macro pin (mV)
     - 9.20
     - 9.21
     - 9.21
   * - Worst VDD node over 5 um from every SRAM clock driver (mV)
     - 9.20
     - 9.21
     - 9.21
   * - VSS drop (%)
     - 1.36
     - 1.74
     - 1.73
   * - Worst VSS node (mV)
     - 9.51 at (125.3, 147.0)
     - 12.19 at (114.6, 167.9)
     - 12.10 at (114.5, 167.9)
   * - Worst VSS macro pin (mV)
     - 9.51
     - 9.51
     - 9.51
   * - Worst VSS node over 5 um from every SRAM clock driver (mV)
     - 9.51
     - 9.51
     - 9.51

.. list-table:: Driver of each SRAM clock pin: place, power, VSS drop, and distance along its VSS rail to the nearest via up
   :header-rows: 1

   * - Macro
     - first_signoff
     - route_m1
     - closure
   * - ``u_fetch.u_map[0].u_sram.u_macro``
     - BUFx8_SL at (4.7, 129.6), 35.1 uW, 6.27 mV, 2.3 um
     - BUFx4_SL at (15.3, 166.3), 16.9 uW, 8.38 mV, 2.1 um
     - BUFx4_SL at (15.3, 164.2), 17.0 uW, 8.32 mV, 2.1 um
   * - ``u_fetch.u_map[1].u_sram.u_macro``
     - BUFx4_SL at (49.5, 121.5), 26.5 uW, 7.13 mV, 1.5 um
     - BUFx4_SL at (54.2, 167.9), 16.8 uW, 10.32 mV, 2.2 um
     - BUFx4_SL at (54.2, 167.9), 16.8 uW, 10.32 mV, 2.2 um
   * - ``u_fetch.u_win_bank[0].u_sram.u_macro``
     - BUFx4_SL at (62.3, 121.5), 26.3 uW, 6.73 mV, 0.5 um
     - BUFx4_SL at (64.8, 167.9), 16.7 uW, 10.76 mV, 3.1 um
     - BUFx4_SL at (65.2, 167.9), 16.6 uW, 10.98 mV, 3.4 um
   * - ``u_fetch.u_win_bank[1].u_sram.u_macro``
     - BUFx4_SL at (99.9, 118.8), 27.5 uW, 7.54 mV, 0.4 um
     - BUFx4_SL at (103.5, 167.9), 16.8 uW, 10.43 mV, 1.4 um
     - BUFx4_SL at (103.5, 167.9), 16.8 uW, 10.42 mV, 1.4 um
   * - ``u_fetch.u_win_bank[2].u_sram.u_macro``
     - BUFx4_SL at (118.9, 118.3), 26.5 uW, 8.39 mV, 2.3 um
     - BUFx4_SL at (114.6, 167.9), 16.6 uW, 12.19 mV, 4.3 um
     - BUFx4_SL at (114.6, 167.9), 16.6 uW, 12.10 mV, 4.3 um
   * - ``u_fetch.u_win_bank[3].u_sram.u_macro``
     - BUFx4_SL at (166.9, 146.3), 22.9 uW, 4.60 mV, 2.6 um
     - BUFx4_SL at (153.1, 167.9), 16.5 uW, 7.37 mV, 0.5 um
     - BUFx4_SL at (153.1, 167.9), 16.5 uW, 7.38 mV, 0.5 um
   * - ``u_src.u_src_buf.u_macro``
     - BUFx4_SL at (29.0, 117.7), 23.7 uW, 6.59 mV, 0.3 um
     - BUFx4_SL at (23.6, 117.7), 17.0 uW, 6.66 mV, 0.4 um
     - BUFx4_SL at (24.1, 117.7), 17.1 uW, 6.70 mV, 0.2 um

.. list-table:: Worst VSS instances that draw at least 1 uW (mV)
   :header-rows: 1

   * - Rank
     - first_signoff
     - route_m1
     - closure
   * - 1
     - 9.51 ``u_fetch.u_win_bank[2].u_sram.u_macro`` (fakeram_256x64, 3175.2 uW)
     - 12.19 ``u_fetch_u_win_bank_2_u_sram_u_macro_clock12005`` (BUFx4_SL, 16.6 uW)
     - 12.10 ``u_fetch_u_win_bank_2_u_sram_u_macro_clock12005`` (BUFx4_SL, 16.6 uW)
   * - 2
     - 9.34 ``u_fetch.u_map[1].u_sram.u_macro`` (fakeram_256x64, 3154.8 uW)
     - 10.76 ``u_fetch_u_win_bank_0_u_sram_u_macro_clock12003`` (BUFx4_SL, 16.7 uW)
     - 10.98 ``u_fetch_u_win_bank_0_u_sram_u_macro_clock12003`` (BUFx4_SL, 16.6 uW)
   * - 3
     - 9.29 ``u_fetch.u_win_bank[1].u_sram.u_macro`` (fakeram_256x64, 3175.8 uW)
     - 10.43 ``u_fetch_u_win_bank_1_u_sram_u_macro_clock12004`` (BUFx4_SL, 16.8 uW)
     - 10.42 ``u_fetch_u_win_bank_1_u_sram_u_macro_clock12004`` (BUFx4_SL, 16.8 uW)
   * - 4
     - 9.23 ``clkbuf_0_u_fetch__1141_`` (BUFx24_SL, 25.5 uW)
     - 10.32 ``u_fetch_u_map_1_u_sram_u_macro_clock12002`` (BUFx4_SL, 16.8 uW)
     - 10.32 ``u_fetch_u_map_1_u_sram_u_macro_clock12002`` (BUFx4_SL, 16.8 uW)
   * - 5
     - 9.20 ``u_fetch.u_win_bank[0].u_sram.u_macro`` (fakeram_256x64, 3186.3 uW)
     - 9.51 ``u_fetch.u_win_bank[2].u_sram.u_macro`` (fakeram_256x64, 3173.5 uW)
     - 9.51 ``u_fetch.u_win_bank[2].u_sram.u_macro`` (fakeram_256x64, 3174.1 uW)
   * - 6
     - 9.17 ``u_fetch.u_win_bank[3].u_sram.u_macro`` (fakeram_256x64, 3165.4 uW)
     - 9.36 ``u_fetch.u_map[1].u_sram.u_macro`` (fakeram_256x64, 3154.8 uW)
     - 9.36 ``u_fetch.u_map[1].u_sram.u_macro`` (fakeram_256x64, 3154.8 uW)

.. list-table:: Worst VSS drop in the 10 um bins that rose most from first_signoff to closure (mV); of 459 bins, 32 rose and 20 fell by more than 0.5 mV
   :header-rows: 1

   * - x (um)
     - y (um)
     - first_signoff
     - route_m1
     - closure
   * - 110 to 120
     - 160 to 170
     - 8.55
     - 12.19
     - 12.10
   * - 60 to 70
     - 160 to 170
     - 8.39
     - 10.76
     - 10.98
   * - 10 to 20
     - 160 to 170
     - 6.25
     - 8.38
     - 8.32
   * - 50 to 60
     - 160 to 170
     - 8.28
     - 10.32
     - 10.32
   * - 100 to 110
     - 160 to 170
     - 8.44
     - 10.43
     - 10.42
   * - 20 to 30
     - 100 to 110
     - 4.35
     - 5.09
     - 5.94

Diagnosis
---------

The rise is local. In first_signoff the worst node on both nets was at the supply pins of window bank 2. In
closure those pins are at the same 9.21 and 9.51 mV, and no node more than 5 um from an SRAM clock driver is
worse. The new worst nodes are the SRAM clock buffers that commit c1ed77e added, in the top rows of the two 16 um
channels between the macro pairs, and the five bins that rose most are the five that hold such a buffer. Run
route_m1, which has these buffers and routes signals on M1 to M7, gives the worst figures of closure within
0.1 mV, so the router's move to M2 to M7 plays no part.

The clock-tree stage places each SRAM's ``BUFx4`` 2.5 um (``cts_sram_buffer_offset``) outside the macro's clock
pin, and the kit puts that pin at the top corner of the pin edge, 41.66 um up the macro (y = 167.86 um). Four of
the seven buffers therefore sit in the top row of the two channels, right against a macro. The core grid's M5
straps in the channels stop short of the macros' 2 um halos (the pair nearest window bank 2, at x = 115.8 um,
ends below the macro row), so the rails at the macro end of a channel reach their vias up only from its middle.
The buffer of window bank 2 sits 4.3 um along its VSS rail from the strap pair at x = 110.4 um. It draws 16.6 uW,
about 24 uA, and the check's current file shows all of it on that rail stub, 9.5 uA on M1 and 14.5 uA on M2. The
18 nm rails have 70 ohm/um on M1 and 46 ohm/um on M2 with the kit's sheet resistance, 28 ohm/um together, so the
stub has 119 ohm and drops 2.8 mV. That is the step from the rail's via (about 9.3 mV) to the buffer (12.1 mV).
In first_signoff the SRAM clock pins hung on leaf buffers that the tree builder placed below the macro row, at
y = 118 to 146 um. Those drew more (23 to 35 uW), but lay within 2.6 um of a via in fully strapped rows and saw 4.6
to 8.4 mV.

The other changes do not reach the hot spot. In the top 8 um of the two channels, the cells other than the
SRAM clock buffers draw 21.9 uW in first_signoff and 15.8 uW in closure, and the four buffers add 66.8 uW. No
hold buffer, ``scan_en`` buffer or cell of the repair stage is among the worst instances that draw 1 uW or
more. Of the 459 bins, 32 rose and 20 fell by more than 0.5 mV on VSS, as placement moved cells about. Apart
from the bins of the SRAM clock buffers, the largest rise is 1.6 mV, to 5.9 mV, at a clock gate
(``u_src.u_src_skid.clockgate$_1``, 18.8 uW) that moved into that bin from the one above.

The figure is therefore right for the present layout. The check's solution agrees with a hand calculation from
the rail resistance and the buffer's current, and the grid, the feed points and the rest of the map are
unchanged. The rise comes from where the clock-tree stage puts the SRAM clock buffers, not from the routing,
the repair stage or the check. The recovered database of release_1_0, which moved no cell, gives 1.61% and
1.73% at the same nodes. The layout passes with 2.7 mV (0.39 points) on VDD and 1.9 mV (0.27 points) on VSS.

Proposed fix
------------

No flow setting was changed for this. The layout meets the limit on both nets, the rise is confined to four
cells, and moving the buffers would change the SRAM clock arrivals and reopen the closed and recovered
databases. We propose a change to the clock-tree stage's SRAM branches (``flow/cts.tcl``): place each SRAM clock buffer
on the nearest core strap pair of its channel, found by a query of the supply nets' M5 stripes that reach the
pin's row, instead of at a fixed 2.5 um from the pin. For window bank 2 that moves the buffer from x = 114.6
to about 110.4 um and adds about 4 um of clock wire to the macro, which the level search of the same loop
already times. The drop should then return to the level of the macro pins, about 9.2 mV (1.32%) on VDD and
9.5 mV (1.36%) on VSS, which would leave 0.68 and 0.64 points. That is an estimate from the maps, because the
change was not made. Running the core straps into the macro halos would fix it too, but it changes the grid
beside the macros' pin edges, where the channels are kept at half density for the pin wiring. A smaller
buffer alone would draw less but leave it at the end of the stub.

Not checked
-----------

- The proposed fix was neither made nor run, so its figures above are estimates.
- Only the ir check (with the power check and workload that it pulls) ran on the two layouts. Run route_m2
  (commit f2a9fa0) was not run on its own, because its closed DEF is that of closure.
- Sign-off times the clock with ideal supplies, so the effect of 12 mV of drop at the SRAM clock buffers on
  the macros' clock arrival was not timed.
- The power check gives each macro the power of its typical model at the workload, 3.15 to 3.18 mW, the
  128x64 source buffer 3.16 mW among them. The estimates of 3 mW and 2 mW in the limits are added on top of
  that, as the integration notes (section Power) say for the power figures. The source buffer's pins are at 8.2 mV, away from
  the worst.
- Current density is not judged by the check, and we did not judge it either.

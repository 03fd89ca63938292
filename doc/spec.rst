=======================
mu_sched specification
=======================

Design
======

``mu_sched`` is the OFDMA and MU-MIMO group scheduler of one Wi-Fi 7 access
point radio. It keeps the state of 512 stations, ranks them by weighted
airtime debt in a continuous scan, and packs the best of them into OFDMA or
MU-MIMO groups on request of the trigger-frame builder. Each accepted station
leaves the block as a user descriptor with its resource unit and byte budget,
and every round ends with a status descriptor. The SoC places the block once
per radio.

The block is implemented flat in ASAP7 at 900 MHz at the slow corner
(SS, 0.63 V, 100 C) and contains 11 SRAM macros. It was planned at about
50,000 placed cells. It is built with a list depth of 40, and placement gave
43,775 cells (run 02) and the routed base 44,094 (run 10), about 12% under
the plan. What is seen at the ports and
registers, with the data formats, is specified in the mu_sched interface.

This document is the plan of the block with its floorplan and clocking, and
it describes the design as built. A figure that was measured names its run
record. Every other figure is a planned value derived here, and those that
rest on the typical-only SRAM views are estimates. Both revisions, the base and the MCS-spread
revision, are signed off (run 14).

Sizes and margins
=================

Outline
-------

The macros are the kit's abstracts, and their sizes are taken from them.

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Size (um)
     - Count
     - Area (um2)
   * - fakeram_256x128
     - station banks
     - 16.72 x 84.0
     - 2
     - 2,808.96
   * - fakeregfile_128x64
     - candidate lists
     - 8.36 x 33.6
     - 2
     - 561.79
   * - fakeram7_64x256
     - score sets
     - 33.25 x 46.8
     - 4
     - 6,224.40
   * - fakeram7_256x32
     - rate table
     - 8.36 x 42.0
     - 1
     - 351.12
   * - fakeram_256x64
     - output queue
     - 16.72 x 42.0
     - 2
     - 1,404.48
   * - Total
     -
     -
     - 11
     - 11,350.75

The plan estimated the standard cells at 6,600 um2 for about 50,000 cells.
The outline is derived instead from the synthesized netlist by
``make flow-outline``. Synthesis at the built list depth of 40 gave 17,606 um2
of instances with the macros (run 01), so at the starting utilization of 52%
the core needs 17,606 / 0.52 = 33,858 um2. At 1.3 wide to 1 high the height is
161.38 um, rounded up to 598 rows of 0.27 um, and the width is 1.3 times that
height rounded up to whole sites of 0.054 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - core
     - 209.952 x 161.460 um (3,888 sites by 598 rows), aspect 1.300
   * - core area
     - 33,899 um2, 51.9% filled by the synthesized instances
   * - die
     - 214.272 x 165.780 um, the core inset by 2.16 um on every side
   * - after placement
     - 53% of the core filled by cells, taps and macros (run 02)

The die margin holds the pins and the tap and end-cap rows. Any later change
of the synthesized area is taken through the same steps.

Timing budget
-------------

The slow-corner figures for the flops are taken from the kit's LVT Liberty at
SS. The scan flop (SDFHx1_ASAP7_75t_L) has a clock-to-output delay of about
80 ps and a setup time of about 35 ps at moderate slew and load. The macros
have only typical views (TT, 0.7 V, 25 C), so their 218 ps access time and
50 ps setup are derated by 10% to 240 ps and 55 ps. Every figure that rests
on a macro is therefore an estimate. The 5% OCV derate of the sign-off is
applied to the data path and, on the uncommon part of the clock tree (taken as
100 ps), costs about 10 ps.

.. list-table:: One-cycle paths on ``clk_core`` (1,111 ps), planned
   :header-rows: 1

   * - Path
     - Fixed costs (ps)
     - Left for logic and wire (ps)
   * - register to register
     - 33 uncertainty, 10 clock derate, 84 clock to output, 35 setup
     - 904
   * - macro read to register
     - 33 uncertainty, 10 clock derate, 240 access, 35 setup
     - 755
   * - register to macro
     - 33 uncertainty, 10 clock derate, 84 clock to output, 55 setup
     - 885

The last column is divided by 1.05 for the data-path derate. The 755 ps after
a macro read leave room for the read-set multiplexer and the 8-bit threshold
compares at the score macro pins.

With ideal clocks and estimated parasitics the placed design met setup at
the slow corner with a worst slack of +60.6 ps and no failing path (run 02).
The worst path runs inside the downlink sorter, from the registered new entry
through the 24-bit key compare to an entry's insertion multiplexer. These
slacks include the macro paths and are therefore estimates.

The port budgets are the specification's limits. They are measured from the
mean clock arrival at the port registers, so the insertion delay does not
enter. Every input lands on a register and every output leaves one. What
remains inside is the wire and buffering between the pin and that register.
The five handshake outputs that the core reset gates have a second path, from
``rst_core_n`` through the gate. ``rst_core_n``
has a budget of 150 ps on ``clk_core``, so the path keeps 1,111 - 33 - 150 -
610 = 318 ps to ``snd_wr_ready``, which is the shortest, and more to the
others.

.. list-table:: Port budgets, planned
   :header-rows: 1

   * - Interface
     - Clock
     - Outside (ps)
     - Inside, input to register (ps)
     - Inside, register to output (ps)
   * - queue manager (``qm_``)
     - ``clk_core``
     - 500
     - 517
     - 470
   * - MAC (``mac_``)
     - ``clk_core``
     - 500
     - 517
     - 470
   * - sounding engine (``snd_``)
     - ``clk_core``
     - 610
     - 412
     - 366
   * - trigger-frame builder (``tfb_``)
     - ``clk_core``
     - 445
     - 570
     - 523
   * - AHB-Lite (``ahb_``, ``rst_ahb_n``)
     - ``clk_ahb``
     - 1,250
     - 1,086
     - 1,039

An input keeps the period less the uncertainty, the outside budget and the
setup, divided by 1.05. An output keeps the period less the uncertainty, the
outside budget and the derated clock-to-output, divided by 1.05. The
sounding engine is far from the block, so its registers are placed at the
``snd_`` pins above the score channels, where the 366 ps need no repeaters.
Inputs are driven by BUFx2_ASAP7_75t_L and outputs are loaded with 4 fF.

The crossing between ``clk_ahb`` and ``clk_core`` carries held address and
data and a toggle in each direction. Every path that starts at a crossing
register of one clock and ends at a register of the other is bounded by a
maximum delay of one destination period without clock latency (1,111 ps
towards the core, 2,500 ps back), with hold not checked on the same paths.
A toggle passes four stages at the destination before the held data is
used, so that data has been stable for at least three destination periods
when it is sampled. The paths from ``rst_core_n`` to registers, through the
synchronizer's clear to the core registers' reset and to the fabric copy of
the synchronizer, are bounded in the same way by one core period. A core
register can therefore enter reset one cycle early or late, which no port
shows, because the gated outputs refuse every transfer from the first edge
of the reset.

Packing loop
------------

Each packing decision depends on the one before, and the loop is fixed at one
cycle. It runs from the registered 64-bit thresholded score vector, the group
mask, the stream count, the RU position and the candidate register back into
the same registers.

.. list-table:: Packing loop, register to register, planned
   :header-rows: 1

   * - Item
     - ps
   * - masked 64-input reduction (four gate levels)
     - 120
   * - stream check (4-bit add and compare)
     - 80
   * - RU fit (aligned start, position adder, end compare)
     - 140
   * - accept select and state update multiplexers
     - 60
   * - planned logic
     - 400
   * - kept for the MCS-spread compare
     - 100
   * - left for wire, the accept fanout to the mask and skew
     - 404
   * - available (register to register)
     - 904

The threshold compares sit before the vector register, at the score macro
outputs, so the loop holds only the reduction and the checks. This is
cycle-exact against the form that registers the 512-bit row and compares
afterwards, because the threshold cannot change during a round. The base
revision must keep at least 100 ps of slack on the loop at the slow corner,
because the MCS-spread rule adds a 4-bit compare to it. In the placed design
the loop is not among the five worst endpoint groups (run 02).

``make check-loop`` times the routed database with its extracted parasitics,
the slow Liberty files of the flow and the functional constraints, which
carry the 5% derates. It reports the worst setup path into each group of loop
registers, and fails below 100 ps.

.. list-table:: Packing loop, worst setup slack at the slow corner (run 06)
   :header-rows: 1

   * - Registers
     - Slack (ps)
     - Start of the worst path
     - Slack from inside the packer (ps)
   * - group mask (``group_mask_q``)
     - 280.6
     - ``row_ul_q``, the score row select
     - 280.6
   * - stream count (``group_streams_q``)
     - 409.7
     - ``row_ul_q``
     - 409.7
   * - RU position (``subchannel_q``, ``offset_q``)
     - 389.8
     - ``row_ul_q``
     - 389.8
   * - user count (``users_q``)
     - 374.8
     - ``row_ul_q``
     - 374.8
   * - list pointer (``decide_index_q``, ``fetch_index_q``, ``decide_valid_q``, ``last_decided_q``)
     - 190.4
     - ``tfb_req_data[0]``
     - 551.3
   * - accept fanout (``desc_q``, ``desc_valid_q``)
     - 57.0
     - ``u_budget.rate_q[3]``
     - 405.0

The miss is on the 24 budget bits of ``desc_q``, whose path is the budget
splitter's rate-by-airtime multiply and not the decision, so the MCS-spread
compare does not lengthen it. It is listed in ``signoff/pending``.

Power and IR drop
-----------------

The static IR drop is limited to 3% of 0.7 V, which is 21 mV on each rail,
from the M9 power pins to the supply pins of every cell and macro. Each active
SRAM is taken at 3 mW. With all 11 macros active in the same cycle, which the
scan, a round and a sounding together can cause, the macros draw 33 mW, or
47 mA on each rail at 0.7 V. The figure for the standard cells is left to the
power run, which uses the activity of the sustained workload. The drop is
shared out over the grid as follows, and the sign-off measures the total.

.. list-table:: IR-drop shares, planned
   :header-rows: 1

   * - Part of the grid
     - Share of the drop (mV)
   * - M9 and M8 straps
     - 6
   * - via stacks from M8 to M5, M7, M6 and M5 straps, SRAM grids
     - 8
   * - M2 and M1 rails and the vias to the cells
     - 7

The block is one level, so no share of the limit is kept for a level below
it. The drop of the chip's own grid above the M9 pins is not part of this
budget. The measured drop and the power behind it are given in the
integration notes, section Power.

M7 reservation
--------------

The radio's sample bus crosses the block on M7, which is vertical with a
pitch of 64 nm. At least one third of the M7 tracks are reserved for it in
bands that repeat every 11.52 um (180 tracks), counted from the west edge of
the die. In every period the first 62 tracks (x = 0 to 3.936 um within the
period) form a band, which is 34.4% of the period. The floorplan script
places an M7 obstruction over each band for the full height of the die, so
the router puts no M7 shape there. The other 118 tracks of each period carry
the block's own M7 signals and its M7 power straps.

The die is 18.6 periods wide and holds 19 full bands. The floorplan check on
the run 02 database counted 1,178 of the 3,348 M7 tracks (35.2%) reserved in
19 bands repeating every 11.52 um, and found none of the 1,296 M7 shapes of
the power grid and pins on a reserved track. Macros have obstructions only on
M1 to M4, so the bands pass over them.

Layers
------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Pitch (nm)
     - Use
   * - M1
     - vertical
     - 36
     - cell pins, rails
   * - M2
     - horizontal
     - 36
     - rails, signals
   * - M3
     - vertical
     - 36
     - signals
   * - M4
     - horizontal
     - 48
     - signals, macro pins, west and east block pins
   * - M5
     - vertical
     - 48
     - signals, power straps, SRAM grids, north and south block pins
   * - M6
     - horizontal
     - 64
     - signals, power straps
   * - M7
     - vertical
     - 64
     - signals and power straps on 118 of every 180 tracks, sample-bus
       bands on the other 62
   * - M8
     - horizontal
     - 80
     - power straps
   * - M9
     - vertical
     - 80
     - power straps, which are also the power pins

Signals are routed on M2 to M7. The macros' pins are on M4 at one vertical
edge.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails along the cell rows
     - 0.018
     - 0.54
   * - M5
     - vertical pairs over the core
     - 0.12
     - 5.76
   * - M5 (SRAM grid)
     - vertical pairs over every macro, tied to its M4 supply rails
     - 0.12
     - 2.88
   * - M6
     - horizontal pairs
     - 0.288
     - 5.76
   * - M7
     - vertical pairs at x = 5.0 um within each reservation period
     - 0.544
     - 11.52
   * - M8
     - horizontal pairs
     - 1.6
     - 23.04
   * - M9
     - vertical pairs, the power pins
     - 1.6
     - 23.04

The M7 straps exist only to carry the via stacks from M6 to M8, and they sit
in the block's own tracks between the bands. The vias from M6 to M7 and from
M8 to M9 are given their own cut pitch, because the kit's default arrays break
the V6 and V8 spacing rules. The grid has one supply pair, ``VDD`` and
``VSS``.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Port
     - Kind
     - ``func``
     - ``shift``
     - Use
   * - ``clk_core``
     - clock
     - 1,111 ps
     - 10 ns
     - every unit except the AHB front end
   * - ``clk_ahb``
     - clock
     - 2,500 ps, asynchronous to ``clk_core``
     - 10 ns
     - AHB-Lite front end and its side of the crossing
   * - ``rst_core_n``
     - reset, active low
     - asserted within 150 ps after a ``clk_core`` edge, synchronized release
     - held by the tester
     - core domain
   * - ``rst_ahb_n``
     - reset, active low
     - synchronous to ``clk_ahb``
     - held by the tester
     - AHB front end and its side of the crossing
   * - ``scan_mode``
     - static input
     - 0
     - 1
     - bypasses the reset synchronizers
   * - ``scan_en``
     - input
     - 0
     - timed input
     - scan flop select, test enable of every clock gate

The SDC clocks carry the port names in both modes. The setup uncertainty is
33 ps on ``clk_core`` and 75 ps on ``clk_ahb``, and the hold uncertainty is
8 ps on both, in both modes. No port is on a divided clock.

Every register uses a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. The only asynchronous flops are those of the reset
synchronizers (DFFASRHQNx1_ASAP7_75t_L). ``rst_core_n`` passes a two-stage
synchronizer that asserts at once and releases on the second ``clk_core``
edge, and its output is the core reset. When ``scan_mode`` is 1 the pin drives
the core reset directly. The fabric asserts and releases ``rst_ahb_n`` on
rising ``clk_ahb`` edges, as AHB-Lite does, so it is used directly as the
synchronous reset of the front end and of the fabric side of the crossing,
and it is timed as an input on ``clk_ahb``. The front end therefore decodes
an address phase in the first cycle after the release.

Resets of one domain
--------------------

A reset of one domain leaves the other domain working. No port accepts a
transfer while the logic behind it is in reset. The ready of every core
valid/ready input and the valid of the descriptor output are registers that
reset to 0, and each is also gated by ``rst_core_n`` and by the core reset
synchronizer's output. Without the gate, a register would still show 1 at
the first clock edge of the reset, and a transfer at that edge would be lost.
The reset controller asserts ``rst_core_n`` on a ``clk_core`` edge, so the
gated outputs fall within that cycle on a path from the pin that is timed
against the port budgets. The synchronizer's output keeps them at 0 until the
release has passed it, even after a pulse shorter than a cycle.

A core reset alone clears every core control register. The scan stops, the sorters
and both list pairs become empty, the share and the charged airtime return to
0, the active score set returns to A, the output queue is emptied and a round
in progress is abandoned without a status descriptor. The valid/ready ports
hold their ready outputs and ``tfb_desc_valid`` at 0. The SRAM contents are
not cleared, but a write in flight when the reset asserts can be lost or
corrupted, so software rewrites every station word and the rate table after a
core reset. The AHB front end keeps running and answers with ERROR from the
cycle in which the synchronized core reset reaches the fabric side until the
crossing has restarted.

An AHB reset alone clears the front end and takes the crossing down. The core
domain keeps scanning, packing and accepting updates, and its registers keep
their values. After the release, accesses wait with ``ahb_hreadyout`` low
until the crossing has restarted, and they do not get ERROR. A write and a
read in the first cycle after ``rst_ahb_n`` rises therefore complete with
OKAY. An access that was cut off by either reset may still be performed by
the core, and its response is dropped.

Crossing
--------

Each direction of the crossing carries a toggle with held address and data,
and each received toggle passes four stages (a two-flop synchronizer and two
more flops) before its edge is detected. The held address and data registers
are not reset.

Each side has a down state, in which its toggles, synchronizing stages and
edge-detect flops are held clear. The fabric side leads the restart, and the
core side follows it down and up:

#. The fabric side goes down on ``rst_ahb_n`` or on the core reset as seen on
   ``clk_ahb``.
#. The core side goes down on its own reset or when it sees, through a
   two-flop synchronizer, that the fabric side is down.
#. The fabric side comes up when it is out of reset and has seen the core
   side down since it went down itself.
#. The core side comes up once it has seen the fabric side down and then up
   again.

The core side learns of a fabric reset only through the fabric side's
synchronized down state. ``rst_ahb_n`` is synchronous to ``clk_ahb``, and a
pulse that no ``clk_ahb`` edge samples must not take the core side down on
its own. A core reset reaches the fabric side through a reset synchronizer
with asynchronous assertion and two more plain flops, so the fabric logic
sees it assert and release on a ``clk_ahb`` edge, and it always arrives before
any toggle change that the reset causes.

The front end answers with ERROR from the cycle in which the synchronized
core reset reaches the fabric side until the fabric side comes up again. A
fabric reset alone sets no error, so accesses after it wait until the
restart. A request that the core has already received is still carried out,
and a new request waits for it to finish.

Each direction costs about four to five cycles of its destination clock: a
request reaches ``cfg_regs`` four to five ``clk_core`` cycles after the fabric
side toggles, and a response is seen by the front end four to five ``clk_ahb``
cycles after the core toggles. A plain register read has a data phase of 9 or
10 ``clk_ahb`` cycles after its address phase, depending on the phase of the
two clocks. Accesses that wait for the packer window or a station command take
longer.

The restart after a core reset relies on the core side seeing the fabric side
down before the fabric side comes up. After ``rst_core_n`` rises the fabric
side stays down for more than four ``clk_ahb`` periods, and the core side
first samples it within three ``clk_core`` periods, so four ``clk_ahb``
periods must exceed three ``clk_core`` periods by more than a setup time. The
specified clocks give 10 ns against 3.3 ns. With a faster ``clk_ahb`` the core
side can miss the down state and stay down, and every later access then waits
with ``ahb_hreadyout`` low. A slower ``clk_ahb`` only lengthens the restart.

Modes and scan
--------------

The modes are ``func`` and ``shift``. In ``func`` both ``scan_mode`` and
``scan_en`` are held at 0 by case analysis. In ``shift`` ``scan_mode`` is 1,
both clocks run at 10 ns, the tester holds the resets inactive, and
``scan_en`` is an input timed on ``clk_core`` with 4 ns outside. ``scan_in``
and ``scan_out`` have 4 ns outside in ``shift``. In ``func`` they carry no
functional data and are constrained like the other ports of their clock
(500 ps on ``clk_core``, 1,250 ps for chain 8 on ``clk_ahb``).

Full scan uses the kit's scan flops, which have only an inverted output.
The flops are swapped for scan flops before placement, 7,518 of them in the
run 02 database. Chains 0 to 7 are on ``clk_core`` and must hold within 16
flops of each other, which leaves room for a later change to add flops to
nearby chains. Chain 8 is on ``clk_ahb``. Each chain has a port buffer behind
its ``scan_in`` and ahead of its ``scan_out``.

The chains are first stitched by location at global placement, in eight
upright strips. Once the clock tree is built, and before hold repair, they are
stitched again with each chain's flops grouped by clock leaf (the net on their
clock pins, driven by a clock buffer or a clock gate). The groups follow the
strip up its west half and down its east half. Among nearby groups the next is
preferably one whose leaf is no later than the current one, because a
capturing leaf later than the launching one needs hold delay. Shift paths
inside a leaf need none. On run 07's placed database this took the hold
buffers of the clock tree stage from 2,529 to 1,713, and those on shift paths
from 1,127 to 115, for 7.6 mm more chain wire. The chain order file is written
again at this step. The flops of the reset synchronizers and every
synchronizing stage of the crossing are plain flops and stay off the chains.
Clock gates (ICGx1_ASAP7_75t_L behind a wrapper) pass the clock when
``scan_en`` is 1. The registers behind a gate hold data and have no reset,
except the packer's group mask, which is cleared through its gate during the
prefetch that follows every reset.

Units and pipeline
==================

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Macros
   * - ``upd_arb``
     - queue updates, airtime reports and host station commands, merged
       with the scan onto the banks
     -
   * - ``sta_bank``
     - two station banks for even and odd station numbers, read-modify-write
       slots
     - 2 x fakeram_256x128
   * - ``scan_eng``
     - ranking scan, debt accrual, share computation, eligibility and key
     -
   * - ``sorter`` (two)
     - downlink and uplink insertion sorters, ``LIST_DEPTH`` entries each
     -
   * - ``cand_list``
     - double-buffered candidate lists, one macro for each direction
     - 2 x fakeregfile_128x64
   * - ``score_mem``
     - score sets A and B in two halves each, write staging, set swap
     - 4 x fakeram7_64x256
   * - ``packer``
     - rank-order walk, one decision a cycle, OFDMA RU plan, MU-MIMO group
     -
   * - ``budget``
     - byte budget from duration, rate and streams
     - fakeram7_256x32
   * - ``desc_out``
     - descriptor queue in request order
     - 2 x fakeram_256x64
   * - ``ahb_slave``, ``host_cdc``, ``cfg_regs``
     - AHB-Lite front end on ``clk_ahb``, crossing, registers on
       ``clk_core``
     -

``LIST_DEPTH`` (D) was planned at 32, with 24 to 40 accepted after the first
synthesis. The sorters grow with it, so it is the only means of moving the
cell count. At 32 synthesis gave 38,523 cells and placement 38,712 (run 01).
At 40, the top of the range, synthesis gave 48,594 cells and placement 43,775
(run 02), about 12% under the planned 50,000.

The synthesized count is not a precise measure of the logic. The block is
mapped flat, and the sorters, which hold about half of the cells, are mapped
quite differently after small changes elsewhere in the netlist: a keep
attribute on one net of the descriptor queue adds 1,000 cells to them. The
base as built synthesizes to 42,274 cells and 17,054 um2 of instances with
the macros (run 18). The first committed RTL gives 45,166 cells with the same
tools and settings, so the early 48,594 is not reproduced, and the rest of
the move comes from the RTL changes that keep the join nets (39,848) and gate
the core handshakes (42,274), all of it in the sorters. The routed base holds
44,094 placed cells without spares (run 10) and 44,934 with them (run 15).

The block is built with D = 40
because no accepted depth comes nearer the plan, and no logic was added to
reach the planned size. SRAMs, clock gates and synchronizers sit behind
wrappers, one wrapper for each macro type.

Station banks
-------------

Station s is kept in bank s mod 2 at word s div 2. Each bank alternates a read
slot and a write slot. Bank 0 reads in even cycles and writes in odd ones,
and bank 1 the reverse. A read-modify-write reads in slot t, registers the
word, computes the new word and writes it in slot t+3. The arbiter never
issues an operation on a station that is still in flight on its bank, so two
operations on one station are always applied one after the other.

The scan reads station 2k from bank 0 and station 2k+1 from bank 1 in
consecutive cycles, so an unstalled scan reads one station a cycle and takes
512 cycles plus the pipeline. When a queue update, an airtime report or a
host command waits for the slot that the scan needs, the arbiter gives the
read slots to the scan and to the waiting operations in turn, counted over
the slots of both banks. It keeps a balance, limited to one slot either way,
that rises with each slot issued to an update and falls with each slot issued
to the scan. A slot that both want goes to the update only when the scan is
one slot ahead. The scan needs the two banks alternately, so under saturating
update traffic it still reads in half of all slots, and a scan takes at most
about 1,024 read cycles. The three update sources are
served round-robin, and each has a two-entry input buffer so that its ready
stays a register.

Scan and share
--------------

Scans run back to back while ``CTRL.scan_enable`` is 1, and a write of 1 to
``CTRL.scan_once`` starts one scan when none is running. A scan runs from its
start until its lists are copied and its share is computed, and a
``scan_once`` during that time is ignored. For every station the scan does the
following in its read-modify-write:

* It treats the station as backlogged when it is enabled and has any non-zero
  queue count in either direction.
* It adds weight x q to the debt of a station whose ``share_due`` bit is 1,
  saturating at both rails of the 24-bit signed debt. It then sets
  ``share_due`` to 1 if the station is backlogged and to 0 otherwise.
* It clears ``sound_valid`` when ``sound_set`` differs from the active set,
  because such a tag refers to the shadow set.
* It writes the word back and forms the key (the debt plus 2^23).
* It offers the station to the downlink sorter when it is enabled and has a
  downlink count, and to the uplink sorter when it is enabled and has an
  uplink count. The list entry carries the fields as written back.

The share q replaces a fixed quantum. Airtime reports add the airtime used to
a charged accumulator A as well as subtracting it from the station's debt.
After the last station of a scan is read, A is taken and cleared, and later
reports count for the next scan. The dividend is A plus the carry R, saturated
to 32 bits. W is the sum of the weights of the stations that this scan found
backlogged, which are the stations whose ``share_due`` it set. When W is 0,
q becomes 0 and R takes the whole dividend. Otherwise q is the dividend
divided by W, limited to 2^24 - 1, and R is the dividend modulo W. A serial
divider produces one quotient bit a cycle. The next scan takes the new q when
it starts and adds weight x q to exactly the stations counted in W. q, R and
A are 0 after reset. ``SCAN_COUNT`` counts a scan when both its copy and its
division have ended.

A station whose ``share_due`` is 1 is owed weight x q for the weight that W
counted. A host-fields write that changes such a station's weight settles
that share first and clears ``share_due``, so no share is ever multiplied by
a weight that its divisor did not count:

* When the q that the station is owed is known, the write adds the old
  weight x q to the debt, saturating like a scan's accrual. This is the case
  when the scan that gives the share has started and not yet read the
  station (q is the scan's own share), and when the division that computes
  it has ended and the next scan has not started (q is the new share).
* Otherwise the scan that counted the station has read it and has not yet
  read its last station. The write then takes the old weight out of that
  scan's W, and the station is owed nothing from its division. W stops at
  0, which only a whole-word write of ``share_due`` can bring about.

Host station commands wait from the time a scan has read its last station
until its division has ended, so no such write meets a division in progress.

The airtime shared out therefore equals the airtime charged, whatever the
backlogged set and the weights do from one scan to the next. When a division
ends, the airtime that has been charged and not yet given out is exactly its
dividend, q x W + R, plus what A has collected since it was taken, apart from
saturation at a rail and host writes of a debt or of ``share_due``.
Debts therefore do not drift towards either rail, and a station that is idle
keeps its debt. A station of weight w receives about w / W of the airtime
while it is backlogged. The fairness run checks this with D + 8 backlogged
stations of weight 4 and one of weight 1, each on RU242. Over 48 scans, each
followed by one downlink OFDMA round and 100 us of airtime charged to every
station served, no weight-4 station may wait more than 6 rounds for service
and the weight-1 station no more than 18. A wait is a run of consecutive
rounds in which the station is not served.

Sorting and lists
-----------------

Each sorter holds D entries and inserts one a cycle by comparing the new key
with every entry in parallel. The new entry goes just before the first entry
whose key is strictly lower, the entries below shift down, and the last one
falls off. Stations are scanned in increasing order, so a list is ordered by
key, highest first, with ties to the lower station number, and its content
does not depend on the order of insertion.

Three cycles after the last station's result, the sorters shift their
entries into the back half of each list macro, one entry a cycle for D
cycles, and the counts follow. Each 128-word macro holds two halves of 64
words, of which D are used. The copy does not wait for the previous lists to
reach the front. Lists that are still waiting in the back halves are
overwritten by the newer ones, and a list swap is refused while a copy runs
and in the cycle in which it starts. The next scan starts only after both the
copy and the division have ended, so an unstalled scan takes 512 cycles plus
the pipeline, the copy of D entries and a few cycles more. The halves swap in
the packer's window (see `Packer window`_).

A flag ``tags_clean`` ties the lists to the score sets. It is 0 after reset
and is cleared in the cycle after every score-set swap. A list swap sets it to
1 when the lists it brings in come from a scan that started after the last
score-set swap or reset, and to 0 otherwise. A scan that starts in the cycle
right after a score-set swap does not count as fresh. A score-set swap waits
for ``tags_clean``. Every list in use at a swap was therefore made by a scan
that cleared the stale tags of the set about to become active.

Packing round
-------------

A request names a direction, a mode and a tag. While idle, the packer holds
entries 0, 1 and 2 of both front lists, the thresholded score row of each
entry 1, and the budgets of entries 0 and 1 for both modes. Decision 0 is
therefore made in the cycle after the request is accepted and decision i in
cycle i+1. The list reads of a round start with entry 3 and run two entries
ahead of the decisions.

The packer walks the whole front list in rank order, one candidate a cycle,
and never stops early. The number of entries walked is the front list's count
taken at the request. Whether the group is full is judged from the state
after the last decision (OFDMA position 144, MU-MIMO eight streams). Once the
group is full, no later candidate can fit, so the remaining entries are walked
and rejected.

.. list-table:: Round with ``tfb_desc_ready`` high and an empty output queue
   :header-rows: 1

   * - Cycle after the request
     - Step
   * - 0
     - request accepted, list pair, score set and configuration fixed
   * - 1 to n
     - decisions on entries 0 to n-1, where n is the front list's count
   * - i+2
     - user descriptor of entry i, if accepted, is written to the output
       queue
   * - i+3
     - that descriptor is on ``tfb_desc_data``
   * - n+1
     - status descriptor formed, ``ROUND_COUNT`` incremented
   * - n+2
     - status descriptor is written to the output queue
   * - n+3
     - status descriptor is on ``tfb_desc_data``
   * - n+4
     - ``tfb_req_ready`` high again when nothing is pending

A full list of 40 therefore shows its status 43 cycles after the request,
and the specification limits it to D+5, or 45 cycles. The ``ofdma_full`` run
checks the 43 cycles for a full list, and the ``workload`` run checks the
limit in every round.

In OFDMA a candidate is accepted when its RU fits at the next aligned position
of the 320 MHz 802.11be RU plan, and the position then moves past it. In
MU-MIMO a candidate is accepted when its tag is valid for the active set, the
group stays within eight streams, and its score against every accepted member
is under the threshold. The exact rules are given in the mu_sched interface
under Packing.

The 512-bit row of the active set (two 256-bit halves) is compared with the
threshold at the macro outputs, 64 compares of 8 bits, and registered as a
64-bit vector. The group mask marks the sounding indices of the accepted
members, so the reduction is the OR of vector AND mask.

The budget unit reads the candidate's rate from the rate table at an address
formed from the entry's MCS, the direction and the round's bandwidth class
(the entry's RU class in OFDMA, the full channel in MU-MIMO). It multiplies
the rate by the direction's duration and the stream count. It runs for every
walked candidate ahead of the decision and adds no cycle to the round.

Packer window
-------------

A list swap, a score-set swap and a configuration access (a write of
``PACK_CFG`` or a duration register, or any rate-table access) all change what
a round uses. The packer applies them only in its window, so that a round
never mixes old and new lists, score sets or configuration. When such an item
is pending and the packer is idle, it lowers ``tfb_req_ready`` and enters the
window. A request accepted while ready was still high uses what was in place
at its handshake, and the pending item waits for the end of the round.

In the window the packer applies one item every other cycle, a score-set swap
first (when ``tags_clean`` is 1), then a list swap, then a configuration
access, which ``cfg_regs`` performs in the cycle of its grant. When nothing is
pending any more, the packer fetches entries 0 to 2 of both lists, their
score rows and their budgets again, which takes 13 cycles, and raises ready
one cycle later. With k items applied, ready is low for 2k + 15 cycles, or 17
cycles for a single item. An item that becomes pending while the packer
refetches, the first fetch after a core reset included, is applied after that
fetch in a new window with a new refetch, so ready stays low for 17 cycles
more. After a core reset the same fetch runs first, so
``tfb_req_ready`` rises at the sixteenth ``clk_core`` edge after the release
of ``rst_core_n``.

Scores
------

The sounding engine writes 64-bit words of eight scores into the shadow set.
Each write is first registered. The macros have no write mask, so each half
of a row (words 0 to 3 low, 4 to 7 high) is assembled in three 64-bit staging
registers for words 0 to 2. A word 3 (address bits 1:0 equal to 3) writes the
half-row into the shadow macro of that half at the row of the word 3, taking
itself from the input register and words 0 to 2 from staging. Staged words are
not cleared, so a word that is not written again before the next word 3 of
that half keeps its old content. The staging registers, the read-set
multiplexer and the 32 threshold compares of each half sit in the channel
between that half's set A and set B macros.

A write with ``snd_wr_last`` ends the sounding, whichever word it is.
``snd_wr_ready`` falls in the next cycle and stays low until the set swap,
which happens in the packer window once ``tags_clean`` is 1, and the active
set toggles. A last write that is not a word 3 or 7 is only staged, so its
half-row is not written and the staged word can be flushed by a word 3 of a
later sounding.

A station's score row and column are its sounding index, which the host
writes into the station word together with the set the index refers to. The
host writes these tags only after the swap that makes the new set active. A
candidate is sounded only when its ``sound_valid`` is 1 and its ``sound_set``
equals the active set. Together with the scan's clearing of stale tags and
the wait for ``tags_clean``, this keeps an index from an older sounding from
matching again after two swaps.

Output queue
------------

The output queue keeps descriptors in request order. A register queue of four
entries feeds the output register, and a descriptor goes straight to the
output register when both are free. When the register queue is full, or
descriptors already wait in the macros, a new descriptor goes to the two
fakeram_256x64 macros, even positions in one and odd in the other, so a write
and a read fit in the same cycle while the overflow drains. The macros refill
the register queue one descriptor a cycle, and a write takes the macro port
when both want the same macro. The queue holds at most 517 descriptors (512
in the macros, four in the register queue and one in the output register).
The macros are single-port, and without the register queue a round of more
than D/2 users could not meet the round limit.

The room flag is a register that is 1 when at most 512 - (D + 1) descriptors,
471 at D = 40, are stored in the macros after the current cycle. The packer
copies it into ``tfb_req_ready`` in each idle cycle, so a request is accepted
only when the macros alone can take a whole round of D users and its status.
No descriptor is ever dropped.

Floorplan
=========

The floorplan script places every macro by query from the core outline, snaps
it to the site and row grid and fixes it. Coordinates below are the
lower-left corners of the run 02 database in um from the lower-left corner of
the die, where the core starts at (2.16, 2.16).

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Position (um)
     - Placement
   * - score set A, low half
     - MY
     - 25.596, 116.64
     - north row, centred, pins east to the low channel
   * - score set B, low half
     - R0
     - 73.872, 116.64
     - north row, pins west to the low channel
   * - score set A, high half
     - MY
     - 107.136, 116.64
     - north row, pins east to the high channel
   * - score set B, high half
     - R0
     - 155.358, 116.64
     - north row, pins west to the high channel
   * - downlink list
     - MY
     - 75.870, 72.912
     - 10 um below the score row, pins east to the packer
   * - uplink list
     - R0
     - 129.978, 72.912
     - 10 um below the score row, pins west to the packer
   * - station bank, even
     - MY
     - 2.160, 2.160
     - south-west corner, pins east to the bank channel
   * - station bank, odd
     - R0
     - 36.828, 2.160
     - south edge, pins west to the bank channel
   * - output queue, even
     - R0
     - 195.372, 79.920
     - east edge, above the ``tfb_`` pins
   * - output queue, odd
     - R0
     - 195.372, 17.856
     - east edge, below the ``tfb_`` pins
   * - rate table
     - MY
     - 163.026, 48.912
     - 24 um west of the output queues, pins east to the budget channel

The score row is 163 um wide (four macros and two channels of 15 um) and is
centred on the north edge, 0.18 um below the top of the core where the rows
end. The packer sits between the two list macros, below the middle two score
macros. The floorplan check on the run 02 database found 45.6% of the
1,722 um2 of rows between the list macros and up to 10 um above them free,
against the 10% that the later change needs. The station banks face an
18 um channel that holds the ``sta_bank`` logic. The two output-queue macros
leave a gap of 20 um between them, centred at 42% of the core height, for the
``tfb_`` pins. ``upd_arb``, ``scan_eng``, the sorters, the host front end and
``cfg_regs`` are placed freely by the tool.

Every macro has a halo of 2.16 um in which no cell is placed. Soft
blockages fill the strip above each list macro up to the score row, which no
unit owns. The run 02 floorplan check found no cell inside a halo.

.. list-table:: Pins per edge
   :header-rows: 1

   * - Edge
     - Signals
     - Pins
     - Range along the die edge (um)
     - Layer
   * - west
     - ``qm_``, ``mac_``
     - 116
     - y 90.16 to 161.78, from 4 um above the banks to 4 um below the top
     - M4
   * - north
     - ``snd_wr_valid``, ``snd_wr_ready``, ``snd_wr_last``, ``snd_wr_addr``,
       ``snd_wr_data[31:0]``
     - 44
     - x 59.85 to 72.87, over the low channel
     - M5
   * - north
     - ``snd_wr_data[63:32]``
     - 32
     - x 141.39 to 154.36, over the high channel
     - M5
   * - east
     - ``tfb_``
     - 76
     - y 60.86 to 78.92, between the output-queue macros
     - M4
   * - south
     - ``clk_core``, ``clk_ahb``
     - 2
     - within 3 um of the middle of the edge
     - M5
   * - south
     - ``ahb_``, resets, ``scan_``
     - 115
     - the middle half of the edge, x 53.57 to 160.70
     - M5

The densest edge is the east, with about 0.24 um (five M4 tracks) for each
pin. The run 02 floorplan check found every signal pin on its edge.

Clock tree
----------

The tree takes the SRAM clock pins off while the flow builds it and hangs
each SRAM on a BUFx12_ASAP7_75t_L of its own, fed from the register tree two
levels above the nearest ungated leaf, so that the macros are not clocked well
before the registers. The tree uses BUFx12_ASAP7_75t_L buffers, its wire is
estimated on M5, its trunk nets keep double spacing, and the port registers
are moved to leaves near the mean arrival. Flops and clock buffers are LVT.
In run 06 the clock slew at the registers is 50.5 ps at the typical corner,
the port registers of clk_core lie within 36.8 ps of the mean arrival, and
SLVT cells are 11.6% of the cells.

Spare cells
-----------

The base carries spare cells, so that a change made after the base-layer
masks can be built in metal alone. They are about 1.8% of the placed cells,
in clusters, and every type is one that the base's netlist already uses,
together with the scan flop of the chains. The inventory stands in
``flow/spare_plan.tcl``, which the insertion and the spare check both read.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Where
     - Contents
   * - general (39 in run 15)
     - one on each square of a 30 um grid over the core (7 columns of
       30.0 um, 6 rows of 26.9 um), at the centre of the free rows in the
       square; a square less than a tenth free is left to its neighbours
     - 2 each of NAND2, NOR2 and INV, 1 each of AOI21, OAI21, AOI22, XOR2,
       XNOR2 and BUF, 1 scan flop on ``clk_core``
   * - ``packer``
     - at the driver of ``u_packer.mimo_accept``
     - 24 NAND2, 11 NOR2, 18 INV, 15 AOI21, 23 OAI21, 3 AOI22, 3 XOR2,
       3 XNOR2, 4 BUF, 12 scan flops on ``clk_core``
   * - ``cfg``
     - at the driver of ``u_cfg_regs.threshold_load``
     - 2 NAND2, 2 NOR2, 19 INV, 6 AOI21, 12 OAI21, 1 AOI22, 1 XOR2, 1 XNOR2,
       4 BUF, 6 scan flops on ``clk_core``
   * - ``ahb``
     - at the centre of the AHB-Lite front end
     - the general set, with 4 scan flops on ``clk_ahb``

The two change clusters hold one and a half times what the lean MCS-spread
patch takes of each type near them (see Metal-only revision), and four BUF and
two INV pairs for hold. The half-diagonal of a grid square is 20.1 um, but a
square cut by a macro has its cluster off centre, and a clean rebuild left 3
cells 21.10 um from the nearest cluster (run 20). So wherever a free
placement point lies more than 19.5 um from every cluster, a general cluster
of its own is added there, the farthest first, which leaves 1.5 um for
legalization: in run 21 two were added (826 spares in 44 clusters) and every
standard cell lies within 20.06 um of a cluster.

The spares are made after global placement, before the chains are stitched,
and the detailed placer legalizes them with the other cells. Each cluster has
a tie-high and a tie-low cell, and more where a tie would drive more than 16
inputs. The inputs of NAND2, AOI21, AOI22 and XNOR2 go to the tie-high, the
others and the flops' D inputs to the tie-low, and outputs are left open.
Spare gates and tie nets are dont-touch, so that repair and dead-logic
removal keep them. Their supply pins are joined before the dont-touch is
set, because global connection passes over dont-touch cells. The spare flops
are free of dont-touch, because the tree builder skips a dont-touch sink.
Their clock pins join the ungated ``clk_core`` or ``clk_ahb`` net before the
tree is built, their scan enable is ``scan_en``, and they are stitched into
the chains with the other flops. With D tied low they hold 0 in functional
mode.

The packer cluster's flops are port registers at the tree step, as the flops
of a port path are, and are moved to leaves near the mean arrival. A
metal-only change loads its span copy and group minimum on the round start,
which comes from ``tfb_req_valid``, and a frozen tree could not move them
later. The spare map (instance, cell, cluster, position, clock leaf, chain,
use) is written with the final netlist and delivered with the hand-off views.

MCS-spread change
=================

The MCS-spread rule is a later functional change, delivered as a second
revision, built by ECO on the base's routed database (runs 11 to 13). Under
it a MU-MIMO candidate is rejected
when its MCS exceeds the lowest MCS accepted so far in the group by more than
a programmable span. The span takes bits 15:12 of ``PACK_CFG``, which read 0 in
the base revision. Value 0 disables the rule and is the reset value, and
values 1 to 15 give a span of 0 to 14. Software written for the base revision
writes 0 there and so leaves the rule off. The group minimum is a new 4-bit
register that starts each round at 15 and takes the lower of itself and the
MCS of each accepted candidate.

The compare lands on the packing loop, which keeps 100 ps for it. The change
adds or moves at most 400 instances and the clock tree stays frozen. Each new
flop joins a leaf driven by the clock gate or ungated branch that clocks it
in the new netlist, and the new flops are spread over the chains that pass
nearby, within the 16-flop balance. The packer region keeps at least 10% free
area for these cells. After the join, the flow's slew and capacitance repair
runs on the nets whose pins changed and on the new cells alone; it buffers
the three packer row registers, which the new logic reads straight from
their outputs (run 13: 19 buffers, 304 instances added and none moved).

The reference synthesis of the patched RTL uses the base's settings unchanged
and gives 50,271 cells, 7,997 more than the base (run 18). Nearly all of the
difference lies in the two sorters, which the change does not touch. It
comes from the mapping of the flat netlist, which moves with the change's
logic and its two kept nets: without those keeps the count is 43,606, and
synthesized unit by unit both revisions give identical sorters and the change
costs 123 cells. Only the cones of the new registers and the join nets are
taken from the reference netlist, so its sorter mapping never reaches the
layout.

The change joins the base at four nets, which the base keeps through
synthesis with a keep attribute, so that the revision adds its logic beside
them and does not replace the placed and repaired cones of the loop.

.. list-table::
   :header-rows: 1

   * - Net
     - Meaning in the base
     - Use in the revision
   * - ``u_packer.mimo_accept``
     - MU-MIMO accept term, before its fanout into the group state and the
       descriptor
     - its loads move to the accept term gated by the spread compare
   * - ``u_packer.start``
     - a round starts this cycle
     - loads the packer's copy of the span and sets the group minimum to 15
   * - ``u_cfg_regs.threshold_load``
     - the held ``PACK_CFG`` write is applied in the packer's idle window
     - loads the span field with the threshold
   * - ``u_cfg_regs.pack_cfg_selected``
     - the response register takes ``PACK_CFG`` read data this cycle
     - puts the span field on bits 15:12 of the response

A keep attribute holds a net's name, not its place in the logic, so
``make check-join`` checks each net once, with one driver and with loads, in
the synthesized netlist and in the final database. A net that carries only a
constant has no loads after synthesis and is removed at the floorplan, which
is why the read path joins at the response register's select rather than at
the constant bits 15:12 of the read multiplexer. Synthesis does not always use
a kept net for its loads: it may join it to a net of the same value by a
buffer, or leave it with no loads. The floorplan hook therefore removes such a
buffer and gives the merged net the kept name, and marks the driver of a join
net without loads dont-touch, so that dead-logic removal keeps it. A join net
with loads carries no dont-touch, so repair can still buffer it.

Metal-only revision
-------------------

The MCS-spread rule is also built as a third revision, ``mu_sched_metal``,
from the base's final routed database by changing wires and vias only, for a
change that comes after the base-layer masks. No cell is added, removed,
moved or resized, fill included, and M5 to M9 with their vias keep their
shapes. The RTL is that of the MCS-spread revision, and the same reference
netlist serves for equivalence.

The lean patch holds only the new logic: the field and its read-back, the
packer's copy of the span, the group minimum, the 5-bit limit and compare,
and the gate on the MU-MIMO accept. It is written as a module of its own
(``eco/mcs_spread_lean.sv``) whose ports are the join signals, and synthesized
alone onto the spare types, with its enables and reset as logic, because the
spare flops have neither and their clocks are ungated. The patch reads the
base registers at their QN outputs. The read-back ORs the field into the old
D nets where ``pack_cfg_selected`` is true and the register does not hold.
Without the hold term the OR is right in every reachable state but differs
from the reference netlist on unused codes of the one-hot host state, where
the select decodes true while the register holds, and the sign-off's
register-by-register equivalence failed on bits 15:12 (run 19).

.. list-table::
   :header-rows: 1

   * - Patch port
     - Base signal
   * - ``rst``
     - ``core_rst``, the AO21 behind the core reset synchronizer. It is 1 in
       core reset and clears the field at the next ``clk_core`` edge. The
       span copy and the group minimum are loaded at the round start and have
       no reset.
   * - ``threshold_load``, ``pack_cfg_selected``
     - the kept nets of ``cfg_regs``
   * - ``wdata_n[3:0]``
     - QN of ``u_cfg_regs.rate_access_wdata[15:12]`` (``held_wdata_q``)
   * - ``rdata_base[3:0]``, ``rdata[3:0]``
     - the old and new D nets of ``u_cfg_regs.host_resp_rdata[15:12]``
   * - ``hold``
     - 1 while the response register keeps its value. It is the hold term of
       those four bits' D logic (the A1 net of bit 12's
       OA211, which every bit's D gate takes)
   * - ``start``, ``mimo_accept``
     - the kept nets of the packer; the loads of ``mimo_accept`` move to
       ``u_packer.spread_accept``, which the patch drives
   * - ``decide_valid_n``, ``mode_n``, ``mcs_n[3:0]``
     - QN of ``u_packer.decide_valid_q``, ``u_packer.mode_q`` and
       ``u_packer.cand_q[9:6]``

Each signal joins at the nearest of its net and the buffered copies of it
whose wires stay on M1 to M4, because a net that is routed again loses its
upper wires. Where every such copy has a wire above M4, the signal joins at
the nearest inverted copy (an inverter's output on the net or on a buffered
copy) whose wires stay on M1 to M4, through an inverter that the patch gains
and binds to a spare. On run 21's base this takes ``mcs_n[0]``: the QN net of
``u_packer.cand_q[6]`` has one wire on M5, and the output of the base's
inverter on it stays on M1 to M4. A signal with more than four loads in
the patch joins through a buffer that the patch gains and binds to a spare,
so that the base net gains one load: ``start`` (12 loads) and
``threshold_load`` (8). On run 24's base the twelve round-start loads on
the base's inverter that drives ``u_packer.start`` took 63 ps from the
packing loop's list pointer path. Each patch cell is bound to the nearest free spare of its type,
in its change cluster first: the field, its read-back and their cones at
``cfg``, the rest at ``packer``. The span copy and group minimum take only
the packer cluster's flops, which the tree step placed as port registers.
A patch net whose driver lies more than 60 um from one of its loads gets a
spare buffer, the free one nearest the middle of the way to its far loads,
since an x1 spare cannot drive that far within the slew limit (run 22: 326
ps on a field net from ``cfg`` to ``packer``; four such nets on that base).
A bound spare keeps its name, and the spare map records its use. A spare
whose output pin lies within 0.2 um of the M3 pad of a power grid via is
not bound: its output was never reached in the base, where outputs are
open, and the router could not clear such a pad (run 19). On run 17's base
this leaves out 123 of the 693 spare gates and flops, and the patch still
binds in its own clusters. A spare with an input on a tie net that has
wires above M4 is not bound either, since that net is routed again once a
spare leaves it (run 22: two of the packer cluster's tie-low nets reach M5,
which leaves out 14 spares). For the same reason a spare whose output net
has wires above M4 is not bound, which catches spare flops whose scan link
the base routed that high (run 24: four). Spare inputs leave their tie
nets, and a tie net left without loads keeps its tie cell. The changed nets are routed on
M2 to M4, with M1 for pin access, in a scratch session read from DEF in which
every other net is held as special wiring, and their wires are spliced into
the patched database. Every changed net is routed again whole: keeping the
wires of a net that only gains pins, and routing the branches to its new
pins, was tried in run 22, and the router left those pins open. ``make
check-opens`` looks for such pins on every final database, the base's and
both revisions': the timer reports a driver as partially unannotated when
the extracted parasitics of its net miss a load pin, and the check fails on
any such driver and on any unannotated driver whose net has a load. Its bad
input adds a load that no wire reaches. The held wires on M2 to M4 and the
grid's via pads on M3 and M4 near the changed nets are also obstructions,
because the router checks no corner spacing against special wiring. Against
those copies the router flags end-of-line keep-outs and corner spacings
that it passes against the same shapes as wires; such a report between a
changed net and obstructions alone is listed and left to the splice, whose
rule check reads
the real shapes and stops on any violation between two nets that the splice
adds. A new violation within one net is listed and left to sign-off's DRC,
since the router's check reports such items on the base's own wiring (68 in
the checked box in run 22). Both filters read the router's report record by
record, and a line outside a record, a report that cannot be read, a count
that differs from the router's, or two records of the same type, layer and
box stop the stage. ``make test-drc-filter`` runs them on good and bad
reports in ``tests/cases/`` and fails if a bad one passes. A spare whose pin the route could not reach
without a violation is named in the make variable ``METAL_EXCLUDE`` and not
bound: on run 21's base, ``spare_packer_oai21_21`` (run 22), and on run
26's base three spares under held M2 wires. A hold
miss on a new path may be fixed only with spare buffers or inverter pairs.

Sign-off
========

The block is one level, ``mu_sched``, with the modes ``func`` and ``shift``.
It is flat, so flat timing across a hierarchy does not apply, and the
packing loop lies in one unit. The limits are the specification's targets and
stand in the sign-off configuration. The workload run reports the longest
full round, and its difference from the list depth must not exceed 5.

The first routed database (run 04) passed 23 of the sign-off checks and
missed setup at the slow corner by 5.1 ps on the sorter's insertion paths.
The base revision was first signed off in run 10 and again, from a clean
checkout, in runs 13 and 14. The MCS-spread revision, built by ECO on that
base, was signed off in run 13, and in run 14 both came from one ``make
signoff`` of release 1.0. The runs table gives the state of every
run, and a miss that is still open stands in the pending list with its
figure.

RTL freeze
==========

The RTL is frozen at commit c10f216. The routed timing of run 04, the whole
sign-off run and the review called for no further RTL change: the setup miss
is closed in the flow, not in the logic. After the freeze, an RTL change needs
a reason from a report, a review or a failing test, written in its commit and
in a run record.

Six changes were made after the freeze.

* The review of the late change (design review, finding ER1) showed that the
  revision could not join the base through copies of whole register cones
  within 400 instances. The base therefore keeps the four join nets listed
  under the MCS-spread change, and the ``PACK_CFG`` response is taken under
  its own select. The cycle behaviour is unchanged.
* The bench runs of a core reset in mid-traffic, extended to fabric clocks
  of 1.0 and 10 ns, failed: a descriptor and an airtime report were
  transferred at the first ``clk_core`` edge after ``rst_core_n`` fell,
  because the port registers reset only at that edge. The core handshakes are
  now gated by the core reset (see Resets of one domain).
* The arbiter's turn between the scan and the updates is one balance over
  the slots of both banks, because a turn per bank let saturating updates
  take two slots in three (see Station banks).
* The ``share_due`` bit gives each scan's share to the stations its divisor
  counted, and a scan with W of 0 carries its whole dividend, because the
  airtime given out has to equal the airtime charged whatever the backlogged
  set does (see Scan and share).
* A host-fields write that changes a weight settles the station's due share
  at the weight that W counted, because a share sized by another weight
  gave out more or less airtime than was charged (see Scan and share).
* The handshake gate also takes ``rst_core_n``, asserted on a ``clk_core``
  edge, because the timing check does not follow the synchronizer's clear
  arc (see Resets of one domain).

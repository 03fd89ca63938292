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
(SS, 0.63 V, 100 C). It is planned at about 50,000 placed cells and contains
11 SRAM macros. This document is the plan of the block and its floorplan and
clocking. What is seen at the ports and registers, with the data formats, is
specified in the mu_sched interface. Every figure below is a planned value
derived here unless a run record is named for it. No figure in this document
is a measured result.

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

The standard cells are estimated at 6,600 um2 for about 50,000 cells, taking
about 7,000 scan flops of 0.36 um2 and 43,000 other cells of 0.095 um2 on
average. This is an estimate, and it is replaced by the cell area of the
first placed database. At the starting utilization of 52%, with the macros
counted, the core needs (11,351 + 6,600) / 0.52 = 34,521 um2, which is
211.8 x 163.0 um at 1.3 wide to 1 high.

The width is rounded to a whole number of power-grid periods (9.6 um, see
`M7 reservation`_) and the height to whole rows of 0.27 um. The core is
therefore 211.2 x 162.54 um (22 periods by 602 rows). Its aspect is 1.299, its
area 34,328 um2, and its utilization 52.3%. The die adds a margin of 4.8 um on
every side for the pins, so it is 220.8 x 172.14 um, exactly 23 grid periods
wide. When the first placed cell area is known, the same steps are repeated
with it.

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

.. list-table:: One-cycle paths on ``clk_core`` (1,111 ps)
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

The port budgets are the specification's limits. They are measured from the
mean clock arrival at the port registers, so the insertion delay does not
enter. Every input lands on a register and every output leaves one. What
remains inside is the wire and buffering between the pin and that register.

.. list-table:: Port budgets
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
data and a toggle in each direction. Each direction is bounded by a maximum
delay of one destination period without clock latency (1,111 ps towards the
core, 2,500 ps back), with hold not checked on the same paths. The toggle
passes four stages at the destination, so the held data has been stable for
at least three destination periods when it is sampled.

Packing loop
------------

Each packing decision depends on the one before, and the loop is fixed at one
cycle. It runs from the registered 64-bit thresholded score vector, the group
mask, the stream count, the RU position and the list pointer back into the
same registers.

.. list-table:: Packing loop, register to register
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
because the MCS-spread rule adds a 4-bit compare to it.

Power and IR drop
-----------------

The static IR drop is limited to 3% of 0.7 V, which is 21 mV on each rail,
from the M9 power pins to the supply pins of every cell and macro. Each active
SRAM is taken at 3 mW. With all 11 macros active in the same cycle, which the
scan, a round and a sounding together can cause, the macros draw 33 mW, or
47 mA on each rail at 0.7 V. The figure for the standard cells is left to the
power run, which uses the activity of the sustained workload. The drop is
shared out over the grid as follows, and the sign-off measures the total.

.. list-table::
   :header-rows: 1

   * - Part of the grid
     - Planned share of the drop (mV)
   * - M9 and M8 straps
     - 6
   * - via stacks from M8 to M6, M6 and M5 straps, macro grids
     - 8
   * - M2 and M1 rails and the vias to the cells
     - 7

The block is one level, so no share of the limit is kept for a level below
it. The drop of the chip's own grid above the M9 pins is not part of this
budget.

M7 reservation
--------------

The radio's sample bus crosses the block on M7, which is vertical with a
pitch of 64 nm. One third of the M7 tracks are reserved for it in bands that
repeat at the power-grid period of 9.6 um. The period is a multiple of the M7
pitch (150 tracks) and of the M9 pitch (120 tracks). In every period,
counted from the west edge of the die, tracks 50 to 99 (x = 3.2 um to 6.4 um
within the period) form the band, and the block places no M7 shape on them.
Tracks 0 to 49 and 100 to 149 carry the block's own M7 wiring and the via
stacks from M6 to M8. The die is 23 periods wide, so 1,150 of its 3,450
tracks, exactly one third, are reserved. Macros have obstructions only on M1
to M4, so the bands pass over them.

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
     - signals, power straps, macro grids, north and south block pins
   * - M6
     - horizontal
     - 64
     - signals, power straps
   * - M7
     - vertical
     - 64
     - signals and via stacks on two thirds of the tracks, sample bus bands
   * - M8
     - horizontal
     - 80
     - power straps, placed over M6 straps for the via stacks
   * - M9
     - vertical
     - 80
     - power straps, which are also the power pins

Signals are routed on M2 to M7. The macros' pins are on M4 at their left
edge.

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
     - AHB-Lite front end and its half of the crossing
   * - ``rst_core_n``
     - reset, active low
     - asynchronous assertion, synchronized release
     - held by the tester
     - core domain
   * - ``rst_ahb_n``
     - reset, active low
     - synchronous to ``clk_ahb``
     - held by the tester
     - AHB front end
   * - ``scan_mode``
     - static input
     - 0
     - 1
     - bypasses the reset synchronizers
   * - ``scan_en``
     - input
     - 0
     - 1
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
synchronous reset of the front end and is timed as an input on ``clk_ahb``.
The front end then decodes an address phase in the first cycle after the
release.

Resets of one domain
--------------------

A reset of one domain leaves the other domain working. No port accepts a
transfer while the logic behind it is in reset, because the ready output of
every valid/ready port is a register that resets to 0.

A core reset alone clears every core register. The scan stops, the sorters
and both list pairs become empty, the share and the charged airtime return to
0, the active score set returns to A, the output queue is emptied and a round
in progress is abandoned without a status descriptor. The valid/ready ports
hold their ready outputs and ``tfb_desc_valid`` at 0. The SRAM contents are
not cleared, but a write in flight when the reset asserts can be lost or
corrupted, so software rewrites every station word and the rate table after a
core reset. The AHB front end keeps running and answers every access with an
ERROR response until the crossing restarts.

An AHB reset alone clears the front end and the crossing. The core domain
keeps scanning, packing and accepting updates, and its configuration
registers keep their values. A host access that the core had already
received is completed in the core, and its response is dropped.

The crossing is reset as one unit. Each side brings the other domain's reset
in through a reset synchronizer (asynchronous assertion, two stages) followed
by two plain flops, so its live logic sees that reset assert and release on
its own clock edge. A toggle received across the crossing passes four stages
(the two synchronizer stages and two more), so a foreign reset always arrives
before any toggle change that it causes. Toggles, their synchronizing stages
and the edge-detect flops are cleared while either reset is active, and the
held address and data registers are not reset. The crossing restarts only
when both sides are out of reset, so a reset never appears as a toggle.

Modes and scan
--------------

The modes are ``func`` and ``shift``. In ``func`` both ``scan_mode`` and
``scan_en`` are 0. In ``shift`` both are 1, both clocks run at 10 ns, and the
tester holds the resets inactive. ``scan_in`` and ``scan_out`` are timed in
``shift`` only, with 5 ns outside in each direction. In ``func`` they carry no
functional data and are excluded from timing for that reason.

Full scan uses the kit's scan flops, which have only an inverted output.
Chains 0 to 7 are on ``clk_core`` and balanced to within one flop, and chain 8
is on ``clk_ahb``. The chains are stitched by placement. The flops of the
reset synchronizers and every synchronizing stage of the crossing are plain
flops and stay off the chains, and no chain ends on a synchronizer's first
stage. Clock gates (ICGx1_ASAP7_75t_L behind a wrapper) pass the clock when
``scan_en`` is 1. The enable of every gate is forced on during reset, so the
reset reaches the registers behind it.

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

``LIST_DEPTH`` (D) is planned at 32. It is set between 24 and 40 after the
first synthesis to come nearest to 50,000 placed cells, and the count and the
choice are recorded in the run records. SRAMs, clock gates and synchronizers
sit behind wrappers, one wrapper for each macro type.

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
host command waits for the same bank, the arbiter gives the read slot to the
scan and to the waiting operation in turn. Under saturating update traffic a
scan therefore takes at most about 1,024 cycles. The three update sources are
served round-robin, and each has a small input buffer so that its ready stays
a register.

Scan and share
--------------

Scans run back to back while ``CTRL.scan_enable`` is 1, and a write of 1 to
``CTRL.scan_once`` starts one scan when none is running. For every station the
scan does the following in its read-modify-write:

* It treats the station as backlogged when it is enabled and has any non-zero
  queue count in either direction.
* It adds weight x q to the debt of a backlogged station, saturating at both
  rails of the 24-bit signed debt.
* It clears ``sound_valid`` when ``sound_set`` differs from the active set,
  because such a tag refers to the shadow set.
* It writes the word back and forms the key (the debt plus 2^23).
* It offers the station to the downlink sorter when it is enabled and has a
  downlink count, and to the uplink sorter when it is enabled and has an
  uplink count. The list entry carries the fields as written back.

The share q replaces a fixed quantum. Airtime reports add the airtime used to
a charged accumulator A as well as subtracting it from the station's debt.
After the last station of a scan is read, A is taken and cleared, and later
reports count for the next scan. The dividend is A plus the remainder R of
the previous division, saturated to 32 bits. W is the sum of the weights of
the stations that this scan found backlogged. When W is 0, q and R become 0.
Otherwise q is the dividend divided by W, limited to 2^24 - 1, and R is the
dividend modulo W. A serial divider takes about 33 cycles. The next scan uses
the new q, and q, R and A are 0 after reset.

The airtime shared out in each scan equals the airtime charged, so the sum of
all debts stays constant apart from saturation and the carried remainder.
Debts therefore do not drift towards either rail, and a station that is idle
keeps its debt. A station of weight w receives about w / W of the airtime
while it is backlogged. The fairness run holds the design to two bounds. Both
assume N continuously backlogged stations, one round on each scan's lists
that accepts every listed station and charges each the same airtime, and
each round's airtime reported within one scan period.

* With equal weights, every station is listed at least once in every
  2 x ceil(N / D) + 1 consecutive scans.
* With unequal weights, where D x w / W is below 1 for every station, the
  number of scans in 1,000 that list a station of weight w is within 10%, or
  within 5 when that is more, of 1,000 x D x w / W.

Sorting and lists
-----------------

Each sorter holds D entries and inserts one a cycle by comparing the new key
with every entry in parallel. The new entry goes just before the first entry
whose key is strictly lower, the entries below shift down, and the last one
falls off. Stations are scanned in increasing order, so a list is ordered by
key, highest first, with ties to the lower station number, and its content
does not depend on the order of insertion.

At the end of a scan the sorted entries and their count are copied into the
back half of each list macro, one entry a cycle. Each 128-word macro holds two
halves of 64 words, of which D are used. The copy starts only when the
previous scan's lists have been swapped to the front. The next scan starts
only after both the copy and the division have ended, so an unstalled scan
period is about 512 + max(D, 33) + 4 cycles, or 549 cycles at D = 32. The
halves swap in the packer's window (see `Packer window`_).

A flag ``tags_clean`` ties the lists to the score sets. It is cleared at reset
and at every score-set swap, and it is set when a list swap brings in lists
from a scan that started after the last score-set swap or reset. A score-set
swap waits for ``tags_clean``. Every list in use at a swap was therefore made
by a scan that cleared the stale tags of the set about to become active.

Packing round
-------------

A request names a direction, a mode and a tag. While idle with
``tfb_req_ready`` high, the packer keeps entries 0 and 1 of both front lists,
the thresholded score row of each entry 1, and the budget of each entry 0 for
both modes. Decision 0 is therefore made in the cycle after the request is
accepted and decision i in cycle i+1. The packer then walks the list in rank
order, one candidate a cycle, and stops after the last entry or when the
group is full.

.. list-table:: Round with ``tfb_desc_ready`` high and an empty output queue
   :header-rows: 1

   * - Cycle after the request
     - Step
   * - 0
     - request accepted, list pair, score set and configuration fixed
   * - 1 to n
     - decisions on entries 0 to n-1, where n is the number of entries walked
   * - i+2
     - user descriptor of entry i, if accepted, enters the output register
       queue
   * - i+3
     - that descriptor is on ``tfb_desc_data``
   * - n+2
     - status descriptor enters the output register queue
   * - n+3
     - status descriptor is on ``tfb_desc_data``

A full round (n = D) shows its status D+3 cycles after the request, and the
specification limits it to D+5. The workload run measures the longest such
round.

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
is pending and the packer is idle, it first lowers ``tfb_req_ready``. In a
later idle cycle in which ready is already low, it applies the item (swaps,
or grants the access in that cycle), marks its prefetched entries, rows and
budgets invalid, fetches them again with ready low, and then raises ready. A
request accepted while ready was high uses what was in place at its handshake,
and the pending item waits for the end of the round. At the end of a round
pending items are applied before ready rises again.

Scores
------

The sounding engine writes 64-bit words of eight scores into the shadow set.
The low and the high half each have one 256-bit staging register, because the
macros have no write mask, and the word with address bits 1:0 equal to 3 writes
the staged half-row into the shadow macro of that half. The staging register,
the read-set multiplexer and the 32 threshold compares of each half sit in the
channel between that half's set A and set B macros. A write with
``snd_wr_last`` ends the sounding. ``snd_wr_ready`` then stays low until the
set swap, which happens in the packer window once ``tags_clean`` is 1, and the
active set toggles.

A station's score row and column are its sounding index, which the host
writes into the station word together with the set the index refers to. The
host writes these tags only after the swap that makes the new set active. A
candidate is sounded only when its ``sound_valid`` is 1 and its ``sound_set``
equals the active set. Together with the scan's clearing of stale tags and
the wait for ``tags_clean``, this keeps an index from an older sounding from
matching again after two swaps.

Output queue
------------

The output queue keeps descriptors in request order. A register stage of four
entries feeds the output register directly while nothing waits in the macros.
When the port is held off, further descriptors overflow into the two
fakeram_256x64 macros, even positions in one and odd in the other, so a write
and a read fit in the same cycle while the overflow drains. The queue holds
516 descriptors in total. The macros are single-port, and without the
register stage a round of more than D/2 users could not meet the round limit.
A request is accepted only when at least D+1 places are free, so a round
never stalls.

Floorplan
=========

Coordinates are in um from the lower-left corner of the core (211.2 x 162.54)
and hold for the first outline. The floorplan script places every macro by
query from the measured outline.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - north, centred, flush with the core edge
     - The four score macros in one row from x 24.1 to 187.1 and y 115.74 to
       162.54, as two facing pairs. The low pair is set A (MY, x 24.1) and
       set B (R0, x 72.35), facing a 15 um channel at x 57.35 to 72.35. The
       high pair is set A (MY, x 105.6) and set B (R0, x 153.85), facing the
       channel at x 138.85 to 153.85. Each channel holds its half's staging
       register, read-set multiplexer and 32 compares, and the ``snd_`` pins
       sit above the channels.
   * - below the middle two score macros (x 72.35 to 138.85)
     - ``packer``, with the downlink list macro (MY) west of it and the
       uplink list macro (R0) east of it, pins facing the packer. The region
       keeps about 10% free area for the later change.
   * - south-west corner, flush
     - The two station banks (x 0 to 16.72 in MY and x 31.72 to 48.44 in R0,
       y 0 to 84) as a facing pair with ``sta_bank`` logic in the 15 um
       channel between them.
   * - west, above the banks
     - ``upd_arb`` and the ``qm_`` and ``mac_`` input registers, with the
       west pins from y 86 to 160.
   * - centre
     - ``scan_eng``, then the downlink and uplink sorters side by side,
       feeding the list macros.
   * - east, flush
     - The two output-queue macros (R0) one above the other with a gap of
       about 30 um for the ``tfb_`` pins, and the rate table and ``budget``
       beside them.
   * - south, centre
     - ``ahb_slave``, the crossing, ``cfg_regs``, and the clock, reset and
       scan pins.

Macros face their pins to the logic they serve and use R0 and MY only. Every
macro has a halo of 2 um, and the channels between macros hold soft
blockages except where their own logic is placed.

.. list-table:: Pins per edge
   :header-rows: 1

   * - Edge
     - Signals
     - Pins
     - Free length (um)
     - Layer
   * - west
     - ``qm_``, ``mac_``
     - 116
     - 74
     - M4
   * - north
     - ``snd_``
     - 76
     - 30 (two channels)
     - M5
   * - east
     - ``tfb_``
     - 76
     - 30
     - M4
   * - south
     - ``ahb_``, clocks, resets, ``scan_``
     - 117
     - 80
     - M5

The densest edge is the north, with about 0.39 um (eight M5 tracks) for each
pin.

The power grid has M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps.
The M9 straps repeat at the 9.6 um period. Every M8 strap lies over an M6
strap and connects to it through via stacks on the block's own M7 tracks.
The macro grids strap the SRAM supply pins on M5. The power pins are the M9
straps.

Clock tree
----------

The clock tree is built by the project's own step on top of the flow's. The
SRAM clock pins hang on the register tree, the tree wire has its own layer
and a non-default rule, and the port registers are kept near the mean
arrival. Flops and clock buffers are LVT, and SLVT cells stay under 28% of
the cells.

MCS-spread change
=================

The MCS-spread rule is a later functional change, delivered as a second
revision. Under it a MU-MIMO candidate is rejected when its MCS exceeds the
lowest MCS accepted so far in the group by more than a programmable span. The
span takes bits 15:12 of ``PACK_CFG``, which read 0 in the base revision.
Value 0 disables the rule and is the reset value, and values 1 to 15 give a
span of 0 to 14. Software written for the base revision writes 0 there and
so leaves the rule off. The group minimum is a new 4-bit register that starts
each round at 15 and takes the lower of itself and the MCS of each accepted
candidate.

The compare lands on the packing loop, which keeps 100 ps for it. The change
adds or moves at most 400 instances, the clock tree stays frozen, and the new
flops join the packer's clock leaves and the chain that passes through the
packer. The packer region keeps about 10% free area for these cells.

Sign-off
========

The block is one level, ``mu_sched``, with the modes ``func`` and ``shift``.
It is flat, so flat timing across a hierarchy does not apply, and the
packing loop lies in one unit. The limits are the specification's targets and
stand in the sign-off configuration. The workload run reports the longest
full round and the list depth, and their difference must not exceed 5.
Results are entered in the run records when they are measured. Until then
every figure in this document is a planned value, and those that rest on the
typical-only macro views are estimates.

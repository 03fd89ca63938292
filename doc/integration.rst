============================
mu_sched integration notes
============================

``mu_sched`` is a hard block, placed once per radio. It is delivered flat as
one level, in three revisions: the base, the MCS-spread revision built from
it by a placement ECO, and the MCS-spread revision built from it by changing
wires and vias only. Each comes with its routed database, GDS and the views
listed under `Hand-off views`_. The die is 214.272 x 165.780 um, with the
core inset by 2.16 um on every side, in every revision. The figures below are
from run 28 (release 1.3, signed off) unless another run is named. Run 26
built the same layout, with the same figures. `Revisions`_ gives what
differs between the revisions and how far each is signed off.

Revisions
=========

The figures below come from run 28, one ``make signoff`` from a clean
checkout that built the three revisions of release 1.3 and gave SIGNOFF PASS
for each, with ``record`` passing against its row in ``runs/signoff.csv``
(see What is signed off).

.. list-table::
   :header-rows: 1

   * - Item
     - Base (``mu_sched``)
     - MCS-spread by placement (``mu_sched_eco``)
     - MCS-spread by metal only (``mu_sched_metal``)
   * - ``PACK_CFG[15:12]``
     - reads 0, writes ignored
     - ``mcs_span``: 0 (reset) disables the rule, 1 to 15 give a span of 0 to
       14; a write takes effect at the packer's next round
     - as the placement revision
   * - MU-MIMO accept
     - score under the threshold
     - also MCS within the span of the group's lowest accepted MCS
     - as the placement revision
   * - registers
     - 7,584 by the sign-off's count
     - 12 more: four field flops beside ``cfg_regs``, and the packer's copy
       of the span and the 4-bit group minimum, as new cells with the
       reference netlist's names
     - the same 12, bound to spare flops that keep their names
       (``spare_cfg_flop_*``, ``spare_packer_flop_*``); the spare map gives
       each one's role
   * - cells
     - 50,444 with 826 spares
     - 292 added, 35 removed, spares left unused
     - none added, removed, moved or resized; 104 spares bound
   * - setup slack, slow corner
     - +26.2 ps
     - +26.1 ps
     - +25.9 ps
   * - hold slack, fast corner
     - +5.7 ps
     - +5.3 ps
     - +5.8 ps
   * - packing loop slack
     - 182.8 ps on the list pointer, 290.8 ps on the group mask
     - 165.3 ps on the list pointer, 231.9 ps on the group mask
     - 177.9 ps on the list pointer, 246.1 ps on the group mask
   * - scan chains 0 to 7
     - 941 flops each
     - 941 to 945 flops
     - those of the base: a bound spare flop keeps its place on its chain
   * - ports, pins, outline, clock tree
     - as below
     - the same: the sign-off's frozen check finds no change against the
       base's final database; the 12 new flops are new sinks on existing
       clock leaves
     - the same, and the frozen check also finds no change in the cells
       and their places (base layers) or on V4 to M9
   * - masks
     - as below
     - every layer may change: cells, fill and wires
     - only M1 to M4 and the vias V1 to V3
   * - sign-off
     - SIGNOFF PASS in run 28, and ``--release`` passes
     - SIGNOFF PASS in run 28, and ``--release`` passes
     - SIGNOFF PASS in run 28, and ``--release`` passes

Software written for the base writes 0 to ``PACK_CFG[15:12]`` and sees the
same behaviour on every revision.

Spare cells and metal-only changes
==================================

The base carries 826 spare cells in 44 clusters: 39 general clusters on a
30 um grid over the core, two more where a placement point lay far from
them, and three change clusters, beside the packer's accept logic, beside
``cfg_regs`` and by the AHB-Lite front end. Every standard cell lies within
about 20 um of a cluster.
The clusters' contents and the rules of their wiring are given in the
specification (Spare cells). The spare map, ``mu_sched.spare_map.txt``, lists
every spare with its cell, cluster, position, clock leaf, chain and use.

A change after the base-layer masks is made from the base's final database
and changes only wires and vias on M1 to M4:

#. The new logic is written as a module of its own whose ports are the base
   signals it reads and drives, and synthesized alone onto the spare types,
   with enables and resets as logic (``make metal-lean``).
#. Each of its cells is bound to the nearest free spare of its type, change
   clusters first, and the spares' inputs are moved from their tie nets to
   the new nets. Spare flops keep their clock leaf and their place on the
   scan chain (``make metal-patch``). A base signal is read from its net
   or a buffered copy that has no wire above M4, or else from such an
   inverted copy through a spare inverter. A base signal with more than
   four loads in the patch is read through a spare buffer, so that its net
   gains one load. A patch net that runs over
   60 um from its driver gets a spare buffer on the way.
#. The changed nets are routed in a scratch session with every other net
   held, and spliced into the patched database, which then goes through the
   flow's final report and GDS steps (``make metal-route``).
#. The revision's timing, views, own checks and sign-off follow, as for the
   other revisions.

Hold misses on new paths are fixed with spare buffers or inverter pairs only.
A spare whose output pin lies within 0.2 um of a power grid via's M3 pad is
not bound, because its output was never routed to in the base and the
router cannot clear such a pad. A spare with an input on a tie net, or an
output net, that has wires above M4 is not bound either, since that net is
routed again, and a spare whose pin the route could not reach cleanly is
named in ``METAL_EXCLUDE``. On the base of runs 26 and 28 that leaves out 103, 3, 2 and 7
of the 719 spare gates and flops. A change that rewires a register's D input must
give it the same next state as the reference netlist in every code of the
register's inputs, unused state codes included, because the sign-off proves
equivalence register by register. The MCS-spread rule is the one such change
prepared so far (``mu_sched_metal``); run 28 built it on the base with
spares, binding 104 spares and changing 152 nets on M2 to M4.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
     - Use
   * - ``clk_core``
     - 900 MHz (1,111 ps)
     - 100 MHz
     - every unit except the AHB front end
   * - ``clk_ahb``
     - 400 MHz (2,500 ps)
     - 100 MHz
     - the fabric clock, asynchronous to ``clk_core``

The block is timed with 33 ps of setup uncertainty on ``clk_core``, 75 ps on
``clk_ahb`` and 8 ps of hold uncertainty on both. Apart from the crossing,
which is bounded by a maximum delay of one destination period, no path between
the two clocks is timed. The clock-domain crossing check of the sign-off
passes. No port is on a divided clock. The crossing's restart
after a core reset relies on ``clk_core`` being the faster clock, as it is at
the specified frequencies.

Port timing
-----------

Every input lands on a register and every output leaves one, except for the
core reset's gates. ``qm_upd_ready``, ``mac_air_ready``, ``snd_wr_ready``,
``tfb_req_ready`` and ``tfb_desc_valid`` each also fall through a gate when
``rst_core_n`` is asserted, and these five paths from ``rst_core_n`` are timed
within its budget and theirs. The block keeps the remainder of the cycle
after the budgets below, which are measured from the mean clock arrival at
its port registers. The chip's clock tree must
deliver each clock to the block's clock pin with the latency that the chip
timing assumes for the other end of each interface.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Budget outside the block
   * - queue manager (``qm_``)
     - west
     - ``clk_core``
     - 500 ps in and out
   * - MAC (``mac_``)
     - west
     - ``clk_core``
     - 500 ps in and out
   * - sounding engine (``snd_``)
     - north
     - ``clk_core``
     - 610 ps in and out
   * - trigger-frame builder (``tfb_``)
     - east
     - ``clk_core``
     - 445 ps in and out
   * - AHB-Lite (``ahb_``, ``rst_ahb_n``)
     - south
     - ``clk_ahb``
     - 1,250 ps in and out
   * - core reset (``rst_core_n``)
     - south
     - ``clk_core``
     - 150 ps in
   * - clocks, ``scan_``
     - south
     -
     - ``scan_in``, ``scan_out`` and ``scan_en`` 4 ns in shift

The block assumes that its inputs are driven by a BUFx2_ASAP7_75t_L or
stronger and that each output sees at most 4 fF.

Resets
======

While ``clk_core`` runs, ``rst_core_n`` must be asserted within 150 ps after a
rising ``clk_core`` edge, as a reset controller on that clock does. The
assertion takes the five handshake outputs low before the next edge. With
``clk_core`` stopped it may be asserted at any time. It may be released at
any time, because the block releases the reset through its own synchronizer. ``rst_ahb_n`` must be asserted and released on
rising ``clk_ahb`` edges, as the AHB-Lite fabric does, because the front end
uses it directly as a synchronous reset. It is timed as an AHB input.

A reset of either domain alone leaves the other working. During a core reset
the AHB slave answers with ERROR, and it carries out transfers again whose
address phase is at the sixth ``clk_ahb`` edge after the release or later.
After an AHB reset alone, transfers wait with ``ahb_hreadyout`` low until the
crossing has restarted and then complete with OKAY. After power-up and after
every core reset, software writes all 512 station words and the rate table
before it enables the scan, because the SRAMs are not cleared. The mu_sched
interface gives the port behaviour in full.

Pins
====

Signal pins are on M4 on the west and east edges and on M5 on the north and
south edges. No pin uses M7. Coordinates are pin centres from the lower-left
corner of the die, read from run 12's final database; the MCS-spread
revision keeps every pin where the base has it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Placement
   * - west
     - ``qm_``, ``mac_``
     - 116
     - y 90.25 to 161.77 um, above the station banks
   * - north
     - ``snd_``
     - 76
     - x 68.65 to 72.78 um (control, address, data bits 31:0) and x 143.53
       to 151.69 um (data bits 63:32), over the two score channels
   * - east
     - ``tfb_``
     - 76
     - y 65.87 to 78.83 um, between the two output-queue macros
   * - south
     - ``ahb_``, clocks, resets, ``scan_``
     - 117
     - ``clk_ahb`` at x 104.17 um and ``clk_core`` at x 104.27 um,
       ``rst_core_n`` at 84.78 um and ``rst_ahb_n`` at 87.37 um, the
       ``ahb_`` pins within x 53.68 to 94.19 um and the ``scan_`` pins within
       x 53.58 to 86.41 um

Sample-bus bands on M7
======================

The radio's sample bus may cross the block on M7 from north to south. More
than one third of the M7 tracks are kept free for it in bands that repeat
every 11.52 um (180 tracks of 64 nm), counted from the west edge of the die.
In each period the first 62 tracks (x = 0 to 3.936 um within the period)
form a band, and the block places no M7 shape there, over macros included.
The die holds 19 bands, which reserve 1,178 of its 3,348 M7 tracks (35.2%).
The base's LEF of run 12 has 145 M7 obstruction rectangles, between
x 4.728 and 204.056 um, and the MCS-spread revision's LEF of run 13 has 144;
none of them reaches into a band. Every band runs the full height of the die. The chip's bus wiring
must stay inside the bands. The block uses no layer above M7 for signals.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal. Its
power pins are its M9 straps, 1.6 um wide, one ``VDD`` and one ``VSS`` strap in
every 23.04 um (nine ``VDD`` and ten ``VSS`` straps, read from run 12's final database), which span the
core from south to north. The chip connects
its supply to these straps on M9. The block uses M8 for its own horizontal
straps at the same pitch, so the chip places no M8 shape over the block.

The static IR drop inside the block is limited to 3% of 0.7 V (21 mV) on
each rail, from the M9 pins to every cell and macro. The chip's own drop down
to those pins adds to it and is the chip's budget.

The drop is measured by the sign-off power and IR checks, fed from the M9
pins at the typical corner, and the flow's final report runs no drop analysis
of its own. It is 1.82% (12.7 mV) on ``VDD`` and 1.80% (12.6 mV) on
``VSS``, at the power below. Each SRAM carries its Liberty power, which
its clock pin draws on every cycle, and the specification's 3 mW on top, so
the macros draw twice the 33 mW that the specification assumes. The figure is
an estimate, because the SRAM power rests on their abstract views. The
revisions' drop is the same to 0.01%, at 75.3 mW.

.. list-table:: Power behind the IR-drop figure (typical corner, 0.7 V)
   :header-rows: 1

   * - Part
     - Assumption
     - mW
   * - standard cells
     - activity of the sustained workload; 3.7 mW of it in the clock tree
     - 9.3
   * - SRAMs, Liberty
     - their Liberty power at the same activity, 2.5 to 5.0 mW each
     - 33.0
   * - SRAMs, allowance
     - 3 mW for each of the 11, all active at once
     - 33.0
   * - total
     -
     - 75.3

Scan
====

The block has full scan with nine chains. Chains 0 to 7 are on ``clk_core``
and balanced, and chain 8 is on ``clk_ahb``. The chains are stitched after
global placement and again by clock leaf after the clock tree. Chains 0
to 7 hold 941 flops each and chain 8 holds 101, spare flops included. The
placement revision puts its 12 new flops into chains 0 to 7 beside flops on
the same clock leaf, which gives 941, 941, 941, 942, 943, 942, 945 and 945
flops on chains 0 to 7 and 101 on chain 8. In shift, ``scan_mode`` is 1, ``scan_en``
selects shift, both clocks run at 100 MHz, and the resets are held inactive
by the tester. ``scan_mode`` bypasses the reset synchronizers, so the
reset pins drive the block's resets directly in test. Clock gates pass the
clock while ``scan_en`` is 1. Each chain has one clock, so no lock-up latch is
needed inside the block. The chain order, from ``scan_in`` to ``scan_out``,
is delivered beside the netlist of each revision.

Hand-off views
==============

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``mu_sched.gds``
     - layout of the routed block
   * - LEF
     - ``mu_sched.lef``
     - abstract with pins, the M7 bands left open and obstructions on the
       other layers
   * - Liberty
     - ``mu_sched_slow.lib``, ``mu_sched_typical.lib``, ``mu_sched_fast.lib``
     - timing model for each corner, each written in a session of its own
       with no driving cell on the inputs
   * - netlist
     - ``mu_sched.v``
     - Verilog of the routed block, with scan chains and power connections
   * - chain order
     - ``mu_sched.scan_chains.txt``
     - each flop with its chain, in order from ``scan_in`` to ``scan_out``
   * - spare map
     - ``mu_sched.spare_map.txt``
     - every spare cell with its cell, cluster, position, clock leaf, chain
       and use
   * - SPEF
     - ``mu_sched.spef``
     - parasitics of the routed block
   * - SDC
     - ``mu_sched.func.sdc``, ``mu_sched.shift.sdc``
     - constraints for ``func`` and ``shift``

``make flow-views`` writes the base's views into ``build/flow/views``, with
the spare map, and ``make eco-views`` the MCS-spread revision's into
``build/eco/views``. ``make metal-views`` writes the metal-only revision's
into ``build/eco/views_metal``, with a spare map whose last column gives each
used spare's role. ``make signoff`` builds all three. Both revisions have the same cell name, ``mu_sched``,
and the same pins, so the chip picks one set of views.

Estimates
=========

The following figures rest on estimates.

* Every timing figure through an SRAM, because the macros have only typical
  views and are derated by 10% for the slow corner: every slack on a path
  that starts or ends at an SRAM, and the Liberty views' arcs through the
  SRAMs.
* The SRAM power (Liberty power plus 3 mW each) and the static IR drop that
  rests on it.
* The standard-cell power, which comes from the power run with the
  workload's activity.

The cell count was planned at about 50,000. At ``LIST_DEPTH`` 40, the top of
the accepted range, the base has 50,444 placed cells with its 826 spares,
and 47,379 cells after synthesis.

What is signed off
==================

Release 1.3 (tag ``v1.3``) is signed off: in run 28, one ``make signoff``
from a clean checkout built the base with spares and both MCS-spread
revisions on it, gave SIGNOFF PASS for each with record passing against the
rows recorded from run 26's build, and ``signoff run --release`` passed on
each. Nothing stands in ``signoff/pending``.

Release 1.2 (commit 7c857f4) is signed off: in run 25, one ``make
signoff`` from a clean checkout built its three revisions and gave SIGNOFF
PASS for each, and ``signoff run --release`` passed on each. A host-fields
weight change between a station's count and its share gives out more or
less airtime than was charged in it (review row PR5).

Release 1.0 (commit ac58967) is signed off: in run 14, one ``make signoff``
from a clean checkout built both of its revisions and gave SIGNOFF PASS for
each, and ``signoff run --release`` passed on each.

Release 1.1 (commit 8b35d00) is signed off: in run 23, one ``make
signoff`` from a clean checkout built the base with spares and both
MCS-spread revisions on it, gave SIGNOFF PASS for each with record passing
against the rows of runs 21 and 22, and ``signoff run --release`` passed on
each. The way there: run 17's base with spare cells passed its sign-off but
was a mixed build (its placement repair ran at the old slew margin); run
20's clean rebuild failed the own spare check by 0.10 um, hold by 0.65 ps
and the fast corner's slew by 10.6 ps; the flow was fixed for each (commits
4303c2e and 26302f8); run 21 rebuilt the base from a clean checkout; run 22
repeated it and built both revisions on it, the metal-only revision after
four script fixes (see run 22's record).

LVS compares the GDS with the database with the SRAMs as black boxes: the kit
has no LVS deck, so the GDS's metal and vias were traced to the cells' pins
and no device was extracted. The SRAM timing and power are estimates (see
`Estimates`_).

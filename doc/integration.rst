============================
mu_sched integration notes
============================

``mu_sched`` is a hard block, placed once per radio. It is delivered flat as
one level with its routed database, GDS and the views listed under
`Hand-off views`_. The die is 214.272 x 165.780 um, with the core inset by
2.16 um on every side. The outline was derived from the synthesized area at
a list depth of 40 and holds for the placed database of run 02. The block
has been built through placement and is not signed off, so no view has been
delivered yet, and the delivered LEF will be the reference.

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
the two clocks is timed. The clock-domain crossing check of the sign-off passes
(run 06). No port is on a divided clock. The crossing's restart
after a core reset relies on ``clk_core`` being the faster clock, as it is at
the specified frequencies.

Port timing
-----------

Every input lands on a register and every output leaves one. The block keeps
the remainder of the cycle after the budgets below, which are measured from
the mean clock arrival at its port registers. The chip's clock tree must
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
   * - clocks, ``rst_core_n``, ``scan_``
     - south
     -
     - ``scan_in``, ``scan_out`` and ``scan_en`` 4 ns in shift

The block assumes that its inputs are driven by a BUFx2_ASAP7_75t_L or
stronger and that each output sees at most 4 fF.

Resets
======

``rst_core_n`` may be asserted at any time, and the block releases it
through its own synchronizer. ``rst_ahb_n`` must be asserted and released on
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
south edges. No pin uses M7. Coordinates are from the lower-left corner of
the die, as placed in run 02.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Placement
   * - west
     - ``qm_``, ``mac_``
     - 116
     - y 90.16 to 161.78 um, above the station banks
   * - north
     - ``snd_``
     - 76
     - x 59.85 to 72.87 um (control, address, data bits 31:0) and x 141.39
       to 154.36 um (data bits 63:32), over the two score channels
   * - east
     - ``tfb_``
     - 76
     - y 60.86 to 78.92 um, between the two output-queue macros
   * - south
     - ``ahb_``, clocks, resets, ``scan_``
     - 117
     - clocks within 3 um of x 107.14 um, the others within x 53.57 to
       160.70 um

Sample-bus bands on M7
======================

The radio's sample bus may cross the block on M7 from north to south. More
than one third of the M7 tracks are kept free for it in bands that repeat
every 11.52 um (180 tracks of 64 nm), counted from the west edge of the die.
In each period the first 62 tracks (x = 0 to 3.936 um within the period)
form a band, and the block places no M7 shape there, over macros included.
The die holds 19 bands, which reserve 1,178 of its 3,348 M7 tracks (35.2%,
run 02). Every band runs the full height of the die. The chip's bus wiring
must stay inside the bands. The block uses no layer above M7 for signals.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal. Its
power pins are its M9 straps, 1.6 um wide, one ``VDD`` and one ``VSS`` strap in
every 23.04 um (nine ``VDD`` and ten ``VSS`` straps in run 02), which span the
core from south to north. The chip connects
its supply to these straps on M9. The block uses M8 for its own horizontal
straps at the same pitch, so the chip places no M8 shape over the block.

The static IR drop inside the block is limited to 3% of 0.7 V (21 mV) on
each rail, from the M9 pins to every cell and macro. The chip's own drop down
to those pins adds to it and is the chip's budget.

The drop is measured by the sign-off power and IR checks, fed from the M9
pins at the typical corner, and the flow's final report runs no drop analysis
of its own. In run 06 it is 1.82% (12.7 mV) on ``VDD`` and 1.80% (12.6 mV) on
``VSS``, at the power below. Each SRAM carries its Liberty power, which
its clock pin draws on every cycle, and the specification's 3 mW on top, so
the macros draw twice the 33 mW that the specification assumes. The figure is
an estimate, because the SRAM power rests on their abstract views.

.. list-table:: Power behind the IR-drop figure (run 06, typical corner, 0.7 V)
   :header-rows: 1

   * - Part
     - Assumption
     - mW
   * - standard cells
     - activity of the sustained workload
     - 8.9
   * - SRAMs, Liberty
     - their Liberty power at the same activity, 2.5 to 5.0 mW each
     - 33.0
   * - SRAMs, allowance
     - 3 mW for each of the 11, all active at once
     - 33.0
   * - total
     -
     - 74.9

Scan
====

The block has full scan with nine chains. Chains 0 to 7 are on ``clk_core``
and balanced, and chain 8 is on ``clk_ahb``. The chains are stitched after
global placement and again by clock leaf after the clock tree. In run 06
chains 0 to 7 hold 926 or 927 flops and chain 8 holds 97. In shift, ``scan_mode`` is 1, ``scan_en``
selects shift, both clocks run at 100 MHz, and the resets are held inactive
by the tester. ``scan_mode`` bypasses the reset synchronizers, so the
reset pins drive the block's resets directly in test. Clock gates pass the
clock while ``scan_en`` is 1. Each chain has one clock, so no lock-up latch is
needed inside the block. The chain order is written beside the delivered
netlist.

Hand-off views
==============

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - layout of the routed block
   * - LEF
     - abstract with pins, the M7 bands left open and obstructions on the
       other layers
   * - Liberty
     - timing model for the slow, typical and fast corners, one file each
   * - netlist
     - Verilog of the routed block, with scan chains and power connections
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - constraints for ``func`` and ``shift``

make flow-views writes every view from the routed database, one corner a
session for the Liberty files. Run 06's views were written this way.
Two revisions are to be delivered, the base and the MCS-spread change, each
with its own views. The change keeps the clock tree, the pins and the outline
of the base revision, and it has not been built yet.

Estimates
=========

The following figures are planned values or rest on estimates, and the run
records replace them with measured figures as they become available.

* Every timing figure through an SRAM, because the macros have only typical
  views and are derated by 10% for the slow corner. This includes the slacks
  of run 02.
* The SRAM power of 3 mW each and the static IR drop that rests on it.
* The standard-cell power, which comes from the power run with the
  workload's activity.
* Every figure after placement. The clock tree, hold repair, scan stitching
  and routing will add cells and change the timing.

The cell count was planned at about 50,000. At ``LIST_DEPTH`` 40, the top of
the accepted range, placement gave 43,775 cells (run 02), about 12% under
the plan.

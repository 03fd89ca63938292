=========================================================================
12 Base rebuilt from an empty folder; revision routed in its own sessions
=========================================================================

This run has two parts.

* ``make signoff-base`` of commit fcb6fe4 (base flow, constraints and RTL
  of run 10) from an empty build folder, on 8 flow threads and 8 sign-off
  jobs. It took 86 min to GDS, the views, the own checks and the whole
  sign-off run. Every figure equals run 10's, and the sign-off run compared
  its main figures with ``runs/signoff.csv`` (recorded from run 10)::

     SIGNOFF PASS mu_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

* ``make eco-layout ECO_CORES=4`` of commit 950fe53 on that base, the first
  ECO whose route runs in sessions of its own (``eco/route.tcl``), then the
  revision's timing report, views and own checks, and its sign-off run. The
  revision is not signed off by it: its setup at the slow corner misses.

.. image:: images/11-eco.png
   :width: 600

The picture of the revision's final database is the same file as run 11's:
the placement is the same, cell for cell.

Netlist patch and placement
===========================

The patch gave the same result as run 11, as its inputs were the same in
content::

   [INFO FLW-0966] Placed 285 new cells, at most 8.3 um from their logic; 0 base cells moved.
   [INFO FLW-0968] Chains of 926, 927, 926, 928, 928, 928, 931, 930, 97 flops; new flops by chain: 0, 0, 0, 1, 2, 1, 5, 3.
   [INFO FLW-0970] 1376 nets rerouted: 731 with changed pins, 645 crossing new cells (79 clock nets).
   [INFO FLW-0975] ECO: 285 instances added, 0 moved, 0 resized, 36 removed, 1376 nets rerouted.

Routing
=======

The first route session went from 4,264 to 270 violations in two
iterations and stopped with DRT-1231 on
``u_sorter_dl.g_entry[30].entry_q[41]/SE`` in its second optimization
iteration, as in run 11. That flop and every cell within 2 um of it are base
cells, untouched by the patch; its SE net (``net8020``) carries the scan
enable. The script destroyed that net's wires, wrote the database and ended
the session. The router had written none of its work back to the database
before the error, so the second session routed all the changed nets again,
and ``net8020`` with them::

   [INFO FLW-0972] Detailed route left 0 violations.
   [INFO FLW-0976] Route of the revision ended with 0 violations.

It went from 4,295 violations after the first iteration to 7 and then 0,
in 29 min 29 s on 4 threads. The antenna check after it found no violation,
so no repair round ran. The first session took 16 min 17 s to the error.
The whole ECO stage, from the patch to GDS, took 82 min on 4 threads beside
other runs.

Timing and own checks
=====================

The timing report (``make eco-timing``, one session for each mode and
corner, with the final report's parasitics):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, slow
     - -24.9 ps, 23 endpoints
     - +7.0 ps
   * - func, fast
     - +279.3 ps
     - +3.2 ps
   * - shift, slow
     - +4,891.4 ps
     - +7.0 ps

Every failing endpoint is in ``u_packer.group_mask_q``. The worst path::

   u_packer.row_dl_q$_SDFF_PN0_/QN   fanout 66, 54.4 fF, slew 691 ps, 324.7 ps
   mcs_spread_84507/Y (OA222x2)      196.5 ps
   ... six more new gates, the accept join and the base's group-mask logic
   u_packer.group_mask_q[48]/D       slack -24.9 ps

The reference netlist reads the packer's three row registers (``row_dl_q``,
``row_ul_q``, ``row_memory_q``) straight from their outputs in 64 new gates
each. In the base each of those outputs drives 2 loads, the repaired buffer
trees behind them. The patch joined the 64 new loads to each output net
directly, and no repair ran after it, so the flops drive 54 fF through a
691 ps edge. The loop check (``make eco-own-checks``) measured the same:
group mask -24.9 ps, user count 12.6, stream count 145.0, accept fanout
171.5, list pointer 196.6 and RU position 433.2; limit 100 ps. It failed, and
stopped the own checks after the reset X simulation, the scan shift
simulation (chains of 926 to 931 flops and 97), the SLVT share (7.78%) and
the floorplan and chain checks had passed.

Commit 6afc7c3 runs the flow's slew and capacitance repair inside the patch,
on the nets whose pins changed and on the new cells, with every other net and
every base cell held by dont-touch (run 13).

Sign-off
========

``signoff run signoff/mu_sched_eco.toml`` on this revision (run by hand
after the own checks had stopped)::

   SIGNOFF FAIL mu_sched_eco (not signed off): 27 passed; failed: slack, electrical, record

* slack: setup -24.9 ps at SS in ``func``, 23 of 16,816 endpoints, the
  paths above. Hold +3.2 ps.
* electrical: 201 pins over the slew limit (worst 0.71 ns at SS, limit
  0.32 ns), the new gates behind the row registers, and the three row
  registers' outputs over their capacitance limit (worst 54.5 fF at SS,
  limit 46.1 fF).
* record: ``runs/signoff.csv`` has no row for ``mu_sched_eco`` yet.

Every other check passed, among them frozen (ports, pins, pin order,
outline and clock tree, with the 12 new flops excepted), equivalence of the
final netlist with the reference synthesis and with the patched RTL, DRC,
LVS, routing, the IR drop and the instance goal (285 added plus moved, at
most 400). 44,343 cells, 6,650 um2 of cell area.

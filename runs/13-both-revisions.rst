=======================================
13 Both revisions from a clean checkout
=======================================

This run is ``make signoff`` of commit 6ad4fba in a fresh clone with an
empty build folder, on 8 flow threads and 8 sign-off jobs, and then ``make
eco-signoff`` of commit 6afc7c3 in the same clone and build folder.

* The base part (flow to GDS, views, own checks and the whole sign-off run)
  took 1 h 48 min and gave SIGNOFF PASS for ``mu_sched``, with every figure
  equal to runs 10 and 12::

     SIGNOFF PASS mu_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  ``signoff run signoff/mu_sched.toml --release`` on the same database passed
  too (29 passed, release bars met).
* The revision's part of that ``make signoff`` ran the ECO of commit 6ad4fba,
  which joins the new gates straight to the row registers. Run 12 showed
  that this misses setup, so the part was stopped by hand during its route,
  the clone was brought to commit 6afc7c3 (the slew and capacitance repair of
  the joined nets; commits after 6ad4fba change only the ECO's scripts and
  documents, none of the base's inputs), and ``make eco-signoff`` ran in the
  same build folder, on the base that the first part had built.

One uninterrupted ``make signoff`` of a single commit that builds both
revisions has therefore not been run.

.. image:: images/13-eco.png
   :width: 600

The MCS-spread revision's final database; the new cells are drawn in grey
among the packer's and ``cfg_regs``' cells. The base's picture is run 10's
(``images/10-final.png``): its database is the same.

Base
====

Every figure of the sign-off run equals run 12's, which equal run 10's:
setup +33.8 ps SS, hold +3.3 ps FF, 44,094 cells, 6,618 um2 of cell area,
IR drop 1.82% (estimate), power 74.7 mW (estimate), clock slew 42.9 ps.
The record check compared them with ``runs/signoff.csv`` and passed. The
run record of run 10 gives the base's figures in full.

Revision: patch and repair
==========================

The ECO ran on 4 threads (``ECO_CORES``, whose value the base's ECO round in
``flow/eco.mk`` sets first)::

   [INFO FLW-0963] Cones: 273 gates to copy, 354 nets joined to the base.
   [INFO FLW-0965] Swept 36 dead gates: ...
   [INFO FLW-0959] Repair of the joined nets added 19 cells.
   [INFO FLW-0966] Placed 304 new cells, at most 8.3 um from their logic; 0 base cells moved.
   [INFO FLW-0968] Chains of 926, 927, 926, 928, 928, 928, 931, 930, 97 flops; new flops by chain: 0, 0, 0, 1, 2, 1, 5, 3.
   [INFO FLW-0970] 1402 nets rerouted: 750 with changed pins, 652 crossing new cells (81 clock nets).
   [INFO FLW-0975] ECO: 304 instances added, 0 moved, 0 resized, 36 removed, 1402 nets rerouted.

The repair found 3 slew and 3 capacitance violations, on the outputs of
``u_packer.row_dl_q``, ``row_ul_q`` and ``row_memory_q``, and inserted 19
buffers on those three nets. No base cell was resized: every base cell and
every net whose pins had not changed was held by dont-touch during the
repair. The sign-off run's own count is 1,633 nets changed against the base
(it counts every net whose wires differ).

Revision: routing
=================

The first route session went from 4,060 to 316 violations and stopped with
DRT-1231 on ``u_sorter_dl.g_entry[30].entry_q[41]/SE``, the same base pin
as in runs 11 and 12. The second session, after that net's wires were
destroyed, went from 4,095 to 313, 147 and 0 violations in 27 min on 4
threads::

   [INFO FLW-0976] Route of the revision ended with 0 violations.

The antenna check found no violation. The whole ``make eco-signoff``, from
the reference synthesis to the end of the first sign-off run, took 1 h 54
min.

Revision: timing and own checks
===============================

.. list-table:: ``make eco-timing``, one session for each mode and corner
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, slow
     - +33.5 ps (a sorter insertion path, as in the base)
     - +7.0 ps
   * - func, fast
     - +279.6 ps
     - +3.3 ps
   * - shift, slow
     - +4,891.4 ps
     - +7.0 ps
   * - shift, fast
     - +5,289.8 ps
     - +3.3 ps

The path that missed by 24.9 ps in run 12 now has +228.6 ps: the row
register drives 3 loads (3.5 fF, 79.7 ps) and four buffers carry its value to
the new gates.

Own checks (``make eco-own-checks``), all passed:

* packing loop, slow corner: group mask 228.6 ps, stream count 399.4, RU
  position 432.6, user count 267.3, list pointer 197.7 (from
  ``tfb_req_valid``), accept fanout 425.5; worst 197.7 ps, limit 100. The
  descriptor data beside the loop, not judged: 55.7 ps.
* reset X simulation of the patched RTL; scan shift simulation through
  every chain of the final netlist (120,336 stage samples); SLVT 3,451 of
  44,362 cells (7.78%); floorplan check on the final database, with chains
  0 to 7 of 926 to 931 flops, 5 apart (limit 16), and chain 8 of 97.

Revision: sign-off
==================

The first sign-off run (the last step of ``make eco-signoff``)::

   SIGNOFF FAIL mu_sched_eco (not signed off): 29 passed; failed: record

``record`` failed because ``runs/signoff.csv`` had no row for
``mu_sched_eco``. ``signoff run --release --record`` was refused (a release
compares with the record, so the record is written in a run of its own).
``signoff run signoff/mu_sched_eco.toml --record`` on the same database
then gave::

   SIGNOFF PASS mu_sched_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and ``signoff run signoff/mu_sched_eco.toml --release``::

   SIGNOFF PASS mu_sched_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - setup, func
     - +33.5 ps SS, +222.8 ps TT, +282.2 ps FF
   * - hold, func and shift
     - +14.6 ps SS, +9.5 ps TT, +3.3 ps FF
   * - shift mode setup
     - +4.88 ns SS
   * - clock slew
     - 42.9 ps at TT (limit 60), 0 of 7,539 pins over
   * - port skew, clk_core
     - 30.1 ps SS (limit 55.6), 372 port registers
   * - data slew
     - 0 pins over; worst 0.2813 ns SS (limit 0.32)
   * - frozen
     - ports, pins, pin order, outline and clock tree: 0 changes against
       the base's final database (the 12 new flops excepted)
   * - goal
     - 304 instances added plus moved (at most 400)
   * - equivalence
     - 7,539 of 7,539 registers and 103 of 103 outputs proved equal to the
       reference synthesis; 7,684 registers' next states proved equal to the
       patched RTL
   * - bench, coverage, mutants
     - 12 runs pass, ``mcs_spread`` after ``registers``; lines 100%,
       branches 99.58%; mutants 30 of 30 and 20 of 20 caught
   * - IR drop (estimate)
     - 1.82% VDD, 1.80% VSS (limit 3%)
   * - power (estimate)
     - 74.8 mW, workload run
   * - DRC, LVS
     - pass; LVS with the SRAMs as black boxes (the kit has no LVS deck: the
       GDS's metal and vias were traced to the cells' pins)

The revision has 44,362 cells (7,539 registers) and 6,653 um2 of cell area.


===============================================================
24 Arbitration, share and core reset mended: the three layouts
===============================================================

Three defects of release 1.1 were mended in commit 2daaba4, after the
specification, model and bench in commit 88dff3d:

* Under an update and a report on every read slot, the scan read one station
  every three cycles, because the arbiter kept one turn bit per bank and the
  scan, losing the slot of the bank it needed, also lost the next slot of the
  other bank. The turn is now one balance over both banks.
* A scan's share q, divided by that scan's weight sum W, was given to the
  stations backlogged in the next scan, and a scan with W of 0 dropped its
  dividend. The station word's ``share_due`` bit now marks the stations that
  a scan counted, and the next scan gives weight x q to exactly those; with W
  of 0 the dividend is carried whole.
* The five core handshake outputs were gated only by the core reset
  synchronizer's output, so the paths from ``rst_core_n`` ran through the
  synchronizer's clear arc, and ``rst_core_n`` had no budget on
  ``clk_core``. With the new budget of 150 ps alone, OpenSTA found no path
  from ``rst_core_n`` to the outputs at the tree stage ("No paths found"),
  because it does not follow a clear arc unless told to, and the sign-off's
  timing does not. The gate now also takes the pin itself.

Bench
=====

On release 1.1 with the new model and bench::

   scan took 1588 cycles with an update at every read slot, limit 1119 (580 without traffic)
   scan 2 with W 100: debts sum to -1220020, expected -622020 (start -120389 less q 5016 x W plus R 31)
   scan 3 with W 30000: debts sum to 148603587, expected -776813

On commit 2daaba4 every one of the twelve bench runs passes;
``scan_contention`` took 1,084 cycles against a limit of 1,126 (587 without
traffic), and ``share_balance`` held the sum after all six scans, the scan
with W of 0 carrying R = 638,233 into the next dividend. Mutants: 30 of 30
caught; coverage 100% of lines and 99.37% of branches. The one branch that no
run reaches is the carry's saturation at 2^32 - 1 with nothing backlogged.

Base
====

A clean clone of commit 2daaba4 ran ``make signoff`` (8 flow threads). The
base's flow, views and own checks passed in 88 minutes: 45,916 placed cells
with 826 spares, setup +31.6 ps at the slow corner, hold +1.7 ps at the fast
corner, SLVT 9.02%, loop 150.4 ps on the list pointer and 244.0 ps on the
group mask, chains of 935 and 936 flops and 101. The flow's hold repairs
inserted 1,857 and 178 buffers (RSZ-0032).

The sign-off passed every check but ``record``::

   PASS  slack        42 of 42 items passed, 113 s
   PASS  crossings    8 of 8 items passed, 136 s
   FAIL  record       16 of 18 items passed, 0 s
   excepted_endpoints | 1814, recorded as 1786 (within 0.02)
   wire_length_um | 2.9308e+05, recorded as 3.2237e+05 (within 6.45e+03)
   SIGNOFF FAIL mu_sched (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Both figures moved as the change makes them move: the exceptions on
``rst_core_n`` now end at registers only, and the new netlist placed with
9% less wire. ``make signoff`` stops at the base's failure, so the two
revisions were run by hand in the same build folder, and
``signoff run signoff/mu_sched.toml --record`` renewed the base's row.

Core reset to the handshake outputs
-----------------------------------

The sign-off's timing times each path from ``rst_core_n`` to the five
outputs against the output budgets (``sta.tsv`` of the slow, typical and fast
corners, func mode)::

   slack  max  output setup  1  0.070692  snd_wr_ready    rst_core_n
   slack  max  output setup  1  0.126299  qm_upd_ready    rst_core_n
   slack  max  output setup  1  0.126634  mac_air_ready   rst_core_n
   slack  max  output setup  1  0.172264  tfb_desc_valid  rst_core_n
   slack  max  output setup  1  0.177971  tfb_req_ready   rst_core_n

At the typical and fast corners the same five paths have +140.8 to +266.5 ps
and +181.0 to +316.1 ps, and they are the worst output paths there. The
worst of them at the slow corner, from the report of the flow's SPEF::

   Startpoint: rst_core_n (input port clocked by clk_core)
   Endpoint: snd_wr_ready (output port clocked by clk_core)
                      327.0  327.0   clock network delay (propagated)
                      150.0  477.0 ^ input external delay
     5    4.1   29.2   29.4  509.2 ^ input295/Y (BUFx2_ASAP7_75t_L)
     2    1.1   17.1   14.6  523.8 v _42958_/Y (INVx1_ASAP7_75t_L)
     2   13.0   69.1   52.7  576.5 v _74052_/Y (AO21x2_ASAP7_75t_L)
     1    0.6   28.7   33.8  610.3 ^ _74054_/Y (NOR2x1_ASAP7_75t_L)
     1   12.4   84.5   49.5  659.8 ^ place6201/Y (BUFx2_ASAP7_75t_L)
     1    4.8   36.1   63.6  723.4 ^ output418/Y (BUFx2_ASAP7_75t_L)
                     -610.0  795.0   output external delay
                              70.7   slack (MET)

Hold at these outputs is judged on every path to them. The worst at the fast
corner starts at each output's own register (+58.9 to +83.1 ps). The
crossing check passes with the pin on the gates, since its reset scheme
judges the registers that the raw reset reaches, which are the two
synchronizers.

Base row recorded
-----------------

``signoff run signoff/mu_sched.toml --record`` on the same build gave the
same figures and wrote the base's row::

   figures: ... synth_cells=41997 ... cell_area_um2=6719.5 wire_length_um=2.9308e+05 power_mw=74.987
     period_ns=1.111 setup_slack_ns=0.031577 hold_slack_ns=0.001678 ... excepted_endpoints=1814
   SIGNOFF PASS mu_sched: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. image:: images/24-final.png
   :width: 600

Metal-only revision
===================

The binding script had been written against release 1.1's netlist, and the
new synthesis gave other gates at two joins. Each stop and its fix, in
order, all in run 24's build folder:

.. list-table::
   :header-rows: 1

   * - Stop
     - Cause
     - Fix (commit)
   * - ``FLW-1000 The D input of u_cfg_regs.host_resp_rdata[12] is not driven by an OA211``
     - bit 12's D is now an AOI211 whose A1 and A2 are its QN and the hold
       term; the handshake gate also put a second AO21 on the reset
       synchronizer
     - the hold term is the net ANDed with the register's own QN, and
       core_rst is the AO21 whose inputs its AOI21 complement shares
       (7650290)
   * - ``FLW-0808`` route, M2 shorts at (143.19, 120.19) and (81.53, 57.15)
     - held M2 wires over the output pins of ``spare_r4c4_xnor2_0`` and
       ``spare_cfg_nand2_0``
     - both named in ``METAL_EXCLUDE`` (097841f)
   * - ``FLW-0808`` route, spacing at (81.17, 57.01)
     - the same wires over ``spare_cfg_nand2_1``
     - named too (7094cb5)
   * - ``FLW-0833 Changed net spare_packer_flop_1_qn has wires above M4``
     - a spare flop's scan link was routed above M4 in the base
     - spares whose output net reaches above M4 are left out, four here
       (ffb4055)
   * - ``FAIL loop: worst slack 87.6 ps is below 100 ps``
     - the patch's round-start loads hang on one inverter of the base,
       ``_45486_`` (fanout 2 to 14, slew 139 ps)
     - listed in ``signoff/pending`` (727f8f5); not mended

Then::

   [INFO FLW-1001] Bound 102 patch cells to spares: 12 SDFHx1_ASAP7_75t_L, 19 INVx1_ASAP7_75t_L, ...
   [INFO FLW-0835] 155 changed nets spliced, 2369.51 um of wire.
   [INFO FLW-0839] Rule check in 71.533 39.185 185.334 124.167 um: 78 violations before the splice, 78 after, 0 of the new ones within one net.
   check-loop-metal: listed miss
   SIGNOFF PASS mu_sched_metal: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The sign-off ran with ``--record`` and wrote the revision's row. Setup is
+11.8 ps at the slow corner (from ``tfb_req_valid`` to
``u_packer.cand_q[11]``, through the same inverter), hold +1.7 ps at the
fast corner, no cell changed.

Placement revision
==================

The first layout (from commit 2daaba4's ECO script) placed 302 cells, 0
moved, 32 removed, and routed to 0 violations. Its loop check found 97.5 ps
on the list pointer from ``tfb_req_valid``: the reference netlist reads the
request valid, and the ECO joined those five loads to the port net itself,
ahead of its hold buffer and input buffer (fanout 1 to 6, 14.8 fF, slew
74 ps), which also costs the hold buffer 18 ps. The miss was listed and the
sign-off run with ``--record``, which failed three checks (every other check that
had ended passed, slack, crossings, frozen and equivalence among them)
before it was stopped::

   FAIL  electrical   12 of 13 items passed, 151 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: tfb_req_valid
   FAIL  lvs          6 of 7 items passed, 230 s
           fail wells: 1 n-wells reach no tap (fill every row): 76.14,49.95 um
   FAIL  drc          3 of 5 items passed, 1982 s
           fail rule/WELL.W.1: 1 of 'Min. horizontal width of WELL : 108nm' at (75.52, 49.88) in mu_sched; stock blocks have none

The well items point at sites of gates that the ECO swept as dead (for
example ``_68199_``, ``_68205_``, ``_68229_`` and ``_68230_`` near that
point): the ECO restored the old fill and filled beside new cells, but
left those sites empty, which split the n-well. Commit 74bd89c joins new
loads of an input behind its hold and port buffers, and fills the swept
gates' free sites. Its layout::

   [INFO FLW-0969] 407 fill cells gave way to new cells, 511 fill cells added beside them.
   [INFO FLW-0975] ECO: 302 instances added, 0 moved, 0 resized, 32 removed, 1338 nets rerouted.
   [INFO FLW-0976] Route of the revision ended with 0 violations.
   loop list pointer     14 registers  slack   125.4 ps  at u_packer.decide_valid_q$_SDFF_PN0_/D  from tfb_req_valid (port)
   OPENS PASS: every driver with a load has its net's parasitics to every pin (1334 drivers with no load have none).

The route needed no retry session this time. Every own check passed (SLVT
9.06%, chains of 935 to 941 flops and 101, shift simulation), and the loop
is back above 100 ps, so its pending row was removed. The sign-off of this
layout, with ``--record``, had passed 16 checks when this record was
written, electrical (port buffers) and LVS (wells) among them, so those
pending rows were removed as well; DRC, bench, coverage, mutants, gate
simulation, RTL, power, IR and macros had not ended::

   PASS  frozen       6 of 6 items passed, 147 s
   PASS  equiv        6 of 6 items passed, 161 s
   PASS  electrical   13 of 13 items passed, 197 s
   PASS  slack        42 of 42 items passed, 200 s
   PASS  lvs          7 of 7 items passed, 222 s
   PASS  crossings    8 of 8 items passed, 629 s

Not run or not closed
=====================

* One uninterrupted ``make signoff`` of the head from a clean checkout.
* The sign-off of the placement revision's second layout, and its row.
* The 100 ps of the own loop check in the metal-only revision (listed).
* ``signoff run --release`` on any revision.

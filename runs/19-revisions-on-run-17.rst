=========================================================
19 Both MCS-spread revisions on run 17's base with spares
=========================================================

Both revisions of the MCS-spread rule were built on run 17's base, each on
4 threads, with the scripts of commits 1baab5d (first pass) and 6726420
(second pass of the metal-only revision). That base passed its sign-off but
is a mixed build (see run 17's correction), so this run shows what the two
procedures give; it is not a release. The base was not rebuilt.

Placement revision
==================

``make eco-layout eco-timing eco-views eco-own-checks ECO_CORES=4`` and
``signoff run signoff/mu_sched_eco.toml -j 4`` on run 17's base. The repair
of the joined nets met RSZ-3006 again and released the held loads::

   [WARNING FLW-0958] u_packer.cand_q\[13\]$_DFFE_PP_ released for the repair of _00244_ after RSZ-3006.
   [INFO FLW-0959] Repair of the joined nets added 22 cells.
   [INFO FLW-0975] ECO: 307 instances added, 0 moved, 0 resized, 36 removed, 1427 nets rerouted.

The first route session stopped with DRT-1231, on another pin than in runs
11 to 14, and the second session from the retry database ended clean::

   [ERROR DRT-1231] Pin u_sorter_ul.g_entry\[7\].entry_q\[42\]$_DFF_P_/SE does not have access point
   [INFO FLW-0977] DRT-1231: the route goes on in a new session from 5_eco_retry.odb.
   [INFO FLW-0976] Route of the revision ended with 0 violations.

So DRT-1231 is not tied to one pin or to the old base; the retry step handles
it. Timing on the extracted parasitics::

   [INFO FLW-0980] func, slow: setup 16.0 ps (TNS 0.0), hold 10.2 ps (TNS 0.0).
   [INFO FLW-0980] func, fast: setup 276.4 ps (TNS 0.0), hold 1.2 ps (TNS 0.0).

Run 16's hold miss (-5.5 ps on ``u_score_mem.word_last_q``, on run 15's base)
did not recur: that path keeps +11.7 ps at the slow corner here. Every own
check passed. The loop check gave its lowest figure on the group mask::

   loop group mask       64 registers  slack   101.3 ps  at u_packer.group_mask_q[48]$_SDFFE_PP0P_/D  from u_packer.row_memory_q$_SDFF_PN1_/QN
   loop list pointer     14 registers  slack   193.2 ps  at u_packer.decide_valid_q$_SDFF_PN0_/D  from tfb_req_valid (port)

That is 1.3 ps above the specification's 100 ps. The path was read: the row
register ``u_packer.row_memory_q`` reaches the new logic through seven
buffers in series that the repair of the joined nets added (240 ps), and it
is launched from an ungated leaf (336.6 ps) while the group mask is captured
on the gated mask clock (256.3 ps after the edge), 80 ps of skew against the
path. In run 14 the same loop had 228.6 ps.

The sign-off::

   SIGNOFF PASS mu_sched_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with 307 cells added, 36 removed, none moved or resized, 1,693 nets whose
wires differ from the base, equivalence with the reference netlist and with
the RTL proved for every register, setup +16.0 ps (the sorter insertion path
into ``u_sorter_dl.g_entry[24].entry_q[42]``, as in the base), signal slew
272.1 ps and clock slew 49.9 ps.

Metal-only revision
===================

``make metal-layout metal-timing metal-views metal-own-checks METAL_CORES=4``
on run 17's base, then ``signoff run signoff/mu_sched_metal.toml -j 4``. It
took three changes to route clean and one to pass the views, and its first
sign-off showed two more faults, whose fixes were run again.

Route. With the held wires as obstructions the scratch route stopped after
20 iterations with 7 violations on M3, all at x 146.5 to 146.7 um and y 106.3
to 108.0 um against VDD and VSS: the column of the power grid's via stacks
from M2 to M5 under an M5 strap through the packer cluster. The grid's M3 and
M4 via pads near the changed nets are now obstructions too (18,608 shapes)::

   [INFO FLW-0813] 18608 power grid shapes on M3 and M4 near the changed nets held as obstructions.

The next route went from 732 to 4 violations and stayed there: shorts of
``mcs_metal__079_``, driven by ``spare_packer_oai21_6/Y``, to a VDD pad beside
that pin. A spare's output is open in the base, so the base's router never
reached it. The binding now leaves out a spare whose output pin lies within
0.2 um of a grid via's M3 pad::

   [INFO FLW-1010] 123 spares left out, their output pin within 0.2 um of a grid via's M3 pad: ...

The patch still bound all 97 cells in its own clusters, and the route went
786, 373, 178, 76, 11, 11 and 0 violations. The splice found that three tie
nets the patch had emptied and removed were not on its list; the list of
removed nets was added to it (later withdrawn, below). Then::

   [INFO FLW-0835] 136 changed nets spliced, 1769.88 um of wire.
   [INFO FLW-0836] Changed nets on M2: 250.99 um.
   [INFO FLW-0836] Changed nets on M3: 926.68 um.
   [INFO FLW-0836] Changed nets on M4: 592.20 um.
   [INFO FLW-0838] 45642 other nets keep their wires exactly.
   [INFO FLW-0839] Rule check in 70.199 33.747 187.764 117.374 um: 107 violations before the splice, 107 after.

Timing: setup +16.3 ps at the slow corner, hold +0.9 ps at the fast corner,
in both modes. The views stopped at the spare map, which reads one field for
a spare's use, on the binding's ``patch _369_``; the binding now writes
``patch:_369_``. Every own check then passed; the loop check gave 161.8 ps on
the group mask and 173.5 ps on the list pointer.

First sign-off::

   SIGNOFF FAIL mu_sched_metal (not signed off): 26 passed; failed: equiv, rtl, goals, record; not applicable: antenna, rebuilt, levels, faults

- frozen passed with 0 changes in base_layers, ports, pins, pin_order,
  outline and clock_tree and on every layer from V4 to M9, with 139 nets
  rerouted: no mask above M4 changed, and no cell moved (SR1, SR3).
- goals failed on ``metal_cells_changed`` = 3: the sign-off counted the three
  tie cells whose nets the patch had removed as removed cells. Tie nets with
  no load left now keep their tie cell and lose only their wires.
- equiv failed on ``u_cfg_regs.host_resp_rdata[12]`` to ``[15]`` only: their
  next states differ from the reference netlist. Every other register,
  output, clock, reset and macro input was proved equal. The read-back ORed
  the field into the old D nets under ``pack_cfg_selected``. In the base and
  the reference both, the one-hot host state is decoded for the select by
  its IDLE bit alone, while the response register's hold term checks the
  other bits too; on an unused code both decode true, the register holds,
  and the OR still adds the field. The placement revision met the same
  difference with its first OR read-back (the comment in
  ``eco/mcs_spread.tcl``). The OR now also needs the register's hold term
  to be false, which the patch reads at the A1 net of bit 12's D gate.
- rtl failed on 4,386 registers, with the field and span copy among the
  registers without a partner. Whether this follows from the same
  difference was not established.
- record failed: ``runs/signoff.csv`` has no row for ``mu_sched_metal``.

The bench and the gate-level runs of the final netlist passed every test,
``registers`` and ``mcs_spread`` included, from four start states.

Second pass (commit 6726420's patch). The lean patch is now 12 flops and 86
gates; the binding used 98 spares (12 SDFHx1, 19 INVx1, 16 NAND2x1, 22
OAI21x1, 7 NOR2x1, 2 XOR2x2, 3 XNOR2x2, 14 AOI21x1, 3 AOI22x1; cfg 27, packer
71) and changed 141 nets, routed in 996, 206, 241, 57, 16 (four times) and 0
violations, 1,786.33 um of wire on M2 to M4 (238.18, 953.75 and 594.40 um),
with 45,641 other nets keeping their wires. Setup +16.2 ps, hold +1.0 ps at the
fast corner. Its sign-off:

::

   SIGNOFF FAIL mu_sched_metal (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

equiv and rtl now pass (every register, output, clock, reset and macro
input proved equal to the reference netlist and to the RTL), as do frozen
(0 changes in every kept item and on V4 to M9, 141 nets rerouted) and goals
(``metal_cells_changed`` = 0). So the rtl failure of the first pass followed
from the read-back too. The port check found 0 of 372 port registers over the
clock budget (largest 29.9 ps, a station bank register), the worst signal
slew was 294.9 ps at the slow corner on a changed net
(``spare_packer_nand2_20/A``), setup +16.2 ps and hold +1.0 ps. Only record failed, as the revision had no row in
``runs/signoff.csv``. The own checks passed on this database; the loop
check gave 172.1 ps on the group mask and 173.8 ps on the list pointer, and
the chains are those of the base (933 or 934 flops on chains 0 to 7, 101 on
chain 8).

``signoff run signoff/mu_sched_metal.toml -j 4 --record`` on the same
database then wrote the revision's row to ``runs/signoff.csv`` (commit
76c564f carries it)::

   SIGNOFF PASS mu_sched_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with the same figures: setup +16.2 ps, hold +1.0 ps, 0 cells changed, 141
nets rerouted, power 75.1 mW (estimate), wire length 317,322 um.

.. image:: images/19-metal.png
   :width: 600

The picture shows the base's cells by unit, the spares (gold, red where
bound) and the changed wires (dark blue) from the ``cfg_regs`` cluster to
the packer cluster.

=======================================================
08 Chains stitched by clock leaf, join nets kept
=======================================================

This run is the flow of commit a7d6b09 to GDS, in build/keep, on 8 threads:
the RTL with the join nets of the MCS-spread change kept through synthesis,
and the scan chains stitched again by clock leaf after the tree. Only the
slack, clocks and electrical checks of the sign-off were run on it, and the
own join-net check. It served as the base on which the ECO script was
written.

.. image:: images/08-final.png
   :width: 600

Hold buffers
============

Run 06's final database holds 2,545 hold buffers (instances named ``hold*``;
the 3,255 of run 04's record was that run's count). Traced from each buffer to
the pins it feeds and, where it feeds both kinds, settled by its worst hold
path: 1,081 sit on shift paths (875 feeding only SI pins, 867 of them from a
scan flop's QN and 8 from a scan input, and 206 mixed) and 1,464 on functional
paths.

The chains were ordered at global placement, so the tree then put neighbours
on different leaves (4,838 links between leaves). The chains are now stitched
again after the tree and before hold repair: flops are grouped by the net on
their clock pin, the groups are cut into eight strips of 926 or 927 flops,
the next group is chosen by distance plus 3 um for every ps by which its leaf
is later, and flops within a group by nearest neighbour. Links between leaves
fell to 692. The clock-tree stage, on run 07's placement:

.. list-table::
   :header-rows: 1

   * - Clock-tree stage
     - Run 06
     - Run 07 placement, old stitching
     - Run 07 placement, new stitching
   * - hold buffers
     - 2,458
     - 2,529
     - 1,713
   * - on shift paths
     - 1,078
     - 1,127
     - 115
   * - cell area, macros aside (um2)
     - 7,119.9
     - 7,127.6
     - 7,044.6
   * - setup WNS slow / fast, func (ps)
     - +19.9 / +306.5
     - +15.0 / +309.3
     - +14.9 / +309.4
   * - hold WNS slow / fast, func (ps)
     - +9.5 / +2.7
     - +16.4 / +4.4
     - +19.0 / +4.7
   * - hold WNS slow / fast, shift (ps)
     - +9.5 / +2.7
     - +16.4 / +4.4
     - +17.1 / +4.7

The flop-to-flop chain wire grew from 12.7 to 20.2 mm, about 3% of the
wire. The shift simulation passes on the new order and fails on the old one.
In this run's final database there are 1,426 hold buffers, against 2,665 in
run 07.

Sign-off checks run
===================

Setup +26.8 ps at the slow corner; clocks pass (clock slew under 60 ps); data
slew passes. Hold missed on the scan inputs alone::

   OPEN  slack  hold/func/FF: -0.0116 ns, scan_in[7] to u_sorter_ul.g_entry[6].entry_q[5]/SI

Sign-off hung the input budget on a register at 167 ps of latency, the first
flop of chain 7 sits at 206 ps behind a clock gate, and the path is one port
buffer. Run 09 gives the scan inputs 50 ps of hold pessimism in the flow's own
constraints, so that the flow's hold repair covers the difference between its
reference register and sign-off's.

Join nets
=========

``make check-join`` passed on the synthesized netlist and failed on the final
database: ``u_packer.start`` was gone. Synthesis had joined the kept net to the
net of the same value by a buffer, and the placer's buffer removal kept the
other name. The floorplan hook now removes that buffer itself and gives the
merged net the kept name (commit 0ceb4a3); tried on this run's floorplan
database followed by the placer's buffer removal, all four nets stayed, with
``u_packer.start`` driving 41 loads.

Cells
=====

The final database holds 41,600 cells against 48,124 in run 07, with 6,486
um2 of cell area against 7,008. The clock tree and hold repair account for
1,239 of the difference; the rest is synthesis mapping the same logic to fewer
cells (fewer AO221, OR3, NAND2 and AO222, more AND3 and AOI221) after the RTL
changes of this run. Nothing was cut or padded.

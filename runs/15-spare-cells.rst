===================================
15 Base with spare cells, first run
===================================

This run builds the base with spare cells (commit 7d281d1 in content), from
the synthesis and floorplan of run 14 through placement, clock tree, route
and finish on 8 threads, and then signs it off. The flow took 52 min.

The spare stage runs after global placement and before the chains are
stitched::

   [INFO FLW-0991] Placed 796 spare cells in 42 clusters at a pitch of 30.0 um.
   [INFO FLW-0942] Stitched chains of 933, 934, 933, 934, 934, 933, 934, 934, 101 scan flops.
   [INFO FLW-0935] 476 port registers.
   [INFO FLW-0933] Moved 1 port registers to leaves nearer the mean arrival.

The first attempt stopped in the global placement step's hook, because the
flow sources the hook inside a procedure and the spare script's procedures
read its variables (``can't read "::rows"``). The script is now sourced at
global level.

Spare check
===========

``check_spares.tcl`` on this run's final database, with its parasitics::

   pass inventory: 39 general clusters and packer, cfg, ahb, each at least its planned set
     by kind: nand2 106, nor2 93, inv 117, aoi21 61, oai21 75, aoi22 44, xor2 44, xnor2 44, buf 48, flop 61, tiehi 49, tielo 54
   pass connections: 61 spare flops free of dont-touch, D tied low, SE on scan_en, on an ungated clock, on a chain
   pass clock arrival: 12 packer spare flops within 55.6 ps of the mean (largest 4.0 ps)
   SPARES PASS

The spares are 1.80% of the 44,138 other standard cells (taps, end caps,
fill, decaps and macros left out), and every cell lies within 20.98 um of a
cluster (``_65652_``, 16 um east and 13 um south of cluster r3c3), 0.02 um
inside the 21 um reach. The packer's spare flops sit on two leaves and arrive
3.6 to 4.0 ps after the mean of 307.6 ps. The bad input that removes the
packer cluster and the general clusters around it fails on count, share
(1.47%), distance (41.0 um) and connections, the one that rewires the cfg
cluster fails on ten items, and the one that slows a packer flop's leaf fails
on its arrival (+311.5 ps).

Sign-off
========

::

   SIGNOFF FAIL mu_sched (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
   fail slew/func/SS: 33 pins over; worst _71994_/A 0.3325 ns (at most 0.32), _71975_/A2 0.3323 ns (at most 0.32)
   fail slew/func/TT: 62.129 ps (at most 60), u_sta_bank.scan_result_word[68]$_DFF_P_/CLK; 8 of 7588 pins over

The 33 slew misses are the loads of one net, ``net6059``, a BUFx10 driving 99
gates of the output queue at the east edge, 88 fF in all. The repair before
routing aims at 320 ps less 10% on estimated parasitics, and the routed
wire gave 332 ps. Run 07 had the same kind of miss on ten pins at 4 ps. The
margin is now 20%.

The clock slew miss is the leaf ``clknet_4_7_0_u_sta_bank.result_clk``. Its
BUFx12 stands at x = 56.5 um, on the far side of the odd station bank, and
its eight registers at x = 31 to 33 um in the bank channel, a 42 um wire
round the macro. Fifteen leaves of run 14's base were laid out the same way
(up to 45.8 um), because the channel is full and the legalizer moved their
buffers across the macro. They passed there and this one did not. The tree
step now puts a leaf repeater at the centre of the registers of every leaf
whose farthest register is more than 30 um from its driver (commit 749ead5).

.. list-table:: Before and after the spares
   :header-rows: 1

   * - Figure
     - Run 14 (no spares)
     - Run 15
   * - placed standard cells
     - 44,094
     - 44,934
   * - instance area with the macros (um2)
     - 17,969
     - 18,072
   * - setup slack, slow corner
     - +33.8 ps
     - +33.3 ps
   * - hold slack, fast corner
     - +3.3 ps
     - +1.2 ps
   * - hold buffers
     - 1,324 (1,244 at the tree step)
     - 1,257 at the tree step; the global-route step's count was not kept
   * - packing loop (list pointer)
     - 211.4 ps
     - 210.1 ps
   * - power, workload
     - 74.7 mW (estimate)
     - 75.0 mW (estimate)
   * - wire length
     - 310,470 um
     - 313,210 um
   * - SLVT share
     - 7.75%
     - 7.51%
   * - chains 0 to 7, chain 8
     - 926 or 927, 97
     - 933 or 934, 101

The scan shift simulation passed (121,120 stage samples), and every other own
check passed. The spare check was run beside the sign-off run, not from
``make signoff-base``, whose recipe predates it. The database was replaced by
run 17 before a picture was drawn.

=============================
mu_sched design review record
=============================

The plan of ``mu_sched`` was reviewed against its requirements before design
work began. Each finding is a concrete case that fails under the plan as it
then stood. Findings DR1 to DR12 come from the first review and DR13 to DR18
from a second review of the same plan. Every fix is part of the mu_sched
specification and the mu_sched interface. The last column names the testbench
run, run record or flow check that covers the case. D is ``LIST_DEPTH``,
planned at 32 when the plan was reviewed and built at 40.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - At D = 32, an OFDMA round accepts 32 candidates with
       ``tfb_desc_ready`` high. Through one single-port output macro the 33
       writes and 33 reads need 66 port cycles, so the status leaves at cycle
       68 against a limit of 37. Any round with more than D/2 users misses.
     - high
     - A four-entry register queue feeds the output register while nothing
       waits in the macros. The two macros form one overflow queue in
       request order, even positions in one and odd in the other, so a write
       and a read fit in one cycle. The status is on the port at D+3.
     - ``ofdma_full`` (32 RU106 users accepted in a walk of D with ready
       high, status at D+3), ``workload`` (limit checked in every round)
   * - DR2
     - ``rst_ahb_n`` rises and the master starts a write in the next cycle.
       Two release stages hold the front end in reset for that address
       phase, and the write ends with OKAY but is lost.
     - high
     - The fabric releases ``rst_ahb_n`` on a ``clk_ahb`` edge, so it is used
       directly as the synchronous reset of the front end and timed as an
       input. The address phase in the first cycle after the release is
       taken and waits until the crossing has restarted.
     - ``reset_ahb`` (a write and a read in the first cycle after the
       release, both OKAY)
   * - DR3
     - After an odd number of transfers both toggles are 1. A core reset
       clears the response toggle while a new request is on its way, and
       the front end ends a read with OKAY that the core never ran. An AHB
       reset alone makes the core repeat an access, and a short core reset
       can be missed.
     - high
     - The crossing restarts through a handshake. The fabric side goes down
       on either reset and leads, and the core side follows it down and up,
       so neither side samples a toggle that the other has not cleared. The
       front end answers ERROR from a core reset until the restart.
     - ``reset_core``, ``reset_ahb`` (each after an odd and an even number of
       transfers, and a short core reset pulse)
   * - DR4
     - Forty backlogged stations gaining 16 a scan bring a 24-bit debt to
       the positive rail within 0.3 s. All keys then tie, the 32 lowest
       station numbers fill every list, and the others are never served.
     - high
     - Debt accrues only while a station has bytes queued and saturates at
       both rails. The share of DR14 keeps the sum of the debts constant,
       so no debt drifts to a rail.
     - ``fairness`` (D + 8 backlogged stations of weight 4 and one of
       weight 1, each served within its bound)
   * - DR5
     - Scan n offers its last stations just before its lists are copied, and
       scan n+1 inserts stations 0 to 31 during the copy. The copied list
       skips or repeats entries, and one station can get two descriptors.
     - high
     - The next scan starts only after the copy and the share division have
       ended, and a list swap is refused while a copy runs.
     - ``scan_lists`` (back-to-back scans, every list compared with the
       model)
   * - DR6
     - The host lowers the threshold from 40 to 20 while the packer is idle,
       and a MU-MIMO request follows at once. Entry 1's row was compared with
       40, so a candidate scoring 30 is accepted, and the rest of the round
       uses 20. A set swap or a duration or rate write does the same.
     - medium
     - Any such write or swap marks the prefetched entries, rows and budgets
       invalid, and the packer fetches them again with ``tfb_req_ready`` low.
       DR16 fixes when this may happen.
     - ``config_race`` (a threshold write and a set swap, each followed at
       once by a request)
   * - DR7
     - A station with MCS 9, one stream and RU106 gets a rate index for
       RU106 when it is scanned. In a MU-MIMO round it uses the whole 320 MHz
       channel, so its budget is 38 times too small, and the other choice
       makes OFDMA budgets 38 times too large.
     - medium
     - The rate-table address is formed when the round starts, from the
       entry's MCS, the direction and the round's bandwidth class.
     - ``budget`` (one station accepted in each mode, budget checked)
   * - DR8
     - Sounding k gives index 5 to station 100 and sounding k+1 gives it to
       station 300, while the front list predates the host's writes. A
       MU-MIMO round accepts station 100 at mask bit 5 and checks later
       candidates against station 300's scores.
     - medium
     - Station words and list entries carry the score set that the index
       refers to, and a candidate whose set is not the active one is not
       sounded. DR13 completes this.
     - ``mu_mimo`` (an index reassigned across a swap)
   * - DR9
     - With the span field resetting to 15 for off, base software writes
       ``PACK_CFG`` with 0 in bits 15:12 and turns the rule on with a span of
       0, so a group led by MCS 9 rejects MCS 10 to 13.
     - medium
     - Field value 0 is off and is the reset value, and 1 to 15 give a span
       of 0 to 14.
     - ``mcs_spread`` on the MCS-spread revision (a write with 0 in bits
       15:12 after spans of 0, 14 and 1 leaves the rule off, and the field
       reads 0 after reset and after a core reset)
   * - DR10
     - The crossing bound used ``set_max_delay -datapath_only``, which
       OpenSTA does not have, so the constraints fail to read in the flow
       and in the early sign-off.
     - medium
     - ``set_max_delay -ignore_clock_latency`` of one destination period,
       with ``set_false_path -hold`` on the same paths.
     - early sign-off of the placed database, whose constraint checks passed
       (run 02)
   * - DR11
     - The locked ceiling of 100,000 cells, with a size check passing up to
       150,000 synthesized cells, admits a design that fills 90% of the
       planned core.
     - low
     - None. The ceiling is twice the estimate because synthesis settings
       alone move the count by half. The size is held by setting
       ``LIST_DEPTH`` from the first cell count and by reporting the placed
       count against 50,000. D = 40 gives 43,775 placed cells, about 12%
       under the plan.
     - runs 01 and 02 (trial synthesis and placed counts)
   * - DR12
     - The row of score macros is 163 um wide and does not fit the
       centre-to-east half of a 212 um core.
     - low
     - The row is centred on the north edge (x 25.6 to 188.6 um of the
       die), and the packer sits below its middle two macros.
     - run 02 (floorplan picture) and the floorplan check
   * - DR13
     - Set A is active and station 7 still carries set B, index 5, from an
       earlier sounding. The next sounding gives index 5 in B to station 9,
       and the sets swap. Station 7's set now matches, so it is checked
       against station 9's scores and can be accepted. A station never
       sounded whose set bit reads A passes whenever A is active.
     - high
     - The list entry carries ``sound_valid``, and the packer tests it. Each
       scan clears it for stations tagged with the shadow set, the host tags
       only after a swap, and a swap waits for ``tags_clean``, which needs
       lists from a scan that started after the previous swap.
     - ``mu_mimo`` (a stale tag across two swaps, a station never sounded)
   * - DR14
     - Forty stations of weight 4 and one of weight 1 share a fixed quantum
       and a common offset. Reports charge each station about the same per
       scan, so the weight-1 station loses more than it gains, sinks to the
       negative rail and never enters a list, though 1/161 of the airtime is
       its share. An idle station also drifts to the rail.
     - high
     - The fixed quantum and offset are replaced by a share q, the airtime
       charged since the previous scan divided by the backlogged weight,
       with the remainder carried to the next scan.
     - ``fairness`` (one station of weight 1 among D + 8 of weight 4,
       served at least once in every 18 rounds)
   * - DR15
     - After an odd number of AHB transfers, ``rst_ahb_n`` falls. The core's
       reset synchronizer output falls at any point of the ``clk_core``
       cycle, so the received toggle and its previous value can clear on
       different edges. The core then performs an access nobody made with
       held data that is being cleared. A core reset can hang the AHB state
       machine in the same way.
     - high
     - The core reset reaches the fabric side through a reset synchronizer
       and two more plain flops, so live logic sees it on its own clock edge.
       The core side learns of a fabric reset only through the fabric side's
       synchronized down state. Received toggles pass four stages, so the
       reset always arrives first. The held address and data are not
       cleared.
     - ``reset_core``, ``reset_ahb`` (resets in mid-traffic and after odd and
       even transfer counts, no repeated access, registers unchanged), each
       with ``clk_ahb`` at 2.5 ns, 1.0 ns and 10 ns
   * - DR16
     - The packer is idle with ``tfb_req_ready`` high and new lists are
       waiting. A request is transferred and the halves swap on the same
       edge, so decisions 0 and 1 use the old list and the rest the new one.
       A station can get two RUs in one round. Honouring the cleared flags
       instead costs three cycles, which gives D+6. Set swaps and
       configuration writes have the same race.
     - high
     - The packer first lowers ``tfb_req_ready``. It applies a pending swap
       or configuration access only in an idle cycle in which ready is
       already low, then fetches again and raises ready.
     - ``config_race`` (threshold, duration and rate writes and set and list
       swaps racing requests)
   * - DR17
     - Nothing sets a station's debt or queue counts. After power-up a
       station's debt is random, and an access category that never carried
       traffic holds a random count, so the station is listed with nothing
       to send. A new client on a reused station number inherits both.
     - high
     - A host command writes the whole station word. Software must use it
       for all 512 stations before the first scan, after every core reset,
       and whenever a station number is reassigned.
     - ``registers`` (whole-word write and read back)
   * - DR18
     - The station word holds one uplink count. The queue manager reports
       station 12 uplink BE with 5,000 bytes, then uplink VO with 0 bytes.
       The second report clears the only count, and the station drops out of
       the uplink list while 5,000 bytes wait.
     - medium
     - The word holds four uplink counts as well as four downlink counts, 9
       bits each, in units of 256 bytes rounded up.
     - ``registers`` (the four uplink counts set and cleared one by one)

MCS-spread revision
===================

The plan's MCS-spread revision was reviewed in the same way, together with the
loop budget, scan, clock and sign-off parts that it relies on. DR9 above also
belongs to this change. The revision's bench runs come from the function
sign-off of the patched sources, where ``mcs_spread`` follows ``registers`` in
one run. The layout-side runs are those of run 13, the revision by ECO on
the base's routed database, with its own checks and its sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - ER1
     - The rule adds a term to the MU-MIMO accept, so every register that
       depends on an accept (group mask, user and stream counts, descriptor
       queue entries, the room count behind ``tfb_req_ready``) has a new
       next-state cone. Copying those cones from the new netlist brings about
       320 to 560 cells before buffering and repair, against 400 instances
       added or moved, and replaces the repaired loop.
     - high
     - The base keeps named nets at the join points through synthesis
       (``mimo_accept``, ``start``, ``threshold_load`` and
       ``pack_cfg_selected``). The ECO builds only the new logic and joins it
       to the base there. The plan expected about 60 instances; the ECO adds
       304 and moves none, because the cones of the read-back bits, and
       of the new logic that reads the packer's row registers, come whole
       from the reference netlist, and the
       repair of the three row-register nets that those cones load adds 19
       buffers (run 13).
     - instance goal (304 added plus moved, at most 400) and
       equivalence of the revision's final netlist with its synthesized
       netlist and with its RTL (run 13)
   * - ER2
     - A MU-MIMO round starts with the field at 0, and entries 0 to 2 have
       MCS 4, 9 and 8. A write of field 1 (span 0) lands after decision 1, so
       4 and 9 are accepted and 8 is rejected. The group {4, 9} is one that
       neither setting gives.
     - high
     - The field is loaded with the threshold in the packer window, and the
       packer takes its own copy at the start of each round. A write during
       a round takes effect at the next round.
     - ``mcs_spread`` (a 40-entry list with members of MCS 4, 9, 8, 6, 7, 8,
       5 and 10 at ranks 0, 1, 5, 10, 15, 20, 25 and 30 and unsounded entries
       between, and a write of field 1 issued after decision 1. The round
       keeps all eight members and the next round accepts rank 0 only, both
       checked against the model.)
   * - ER3
     - The field flops are placed on the nearest packer leaf, behind a gate
       that runs only while the packer is busy. The host writes 0x3080 with
       the packer idle, the threshold loads and the field stays 0, so the
       rule stays off and equivalence fails on those flops.
     - medium
     - Each new flop is connected to a leaf driven by the same clock gate,
       or the same ungated branch, that clocks it in the new netlist. The
       field flops go beside ``cfg_regs``.
     - ``mcs_spread`` (every field value, then 0x3080, written and read back
       with the packer idle, and the next round uses a span of 2), and
       equivalence of the revision's layout, which passes in run 13
   * - ER4
     - About 12 new flops land in the packer region. If all join the nearest
       chain, its length grows by 12 and the chain check fails. The shift
       simulation had been planned on the synthesized netlist, which has no
       chains, so the new scan links were never simulated.
     - medium
     - Chain lengths are held within 16 flops of each other, the new flops
       are spread over the chains that pass nearby, and the shift simulation
       runs on the revision's final netlist.
     - chain check (chains 0 to 7 of 926, 927, 926, 928, 928, 928, 931 and 930 flops, at most 16 apart)
       and scan shift simulation through every chain of the revision's final
       netlist (run 13)

Spare cells and the metal-only revision
=======================================

The plan's spare cells and the metal-only revision of the MCS-spread rule
were reviewed against the requirements and the rest of the plan, with the
figures of runs 10 and 13. The review also worked the lean patch through a
``PACK_CFG`` write during a round and a core reset, found no fault there, and
put only the two gates of the gated accept on the loop.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - SR1
     - Run 13's ECO rerouted 1,402 nets and 1,633 nets differ from the base,
       so 231 nets that were not ripped up moved. A metal-only reroute done
       the same way changes M5 to M7 shapes, and the frozen layers check
       fails or, with those layers left out, their masks change unchecked.
     - high
     - The changed nets are routed in a scratch session in which every
       other net is held as special wiring, with its shapes near the
       changed nets also as obstructions, and their wires are then spliced
       into the patched database. The splice fails if any other net's
       wiring changes or a changed net had wires above M4. A join signal
       whose net has wires above M4 joins at a buffered copy of itself that
       stays on M1 to M4, or else at such an inverted copy through a spare
       inverter that the patch gains. M5 to M9 and the vias V4 to V8 are held by the
       frozen check.
     - the metal-only revision's frozen check with those layers: in run 19
       it found no change in the base layers, the clock tree or on V4 to M9,
       with 141 nets rerouted on M1 to M4; the run record lists the changed
       layers. The scratch route also holds the power grid's M3 and M4 via
       pads near the changed nets, and the binding leaves out spares whose
       output pin lies beside one (run 19); on run 22's base it also leaves
       out spares on a tie net that reaches M5, and joins a signal whose
       every copy reaches M5 at an inverted copy (run 22: frozen passed with 0 changes on V4 to M9, 152 nets
       rerouted)
   * - SR2
     - The span copy and group minimum load on the round start, which comes
       from ``tfb_req_valid``, so they are port registers, which sign-off
       holds within 55.6 ps of the mean clock arrival. A spare flop with D
       tied low is not a port register at the tree step, and a frozen tree
       cannot move it later.
     - medium
     - The packer cluster's spare flops are port registers at the tree step,
       and the patch's port registers are bound only to them.
     - the spare check's arrival offsets on the base (run 15: 12 flops
       within 4.0 ps of the mean; run 17: 4.8 ps), and the sign-off port
       check on the metal-only revision (run 19: 0 of 372 port registers
       over the budget; run 22: 0 of 372, largest 44.7 ps)
   * - SR3
     - A spare flop bound to ``u_packer.group_min_q[0]`` and renamed shows
       in the frozen check as one cell and clock sink removed and one added,
       so the base layers and clock tree fail with no shape changed.
     - medium
     - The used spares keep their names, and the spare map records each
       binding. Equivalence matches renamed registers.
     - the frozen and equivalence checks of the metal-only revision: in
       runs 19 and 22 frozen passed with the names kept, and equivalence with the
       reference netlist and with the RTL passed once the read-back was
       gated by the response register's hold term; before that it failed on
       ``host_resp_rdata[15:12]``, which the OR alone set on unused codes of
       the host state
   * - SR4
     - About 19,960 um2 of the core is left for standard cells. Covering
       every free point within 15 um takes 68 clusters of 15 cells, 2.3% of
       the cells, not the planned 1% to 1.5%, and at 1.5% the distance check
       fails.
     - medium
     - General clusters on a grid of about 30 um pitch, a reach of about
       21 um, and about 1.5% to 2% of the cells in all.
     - the spare check on the base's final database (run 15: 796 spares,
       1.80% of 44,138 cells, every cell within 20.98 um of a cluster; run
       20, a clean rebuild: 3 cells up to 21.10 um, a failure, after which
       clusters are added where a free point lies over 19.5 um from every
       cluster), and its bad input, which removes the packer cluster and its
       neighbours and fails on count, share, distance and connections
   * - SR5
     - The lean patch needs 12 flops, so one and a half times is 18, against
       16 planned. The kit's scan flop matches the flow's don't-use list,
       and the delay cells that hold repair uses are not in the cluster
       list, so a hold miss needs about three spare buffers.
     - low
     - At least 12 flops in the packer cluster and 6 beside ``cfg_regs``,
       spare types drawn from those that the base's netlist uses plus the
       scan flop (placed directly, as scan insertion does), and four BUF and
       two INV pairs in each change cluster for hold.
     - the spare check's count by type (run 15), and the metal-only
       revision's hold at the fast corner (run 19: +1.0 ps; run 22: +1.2
       ps; no spare buffer needed for hold)

Faults found at the ports of release 1.1
========================================

Three faults were shown at the ports of release 1.1, two by directed bench
runs and one by reading the constraints. Each changed the architecture, so
each is kept here with its case and fix.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - PR1
     - 16 stations backlogged, the rest disabled. During a scan the queue
       manager offers an update to a disabled even station and the MAC a
       report to a disabled odd station in every cycle. The turn bit of each
       bank hands the slot that the scan needs to an update, then the scan
       waits a slot for its bank, so it reads one station in three cycles
       and takes about 1,590 cycles from the ``CTRL`` write to the
       ``SCAN_COUNT`` read, against about 1,100.
     - medium
     - One balance over the slots of both banks, limited to one slot either
       way. A slot that both want goes to the update only when the scan is
       one slot ahead, so the scan reads in half of all slots.
     - ``scan_contention`` (the scan's time with an update and a report on
       every slot, held to the quiet time plus 512 cycles and the polling
       interval)
   * - PR2
     - 300 stations of weight 100. The backlogged set alternates between
       station 0 alone and all 300. A scan's share, divided by that scan's W,
       was given to the stations backlogged in the next scan, so the debts
       gained 300 times the airtime charged when the set grew and lost it
       when it shrank. After 30 scans 281 debts were at the upper rail, where
       their keys tie and the lowest station numbers take every list. A scan
       with W of 0 also dropped its dividend.
     - high
     - ``share_due`` marks the stations counted in W, and the next scan gives
       weight x q to exactly those. With W of 0 the whole dividend is
       carried.
     - ``share_balance`` (six scans with backlogged sets of 300, 1, 300, none,
       300 and 1 stations; after each, the sum of all debts equals the start
       less q x W + R)
   * - PR3
     - ``rst_core_n`` falls a few tens of ps before a ``clk_core`` edge. The
       five handshake outputs, gated only by the reset synchronizer's output,
       fall inside the partners' setup and hold window. The path passes the
       synchronizer's clear arc, which the timing check does not follow, and
       the reset had no budget on ``clk_core``.
     - high
     - ``rst_core_n`` is asserted within 150 ps after a rising ``clk_core``
       edge and gates the five outputs directly, besides the synchronizer's
       output, which keeps them closed after a pulse shorter than a cycle.
       The paths from the pin to the outputs are timed against the port
       budgets.
     - the bench's reset runs (every assertion 100 ps after an edge, and a
       check of the 150 ps rule), and the sign-off's timing of the paths from
       ``rst_core_n`` to the five outputs in the run record of the layout
   * - PR4
     - The metal-only patch reads the round start at the base's net
       ``u_packer.start``, which lies on the packing loop's path from
       ``tfb_req_valid``. Its twelve loads there take the inverter that
       drives the net from a fanout of 2 to 14, and the loop loses its
       margin.
     - medium
     - A base signal with more than four loads in the patch joins through a
       spare buffer, which is then the one new load on the base net.
     - the metal-only revision's own loop check: 87.6 ps on the list pointer
       with the loads on the base inverter and 129.2 ps through the buffer on
       run 24's base, and 129.2 ps in run 25; its sign-off's setup slack at
       the slow corner +11.8 ps and +31.6 ps (run 24's build), +31.6 ps in
       run 25
   * - PR5
     - Station 0 alone, weight 1, is counted in W and charged 50,000 us, so
       the next scan's q is 50,000. A host-fields write then sets its weight
       to 255. The next scan gave 255 x q to its debt, which went from
       -50,000 to the upper rail. With weight changes on 30 of 300 stations
       before each of six scans, the sum of debts ended tens of thousands of
       us away from its start.
     - high
     - A host-fields write that changes the weight of a station whose
       ``share_due`` is 1 settles the share at the counted weight: old
       weight x q when the q it is owed is known, otherwise the old weight
       leaves the running scan's W. It clears ``share_due``. Station commands
       wait while a division runs.
     - ``share_weights`` (the single-station case, six scans with weight
       changes between them and during a scan, the sum of all debts back at
       its start once every share is given out)

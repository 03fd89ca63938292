===================
mu_sched interface
===================

``mu_sched`` receives queue updates from the queue manager, airtime reports
from the MAC and correlation scores from the sounding engine, and it answers
round requests of the trigger-frame builder with user and status
descriptors. These four interfaces are valid/ready and run on ``clk_core``.
A 32-bit AHB-Lite slave on ``clk_ahb`` gives the host the configuration, the
station words and the rate table. This document specifies what is seen at
the ports and registers. The design behind it is given in the mu_sched
specification.

``D`` stands for the parameter ``LIST_DEPTH``. The block is built with
D = 40, at the top of the accepted range of 24 to 40.

Ports
=====

Budgets are the delay outside the block, measured from the mean clock
arrival at the port registers. Every input lands on a register and every
output leaves one, except that five handshake outputs also fall through a
gate of the core reset (Transfer rules).

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 10 40

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     -
     - core clock, 1,111 ps
   * - ``clk_ahb``
     - in
     - 1
     -
     -
     - fabric clock, 2,500 ps, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - ``clk_core``
     - 150 ps
     - core reset, active low, asserted within 150 ps after a rising
       ``clk_core`` edge, released at any time
   * - ``rst_ahb_n``
     - in
     - 1
     - ``clk_ahb``
     - 1,250 ps
     - AHB reset, active low, asserted and released on ``clk_ahb`` edges
   * - ``scan_mode``
     - in
     - 1
     - static
     - none
     - 1 in scan test, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``clk_core`` (shift)
     - 4 ns (shift)
     - shift enable and clock-gate test enable, 0 in ``func``
   * - ``scan_in``
     - in
     - 9
     - chain clock
     - 4 ns (shift)
     - chains 0 to 7 on ``clk_core``, chain 8 on ``clk_ahb``, constrained
       in ``func`` like the other ports of the chain's clock
   * - ``scan_out``
     - out
     - 9
     - chain clock
     - 4 ns (shift)
     - chain outputs
   * - ``qm_upd_valid``
     - in
     - 1
     - ``clk_core``
     - 500 ps
     - queue update valid
   * - ``qm_upd_ready``
     - out
     - 1
     - ``clk_core``
     - 500 ps
     - queue update ready
   * - ``qm_upd_data``
     - in
     - 64
     - ``clk_core``
     - 500 ps
     - queue update (`Queue update`_)
   * - ``mac_air_valid``
     - in
     - 1
     - ``clk_core``
     - 500 ps
     - airtime report valid
   * - ``mac_air_ready``
     - out
     - 1
     - ``clk_core``
     - 500 ps
     - airtime report ready
   * - ``mac_air_data``
     - in
     - 48
     - ``clk_core``
     - 500 ps
     - airtime report (`Airtime report`_)
   * - ``snd_wr_valid``
     - in
     - 1
     - ``clk_core``
     - 610 ps
     - score write valid
   * - ``snd_wr_ready``
     - out
     - 1
     - ``clk_core``
     - 610 ps
     - score write ready
   * - ``snd_wr_addr``
     - in
     - 9
     - ``clk_core``
     - 610 ps
     - score row and word (`Score write`_)
   * - ``snd_wr_data``
     - in
     - 64
     - ``clk_core``
     - 610 ps
     - eight scores
   * - ``snd_wr_last``
     - in
     - 1
     - ``clk_core``
     - 610 ps
     - last write of a sounding
   * - ``tfb_req_valid``
     - in
     - 1
     - ``clk_core``
     - 445 ps
     - round request valid
   * - ``tfb_req_ready``
     - out
     - 1
     - ``clk_core``
     - 445 ps
     - round request ready
   * - ``tfb_req_data``
     - in
     - 8
     - ``clk_core``
     - 445 ps
     - round request (`Request`_)
   * - ``tfb_desc_valid``
     - out
     - 1
     - ``clk_core``
     - 445 ps
     - descriptor valid
   * - ``tfb_desc_ready``
     - in
     - 1
     - ``clk_core``
     - 445 ps
     - descriptor ready
   * - ``tfb_desc_data``
     - out
     - 64
     - ``clk_core``
     - 445 ps
     - user or status descriptor
   * - ``ahb_hsel``
     - in
     - 1
     - ``clk_ahb``
     - 1,250 ps
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``clk_ahb``
     - 1,250 ps
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``clk_ahb``
     - 1,250 ps
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ``clk_ahb``
     - 1,250 ps
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - ``clk_ahb``
     - 1,250 ps
     - transfer size, only word (2) is accepted
   * - ``ahb_hburst``
     - in
     - 3
     - ``clk_ahb``
     - 1,250 ps
     - ignored
   * - ``ahb_hprot``
     - in
     - 4
     - ``clk_ahb``
     - 1,250 ps
     - ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - ``clk_ahb``
     - 1,250 ps
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - ``clk_ahb``
     - 1,250 ps
     - bus ready
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``clk_ahb``
     - 1,250 ps
     - slave ready
   * - ``ahb_hresp``
     - out
     - 1
     - ``clk_ahb``
     - 1,250 ps
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - ``clk_ahb``
     - 1,250 ps
     - read data

Inputs are taken as driven by BUFx2_ASAP7_75t_L and outputs as loaded with
4 fF. ``scan_mode`` and ``scan_en`` are 0 in the ``func`` mode. In the
``shift`` mode ``scan_mode`` is 1 and ``scan_en`` selects shift or capture.

Transfer rules
==============

A valid/ready transfer happens on a rising ``clk_core`` edge at which valid
and ready are both 1. Once a sender asserts valid, it keeps valid and its data
unchanged until the transfer. The block obeys this on ``tfb_desc`` and
requires it on its inputs. A ready may be 1 before valid is. Every ready
output of the block is a register gated by the core reset, so it never
depends on the valid of the same cycle. The assertion of ``rst_core_n``
takes ``qm_upd_ready``, ``mac_air_ready``, ``snd_wr_ready``,
``tfb_req_ready`` and ``tfb_desc_valid`` to 0 within the cycle, so no
transfer happens at the next rising ``clk_core`` edge. Input bits not named in a format are ignored.

The AHB-Lite slave takes a transfer when ``ahb_hsel`` and ``ahb_hready`` are 1
and ``ahb_htrans`` is NONSEQ or SEQ. SEQ is treated as NONSEQ, so a burst is
taken as a sequence of single transfers, and ``ahb_hburst`` and ``ahb_hprot``
are ignored. IDLE and BUSY get a zero-wait OKAY response. Only word transfers
at word-aligned addresses are carried out. A transfer with another
``ahb_hsize`` or with ``ahb_haddr[1:0]`` not 0 gets an ERROR response after one
wait state and does not reach the core. ERROR is the standard two-cycle
response.

Every other transfer has wait states (``ahb_hreadyout`` low) while it crosses
to the core and back, and their number is not fixed. A plain register read
has a data phase of 9 or 10 ``clk_ahb`` cycles, depending on the phase of the
two clocks. Transfers that wait for the packer window or for a station
command take longer.

Data formats
============

Station word
------------

Station s is held as a 128-bit word. Its fields are written by the host, and
the queue counts, the debt, ``sound_valid`` and ``share_due`` are also changed
by the block. A whole-word write stores ``share_due`` as written, and a
host-fields write keeps it. Software writes ``share_due`` as 0 when it gives
a station number to a new client.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``weight``
     - unsigned share weight
   * - 31:8
     - ``debt``
     - signed airtime debt in us, two's complement, saturating at -2^23 and
       2^23 - 1
   * - 67:32
     - ``dl_queue[0..3]``
     - downlink queue counts, 9 bits each, access category 0 at 40:32
   * - 103:68
     - ``ul_queue[0..3]``
     - uplink queue counts, 9 bits each, access category 0 at 76:68
   * - 107:104
     - ``mcs``
     - MCS index
   * - 110:108
     - ``nss_m1``
     - spatial streams minus one
   * - 116:111
     - ``sound_index``
     - row and column in the score sets
   * - 117
     - ``sound_valid``
     - the sounding index is valid for ``sound_set``
   * - 118
     - ``sound_set``
     - score set of the index, 0 A, 1 B
   * - 121:119
     - ``ru_class``
     - requested RU, 0 RU26, 1 RU52, 2 RU106, 3 RU242, 4 RU484, 5 RU996,
       6 RU2x996, 7 RU4x996
   * - 122
     - ``enable``
     - station takes part in scans
   * - 126:123
     - reserved
     - stored as written
   * - 127
     - ``share_due``
     - the last scan counted the station in W, so the next scan adds
       ``weight`` x q to its debt; a host-fields write that changes the
       weight settles the share at once and clears the bit (see Scan and lists)

Access categories are numbered 0 BK, 1 BE, 2 VI and 3 VO. A queue count is in
units of 256 bytes, rounded up and saturating at 511, so a byte count b gives
0 when b is 0 and min(511, (b + 255) div 256) otherwise.

Queue update
------------

.. list-table:: ``qm_upd_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0
     - station
   * - 9
     - direction, 0 downlink, 1 uplink
   * - 11:10
     - access category
   * - 39:16
     - bytes queued now (24 bits)

An update sets the queue count of one station, direction and access category
from the byte count. It does not add to the count.

Airtime report
--------------

.. list-table:: ``mac_air_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0
     - station
   * - 35:16
     - airtime used in us (20 bits)

A report sets the station's debt to max(debt - airtime, -2^23) and adds the
airtime to the charged accumulator, which saturates at 2^32 - 1.

Score write
-----------

``snd_wr_addr[8:3]`` is the row (a sounding index from 0 to 63) and
``snd_wr_addr[2:0]`` the word w. Word w carries the scores of columns 8w to
8w+7, with the score of column 8w+k in ``snd_wr_data`` bits 8k+7:8k. Scores
are unsigned. Words 0 to 3 form the low half-row and words 4 to 7 the high
half-row. Each half has its own staging register, and a word whose address
bits 1:0 are 3 writes the staged half-row, including itself, into the shadow
set at that row.

Words 0 to 2 of a half are held in staging registers, and the word 3 is
written with them at the row of the word 3. The sounding engine therefore
writes words 0 to 2 of a half-row, in any order, before its word 3 and before
any word of another row in the same half. A staged word is not cleared, so a
word that was not written since the last flush of its half keeps the content
it had then. Staged words that no word 3 follows are not written. Staged
words are also kept through a core reset.

``snd_wr_last`` ends the sounding on whichever word it is transferred. The
last write of a sounding should be a word 3 or 7. On any other word, the
word is only staged, its half-row is not written, and the staged word is
flushed by the next word 3 of that half in a later sounding. Every row that a
valid tag of the new set refers to must be written in full during the
sounding, because rows not written keep their content from an earlier
sounding.

Request
-------

.. list-table:: ``tfb_req_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - direction, 0 downlink, 1 uplink
   * - 1
     - mode, 0 OFDMA, 1 MU-MIMO
   * - 7:2
     - tag, echoed in every descriptor of the round

User descriptor
---------------

.. list-table:: ``tfb_desc_data`` with bit 63 equal to 0
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - 0
   * - 62:57
     - tag
   * - 56:48
     - station
   * - 47:44
     - MCS
   * - 43:41
     - streams minus one
   * - 40:38
     - RU class (7 in MU-MIMO)
   * - 37:33
     - RU start subchannel, 0 to 15 (0 in MU-MIMO)
   * - 32:29
     - RU start offset in RU26 units, 0 to 8 (0 in MU-MIMO)
   * - 28
     - direction
   * - 27
     - mode
   * - 26:24
     - 0
   * - 23:0
     - byte budget, saturating at 2^24 - 1

Status descriptor
-----------------

.. list-table:: ``tfb_desc_data`` with bit 63 equal to 1
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - 1
   * - 62:57
     - tag
   * - 56
     - direction
   * - 55
     - mode
   * - 54:53
     - end reason, 0 end of list, 1 group full, 2 list empty
   * - 52:47
     - users accepted
   * - 46:39
     - RU use, the final position in RU26 units (0 to 144) in OFDMA, the total
       streams (0 to 8) in MU-MIMO
   * - 38:33
     - entries walked
   * - 32:0
     - 0

List entry
----------

A list entry is made by the scan from the station word as written back. Lists
cannot be read by the host. They are seen at the ports through the user
descriptors of a round, which follow the front list in rank order, and
through the entries walked in its status.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - key, the debt plus 2^23 as an unsigned number
   * - 32:24
     - station
   * - 38:33
     - ``sound_index``
   * - 39
     - ``sound_set``
   * - 40
     - ``sound_valid``
   * - 44:41
     - ``mcs``
   * - 47:45
     - ``nss_m1``
   * - 50:48
     - ``ru_class``
   * - 63:51
     - 0

Scan and lists
==============

While ``CTRL.scan_enable`` is 1, scans run back to back. A write of 1 to
``CTRL.scan_once`` starts one scan when no scan is running, and it is ignored
while a scan runs. A scan runs until its lists are copied and its share is
computed, which ``STATUS.scan_busy`` shows. When ``scan_enable`` is cleared
during a scan, that scan completes and no further scan starts.

A scan visits stations 0 to 511 in order. A station is backlogged when
``enable`` is 1 and any of its eight queue counts is non-zero. For every
station the scan does the following:

#. If ``share_due`` is 1, the debt becomes the saturated sum of the debt and
   ``weight`` x q, where q is the share in ``SHARE``.
#. ``share_due`` becomes 1 if the station is backlogged and 0 otherwise.
#. If ``sound_set`` differs from the active set at the time the station is
   read, ``sound_valid`` becomes 0.
#. The word is written back with these changes.
#. If ``enable`` is 1 and a downlink count is non-zero, the station is offered
   to the downlink list. If ``enable`` is 1 and an uplink count is non-zero,
   it is offered to the uplink list.

A list holds the D entries with the highest keys, ordered by key, highest
first, with equal keys ordered by lower station number first. It holds fewer
entries when fewer stations were offered.

After the last station of a scan is read, the charged accumulator A is taken
and cleared. With W the sum of the weights of the stations this scan found
backlogged, and R the remainder kept from the previous scan, the dividend is
min(A + R, 2^32 - 1). When W is 0, the new q is 0 and the new R is the
dividend. Otherwise the new q is min(dividend div W, 2^24 - 1) and the new R
is dividend mod W. The next scan uses the new q, which it adds to exactly the
stations that this scan counted in W. After a core reset q, R and A are 0.

A host-fields write (``STA_CMD`` = 3) that changes the ``weight`` of a station
whose ``share_due`` is 1 settles the share first, at the weight that W
counted, and writes ``share_due`` as 0:

* If a scan is running and has not yet read the station, the debt becomes
  the saturated sum of the debt and the old ``weight`` x the q in ``SHARE``.
* If the latest scan's division has ended (no scan is running, or the scan
  is still copying its lists), the debt becomes the saturated sum of the
  debt and the old ``weight`` x the new q, which the next scan would have
  added. ``SHARE`` shows that q once the next scan starts.
* If a scan is running, has read the station and has not read station 511,
  the old ``weight`` is taken out of that scan's W, and the debt is
  unchanged. W does not go below 0, which only a whole-word write of
  ``share_due`` can bring about.

Station commands wait from the time a scan has read station 511 until its
division has ended, which is at most 40 ``clk_core`` cycles. A host-fields
write that keeps the weight, or a station whose ``share_due`` is 0, leaves
the debt and ``share_due`` as they are.

A scan's lists replace the front lists at the next list swap, which the
packer makes between rounds. When a scan ends before the lists of the
previous one have reached the front, the newer lists replace them. The first
lists after a core reset appear in front when ``STATUS.lists_valid`` becomes
1. Until then every round finds its list empty.

Packing
=======

A round walks the whole front list of the requested direction in rank
order, one entry a cycle, and decides on each entry. It never stops early, so
the entries walked always equal the list's count. Every accepted entry gives
one user descriptor, and the round ends with one status descriptor. The end
reason is 2 when the list is empty, 1 when the group is full after the last
decision, and 0 otherwise. Entries after the one that fills the group are
walked and rejected.

OFDMA
-----

The position is a pair of subchannel (0 to 16) and offset (0 to 8) in RU26
units, or 9 x subchannel + offset as a linear position from 0 to 144. The 320
MHz channel has 16 subchannels of nine RU26 each. The centre 26-tone RUs of
each 80 MHz are not allocated. Each round starts at position 0.

.. list-table::
   :header-rows: 1

   * - ``ru_class``
     - RU
     - Size (RU26)
     - Aligned starts
   * - 0
     - RU26
     - 1
     - every offset of a subchannel
   * - 1
     - RU52
     - 2
     - offsets 0, 2, 5 and 7
   * - 2
     - RU106
     - 4
     - offsets 0 and 5
   * - 3
     - RU242
     - 9
     - offset 0 of every subchannel
   * - 4
     - RU484
     - 18
     - offset 0 of even subchannels
   * - 5
     - RU996
     - 36
     - offset 0 of subchannels 0, 4, 8 and 12
   * - 6
     - RU2x996
     - 72
     - offset 0 of subchannels 0 and 8
   * - 7
     - RU4x996
     - 144
     - offset 0 of subchannel 0

The start of a candidate is the first aligned start of its class at or after
the position. For RU26 it is the position itself. For RU52 and RU106 it is the
smallest aligned offset not below the current offset in the same subchannel,
or offset 0 of the next subchannel when there is none. For the larger classes
it is offset 0 of the first aligned subchannel not below the current
subchannel, or not below the next one when the current offset is not 0. The
candidate is accepted when its start subchannel is at most 15 and its start
plus its size is at most 144. The position then moves to that end, and a
rejected candidate leaves it unchanged. The group is full when the position
reaches 144.

MU-MIMO
-------

The group state is a 64-bit mask of the sounding indices of the accepted
members and a stream count, both 0 at the start of a round. A candidate is
accepted when all of the following hold:

* ``sound_valid`` is 1 and ``sound_set`` equals the active set.
* The stream count plus ``nss_m1`` + 1 is at most 8.
* For every index j with mask bit j set, the score at row ``sound_index`` and
  column j of the active set is below the threshold (``PACK_CFG[7:0]``).

On accept, mask bit ``sound_index`` is set and the stream count grows by
``nss_m1`` + 1. The group is full when the stream count reaches 8. The active
set, the threshold and the lists in use are those in place at the request's
handshake and do not change during the round.

In the MCS-spread revision, while ``PACK_CFG[15:12]`` is not 0, a candidate is
also rejected when its ``mcs`` exceeds the group minimum by more than
``PACK_CFG[15:12]`` - 1. The group minimum is 15 at the start of a round and
takes the lower of itself and the ``mcs`` of each accepted candidate. The span
field is loaded with the threshold, in the packer window between rounds while
``tfb_req_ready`` is 0, and the packer takes its own copy when a round
starts, so a write of the field during a round takes effect at the next
round. OFDMA rounds do not use it.

Budget
------

Each user descriptor carries a byte budget of min(2^24 - 1, (duration x rate
x (``nss_m1`` + 1)) div 16). The duration is ``DURATION_DL`` or
``DURATION_UL`` by the request's direction. The rate is bits 15:0 of rate-table
word 32 x class + 2 x ``mcs`` + direction, in sixteenths of a byte per us per
stream, where the class is the entry's ``ru_class`` in OFDMA and 7 in
MU-MIMO.

Round timing
------------

Cycle 0 is the rising ``clk_core`` edge at which the request is transferred,
and n is the number of entries walked. When ``tfb_desc_ready`` is 1 throughout
the round and no earlier descriptor is waiting, the user descriptor of entry i
(if accepted) is on ``tfb_desc_data`` with ``tfb_desc_valid`` in cycle i+3, and
the status descriptor in cycle n+3. A full round therefore shows its status D+3
cycles after the request, and the specification limits it to D+5 cycles.

Descriptors leave in request order and, within a round, in rank order with
the status last. When ``tfb_desc_ready`` is 0 they wait in the output queue,
which holds at most 517 descriptors, 512 of them in its overflow macros. No
descriptor is dropped or reordered.

``tfb_req_ready`` is a register, gated by the core reset. It is 1 only while
the packer is idle with its prefetched entries valid, and it follows a room flag that is 1 when at
most 512 - (D + 1) descriptors wait in the overflow macros. A pending list
swap, score-set swap or configuration access lowers it at the next edge, and
a request transferred in that cycle is served first. With nothing pending and
room in the queue, ready is 1 again in cycle n+4, so a new round can start
one cycle after the previous status is on ``tfb_desc_data``. Each pending item
keeps ready low for 2 cycles and the refetch that follows for 15 more, so a
single item costs 17 cycles. An item that becomes pending while the packer
refetches, the first fetch after a core reset included, is applied after that
fetch in a new window with a new refetch, so ready stays low for 17 cycles
more. At the rated ``clk_ahb`` a request held valid is taken after each
window. With a faster ``clk_ahb``, configuration accesses can follow closely
enough to hold ready low while they continue. One round is in progress at a time, and
``ROUND_COUNT`` counts a round in the cycle its status descriptor is formed,
one cycle before it enters the output queue.

Scores and swaps
----------------

Score writes go to the shadow set. When a write with ``snd_wr_last`` is
transferred, ``snd_wr_ready`` falls in the next cycle and stays 0 until the
swap, and ``STATUS.score_swap_pending`` becomes 1 a cycle later. The swap is made between rounds, once a list swap has
brought in lists from a scan that started after the previous score-set swap
(or the core reset). At the swap the active set toggles, the pending flag
falls and ``snd_wr_ready`` rises again. The swap can therefore wait up to about
two scan periods after the previous swap, and it waits indefinitely while no
scan runs. The active set is A after a core reset.

The host writes the new sounding tags (``sound_index``, ``sound_set`` equal
to the new active set, ``sound_valid`` = 1) only after the swap. Each scan
clears ``sound_valid`` of every station tagged with the shadow set.

Registers
=========

Addresses are byte addresses on the AHB-Lite slave, and every access is a
word. Unmapped addresses read 0 and ignore writes, with OKAY. Bits not listed
read 0 and ignore writes. Writes to read-only registers are ignored with
OKAY.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x000
     - ``CTRL``
     - RW
     - scan control
   * - 0x004
     - ``STATUS``
     - RO
     - scan, list, score and round state
   * - 0x008
     - ``PACK_CFG``
     - RW
     - score threshold, MCS span in the later revision
   * - 0x00C
     - ``DURATION_DL``
     - RW
     - downlink duration
   * - 0x010
     - ``DURATION_UL``
     - RW
     - uplink duration
   * - 0x014
     - ``STA_NUM``
     - RW
     - station for ``STA_CMD``
   * - 0x018 to 0x024
     - ``STA_DATA0`` to ``STA_DATA3``
     - RW
     - station word bits 31:0 to 127:96
   * - 0x028
     - ``STA_CMD``
     - WO
     - station command, reads 0
   * - 0x030
     - ``SCAN_COUNT``
     - RO
     - scans completed
   * - 0x034
     - ``ROUND_COUNT``
     - RO
     - rounds completed
   * - 0x038
     - ``SHARE``
     - RO
     - share of the current scan
   * - 0x400 to 0x7FC
     - ``RATE[0]`` to ``RATE[255]``
     - RW
     - rate table, word index address / 4 - 256

.. list-table:: Fields
   :header-rows: 1

   * - Register
     - Bits
     - Field
     - Reset
     - Description
   * - ``CTRL``
     - 0
     - ``scan_enable``
     - 0
     - 1 runs scans back to back
   * - ``CTRL``
     - 1
     - ``scan_once``
     - 0
     - writing 1 starts one scan, reads 0
   * - ``STATUS``
     - 0
     - ``scan_busy``
     - 0
     - from the start of a scan until its list copy and share division have
       ended
   * - ``STATUS``
     - 1
     - ``lists_valid``
     - 0
     - a scan's lists are in front
   * - ``STATUS``
     - 2
     - ``score_swap_pending``
     - 0
     - a sounding has ended and its swap waits
   * - ``STATUS``
     - 3
     - ``active_set``
     - 0
     - active score set, 0 A, 1 B
   * - ``STATUS``
     - 4
     - ``round_busy``
     - 0
     - from the cycle after a request's handshake until its status
       descriptor is formed
   * - ``PACK_CFG``
     - 7:0
     - ``threshold``
     - 0x40
     - MU-MIMO score threshold
   * - ``PACK_CFG``
     - 15:12
     - ``mcs_span``
     - 0
     - Reads 0 in the base revision. In the later revision 0 disables the
       MCS-spread rule and 1 to 15 give a span of 0 to 14.
   * - ``DURATION_DL``
     - 15:0
     - ``duration``
     - 0
     - downlink duration in us
   * - ``DURATION_UL``
     - 15:0
     - ``duration``
     - 0
     - uplink duration in us
   * - ``STA_NUM``
     - 8:0
     - ``station``
     - 0
     - station number
   * - ``STA_DATA0`` to ``STA_DATA3``
     - 31:0
     - ``data``
     - 0
     - station word, 32 bits each
   * - ``STA_CMD``
     - 1:0
     - ``op``
     - 0
     - 0 none (completes at once), 1 read word, 2 write whole word, 3 write
       host fields
   * - ``SCAN_COUNT``
     - 31:0
     - ``count``
     - 0
     - counts a scan when both its list copy and its share division have
       ended, wraps
   * - ``ROUND_COUNT``
     - 31:0
     - ``count``
     - 0
     - counts a round when its status descriptor is formed, wraps
   * - ``SHARE``
     - 23:0
     - ``q``
     - 0
     - share q used by the current scan, or by the last one between scans.
       A new q appears when the next scan starts.
   * - ``RATE[i]``
     - 31:0
     - ``rate``
     - not reset
     - bits 15:0 are the rate, bits 31:16 are stored and unused

A station command acts on station ``STA_NUM``. A read word loads the
station's word into ``STA_DATA0`` to ``STA_DATA3``. A write whole word writes
all 128 bits from ``STA_DATA0`` to ``STA_DATA3``, including the debt and the
queue counts. A write host fields writes bits 7:0 and 126:104 and keeps bits
127 and 103:8, except that a weight change on a station whose ``share_due``
is 1 settles its share and clears bit 127 (see Scan and lists). The AHB write of ``STA_CMD`` completes only after the command has been
carried out on the station bank.

Writes of ``PACK_CFG``, ``DURATION_DL`` and ``DURATION_UL`` and every access
to ``RATE``, reads included, are carried out in the packer window between
rounds. The AHB transfer waits until then, and a new value applies from the
next request. Reads of ``PACK_CFG``, ``DURATION_DL`` and ``DURATION_UL`` are
answered at once with the value in use. ``CTRL``, ``STA_NUM`` and
``STA_DATA0`` to ``STA_DATA3`` are written at once.

Software must write the whole word of all 512 stations with ``STA_CMD`` = 2
after power-up and after every core reset, before it sets ``scan_enable``,
because the SRAMs are not cleared. It also writes the rate table after a core
reset. It writes the whole word again whenever a station number is given to a
new client.

Concurrent requests
===================

Where two requests can meet on one station, set, register or resource, the
outcome is as follows. "Order free" means that the block may apply the two in
either order and that both results are correct.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - queue update and airtime report for one station
     - Both are applied, one after the other. They change different fields,
       so the word is the same in either order.
   * - two queue updates for one station, direction and access category
     - Applied in the order of transfer, and the later count stays.
   * - queue update, airtime report or host command against the scan on the
       same station
     - Order free, and neither is lost. Applied before the scan reads the
       station, the update is seen by the scan's accrual, tag clearing and
       list entry. Applied after, it is applied to the word the scan wrote
       back and is seen by the next scan. Near a debt rail the two orders can
       give different debts. A whole-word write applied after the scan
       replaces the ``share_due`` that the scan wrote with the written value.
   * - airtime report at the end of a scan
     - The airtime counts in the share of exactly one of the two scans.
   * - host whole-word write against a queue update or airtime report for
       the same station
     - Order free. Either the update is applied to the host's word or the
       host's word replaces the updated one. The charged accumulator counts
       the airtime in both cases.
   * - host host-fields write against a queue update or airtime report for
       the same station
     - Both take effect. The fields are disjoint, and a share that the
       write settles adds to the debt like any other change of it.
   * - host host-fields write that changes a weight against the scan on the
       same station
     - Order free, and the airtime given out equals the airtime charged in
       both orders. Applied before the scan reads the station, the write
       adds the old weight x the scan's q to the debt and the scan counts
       the new weight. Applied after, the write takes the old weight out of
       the scan's W and the station gets no share from that division; once
       the scan has read station 511, the write waits for the division and
       adds the old weight x the new q (see Scan and lists).
   * - host read command against an update for the same station
     - The word returned is the one before or after the update.
   * - host station write against the lists in use
     - Lists already made do not change. A scan that reads the station after
       the AHB write has completed uses the new word.
   * - score writes against a set swap
     - No write meets a swap. Writes before the last go to the shadow set,
       and after the last ``snd_wr_ready`` stays 0 until the swap is made.
       Rounds read only the active set.
   * - threshold, duration or rate-table access during a round
     - The AHB transfer waits until the round has ended and is carried out
       between rounds. The round in progress uses the old value throughout,
       and the next request uses the new one. A read of ``PACK_CFG`` or a
       duration register does not wait and returns the value in use.
   * - request and a pending configuration access in the same cycle
     - With ``tfb_req_ready`` already 1, the request is transferred and the
       round uses the old configuration, and the access follows the round.
       With ready 0, the access is carried out first.
   * - request against a full output queue
     - ``tfb_req_ready`` stays 0 while fewer than D+1 places are free. The
       request waits and is transferred once enough descriptors have left.
       No descriptor is lost.
   * - list swap against a request
     - With ``tfb_req_ready`` already 1, the request is transferred and every
       decision of the round uses the old lists. The swap follows the round.
       A round never mixes two lists.
   * - score-set swap against a request
     - As for a list swap. A round uses one score set throughout.
   * - ``scan_once`` while a scan runs or ``scan_enable`` is 1
     - No effect. A scan runs until its copy and its division have ended.
   * - scan end against lists not yet swapped to the front
     - The newer lists replace the waiting ones, and the front lists are not
       touched. A list swap is refused while the copy runs.
   * - clearing ``scan_enable`` during a scan
     - The scan completes, its lists and share are made, and no new scan
       starts.

Reset behaviour at the ports
============================

A reset of one domain leaves the other domain working. No port accepts a
transfer while the logic behind it is in reset. Edges are counted from the
reset pin's change, the first rising clock edge after it being the first.
``rst_core_n`` falls within 150 ps after a rising ``clk_core`` edge, and the
core handshake outputs are 0 from the next edge on.

.. list-table:: Core reset (``rst_core_n``)
   :header-rows: 1

   * - Port
     - While ``rst_core_n`` is 0
     - After ``rst_core_n`` rises
   * - ``qm_upd_ready``, ``mac_air_ready``, ``snd_wr_ready``
     - 0
     - sampled 1 at the eighth rising ``clk_core`` edge at the latest
   * - ``tfb_req_ready``
     - 0
     - rises at the sixteenth rising ``clk_core`` edge and is first sampled 1
       at the seventeenth, once the packer has fetched its first entries.
       Each configuration access that reaches the core during this first
       fetch delays the rise by 17 cycles.
   * - ``tfb_desc_valid``
     - 0, and waiting descriptors are discarded
     - 0 until a round is requested
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - A transfer still waiting after the third rising ``clk_ahb`` edge
       after ``rst_core_n`` falls ends with ERROR, and so does every later
       transfer.
     - ERROR continues until the crossing has restarted. A transfer whose
       address phase is at the sixth rising ``clk_ahb`` edge or later is
       carried out. Earlier ones may end with ERROR.

A round in progress at a core reset gives no status descriptor. An update
transferred before a core reset may be lost. A host write that ended with
ERROR may or may not have reached the station bank or the rate table. Every
register except ``RATE`` returns to its reset value, and
``STATUS.active_set`` returns to A.

.. list-table:: AHB reset (``rst_ahb_n``)
   :header-rows: 1

   * - Port
     - While ``rst_ahb_n`` is 0
     - After ``rst_ahb_n`` rises
   * - ``ahb_hreadyout``
     - 1, and no transfer is taken
     - The address phase in the first cycle after the release is taken. The
       transfer waits with ``ahb_hreadyout`` low until the crossing has
       restarted and is then carried out.
   * - ``ahb_hresp``
     - 0 (OKAY)
     - OKAY. A fabric reset alone gives no ERROR.
   * - every ``clk_core`` port
     - unaffected
     - unaffected

A host access that was in progress when ``rst_ahb_n`` fell is either carried
out once in the core or not at all, and its response is dropped. A transfer
whose address phase follows the release waits until that access has ended in
the core. The core's registers keep their values through an AHB reset. A
write whose address phase is in the first cycle after ``rst_ahb_n`` rises,
and a read right after it, both complete with OKAY, and the read returns the
written value.

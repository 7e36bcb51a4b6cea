GEMSHORN-OSD interface
======================

GEMSHORN-OSD takes one calorimeter event on four cell streams, one per quadrant, and returns the fitted clusters of that event on one cluster stream. Control and status go through a request/acknowledge register port on its own clock. This note gives what is seen at the ports and registers of the top level ``gemshorn`` and of the partition ``osd_part``. The arithmetic behind each output field is in the specification, section "Fit arithmetic".

Conventions
-----------

- All core-side ports are sampled and driven on the rising edge of ``clk_core``. Register-port signals use ``clk_reg``.
- A stream beat is transferred in a cycle where both ``valid`` and ``ready`` are high.
- Bit 0 is the least significant bit. Energies are unsigned.
- A quadrant is 32 rows (eta) by 32 columns (phi). Cell (row, column) has the index ``row * 32 + column``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 941 ps
   * - ``clk_reg``
     - in
     - 1
     -
     - register-port clock, 10 ns, asynchronous to ``clk_core``
   * - ``clk_scan``
     - in
     - 1
     -
     - scan shift clock, 10 ns; drives both clock trees when ``test_mode`` is 1
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``cellN_data``
     - in
     - 64
     - clk_core
     - four cell energies of stream N (N = 0 to 3); cell 4k+j in bits 16j+15:16j
   * - ``cellN_valid``
     - in
     - 1
     - clk_core
     - beat valid
   * - ``cellN_last``
     - in
     - 1
     - clk_core
     - marks beat 255 of an event
   * - ``cellN_ready``
     - out
     - 1
     - clk_core
     - the block takes the beat in this cycle if valid is high
   * - ``clus_data``
     - out
     - 64
     - clk_core
     - one cluster, format below
   * - ``clus_valid``
     - out
     - 1
     - clk_core
     - beat valid
   * - ``clus_last``
     - out
     - 1
     - clk_core
     - final beat of an event
   * - ``clus_ready``
     - in
     - 1
     - clk_core
     - downstream takes the beat
   * - ``reg_req``
     - in
     - 1
     - clk_reg
     - access request, held until ``reg_ack``
   * - ``reg_we``
     - in
     - 1
     - clk_reg
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - clk_reg
     - register word address
   * - ``reg_wdata``
     - in
     - 32
     - clk_reg
     - write data
   * - ``reg_ack``
     - out
     - 1
     - clk_reg
     - one-cycle pulse that ends an access
   * - ``reg_rdata``
     - out
     - 32
     - clk_reg
     - read data, valid while ``reg_ack`` is high
   * - ``test_mode``
     - in
     - 1
     - static
     - selects ``clk_scan`` on both clock muxes, bypasses the reset synchronizers, opens every clock gate
   * - ``scan_en``
     - in
     - 1
     - clk_scan
     - shift enable of all chains
   * - ``scan_in``, ``scan_out``
     - in, out
     - 72
     - clk_scan
     - chains 0 to 7 are the spine's, chains 8 + 16q to 23 + 16q are partition q's

Cell streams
------------

An event is 256 beats per stream, row 0 first. Beat ``8r + k`` holds columns 4k to 4k+3 of row r, the lowest column in bits 15:0. ``cellN_last`` is set on beat 255 and on no other beat. The four streams are independent: each may run ahead of the others within the skew rule below, and each carries the same event sequence (the n-th event on every stream is event n).

``cellN_ready`` comes from a flop, gated by the registered core reset. It is low while any of the following holds:

- the core reset is asserted, from the second ``clk_core`` edge after ``rst_core_n`` falls (it may still be high
  at the first, where a beat is taken as usual), or fewer than 16 ``clk_core`` cycles have passed since its
  release;
- the partition of quadrant N has no free event buffer (two per partition; a buffer is freed when that partition has sent the event's clusters);
- the beat would start row r of the stream and the seed finders of quadrant N or of either neighbour (N-1 and N+1 mod 4) have not yet finished row r-6 (rows counted across events);
- a BIST run is pending and this stream has completed the last event that any stream had begun when the run was requested, or a BIST run is active;
- the block is padding a short event on this stream (below).

Stream length errors:

- A last flag before beat 255 (a short event) ends the input of that event. The beat that carries it is data of the event. The block fills the rest of the event with zero energies, sets the stream's short-event error bit with the beat that carries the early last flag and takes the next beat as beat 0 of the next event. While it pads, ``cellN_ready`` is low.
- Beat 255 without a last flag (a long event) ends the event all the same. The block sets the stream's long-event error bit with beat 255, then takes and discards beats up to and including the next beat with the last flag. The beat after that one is beat 0 of the next event.

The partition always receives exactly 256 beats with the last flag on the 256th, so one bad event never moves the alignment of later ones.

Cluster stream
--------------

Each event produces its clusters sorted by energy share (bits 20:0) in descending order. Equal shares go by quadrant, then row, then column, lowest first. ``clus_last`` is set on the final beat of the event. An event with no seeds in any quadrant gives exactly one beat, with the empty flag and ``clus_last`` set and every other field 0. Events leave in the order they arrived. ``clus_valid`` and ``clus_data`` hold while ``clus_ready`` is low. A core reset takes ``clus_valid`` low from the third ``clk_core`` edge after ``rst_core_n`` falls (a beat offered at the first two is taken as usual), so an event that was being sent ends without ``clus_last``. Back-pressure held long stops the partitions' output and then the input streams; no cluster is lost or reordered.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 20:0
     - energy share C of the cluster (energy units), saturated at 2^21 - 1
   * - 40:21
     - amplitude a after the fourth update (energy units)
   * - 45:41
     - seed column
   * - 50:46
     - seed row
   * - 52:51
     - quadrant
   * - 55:53
     - seed index within the quadrant (0 is the most energetic seed)
   * - 56
     - amplitude saturated in some update
   * - 57
     - energy share saturated
   * - 62:58
     - 0
   * - 63
     - empty event

Register port
-------------

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, holds the fields until the block has taken the request (below) and holds ``reg_req`` until ``reg_ack`` is high for one ``clk_reg`` cycle. ``reg_rdata`` is 0 in every cycle but the acknowledge of a read, where it holds the read data. The host may start the next access in the cycle after the acknowledge by keeping ``reg_req`` high with new fields; the block samples a request again only from the cycle after ``reg_ack``. No acknowledge is given while the core is in reset or within its 16-cycle release window (the core-ready level, synchronized to ``clk_reg``). An access is carried out in the core domain exactly once per acknowledge.

The block takes a request at the first ``clk_reg`` edge that samples ``reg_req`` high, no earlier than the edge after the previous acknowledge cycle, whether or not the core is ready. It registers ``reg_we``, ``reg_addr`` and ``reg_wdata`` at that edge and holds them until the acknowledge, and the access uses the registered values, so the host may change the fields after it. The request is passed to the core only while the core is ready, and passed again with the same fields after a core reset that cut it before its acknowledge. From the first acknowledge after the last reset on, a request raised on a ``clk_reg`` edge is therefore taken at the next edge, and this holds for a request kept high after an acknowledge as well, also when that acknowledge came during a core reset. Before that first acknowledge the host cannot tell the edge and holds the fields until ``reg_ack``.

Outside the resets the handshake works at any ratio of the two clocks; across a reset it needs a ``clk_reg`` period of at least four ``clk_core`` periods. An access with ``clk_core`` slower than 941 ps takes more ``clk_reg`` cycles and is otherwise the same.

Registers hold 32 bits. Bits outside the listed fields read 0 and ignore writes. Undefined addresses read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ID
     - R
     - 0x05D0_0101
     - identification and version: bits 31:16 the design, bits 15:8 the major and bits 7:0 the minor revision (0x05D0_0100 in release 1.0)
   * - 0x001
     - SEED_THRESHOLD
     - RW
     - 0x0000_0040
     - bits 15:0: a cell is a seed only if its energy exceeds this value
   * - 0x002
     - STATUS
     - R
     - 0
     - bit 0 core ready, bit 1 BIST pending, bit 2 BIST active, bit 3 BIST done, bit 4 BIST pass, bit 5 idle
   * - 0x003
     - ERRORS
     - R, W1C
     - 0
     - bits 3:0 short event on stream 0 to 3, bits 7:4 long event on stream 0 to 3, bit 8 template write refused, bit 9 BIST start refused, bits 13:10 seed-list overflow on quadrant 0 to 3 (from release 1.1)
   * - 0x004
     - BIST_CONTROL
     - RW
     - 0
     - bit 0 start (write 1; reads 0), bit 15 inject enable, bits 13:8 index of the macro to inject (an index above 51 injects nothing)
   * - 0x005
     - BIST_CYCLES
     - R
     - 0
     - core cycles from the start of the last run to its done flag
   * - 0x006
     - BIST_FAIL_LO
     - R
     - 0
     - fail flags of macros 0 to 31
   * - 0x007
     - BIST_FAIL_HI
     - R
     - 0
     - bits 19:0: fail flags of macros 32 to 51
   * - 0x008
     - EVENTS_IN
     - R
     - 0
     - events whose 256th beat, padding included, has been passed to the partitions on all four streams: a short event after its padding, a long event at beat 255, before its tail (wraps)
   * - 0x009
     - EVENTS_OUT
     - R
     - 0
     - events whose last cluster beat has left (wraps)
   * - 0x00A
     - CLUSTERS_OUT
     - R
     - 0
     - cluster beats sent, empty beats excluded (wraps)
   * - 0x040 to 0x06F
     - TEMPLATE
     - W
     - 0
     - template value, bits 15:0; entry = address - 0x040 = 6 x eta class + offset index

The counters take an event or a cluster beat into account two core cycles after it happens, so a read that follows the last beat of an event by a register transfer sees it counted. STATUS bit 5 (idle) is 1 when no event is between input and output, the sorter is empty and no stream is discarding a long event's tail. EVENTS_IN, EVENTS_OUT and CLUSTERS_OUT keep counting across a BIST run. BIST done is cleared by the next start. BIST pass is done with every fail flag clear.

A BIST run closes the cell streams for a fixed time. The run begins four core cycles after BIST pending is set, or two core cycles after the last cluster beat before it if that is later. Every ``cellN_ready`` stays low until exactly 1,303 core cycles after the begin, when all four rise together. At the ports, the streams therefore reopen exactly 1,305 core cycles after the last cluster beat before the run or exactly 1,306 core cycles after the last fall of any ``cellN_ready``, whichever is later. With no event in flight and none beginning, every ``cellN_ready`` falls in the cycle after BIST pending is set, so a start written while the block is idle closes the streams for exactly 1,306 core cycles.

ERRORS bit 10 + q is set when quadrant q finds more than eight seeds in one event, so that seeds beyond the eight most energetic were left unfitted (specification, section "Seed rule"). Exactly eight seeds set nothing. Like bits 9:0 the bit is sticky until written with a one, and a core reset clears it, while a register-port reset alone leaves it as it is. The bit is set before the event's first cluster beat leaves the block. Release 1.0 has no overflow bits and reads them as 0.

Template offsets: index 0 is (0,0), 1 is (0,1) and (1,0), 2 is (1,1), 3 is (0,2) and (2,0), 4 is (1,2) and (2,1), 5 is (2,2), where (dr, dc) is the absolute row and column distance from the seed. Values are fractions of 2^16. A template write is carried out only while the block is idle and no BIST run is pending or active. Otherwise it is dropped and ERRORS bit 8 is set. Templates are write-only and read 0.

Macro numbering of the fail flags: 0 to 3 are the row buffers of quadrants 0 to 3; macro 4 + 12q + b is partition q's cell bank b (b = 0 to 3) or scratch bank b - 4 (b = 4 to 11).

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - BIST start during traffic
     - The run is pending. Each stream takes beats up to the end of the newest event that any stream had begun when the start was written, then holds ready low. A stream that is discarding a long event's tail takes it up to its last flag before it closes. The run starts when every credit is back, every partition is idle and the cluster stream has sent that event. Every event before the run is output in full. After the run all event state restarts empty and the streams reopen with beat 0 of a new event.
   * - BIST start while pending or active
     - Ignored; ERRORS bit 9 is set.
   * - Register write during BIST
     - Carried out, except template writes (refused, bit 8) and BIST_CONTROL inject fields, which take effect at the next start.
   * - Template write while an event is in flight
     - Refused; ERRORS bit 8 is set. The fit in flight uses the old values.
   * - Template write in the cycles of an event's first beat
     - The order is free. Either the write is carried out and the event uses the new values, or it is refused with ERRORS bit 8 and the event uses the old ones.
   * - Seed threshold write while an event is in flight
     - Takes effect at the end of the row that the seed finders are deciding when the write is carried out. An event that straddles the write may use either value in each row; an event whose first beat comes after the write's acknowledge uses the new value in every row.
   * - ERRORS write-one-to-clear in the same cycle as a new error
     - The new error stays set. This holds for the seed-list overflow bits as for the others: an overflow found in the cycle in which its clear is carried out stays set.
   * - clus_ready held low
     - The cluster sorter holds two events; the partitions then hold their results, then credits stop returning and the input streams stop. Nothing is lost.
   * - Same-cycle accesses to one macro address
     - Not visible at the ports; see the specification, section "Scratch loop".

Resets
------

Each reset is asserted asynchronously and released synchronously in its own domain.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum assertion
     - what it clears
     - what the other side sees
   * - ``rst_core_n``
     - 40 ns (at least 4 ``clk_reg`` and 16 ``clk_core`` cycles), both clocks running
     - every core register: events, credits, row state, registers, counters, BIST state and fail flags, templates, partitions
     - The register side stops acknowledging until core ready returns. An access that the core carried out before the reset may still be acknowledged, with its own read data, up to three ``clk_reg`` cycles into the reset. A request held through the reset is carried out once after it, with the fields registered at its take edge, and a request raised during the reset is taken as usual and carried out after it.
   * - ``rst_reg_n``
     - 40 ns (at least 4 ``clk_reg`` cycles), both clocks running
     - the register-port side of the handshake. ``reg_ack`` and ``reg_rdata`` can still pulse in the first two ``clk_reg`` cycles after ``rst_reg_n`` falls; the host, in its own reset, ignores them
     - The core side drops any request it has not taken yet. A request that the core had taken before the reset is carried out once and not repeated, and its acknowledge is lost. The host drops ``reg_req`` during its own reset; a request still held after it is a new request. Core registers, events and BIST keep running.

After ``rst_core_n`` is released, ``cellN_ready`` rises no earlier than 16 ``clk_core`` cycles later, and a beat offered in that first cycle is taken. After ``rst_reg_n`` is released, a request in the third ``clk_reg`` cycle or later is taken. One raised earlier is held and taken once, no later than one raised in the third cycle. Both resets together act as each alone.

Partition ports (``osd_part``)
------------------------------

All ports are on ``clk_core`` and registered on both sides of the boundary.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk_core``, ``rst_n``
     - in
     - 1
     - clock; synchronous reset, active low, held for at least 8 cycles
   * - ``cell_valid``, ``cell_data``, ``cell_last``
     - in
     - 1, 64, 1
     - one beat a cycle, 256 beats an event, last on beat 255
   * - ``evt_free``
     - out
     - 1
     - one-cycle pulse: an event buffer is free again
   * - ``seed_valid``, ``seed_data``
     - in
     - 1, 29
     - one seed a cycle, most energetic first: bits 15:0 energy, 20:16 column, 25:21 row, 28:26 index
   * - ``seed_last``
     - in
     - 1
     - one-cycle pulse after the event's seeds (also for zero seeds)
   * - ``clu_valid``, ``clu_data``
     - out
     - 1, 56
     - one cluster a cycle: bits 19:0 amplitude, 40:20 energy share, 45:41 column, 50:46 row, 53:51 seed index, 54 amplitude saturated, 55 energy saturated
   * - ``clu_last``
     - out
     - 1
     - one-cycle pulse after the event's clusters
   * - ``clu_stall``
     - in
     - 1
     - sampled before an event's first cluster; a burst, once begun, completes
   * - ``tpl_we``, ``tpl_addr``, ``tpl_data``
     - in
     - 1, 6, 16
     - template write: entry 6 x class + offset
   * - ``bist_mode``
     - in
     - 1
     - macro pins taken by the BIST command; its fall restarts the event state
   * - ``bist_cmd``
     - in
     - 22
     - bits 9:0 cell-bank class (0 write, 1 read, 8:2 address, 9 data), bits 17:10 scratch class (10 write, 11 read, 16:12 address, 17 data), bits 21:18 inject select (0 to 11: invert bit 0 of that macro's BIST write data; 12 to 15: none)
   * - ``bist_clear``
     - in
     - 1
     - clears the sticky fail flags
   * - ``bist_fail``
     - out
     - 12
     - sticky fail flags: bits 3:0 cell banks, 11:4 scratch banks 0 to 7
   * - ``busy``
     - out
     - 1
     - high from the first beat of an event until its clusters and credit are sent, during a template write and while ``bist_mode`` is high
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 16, 16
     - scan

Interface
=========

The front end (``srf_top``) is one block with one core clock. Every port
is sampled and driven on the rising edge of ``clk``, except the AXI4-Lite
slave and ``ctl_rst_n``, which belong to the control clock. This page gives
what is seen at the ports and registers, fully enough to build a model of
the block from. The plan and its derivations are in :doc:`spec`.

All valid/ready ports follow the usual rules. A transfer takes place at a
rising edge where both are high. Once valid is high it stays high, with its
payload unchanged, until the transfer. Valid never waits for ready, and the
block never drives a ready that depends on the same cycle's valid.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 800 MHz. Also the scan clock (100 MHz) in shift mode.
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, synchronous to ``clk``.
   * - ``ctl_rst_n``
     - in
     - 1
     - Control reset, active low, synchronous to ``ctl_clk`` edges.
   * - ``ctl_phase``
     - out
     - 1
     - Phase of the control clock, registered on ``clk`` (below).
   * - ``m2s_valid``, ``m2s_ready``
     - in, out
     - 1, 1
     - M2S request handshake.
   * - ``m2s_req``
     - in
     - 80
     - M2S request (format below).
   * - ``bret_valid``, ``bret_ready``
     - in, out
     - 1, 1
     - Backend return handshake.
   * - ``bret_id``
     - in
     - 10
     - Backend ID of the request that this return answers.
   * - ``bret_miss``
     - in
     - 1
     - DRAM-cache lookup missed. ``bret_data`` is then unused.
   * - ``bret_data``
     - in
     - 512
     - The line, byte 0 in bits 7:0.
   * - ``breq_valid``
     - out
     - 1
     - One backend request in this cycle. There is no ready.
   * - ``breq_req``
     - out
     - 64
     - Backend request (format below).
   * - ``breq_credit``
     - in
     - 1
     - One credit returned by the backend in each cycle that it is high.
   * - ``drs_valid``, ``drs_ready``
     - out, in
     - 1, 1
     - S2M DRS handshake.
   * - ``drs_tag``
     - out
     - 16
     - Host tag of the read.
   * - ``drs_data``
     - out
     - 512
     - The line, byte 0 in bits 7:0.
   * - ``axil_*``
     - 
     - 
     - AXI4-Lite slave on ``ctl_clk``: ``awvalid``, ``awready``,
       ``awaddr[11:0]``, ``wvalid``, ``wready``, ``wdata[31:0]``,
       ``wstrb[3:0]``, ``bvalid``, ``bready``, ``bresp[1:0]``,
       ``arvalid``, ``arready``, ``araddr[11:0]``, ``rvalid``, ``rready``,
       ``rdata[31:0]``, ``rresp[1:0]``.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Low in functional mode.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 194, 194
     - Scan chains (:ref:`scan-chains`).

M2S request
~~~~~~~~~~~

The request keeps the CXL field order, from bit 0 up.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 3:0
     - MemOpcode
     - decoded (table below)
   * - 6:4
     - SnpType
     - unread, the expander keeps no host cache state
   * - 8:7
     - MetaField
     - unread, metadata is kept by the backend
   * - 10:9
     - MetaValue
     - unread, as MetaField
   * - 26:11
     - Tag
     - returned on ``drs_tag``
   * - 72:27
     - Address 51:6
     - line address
   * - 76:73
     - LD-ID
     - unread, one logical device per port
   * - 78:77
     - TC
     - unread, one traffic class
   * - 79
     - reserved
     - unread

.. list-table::
   :header-rows: 1

   * - MemOpcode
     - Name
     - Action
   * - 0000
     - MemInv
     - invalidate
   * - 0001
     - MemRd
     - read
   * - 0010
     - MemRdData
     - read
   * - 1000
     - MemSpecRd
     - hint
   * - 1001
     - MemInvNT
     - invalidate
   * - others
     - 
     - dropped, counted in ``OPCODE_DROP``

The line address is split as follows. Bits 2:0 select the slice, and bits
45:3 are the 43-bit match key that the slice compares.

Backend request and ID
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``breq_req``
     - Field
   * - 1:0
     - op: 0 DRAM-cache lookup, 1 flash prefetch, 2 demand read
   * - 11:2
     - backend ID
   * - 57:12
     - line address (byte address 51:6)
   * - 63:58
     - reserved, driven 0

.. list-table::
   :header-rows: 1

   * - ID bit 9
     - Bits 8:0
     - Request
   * - 0
     - slice in 8:6, entry in 5:0
     - lookup or prefetch of that entry
   * - 1
     - 0 in 8:7, demand tag table index in 6:0
     - demand read

A lookup returns either the line or a miss (``bret_miss`` high). A
prefetch and a demand read always return the line, and ``bret_miss`` must
be low on their returns. A miss on a prefetch is handled as a lookup miss,
so the prefetch is sent again. ``bret_miss`` on a demand return is ignored
and the data is delivered.

Credits
~~~~~~~

The backend credit counter is 8 bits wide and is zero after a core reset.
The backend grants all its request buffers by ``breq_credit`` pulses, one
credit per cycle at most, and returns a credit for each request that it
takes out of its buffer. Each ``breq_valid`` cycle consumes one credit, and
the block never sends a request without a credit. The backend holds at most
255 buffers. Pulses sent while the core domain is in reset are lost, so the
backend must start granting no earlier than the first cycle in which
``m2s_ready`` may be high after a core reset (:ref:`resets`).

The backend must not return a request's line, or its miss, earlier than 8
cycles after the ``breq_valid`` cycle of that request. The front end
acknowledges an issued request to its slice in fewer cycles than that, so a
slice always knows a request is outstanding before its return arrives.

Throughput
~~~~~~~~~~

The block accepts one M2S request per cycle and one backend return per
cycle, and delivers one DRS line per cycle, all in aggregate. Each slice
sustains one fill and one hit every four cycles. A request waits at the
ingress while its slice has no free request slot, so one busy slice can hold
requests for the other slices behind it. The stride case (every hint for one
slice) does not hold the return port, because the arbiter issues at most
one speculative request every four cycles to each slice.

A slice holds at most four waiting reads, which are the reads of entries in
flight and the reads of staged entries that wait for the SRAM. A further
read that would have to wait holds the slice's requests, and through the
ingress possibly those of the other slices, until one of the four begins its
read. The held read is then handled as its entry stands at that time, so it
is a demand read if the entry no longer matches.

Hit latency
~~~~~~~~~~~

A MemRd that matches a staged entry, with no write beat under way in its
slice and nothing ahead of it on the gather bus, gives ``drs_valid`` with
its tag 8 cycles after the M2S handshake edge for slices 0, 1, 4 and 5, and
7 cycles after it for the other slices, which skip the gather register at
column 1. The DRS handshake can then be at the ninth (or eighth) edge. The limit is 11 cycles from the M2S handshake edge to
the DRS handshake edge, with ``drs_ready`` held high.

Operation
---------

Every request for one line goes to one slice, and a slice takes its
requests in arrival order, so the outcomes below follow arrival order at
``m2s_req``. An entry is *queued* while its lookup or prefetch waits for the
backend, *outstanding* once issued, and *staged* once its line is written.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Request
     - Outcome
   * - MemSpecRd, no entry for the line
     - A free entry is allocated and a lookup is queued (``HINT_ALLOC``).
       Dropped while throttled (``HINT_DROP_THROTTLE``) or when no entry is
       free (``HINT_DROP_FULL``).
   * - MemSpecRd, an entry for the line exists
     - Dropped (``HINT_DROP_DUP``), also while the entry is cancelled and
       not yet freed.
   * - MemRd, staged entry
     - Served from the staging buffer (``READ_STAGED``).
   * - MemRd, queued or outstanding entry
     - Waits until the line is written, then served from the staging buffer
       (``READ_INFLIGHT``). A queued request of the entry is promoted to
       demand priority.
   * - MemRd, no entry, or a cancelled one
     - Demand read to the backend (``READ_DEMAND``). The returned line goes
       out on DRS with the read's tag.
   * - MemInv, MemInvNT
     - The matching entry is cancelled (``INVALIDATE`` counts requests that
       found an entry). No response.

An entry stops matching once a read of it begins to read the staging
buffer. Reads that must wait for the SRAM or for the fill keep the entry
matching until the first of them begins, and all of them are served from it.
A read, hint or invalidate right behind a read of a staged line may
therefore find no entry. The read is then a demand read, the hint allocates
a new entry, and the invalidate finds none and is not counted in
``INVALIDATE``. Whether such a request still finds the entry is free, since
the front end's own timing decides it.

A staged entry that has been cancelled or read is freed once no read waits
for it or is reading it, from the cycle after the cancel or after the end of
its last read. From that cycle a hint for its line allocates a new entry,
and a read of the line is a demand read.

A lookup that misses is followed by a prefetch of the same entry. Returns
for an entry are taken in any order with returns for other entries and for
demand reads.

Cancel
~~~~~~

An entry is cancelled by an invalidate, by aging, and by the throttle (only
a staged entry with no read waiting). A cancelled entry matches nothing, so
a later read of its line is a demand read. What the cancel frees depends on
the entry.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Entry at the cancel
     - Outcome
   * - staged, no read matched
     - freed at once
   * - staged, reads matched and not yet served
     - the reads are served, then the entry is freed
   * - queued or outstanding, a read waiting
     - never withdrawn, fetched, written and served to the waiting reads,
       then freed
   * - outstanding, no read waiting
     - freed when its return arrives, which is discarded
   * - queued, no read waiting
     - freed when the arbiter withdraws it (only while throttled), else
       issued and handled as outstanding

The arbiter acknowledges every speculative request exactly once, issued or
withdrawn, and the slice frees a withdrawn entry only on that
acknowledgement. When the acknowledgement says withdrawn and the entry has a
read waiting, including a read that matched in that same cycle, the slice
queues the request again at demand priority and keeps the entry. So a read
that matches an entry just as its request is withdrawn still gets its line.

Races on one line or resource
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - hint, then read, same line
     - The read matches the entry that the hint allocated, however close
       behind it, and waits for the line if it is not staged yet.
   * - read, then hint, same line
     - The read is a demand read. The hint allocates an entry.
   * - hint or read, then invalidate
     - The entry is cancelled, unless a read of it has begun to read the
       staging buffer, in which case the invalidate finds no entry (above).
       A read that matched before the invalidate is served from the entry.
   * - invalidate, then read
     - The read is a demand read.
   * - invalidate, then hint
     - The hint allocates a new entry if the cancelled entry was staged with
       no read waiting or reading, because that entry is freed in the next
       cycle. Otherwise the hint is dropped until the entry is freed.
   * - read and fill of one entry in one cycle
     - The read waits and is served once the fill's two beats are written.
   * - age-out or throttle against a match in the same cycle
     - The match wins. The read pins the entry, and the cancel takes effect
       as for an entry with a read waiting.
   * - age-out or throttle against a read that has not matched yet
     - Free. A read that is still queued in its slice when the age-out or
       the throttle cancels the entry of its line finds the entry cancelled
       and is a demand read. The front end's own timing decides which comes
       first, so a model must accept either outcome (and either count).
   * - withdraw against a read that matches
     - The request is queued again at demand priority (above).
   * - demand tag table full
     - Demand reads wait at the arbiter, and the slice's request stream
       behind them stalls. Speculative requests of other slices go on.
   * - zero credits
     - Nothing is sent to the backend. The block is throttled while the
       free credits are below ``CREDIT_FLOOR``.
   * - return for a free entry, or for an entry that has no request
       outstanding
     - Dropped and counted (``RETURN_DROP``), and one with ``bret_miss``
       high sends no prefetch. An entry has no request outstanding from the
       moment a return with its line is taken, while the line waits to be
       written and after.
   * - demand return for an index that is not in use, or whose return has
       already been taken
     - Dropped and counted (``RETURN_DROP``).
   * - event counter at 0xFFFF_FFFF
     - The next event makes it 0.
   * - AXI4-Lite access during a core reset
     - Completes as usual. Counters keep their values. ``STATUS`` reads 0
       credits and throttled.
   * - M2S request during a control reset
     - Accepted. A request taken 4 or more core cycles after the first
       ``ctl_clk`` edge that samples ``ctl_rst_n`` low sees the defaults.
       An earlier one may see the old values or the defaults.

The front end sees no write. The host's write to a line must be ordered by
the backend, then a MemInv for that line must be accepted by every front
end of the expander (both CXL ports), and only then may the write complete
to the host. A lookup issued after the invalidate then reads the new line,
and no staged line outlives a write.

Throttle
~~~~~~~~

The block is throttled while the free backend credits are below
``CREDIT_FLOOR``. The throttle ends when the free credits reach
``CREDIT_RESUME``. While throttled, new hints are dropped, queued
speculative requests that are not promoted are withdrawn, and staged
entries with no read waiting are cancelled. Demand reads and promoted
requests keep priority and may use the last credit. After a core reset the
block starts throttled, since the credits are zero.

Aging
~~~~~

A free-running prescaler ages every allocated entry once every 16 cycles.
An entry whose age exceeds ``AGE_LIMIT`` is cancelled, at most one entry in
each slice in each cycle. The age counts from the allocation, in units of
16 cycles, so with ``AGE_LIMIT`` of n (1 to 255) the entry is cancelled
between 16n and 16(n+1)+8 cycles after the hint. ``AGE_LIMIT`` of 0 turns
aging off. No entry is then cancelled by age, but the ages still count from
the allocation, so a limit written later cancels at once the entries that
are already older than it.

Registers
---------

The AXI4-Lite slave takes one write and one read at a time. Addresses are
byte addresses of 32-bit registers, and ``wstrb`` is ignored. An address not
in the table gives ``SLVERR`` and reads 0. A write to a read-only register
is ignored and gives ``OKAY``. A write of any value to a counter clears it.
The registers and counters are on the control clock, so a control reset
alone returns them to their defaults and a core reset alone keeps them.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 12 48

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x5352_4601
     - block identifier and version
   * - 0x008
     - ``CREDIT_FLOOR``
     - RW
     - 16
     - bits 7:0
   * - 0x00C
     - ``CREDIT_RESUME``
     - RW
     - 32
     - bits 7:0. Must be at least ``CREDIT_FLOOR`` and at most the
       backend's buffers.
   * - 0x010
     - ``AGE_LIMIT``
     - RW
     - 64
     - bits 7:0, in units of 16 cycles, 0 turns aging off
   * - 0x014
     - ``STATUS``
     - RO
     - 0x100
     - bits 7:0 free credits, bit 8 throttled
   * - 0x100
     - ``HINT_ALLOC``
     - RC
     - 0
     - hints that allocated an entry
   * - 0x104
     - ``HINT_DROP_DUP``
     - RC
     - 0
     - hints dropped, line already has an entry
   * - 0x108
     - ``HINT_DROP_FULL``
     - RC
     - 0
     - hints dropped, no free entry
   * - 0x10C
     - ``HINT_DROP_THROTTLE``
     - RC
     - 0
     - hints dropped while throttled
   * - 0x110
     - ``READ_STAGED``
     - RC
     - 0
     - reads served from a staged entry
   * - 0x114
     - ``READ_INFLIGHT``
     - RC
     - 0
     - reads that waited for an entry in flight
   * - 0x118
     - ``READ_DEMAND``
     - RC
     - 0
     - reads sent as demand reads
   * - 0x11C
     - ``INVALIDATE``
     - RC
     - 0
     - invalidates that cancelled an entry
   * - 0x120
     - ``AGE_CANCEL``
     - RC
     - 0
     - entries cancelled by aging
   * - 0x124
     - ``THROTTLE_CANCEL``
     - RC
     - 0
     - staged entries cancelled by the throttle
   * - 0x128
     - ``OPCODE_DROP``
     - RC
     - 0
     - requests with an opcode that is not handled
   * - 0x12C
     - ``RETURN_DROP``
     - RC
     - 0
     - returns dropped (unknown or free ID, no request outstanding, or a
       cancelled entry)
   * - 0x130
     - ``DRS_LINES``
     - RC
     - 0
     - lines sent on DRS

RC is read, and clear by a write. Counters are 32 bits wide and wrap. A
request taken on ``m2s_req`` 4 or more core cycles after the write response
of a register write is handled with the new value. An earlier request may
see the old value or the new one.

.. _resets:

Clocks and resets
-----------------

``ctl_clk`` is ``clk`` divided by two inside the block. Its rising edges are
every other rising edge of ``clk``. ``ctl_phase`` is high in the core cycle
that ends with a rising edge of ``ctl_clk``, so an outside master samples
``ctl_phase`` high at exactly the ``clk`` edges that are ``ctl_clk`` edges.
The AXI4-Lite master must change its outputs only just after such edges,
and must be clocked from a clock balanced to the control registers
(integration notes).

Both resets are synchronous and active low. Let edge R be the first rising
edge of ``clk`` that samples ``core_rst_n`` high. The core domain is out of
reset from edge R+6 on. ``m2s_ready`` and ``bret_ready`` are low at every
edge before R+6, ``breq_valid`` and ``drs_valid`` are low until then, and
``breq_credit`` is counted from edge R+6 on. A request offered from edge
R+1 on is taken at the first edge at which ``m2s_ready`` is high.

Let edge C be the first ``ctl_clk`` edge that samples ``ctl_rst_n`` high.
The AXI4-Lite ready outputs are low at every ``ctl_clk`` edge before C+2.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Effect
   * - core alone
     - Clears the ingress, the return path, the arbiter, the demand tag
       table, the egress, every slice and the credit counter. Requests,
       returns and lines in flight are lost. Registers and counters keep
       their values. The backend is reset with the core domain.
   * - control alone
     - Returns the registers and counters to their defaults. Traffic goes
       on. AXI4-Lite transfers in progress are lost. The counters count the
       events of every request taken from edge C on, and the events of
       earlier requests may be lost.
   * - both (power-up)
     - Both the above. While both are low the control clock runs at the
       core rate so that the control registers take their reset.

``ctl_rst_n`` never rises while ``core_rst_n`` is low. After a joint
reset, ``ctl_rst_n`` rises at a ``ctl_clk`` edge at least 4 control cycles
after ``core_rst_n`` rises, so the control reset is released on the divided
clock, which timing analysis covers.

.. _scan-chains:

Scan
----

In shift mode (``scan_en`` high) ``clk`` carries the 100 MHz scan clock
and every register, in the slices too, shifts. Every chain holds at most
400 flops, and no chain mixes core and control registers.

.. list-table::
   :header-rows: 1

   * - Bits of ``scan_in``, ``scan_out``
     - Chains
   * - 20s+19:20s
     - slice s (0 to 7), 20 chains each
   * - 191:160
     - the top's core registers
   * - 193:192
     - the top's control registers

ASAP7's scan flop has only an inverted output, so a chain may invert. The
chain order and inversion are listed in the build's scan report.

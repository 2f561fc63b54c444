Specification
=============

Syenite-SRF is the speculative-read front end of a CXL Type-3 memory
expander whose backend is a DRAM cache with flash behind it. The expander
has two x8 CXL ports and one front end for each. A front end sits between
the CXL transaction layer of its port and the backend. It keeps a staging
buffer of lines that MemSpecRd hints have fetched ahead, serves MemRd from
that buffer where it can, and sends the other reads to the backend as demand
reads.

The block (``srf_top``) is built in the ASAP7 PDK for an 800 MHz core clock.
It contains eight copies of one hardened partition (``srf_slice``,
instances ``u_slice_0`` to ``u_slice_7``) and the top's own logic between
them. The whole block is about 216,000 placed cells and 32 SRAM macros.
Each slice holds four ``fakeram7_128x64`` macros. The 64x256 shape that
the architecture first assumed has been withdrawn from the memory release
and is not used anywhere, and the build fails if a netlist instantiates it.

What is seen at the ports and registers is in :doc:`interface`. This page
is the plan behind it, with the sizes and margins derived.

Normal operation
----------------

The top accepts at most one M2S request a cycle on the west edge, decodes
the opcode and steers the request by line-address bits 2:0 to one of the
eight slices. All requests for one line therefore meet in one slice, in
arrival order, and a slice compares only the remaining 43 address bits
(the match key).

A MemSpecRd that finds no entry for its line allocates a free entry, and the
slice queues a DRAM-cache lookup for it. If the lookup hits, the backend
returns the line. If it misses, the backend answers with ``bret_miss`` and
the slice queues a flash prefetch for the same entry, which returns the
line. A returned line is written into the staging buffer and the entry is
then staged.

A MemRd (or MemRdData) that matches a staged entry is read from the staging
buffer and leaves on the DRS port. A MemRd that matches an entry whose
lookup or prefetch is still queued or outstanding waits in the slice's
pending-demand queue until the line has been written. The entry is then
marked demanded, and a request of the entry that is still queued is
promoted to demand priority. A MemRd that matches nothing becomes a demand
read. The slice passes it to the arbiter, the top records its host tag in
the demand tag table, and the returned line goes straight to the DRS port
without touching a slice. An entry stops matching when the first read of
it starts, and it is freed in the cycle after the last read that pins it
ends, so a new hint can take it from then on.

MemInv and MemInvNT cancel a matching entry. Entries also age out after the
programmed age limit, and while the backend's free credits are below the
programmed floor the block is throttled (new hints are dropped, queued
speculative requests are withdrawn and staged entries are cancelled). A
cancelled staged entry that no read pins is freed in the cycle after the
cancel. The outcome of each request, and of each race on one line, is
tabled in :doc:`interface`.

Throughput
~~~~~~~~~~

The block takes one request a cycle and delivers one 64-byte line a cycle
in aggregate, which at 800 MHz is 51.2 GB/s against the 32 GB/s of an x8
port. The macros have a single port, and the four macros of a slice read or
write one 256-bit beat a cycle, so a line takes two SRAM cycles. Under
sustained traffic a slice runs a four-cycle frame of two write beats and two
read beats, which is one fill and one hit every four cycles. Eight slices
can therefore serve two lines a cycle between them, twice what the DRS port
can carry, and the gather bus rather than the SRAM sets the block's rate.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Unit
     - Place
     - Contents
   * - Ingress
     - top, west
     - M2S input FIFO, opcode decode, slice steering, four request credits
       for each slice
   * - Return broadcast
     - top, spine
     - ``bret`` input register and skid buffer, two fill credits for each
       slice, one parking register, the return bus with a register at the
       centre, demand-return FIFO at the east end
   * - Demand tag table
     - top, east
     - 128 host tags, allocated when a demand read issues and freed when its
       line leaves on DRS
   * - Backend arbiter
     - top, east
     - four request slots for each slice, of which the arbiter sees the
       oldest urgent request (a demand read, or an urgent or promoted lookup
       or prefetch), or the oldest request when none is urgent. One backend
       request a cycle, never without a credit. Urgent requests go round
       robin over the slices ahead of speculative ones, and each slice gets
       at most one speculative request every four cycles.
   * - Egress crossbar
     - top, spine
     - the gather bus, a 9:1 selection over the eight slices and the demand
       path, the DRS register
   * - Throttle and registers
     - top, centre
     - backend credit counter, throttle, age prescaler, AXI4-Lite slave and
       registers on the control clock, event counters, control-clock divider
   * - Match table
     - slice
     - ``ENTRIES`` keys of 43 bits in flops, one clock gate for each entry
   * - Entry state and aging
     - slice
     - state, pin count, demanded and cancelled flags, a 9-bit age that
       counts age ticks from the allocation and holds at 256
   * - Pending-demand queue
     - slice
     - reads waiting for an entry in flight
   * - Staging buffer
     - slice
     - four ``fakeram7_128x64`` behind the ``srf_sram`` wrapper, the SRAM
       scheduler, a two-line fill buffer, the beat register and the 512-bit
       output register

``ENTRIES`` is 64 in the plan. After the trial synthesis any value from 48 to
64 is accepted, and the staging reach follows from it (below). The placement
of lines in the macros is given in :doc:`line_map`.

Slice boundary
~~~~~~~~~~~~~~

All slice signal pins sit on the edge that faces the spine. The groups
are listed below with their wire counts from the port list of ``srf_slice``.

.. list-table::
   :header-rows: 1
   :widths: 14 8 78

   * - Group
     - Wires
     - Protocol
   * - ``req_``
     - 63
     - Requests from the ingress (op, key, host tag), where ``req_op`` is 0
       for a hint, 1 for a read and 2 for an invalidate. The top holds four
       request credits for each slice after ``rst_n`` and sends a request
       only with a credit. ``crd_req`` pulses once for each request that the
       slice takes out of its input queue.
   * - ``ret_``
     - 521
     - Speculative returns (entry, ``ret_miss``, line). The top holds two
       fill credits for each slice after ``rst_n``, one for each line of the
       fill buffer, and forwards a return, line or miss, only with a credit.
       ``crd_fill`` pulses when a fill buffer line is free again.
   * - ``gat_``
     - 530
     - Lines to the gather bus (tag, line) under valid/ready.
   * - ``bq_``
     - 79
     - Backend requests into the slice's four slots at the arbiter. The
       slice holds one credit for each slot after ``rst_n``. A request
       carries ``bq_kind`` (the op of ``breq_req``), ``bq_urgent``,
       ``bq_id`` and the key. ``bq_id`` holds the entry in bits 5:0 for a
       lookup or prefetch and the host tag for a demand read. ``bq_urgent``
       is set on a demand read and on a lookup or prefetch of an entry that
       a read waits for. ``bq_promote`` with its entry raises a request that
       is already queued to demand priority. Each request leaves its slot
       with one ``bq_ack``, which gives the entry (``bq_ack_entry``, unused
       on a demand acknowledgement), issued or withdrawn (``bq_ack_issued``)
       and speculative or demand (``bq_ack_spec``), and returns the slot's
       credit.
   * - ``cfg_``
     - 10
     - ``cfg_throttle`` (level), ``cfg_age_tick`` (one cycle in 16) and
       ``cfg_age_limit`` from ``AGE_LIMIT``.
   * - ``evt_``
     - 11
     - One-cycle pulses for the event counters.
   * - scan
     - 41
     - ``scan_en`` and 20 chains (``scan_in[19:0]``, ``scan_out[19:0]``).
   * - clock, reset
     - 2
     - ``clk`` and the registered ``rst_n``.

That is 1,257 pins. The event counters are on the control clock, so the top
sums the pulses of each control cycle before they reach a counter, because
a pulse can arrive in either core cycle of a control cycle.

Pipeline and hit latency
------------------------

The hit latency limit is 11 core cycles, from the edge at which a MemRd is
accepted on the west port to the edge at which its line is handed over on
the east port, for a read that matches a staged entry without contention.
The pipeline of such a hit is below.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Edge
     - Stage
     - Place
   * - E0
     - M2S handshake, request in the ingress register
     - west edge
   * - E1
     - decode and steer
     - west end of the spine
   * - E2
     - slice request register
     - slice pins
   * - E3
     - match, priority select, SRAM address of beat 0
     - slice
   * - E4
     - SRAM address of beat 1, beat 0 data registered
     - slice
   * - E5
     - beat 1 data, line in the output register
     - slice
   * - E6
     - gather register at column 1
     - spine
   * - E7
     - gather register at column 3
     - spine
   * - E8
     - DRS register loads, ``drs_valid`` high
     - east edge
   * - E9
     - DRS handshake
     - east edge

A hit therefore takes 9 cycles against the limit of 11. The figure is
counted to the handshake at E9 and not to E8, which is when ``drs_valid``
rises. "Without contention" means that no write beat is under way in the
slice and nothing is ahead of the line on the gather bus. Lines from
columns 2 and 3 join the bus east of the column 1 register and skip it, so
the 9 cycles are those of columns 0 and 1. The two spare cycles are held
for spine registers that placement may need, and no other stage may use
them. The testbench measures the figure (``hit_latency_cycles``) at each
phase of the SRAM frame, on the RTL and on the final netlists.

SRAM schedule
~~~~~~~~~~~~~

The scheduler gives a read the next two SRAM cycles when no write beat is
under way, so a lone read does not wait for a frame slot. After each read that
completes, a fill that is waiting gets the next two SRAM cycles (R2-5).
With a backlog of both, reads and fills therefore alternate in the
four-cycle frame, and a fill waits at most two cycles. The rule is needed
because with reads always first, a slice that receives a read every other
cycle can hold its fills for 64 cycles. Its fill buffer stays full, the
parking register fills, and ``bret_ready`` falls for the whole return port,
demand returns included. A read can still wait behind a fill for up to two
cycles. That is contention and outside the 9-cycle figure, and such a hit
still takes at most 11 cycles when the gather bus is free.

Gather bus, return bus and spine
--------------------------------

The crossbar is laid along the spine as one 529-bit bus (512 data, 16 tag,
valid) running east. At each column a merge point selects between the bus
from the west and that column's two slices by weighted round robin, so each
slice gets an equal share when all are busy. The merge points of columns 0
and 2 are combinational and feed the registers at columns 1 and 3. The east
stage selects between that bus and the demand-return FIFO and loads the DRS
register. Each stage has a skid buffer, so ``drs_ready`` stalls the bus one
stage a cycle.

The return bus carries the line, the backend ID, ``bret_miss`` and valid
from the west edge past all four columns to the east end, with a register at the
centre. A slice takes only returns that carry its index. A speculative
return whose slice has no fill credit moves to the parking register, so that
demand returns and other slices' returns can pass it, and only a second such
return stops ``bret_ready``. The arbiter issues at most one speculative
request every four cycles to a slice, which is the slice's fill rate, so a
stride that sends every hint to one slice cannot hold the return port.

Spine height
~~~~~~~~~~~~

We chose a shared bus because eight 529-bit buses to a central crossbar
would put about 5,300 horizontal wires at the east end, a spine of about
220 µm. The shared bus has its worst point at the east end, where the backend
request wires of all eight slices have joined on their way to the arbiter.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Wires at the worst point, in the east column
     - Count
   * - gather bus
     - 529
   * - return bus (512 data, 10 ID, ``bret_miss``, valid)
     - 524
   * - backend requests, 8 × 63
     - 504
   * - promotions and acknowledgements, 8 × 16
     - 128
   * - events and credits of column 3, leaving westward
     - 26
   * - total
     - about 1,710

The spine's long wires run on M4 and M6, the horizontal layers. The kit's
technology LEF gives an M4 pitch of 0.048 µm (20.8 tracks per µm) and an M6
pitch of 0.064 µm (15.6 tracks per µm). The top's M6 power straps take an
eighth of the M6 tracks, and M4 carries no straps in the spine. Planning at
60% of the remaining tracks gives

   0.6 × (20.8 + 15.6 × 7/8) = 20.67 wires per µm of spine height,

so 1,710 wires need 82.7 µm, and the spine is 84 µm (1,736 wires). An 80 µm
spine holds only 1,654, which is short (DR-9). The margin is small, and the
top's global route is checked for congestion before detailed routing.

Demand tag table
~~~~~~~~~~~~~~~~

By Little's law the tags in flight equal the demand rate times the time a
tag is held. With demand reads alone at one line a cycle and a backend round
trip of 100 ns (80 cycles), plus about 6 cycles in the block, 86 tags are in
flight (DR-6). The table has 128 entries, so it keeps up with a round trip of
up to 120 cycles (150 ns), leaving 8 cycles for the block's own stages. The
index is ID bits 6:0. A demand read that goes on to flash holds its tag for
microseconds, but that traffic is bound by the flash and not by the table.

Staging reach
~~~~~~~~~~~~~

The staging buffer of one front end holds 8 × ``ENTRIES`` lines, that is
512 lines (32 KiB) at 64 entries and 384 lines (24 KiB) at 48. The same law
bounds the reach. For example, hints at one every two cycles that are read
1,024 cycles (1.28 µs) later keep 512 entries busy.

Special cases
-------------

The following rules settle cases that a reading of the plan showed to fail.
Each is a row of :doc:`design_review`.

Cancel against a waiting read
   A cancel stops new matches at once. A demanded entry is never withdrawn
   or freed early, so its line is still fetched, written and served to the
   reads that wait for it, and the entry is freed after the last of them
   (DR-1). A read pins the entry it matched until both beats have been
   read.

Withdrawal
   Only the arbiter withdraws a request, and each speculative request gets
   one acknowledgement from the arbiter, issued or withdrawn. The slice
   frees a withdrawn entry only on that acknowledgement (DR-2). If the
   acknowledgement says withdrawn for an entry that a read has matched,
   also in that same cycle, the slice queues the request again at demand
   priority and keeps the entry instead of freeing it. The arbiter ignores
   a promotion for an entry that has no request in its slots, which covers
   a promotion that crosses the issue or withdrawal of its request (R2-1).

Writes from both ports
   The front end never sees a write. The transaction layer sends a MemInv
   for each host write after the backend has ordered the write (DR-4). A
   write through either CXL port sends the MemInv to both front ends, and
   the write completes to the host only after both have accepted it, so no
   front end keeps a staged copy of an old line (R2-2).

Backend credits at start-up
   The credit counter resets to zero with the core domain, and the block
   starts throttled. The backend grants all its request buffers by
   ``breq_credit`` pulses, starting at the first cycle at which credits are
   counted, edge R+6 after ``core_rst_n`` is sampled high (R2-3). Pulses
   before that edge would be lost, and the block would stay short of
   credits for good.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 40 12 18 16

   * - Clock
     - Source
     - Period
     - Uncertainty (setup, hold)
     - Mode
   * - ``core_clk``
     - port ``clk``
     - 1.25 ns
     - 35 ps, 8 ps
     - ``func``
   * - ``ctl_clk``
     - generated at the output of the divider's clock gate, edges 1, 2 and
       5 of ``core_clk``
     - 2.5 ns
     - 75 ps, 8 ps
     - ``func``
   * - ``scan_clk``
     - port ``clk``
     - 10 ns
     - 100 ps, 8 ps
     - ``shift``

No clock is asynchronous to another. The DDR5-6400 cache controller runs at
1:4 of the DRAM's 3,200 MHz clock, which is the core clock's 800 MHz, from
the same source. The return bus therefore crosses no domain, and the block
takes one return a core cycle.

Control clock
~~~~~~~~~~~~~

The divider is a toggle register that enables an ICG on the core tree. The
gate passes every other core pulse, so ``ctl_clk`` rises with every other
rising edge of the core clock and falls with the next falling edge. In SDC
terms it is ``create_generated_clock -edges {1 2 5}`` on the gate's output
with ``core_clk`` as its master, high for 625 ps of each 2.5 ns. Only its
rising edges clock registers.

Each edge of ``ctl_clk`` inherits the source latency of the core edge that
made it, through the propagated core tree, and no source latency is set by
hand (PDVerse STA Mentor Guide, "How do generated clocks interact with
source latency, and how does edge-specific source latency propagation
work?", Technical Explanation). Those latencies exist only once the clocks
have been propagated, which comes before arrivals are computed (PDVerse
PrimeTime STA Interview Guide, "Walk through how PrimeTime performs a full
timing update internally", Complete Technical Explanation), so the
control-clock budgets are read from a propagated analysis only. The divider
has one stage, so its master is ``core_clk`` itself. A clock divided again
from it would name ``ctl_clk`` as its master (PDVerse STA Mentor Guide,
"How do you cascade multiple generated clocks from the same master clock?",
Short Answer).

``ctl_phase`` gives the control clock's phase at the south edge, registered
on the core clock, so that the AXI4-Lite master can align to it. The
AXI4-Lite budgets count from the mean clock arrival at the control
registers, as each port budget counts from the mean arrival at its own
registers. The master's clock must be balanced to the control registers
(:doc:`integration`).

Resets
~~~~~~

``core_rst_n`` and ``ctl_rst_n`` are active low and synchronous, the first
to the core clock and the second to control-clock edges. Each is registered
at the top and distributed through registered stages, with a registered
``rst_n`` at each slice, because ASAP7's scan flops have no asynchronous
reset.

A core reset alone clears the top's core logic, all eight slices and the credit
counter. Requests and lines in flight are lost, and the backend is reset
with the core domain. The registers and counters keep their values, and the
AXI4-Lite slave answers throughout. A control reset alone returns the
registers and counters to their defaults and leaves traffic running on the
old values until the defaults reach the core logic. No port accepts a
transfer while the logic behind it is in reset. The edges at which each port
opens again are given in :ref:`resets`.

The divider keeps running through a reset of either domain alone, so a core
reset leaves the control domain untouched. It is cleared only while both
resets are low, and its gate is held open meanwhile so that the control
registers see a clock and take their reset. Power-up asserts both resets.

During a joint reset the control registers are therefore clocked at the core
rate, while timing analysis knows only the divided clock. To keep the
release of the control reset on a timed edge, ``ctl_rst_n`` never rises
while ``core_rst_n`` is low, and after a joint reset it rises at a
``ctl_clk`` edge at least 4 control cycles after ``core_rst_n`` rises
(R2-4). By then the divider is running again. The testbench asserts the
rule on its own reset driver, and the chip's reset controller must keep it.

Modes
~~~~~

The modes are ``func`` (``scan_en`` low) and ``shift`` (``scan_en`` high,
``clk`` at 100 MHz). Clock gating is used throughout, with each gate an ICG
behind a wrapper whose test enable is ``scan_en``. In shift all registers,
the control registers included, see ``scan_clk``.

Timing targets
~~~~~~~~~~~~~~

Setup and hold are timed at SS (0.63 V, 100 °C) with 5% OCV, and hold also
at FF. The external delays count from the mean clock arrival at the port
registers. All inputs have a minimum delay of 0, the driver is
``BUFx4_ASAP7_75t_R`` and the load is 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Interface
     - Input
     - Output
     - Clock
   * - M2S requests
     - 560 ps
     - 560 ps
     - ``core_clk``
   * - backend returns
     - 625 ps
     - 625 ps
     - ``core_clk``
   * - backend requests
     - 560 ps
     - 560 ps
     - ``core_clk``
   * - S2M DRS
     - 500 ps
     - 500 ps
     - ``core_clk``
   * - AXI4-Lite, ``ctl_rst_n``
     - 1.0 ns
     - 1.0 ns
     - ``ctl_clk``
   * - other ports
     - 625 ps
     - 625 ps
     - ``core_clk``
   * - all ports in ``shift``
     - 5 ns
     - 5 ns
     - ``scan_clk``

At most 28% of the cells may be SLVT.

Floorplan
---------

The outline is 2:1, long from west to east. The slices sit in two rows of
four, with the south row (slices 0 to 3, west to east) in R0 and the north
row (slices 4 to 7) in MX, so that both rows face the spine with their pin
edges. Requests and backend returns enter on the west edge, and backend
requests and DRS leave on the east edge, each with its credit or ready on
the same edge. These pins sit in the spine's band, in bit order, on M4 and
M6. AXI4-Lite, scan, the clock and the resets sit at the middle of the south
edge and reach the spine through the channel between slices 1 and 2 and on
M7 over the south row.

The top's logic lies in the spine. The ingress is at the west end, the
arbiter, demand tag table and DRS register at the east end, and the
registers and divider at the centre.

Slice size
~~~~~~~~~~

The slice's first figure is about 25,000 cells. Of these about 6,300 are
scan flops (``SDFHx1``, 0.365 µm²), and the rest average about 0.09 µm²
(``NAND2x1`` is 0.087 µm², ``AO22x1`` 0.131 µm², ``XNOR2x1`` 0.175 µm²). That
gives an average of 0.16 µm² a cell, so about 4,000 µm² of cells. The four
macros are 4 × 16.72 × 21.6 = 1,445 µm². At the partition utilization of
52% the slice needs (4,000 + 1,445) / 0.52 = 10,470 µm².

The width is set by the pins. The 1,257 pins sit on M3 and M5, whose pitches
are 0.036 µm and 0.048 µm. With a pin on every fourth track, 0.144 µm on M3
and 0.192 µm on M5, a 120 µm stretch of the edge holds 833 + 625 = 1,458
pins, so the pins use 86% of it. A slice 124 µm wide keeps 2 µm clear at each
end, and 10,470 / 124 gives a height of 84 µm. The first figure is therefore
124 × 84 µm (10,416 µm²), which is 52.3% at the estimated cell area (DR-10).
The first synthesis sets the width and height again from the measured
area.

In the slice the four macros sit near the spine edge in two mirrored pairs
whose pin edges face a data-path channel, because the 512-bit fill and read
paths are wide and short while the match table's result is a six-bit index.
The match table fills the half away from the spine. Macro halos stay inside
the slice, and there is room for hold buffers at the macro pin edges, since
the SRAM inputs need about 50 ps of hold.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - First figure
   * - width
     - 2 × 10 µm margins + 4 × 124 µm slices + 3 × 10 µm channels = 546 µm
   * - height
     - 2 × 10 µm margins + 2 × 84 µm slices + 84 µm spine = 272 µm
   * - outline
     - about 545 × 272 µm, 2.0:1

The channels between slices are plain, 10 µm wide against the limit of
12 µm, and carry no macros.

Routing layers
~~~~~~~~~~~~~~

Slices route on M1 to M6, with their power pins on M6. The top routes on M1
to M7, and M8 and M9 carry only power.

Clock tree
~~~~~~~~~~

The clock enters at the south middle, climbs the channel between slices 1
and 2 and runs as a trunk along the spine to each slice's ``clk`` pin and to
the top's registers. The top's tree allows for the slice's own insertion
delay from its timing view. SRAM clock pins hang on the register tree.

From release 1.1 the four SRAM clock pins of a slice sit behind one clock
gate in the staging buffer (``u_macro_gate``). The macro's Liberty charges
1.345 pJ on every edge of ``clk``, 2.15 mW a macro at 800 MHz, whether
``ce_in`` is high or not, while the slice's workload accesses the SRAM in
about one cycle in nine. The gate's enable is the OR of the registered terms
behind every SRAM access of the next edge: a read at the head of the request
queue, a ready pending read, a read in its second SRAM cycle, the second
beat of a fill and a fill line waiting to be written. It never uses the
match result, which ends the slice's longest path, and ``ce_in`` is the
same as before, so the gate takes away only the edges of idle cycles. Its
test enable is ``scan_en``. The layout feeds the gate from high enough in
the tree that the macros are clocked with the registers around them
(:doc:`flow`).

Power
-----

The slice grid has M1 and M2 rails with M5 and M6 straps, denser over the
macros, whose supply pins are M4 stripes. The top's grid adds M7, M8 and M9
over the whole die, joins the slices' M6 stripes from its M7 straps, and is
fed from a bump array on M9.

The static IR-drop limit is 2.5% a rail at SS with 3 mW in each macro. A
cell in a slice sees the drop of the top's grid at the slice's M6 pins plus
the drop of the slice's own grid, because the drops add, so the limit is
shared out as 1.0% for the slice and 1.5% for the top. At 0.63 V that is
6.3 mV in the slice and 9.45 mV at the top, 15.75 mV in all. The top gets
the larger share because it carries the current of all eight slices from
the bumps. The macros alone draw 4 × 3 mW / 0.63 V = 19 mA in each slice.

Power on the workload at SS is an estimate, because the macro's power is
only what its typical-only Liberty and the stated 3 mW a macro give. In
release 1.0 a slice took 22.7 mW, 21.1 mW of it in the four macros (2.15 mW
a macro on ``clk`` edges, 3 mW stated, 0.13 mW leakage), and the block
192.5 mW with its eight slices. With the macros' clock gate of release 1.1
the macros' clock power falls to the share of cycles with an access (11% on
the slice's workload), and a slice takes 15.45 mW. The targets of 1.1 are at
most 17 mW a slice and 150 mW for the block.

Scan
----

Scan is full, in chains of at most 400 flops, and no chain mixes core and
control registers. The estimates are below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Slice flops
     - Estimate
   * - match keys, 64 × 43
     - 2,752
   * - entry state and age, 64 × 16
     - 1,024
   * - fill buffer, 2 lines with entry and flags
     - 1,036
   * - output register (line, tag, valid)
     - 529
   * - beat register
     - 256
   * - request queue, 4 × 61
     - 244
   * - pending-demand queue, scheduler, backend request and control
     - about 450
   * - total
     - about 6,300

At 400 flops a chain the slice needs 16 chains. It has 20, about 315 flops
each, which leaves room for the first synthesis to add a quarter more flops.
The top's core registers come to about 11,000 flops, most of them in the
wide registers and skid buffers of the return and gather paths, in the
arbiter's slots and in the demand tag table. They need 28 chains and get 32.
The control registers and counters are about 650 flops in 2 chains. The
block has 8 × 20 + 32 + 2 = 194 chains. The slice's chains go to top ports,
and their order in ``scan_in`` and ``scan_out`` is given in
:ref:`scan-chains`.

Verification
------------

The specification and a reference model come before the RTL. The entry
protocol (allocation, lookup, miss, prefetch, fill, match, pin, age,
cancel, invalidate and ID reuse) is model-checked before the slice RTL is
written, at two entries, two lines and two demand indices. One model works
at the level of messages and one follows the slice pipeline cycle by cycle,
both with the arbiter's acknowledgements and the throttle. What they cover
and leave out is in :doc:`model`, and each counterexample becomes a test.

The self-checking top-level testbench is written from this page and
:doc:`interface` by someone other than the RTL's author. The slice is tested
where it stands, through the top. The runs cover traffic with backpressure
on every port, the throttle, aging, invalidates, reads that wait on
cancelled entries, the stride case, each reset alone in mid-traffic with an
access in the first cycle after it ends, the hit latency, and a sustained
workload that prints the bench figures (``hit_latency_cycles``,
``drs_lines_per_cycle``, ``m2s_requests_per_cycle``,
``slice_fill_hit_cycles``) and gives the activity for power. The runs are
listed in :doc:`verification`, and the layout's own checks in :doc:`flow`
and :doc:`flow_top`.

First estimates
---------------

The plan started from the estimates below. The last column gives the
figure of the frozen RTL (758c838): synthesis of the slice and the top,
slice run ``base`` (sign-off ``slice-6``) and top run ``top-9``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 22 28

   * - Figure
     - Plan
     - Set again from
     - Measured
   * - cells per slice
     - 25,000
     - slice synthesis
     - 20,427 at synthesis, 25,938 placed after routing
   * - cells in the top
     - 16,000
     - top synthesis
     - 32,635 at synthesis (8 slice instances aside), 52,440 placed after routing
   * - cells in the block
     - 216,000 placed
     - both syntheses
     - 196,051 at synthesis, 259,944 placed after routing
   * - average cell area
     - 0.16 µm²
     - slice synthesis
     - 0.162 µm²
   * - slice outline
     - 124 × 84 µm
     - slice synthesis, at 52%
     - 125.064 × 85.59 µm, 52.0%
   * - ``ENTRIES``
     - 64 (48 to 64 accepted)
     - trial synthesis and placed slack of the match search
     - 64
   * - flops per slice
     - 6,300
     - slice synthesis, then the chain count
     - 6,022 in 20 chains
   * - flops in the top
     - 11,650
     - top synthesis, then the chain count
     - 12,593 in 34 chains
   * - spine
     - 84 µm
     - top global route
     - 84 µm
   * - outline
     - about 545 × 272 µm
     - slice outline
     - 550.256 × 275.18 µm

Placed cells count every standard cell after routing but the fillers and
the tap cells (1,784 a slice and 11,034 in the top). The top's cells doubled
from the plan because the crossbar's merge points, the skid buffers of the
return and gather paths and the hold buffers at the west ports (about 2,700,
see :doc:`flow_top`) were not in the estimate. The top's registers by unit
are below.

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Unit
     - Registers
   * - egress crossbar (``u_egress``)
     - 2,696
   * - arbiter (``u_arbiter``)
     - 2,226
   * - demand tag table (``u_tag_table``)
     - 2,217
   * - return broadcast (``u_return``)
     - 1,592
   * - gather columns 1 and 3
     - 2,128
   * - gather columns 0 and 2
     - 10
   * - slice ports, 8 × 104
     - 832
   * - registers (``u_regs``)
     - 565
   * - ingress (``u_ingress``)
     - 161
   * - event counters (``u_events``)
     - 117
   * - throttle, resets and clock divider
     - 49
   * - total
     - 12,593

Risks
-----

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Risk
     - Plan
   * - match search in one cycle (43-bit compare over 64 entries, priority
       select, SRAM address mux)
     - key broadcast buffered for each row of entries, priority select as a
       tree, SRAM address mux last, placed slack read at the slow corner
       before the RTL settles
   * - return bus and gather across 545 µm
     - registers at the centre and at columns 1 and 3, two spare latency
       cycles
   * - beat mux in the read path
     - beat 0 waits in the beat register while beat 1 is read, so the
       output register takes both halves with no select after the SRAM
   * - spine and slice-edge pin congestion
     - wire counts above, checked at global route before detailed routing
   * - macro halos crowding the channels
     - halos inside the slice, channels carry no macros
   * - hold into the SRAMs (50 ps)
     - room for hold buffers at the macro pin edges

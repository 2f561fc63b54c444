Protocol models
===============

We check the entry protocol of one slice with two Murphi models, which Rumur
turns into a C model checker. The message model (``model/srf_messages.m``)
treats the host, the slice, the arbiter and the backend as agents that trade
messages in any order the protocol allows. The pipeline model
(``model/srf_pipeline.m``) is the slice as the RTL will build it. One rule
firing is one ``core_clk`` cycle, and every stage and table advances together
in that firing. The inputs of the cycle are chosen nondeterministically. Both
models check the same four properties, and each was run once with a rule
removed to show that the checks catch the loss.

Running the models
------------------

The models run outside CI. Rumur is the Debian package ``rumur``, and
``/usr/bin/time`` comes from ``time``. ``make -C model deps`` installs both.

.. code-block:: sh

   make model                    # same as make -C model all
   make -C model broken          # broken variants and their traces
   make -C model THREADS=8 all   # another thread count

Generated C, binaries and logs are placed in ``/var/cache/srf/murphi`` (the
``BUILD`` variable). The C is compiled with ``cc -std=c11 -O2 -mcx16`` and
linked with ``-lpthread``. The ``-mcx16`` flag is needed on x86-64 because the
checker's shared state set uses 16-byte compare-and-swap. A run fails when
the checker exits non-zero or its log lacks ``No error found``.

Sizes
-----

Both models use the smallest sizes at which two requests can collide.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Note
   * - Entries
     - 2
     - scalarset
   * - Line addresses
     - 2
     - scalarset
   * - Host read tags
     - 2
     - at most two MemRd outstanding
   * - Demand-table indices
     - 2
     - scalarset
   * - Slices
     - 1
     - the other port is modelled by its writes only
   * - Arbiter queue
     - 4 slots
     - credit based
   * - Pending-demand queue
     - 2
     - FIFO in the pipeline model
   * - Versions per line
     - 0 and 1
     - one host write per line

Entries, lines, tags and indices are scalarsets, so Rumur's symmetry
reduction folds states that differ only by a renaming. Every record field
that has no meaning in the current state (an entry's line once it is free, a
read's floor once it is answered) is set to ``undefined``. Without this the
state count grows by orders of magnitude.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Ownership
     - Invariant ``free entry owns nothing`` requires that no arbiter slot,
       acknowledgement, backend request, return or read refers to a free
       entry. The arbiter asserts that it never issues for an ID that
       already has an acknowledgement or return outstanding. Invariants also
       tie the pin count to the pinned reads and every waiting read to a
       demanded entry of its line.
   * - Data
     - The backend holds a version per line and a host write bumps it. Each
       MemRd records as its floor the version of the last write of its line
       that had completed when the read was sent. Every response must carry
       the read's own line, both beats from one version, and a version not
       below the floor (``stale data returned``).
   * - Order
     - A message that the receiving state does not expect is an ``error``.
       This covers an acknowledgement for an entry without a queued request
       and a return for an entry without an outstanding request. The beats
       of a line are taken in order from one fill, and the pipeline serves
       waiting reads oldest first.
   * - Deadlock freedom
     - Rumur's deadlock detection (stuttering) is on. The liveness property
       ``every MemRd is answered`` requires that from every reachable state a
       state with no read outstanding can be reached. A second response to a
       read fails the response assertion, since the read is then idle.

Message model
-------------

The agents and their messages are listed below.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Messages
   * - Host
     - Slice
     - MemSpecRd, MemRd
   * - Slice
     - Arbiter
     - lookup, prefetch, demand read, promotion
   * - Arbiter
     - Slice
     - issued or withdrawn acknowledgement
   * - Backend
     - Slice
     - lookup hit with data, lookup miss, prefetch data
   * - Backend
     - Host
     - demand-read data
   * - Backend
     - Slice
     - MemInv after the write is ordered
   * - Backend
     - Host
     - write completion after MemInv is accepted

Several steps that cannot be separated by anything the slice observes are
merged into one rule, to keep the run short. A hint or a MemRd is taken by
the slice when it is sent, so a read's floor is the completed version at the
moment the slice sees it. This is the stricter choice for the data check. A
promotion reaches the arbiter at once. A request is served by the backend in
the rule that issues it, while the acknowledgement stays a separate message.
A read that pins a staged entry takes beat 0 at once and beat 1 in a later
rule, so a cancel can fall between the two beats.

Host writes come from port 0 (this front end) or port 1 (the other CXL port).
Only one write is in flight at a time. The backend orders it and bumps the
version, the slice accepts the MemInv, and then the write completes.

Pipeline model
--------------

A cycle has three inputs. The host event is nothing, a MemSpecRd, a MemRd, a
write on either port, a throttle toggle, or an age-out of one entry. The
arbiter is idle, issues one request or withdraws one. The backend is idle or
returns for one issued request, as a hit or a miss. Unused
entry parameters are tied to another parameter, which halves the number of
firings without losing a state.

Within the cycle the stages act on the registers as they stood at the clock
edge, in this order:

#. The backend drives the return bus. A data return takes two cycles (beat
   0, then beat 1), and a new return cannot start under beat 1.
#. The arbiter issues or withdraws one request and registers its
   acknowledgement and credit for the next cycle. A promotion from the
   previous cycle marks a request still held as urgent. Demand reads leave in
   the cycle after they reach the queue and their data goes to the host.
#. Pinned reads take one beat each. A read sends its line with beat 1 and
   releases its pin.
#. Returned credits are added, then cancels take effect. These are a MemInv
   from a write ordered in the previous cycle, an age-out, and, while
   throttled, every staged entry.
#. The M2S request is matched. A hint allocates the first free entry, a MemRd
   pins a staged entry, waits on a queued or outstanding one, or becomes a
   demand read. A host write is ordered by the backend here.
#. The acknowledgement from the previous cycle is taken.
#. The return bus from the previous cycle writes the staging buffer. The
   entry becomes staged with beat 1.
#. The oldest waiting read whose entry was staged at the last edge is pinned.
#. An entry whose last pinned read left in this cycle, with no read waiting,
   is freed. The write that was accepted in the previous cycle completes.

The arbiter's acknowledgement arrives one cycle after the issue. Beat 0 of the
return arrives two cycles after the issue at the earliest. The plan states two
bypasses, and the model has exactly these. A cancel stops a match in the same
cycle (step 4 before step 5), and the withdrawn-acknowledgement check sees a
match of the same cycle (step 5 before step 6). There are no stalls other
than a MemRd held at the M2S input while the pending-demand queue is full,
which cannot happen with two tags.

Results
-------

Both models pass as written. Times are wall-clock on 4 threads for two runs
of ``make model``. The search itself takes 40 s in the message model and 60 s
in the pipeline model. The rest is the liveness proof, which uses fewer
threads and takes most of the pipeline run. ``make model`` takes a little over
five minutes in all.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ``srf_messages``
     - 2,814,650
     - 20,250,380
     - 85 s and 97 s
   * - ``srf_pipeline``
     - 306,049
     - 10,332,140
     - 194 s and 217 s

Each rule has a constant switch in the model that is true as written. The
``broken`` target sets one switch false at a time, requires the check to fail,
and keeps the trace in ``model/counterexamples/``. These runs use one thread,
so the search is breadth first and each trace is a shortest one.

.. list-table::
   :header-rows: 1

   * - Model
     - Switch set false
     - Failing check
     - Steps
   * - messages
     - ``REQUEUE_DEMANDED``
     - ``free entry owns nothing``
     - 5
   * - messages
     - ``PIN_HOLDS_ENTRY``
     - ``free entry owns nothing``
     - 6
   * - messages
     - ``INV_BOTH_PORTS``
     - ``stale data returned``
     - 8
   * - messages
     - ``ACK_BEFORE_RETURN``
     - return for an entry without an outstanding request
     - 3
   * - pipeline
     - ``REQUEUE_DEMANDED``
     - ``free entry owns nothing``
     - 4 cycles
   * - pipeline
     - ``SAME_CYCLE_MATCH``
     - ``free entry owns nothing``
     - 4 cycles
   * - pipeline
     - ``PIN_HOLDS_ENTRY``
     - ``free entry owns nothing``
     - 7 cycles
   * - pipeline
     - ``INV_BOTH_PORTS``
     - ``stale data returned``
     - 8 cycles

What the models leave out
-------------------------

* One host write per line. With two writes per line the message model had
  not finished after 600 s (more than 20 million states at 348 s), so we cut
  it back. The second write adds no new kind of interleaving, because a copy
  of the line is either older than the last completed write or not.
* The second front end is not modelled. A write on port 1 is a write whose
  MemInv reaches this slice before it completes, which is the adopted rule.
* The age counter is replaced by a nondeterministic age-out of any allocated
  entry that is not yet cancelled.
* Credits never run out. With two entries and two demand indices there are
  never more than four requests, so the case where the slice holds a request
  for want of a credit is not reached.
* The staging buffer has no read-port limit. Two pinned reads can take beats
  in the same cycle.
* The backend serves issued requests in any order, one per cycle, and never
  tears a line across a write. Demand reads in the pipeline have a fixed
  latency, since their data goes straight to the host.
* Reset, errors from the backend, the AXI-Lite registers and the DRS egress
  crossbar are outside both models.

Decisions
---------

The plan leaves these points open, and the models take the choice shown.

* A cancelled entry matches neither a hint nor a MemRd. A hint for a line
  whose only entry is cancelled allocates a second entry, so two entries can
  hold one line, but at most one of them is live.
* A miss on a cancelled entry that is not demanded frees the entry and no
  prefetch is queued. A demanded entry queues its prefetch whether or not it
  is cancelled.
* A prefetch for a demanded entry is queued as urgent. Otherwise a throttle
  would withdraw it and the requeue rule would send it again one round trip
  later.
* While throttled, every staged entry is cancelled, including one that
  becomes staged during the throttle.
* The arbiter returns a credit for every request it removes from the queue,
  demand reads included. A returned credit can be used in the cycle it
  arrives. Without that, a demand index freed by its response and reused in
  the next cycle found no credit (the first pipeline run failed with
  ``request sent without a credit``).
* While throttled the arbiter issues only urgent speculative requests and
  demand reads. It never issues a non-urgent speculative request.
* A promotion that arrives in the cycle of a withdrawal finds no request.
  The requeue rule covers this case.
* Waiting reads are served whenever their entry is staged, not only in the
  cycle the second beat is written. A MemRd can join the pending-demand queue
  in that very cycle, and an edge-triggered serve would leave it waiting for
  ever.
* A write completes in the cycle after the slice accepts its MemInv.

Findings
--------

Each finding ends with the bench test that should reproduce it.

#. Withdrawal against a late demand. An entry has a queued lookup and no
   waiting read. The throttle comes on, the arbiter withdraws the lookup,
   and in the cycle the withdrawn acknowledgement arrives a MemRd matches
   the entry, joins the pending-demand queue and sends a promotion that
   finds nothing. If the slice frees the entry, the read waits on a free ID
   that the next hint reuses. The adopted rule (requeue as urgent when
   demanded) fixes it, but only if the check includes the match of the same
   cycle. Both switches fail in four cycles. The bench test should throttle,
   withdraw a lookup, and drive a MemRd for its line in the cycle of the
   acknowledgement and in the cycle after it, then expect one response from
   a refetched line.
#. A pinned read against a cancel. The plan frees a staged entry with no
   read pending at once, but a read that has pinned the entry still has beat
   1 to take. The free must also wait for the pin count to reach zero, and
   the last read to leave must free the entry. The bench test should pin a
   staged entry with a MemRd and age it out (or send MemInv) between the two
   beats, then check the line and that the entry is not reallocated before
   beat 1.
#. Writes on the other port. Without a MemInv from a port-1 write, a staged
   entry keeps the old line and a MemRd sent after the write completes
   returns version 0 against a floor of 1. The adopted rule (MemInv to both
   front ends, completion after both accept) removes the failure. The bench
   test should stage a line, write it on the other port, and read it after
   the completion, expecting the new data.
#. The issued acknowledgement must reach the slice before the return of the
   same request. The plan does not say so. Where the return can overtake the
   acknowledgement, the slice sees a return for a queued entry. The RTL must
   keep the acknowledgement path shorter than the shortest backend latency
   (one cycle against two in the pipeline model), or the slice must accept a
   return while the entry is still queued. The bench test should issue with
   the minimum backend latency and check the entry state when beat 0
   arrives.
#. Credits. The plan does not say where a request waits while the slice has
   no credit, and a slice with more entries than slots will need a hold for
   unsent lookups, prefetches, requeued requests and demand reads. It also
   acknowledges only speculative requests, so the return of a demand read's
   credit must be defined. The bench test should fill the four slots with
   demand reads and hints, then check that every request is sent once the
   credits return.
#. A cancelled queued request is still issued unless the throttle is on,
   because only the arbiter withdraws. The backend read is wasted and the
   entry stays allocated until the return. This costs bandwidth but breaks
   no property. The bench test should send MemInv for a queued entry and
   count the backend reads and the cycles until the entry is free.
#. A promotion that outlives its entry would mark the request of a reused ID
   as urgent. In the pipeline the promotion takes one cycle and an entry
   lives longer, so it cannot happen there, but the RTL must keep that
   bound. The bench test should promote an entry whose request was just
   issued with the minimum backend latency and check that the next request
   for that ID is not urgent.
#. The pending-demand queue has no stated full behaviour. With two tags it
   cannot fill in the models, and a MemRd is held at the M2S input when it
   is full. The bench test should send more MemRd for queued lines than the
   queue holds and check that each is answered once.

Both models pass for every property above at the sizes given, and every
broken variant fails. Nothing beyond these sizes was checked.

top-5-slice-views
=================

The slice's own views (``build/srf_slice/views``, written from the placed
slice before its clock tree) replaced the estimate. Their outline and pin
order are those of the estimate, so the floorplan did not change. Their
timing did: several slice inputs need much of the cycle.

.. list-table::
   :header-rows: 1

   * - Slice input
     - Setup at SS (ps)
   * - ``cfg_age_limit``
     - 894 to 1,027
   * - ``cfg_throttle``
     - 802
   * - ``bq_ack``, ``bq_ack_entry``
     - 660, 523 to 644
   * - ``gat_ready``
     - 227
   * - ``ret_data``
     - 64 to 122

Timing-driven global placement spent 40% more cell area on buffers and sizes
(``Total timing-driven delta area: 2265.00 (+40.58%)``), and the placed top has
59,935 cells besides the taps, about 28,000 of them buffers. Traced back to
their first driver that is not a buffer, about 7,000 serve the slices' gather
outputs (6,200 of them for columns 0 and 3), 3,800 the return bus, 2,000 the DRS
stage and 1,300 ``scan_en``. Before repair the
worst endpoint was ``u_egress.g_entry[2].entry[522]`` at -752 ps, from
``u_return.centre_index[6]``, whose select fans out to three demand-FIFO
entries of 519 bits. Repair ended with no failing endpoint::

    0     | ... | -752.114 | -22659.3 | 74 | u_egress.g_entry\[2\].entry\[522\]$_DFF_P_/D
    final | ... |   52.623 |      0.0 |  0 | scan_out[66]

The tightest area of global route moved to the east end, at (473.1, 139.1) µm,
where the tag table, the east gather stage and the DRS stage meet::

    Total                            3 / 0 / 267
    267 gcell edges exceed the adjusted capacity by 267 tracks; all have free tracks.

All 34 chains of the top were traced on the placed database from each
``scan_in`` through the scan inputs, buffers and inverters to its
``scan_out``: 12,579 flops, one clock domain a chain, none over 400, and none
ending on a reset synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-4
     - top-5
   * - setup WNS before repair
     - -172 ps
     - -752 ps
   * - setup WNS, TNS
     - +87.5 ps, 0
     - +53.8 ps, 0
   * - hold WNS (ideal clocks)
     - +15.5 ps
     - +16.7 ps
   * - placed cells, taps apart
     - 41,641
     - 59,935
   * - overflow
     - 79 tracks
     - 267 tracks

Not checked: the slice's views after its clock tree and at the typical corner
(none exists yet), hold with a clock tree, routing, the sign-off drop analysis.

Runs
====

Every decisive run of the flow, with a record of its own. Times are in ps at
the slow corner, except hold behind a built clock tree, which is the worst
corner's (the fast one). Runs top-1 to top-4 used the
estimated slice views and top-5 the slice's views from its placed layout, so
their figures are estimates. Figures of a run that reached sign-off are
sign-off's. Area is the design area that the placer reports, slices included.

.. list-table::
   :header-rows: 1
   :widths: 24 14 10 12 9 12 9 10

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC count
     - Area (µm²)
   * - :doc:`top-1-first-place`
     - global route
     - -33.2
     - -273
     - +3.8
     - 523
     - not routed
     - 91,136
   * - :doc:`top-2-tag-region`
     - placement
     - -2,990
     - -2,277,622
     - +15.6
     - not run
     - not routed
     - 91,284
   * - :doc:`top-3-region-for-placement`
     - global route
     - +91.2
     - 0
     - +16.9
     - 148
     - not routed
     - 91,121
   * - :doc:`top-4-slice-outline`
     - global route
     - +87.5
     - 0
     - +15.5
     - 79
     - not routed
     - 93,156
   * - :doc:`top-5-slice-views`
     - global route
     - +53.8
     - 0
     - +16.7
     - 267
     - not routed
     - 94,979
   * - :doc:`top-6-first-tree`
     - global route
     - +28.3
     - 0
     - +9.1
     - 2,152
     - not routed
     - 97,847
   * - :doc:`top-7-routed-slice`
     - GDS
     - +61.1
     - 0
     - +2.1
     - 640
     - 0 router markers
     - 94,263
   * - :doc:`top-8-leaf-chains`
     - GDS, sign-off timing
     - +76.6
     - 0
     - +0.5
     - 216
     - 0 router markers
     - 94,069
   * - :doc:`slice-1-first-place`
     - placement
     - +133.8
     - 0
     - +6.6
     - not run
     - not routed
     - 5,476
   * - :doc:`slice-2-budgets`
     - placement
     - +54.7
     - 0
     - +22.1
     - 9
     - not routed
     - 5,460
   * - :doc:`slice-3-match-guide`
     - placement
     - +57.8
     - 0
     - +21.9
     - 1,940
     - not routed
     - 5,465
   * - :doc:`top-9-frozen-rtl`
     - GDS
     - +77.9
     - 0
     - +2.2
     - 462
     - 0 router markers
     - 94,043
   * - :doc:`top-10-signoff-eco`
     - sign-off
     - +87.5
     - 0
     - +5.1
     - 462
     - 0 router markers
     - 94,106
   * - :doc:`release-1.0`
     - sign-off, both levels
     - +87.5
     - 0
     - +5.1
     - 462
     - 0
     - 94,106
   * - :doc:`slice-4-routed`
     - sign-off
     - +67.7
     - 0
     - +11.0
     - 4
     - 0
     - 5,778
   * - :doc:`slice-5-signoff`
     - sign-off
     - +67.7
     - 0
     - +11.0
     - 4
     - 0
     - 5,778
   * - :doc:`slice-6-signoff-pass`
     - sign-off, PASS
     - +67.7
     - 0
     - +11.0
     - 4
     - 0
     - 5,778
   * - :doc:`slice-7-macro-gate`
     - sign-off
     - +74.6
     - 0
     - +10.3
     - 27
     - 0
     - 5,933
   * - :doc:`slice-8-input-budgets`
     - sign-off
     - +52.6
     - 0
     - +7.3
     - 27
     - 0
     - 5,788
   * - :doc:`top-11-early-clock`
     - repair round, flow's extraction
     - +65.7
     - 0
     - +5.1
     - 516
     - 0 router markers
     - 93,953
   * - :doc:`top-12-release-1.1`
     - repair round; sign-off slack and power alone
     - +94.7
     - 0
     - +5.1
     - 362
     - 0 router markers
     - 94,001
   * - :doc:`top-13-slice-budgets`
     - last hold repair; sign-off
     - +93.0
     - 0
     - +3.6
     - 153
     - 0 router markers
     - 93,956
   * - :doc:`top-14-fill-bound`
     - repair round, flow's extraction
     - +76.9
     - 0
     - +5.1
     - 350
     - 0 router markers
     - 93,980
   * - :doc:`top-15-hold-need`
     - repair round, flow's extraction
     - +72.6
     - 0
     - +5.1
     - 352
     - 0 router markers
     - 94,028
   * - :doc:`top-16-west-ports`
     - repair round, flow's extraction
     - +82.9
     - 0
     - +5.2
     - 360
     - 0 router markers
     - 94,054
   * - :doc:`slice-9-return-budget`
     - repair round, flow's extraction (top); sign-off (slice)
     - +81.3 (flat)
     - 0
     - +4.9 (flat)
     - not read
     - not read
     - not taken
   * - :doc:`top-17-budget-contract`
     - last hold repair, flow's extraction
     - +66.6 (flat)
     - 0
     - +4.1
     - not read
     - not read
     - not taken
   * - :doc:`release-1.1`
     - sign-off, both levels, release bars
     - +85.9
     - 0
     - +5.4
     - not read
     - 0
     - 93,901
   * - :doc:`top-18-budget-eco`
     - budget ECO; sign-off, both levels
     - +85.9
     - 0
     - +5.4
     - not read
     - 0
     - 93,903
   * - :doc:`slice-10-estimate`
     - sign-off (slice), ``--record``
     - +62.7
     - 0
     - +5.9
     - not read
     - 0
     - not taken
   * - :doc:`top-19-slice-minimums`
     - budget ECO; sign-off (top) fails one port buffer
     - +61.9 (flat)
     - 0
     - +4.3 (flat)
     - not read
     - 0
     - not taken
   * - :doc:`top-20-port-buffer`
     - sign-off (top), ``--record``
     - +77.5
     - 0
     - +5.2
     - not read
     - 0
     - not taken
   * - :doc:`release-1.2`
     - sign-off, both levels, release bars
     - +77.5
     - 0
     - +5.2
     - not read
     - 0
     - 93,974
   * - :doc:`top-21-rtl-mends`
     - sign-off, both levels, ``--record``
     - +85.6
     - 0
     - +5.3
     - not read
     - 0
     - 94,079

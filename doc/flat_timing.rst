Flat timing
===========

The top (``srf_top``) is timed at sign-off on the slice's Liberty views, so
the paths inside the slices and the way the top's clock tree reaches each
slice's registers are taken on trust from those views. The flat run times the
whole chip at once: the top's routed netlist and the routed netlist of
``srf_slice`` under each of its eight instances (``u_slice_0`` to
``u_slice_7``), each level with its own extracted wires. That is about
259,000 timed cells, 51,675 in the top and 25,942 in each slice, the four
``fakeram7_128x64`` macros included.

The script is ``flow/flat_timing.tcl`` and the make rules are in
``tools/flat.mk``. The script uses OpenROAD's commands alone and runs in the
layout tool (:doc:`flow`, ``tools/``).

Inputs
------

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Input
     - Default
     - Make variable
   * - top netlist
     - ``build/srf_top/RUN/6_1_eco.v`` (the run and stage of the top's flow)
     - ``FLAT_TOP_RUN``, ``FLAT_TOP_STAGE``
   * - top parasitics
     - ``build/srf_top/RUN/6_1_eco.spef``
     - ``FLAT_TOP_RUN``, ``FLAT_TOP_STAGE``
   * - slice netlist
     - ``build/srf_slice/final/srf_slice.v``
     - ``FLAT_SLICE_NETLIST``
   * - slice parasitics
     - ``build/signoff/srf_slice/parasitics/SS.spef``, ``FF.spef``
     - ``FLAT_SLICE_PARASITICS``
   * - constraints
     - ``constraints/srf_top_func.sdc``, ``srf_top_shift.sdc``
     -
   * - cell views
     - the kit's SS or FF libraries (RVT, LVT, SLVT), and the macro's
       typical view at both corners
     -

The top's netlist and SPEF come from the same stage of one run, so they
always match. ``build/srf_top/final/srf_top.v`` is at present a copy of
``top-8/6_1_eco.v``. The slice's SPEF files are those of its sign-off run,
extracted from the same layout as ``build/srf_slice/final``.

Running it
----------

``make flat-timing`` runs four sessions one after another, one for each mode
(``func``, ``shift``) and corner (SS, FF), and prints a table of them. Another
top run is timed with ``make flat-timing FLAT_TOP_RUN=top-9``. The results go
to ``build/flat/RUN/MODE_CORNER/``: the session's log, the table row
(``summary.tsv``), the worst paths across the slice edges (``crossings.tsv``),
the figures for each slice (``slices.tsv``) and the path reports.

Each corner gets a session of its own, because with several corners loaded a
generated clock (``ctl_clk``) takes its latency from a mix of them. A session
does the following:

#. It reads the corner's libraries, then both netlists, and links
   ``srf_top``. No LEF is read, so the design is linked from Liberty alone and
   each slice stays a hierarchical instance, which ``read_spef -path`` needs.
   Fillers and taps have no Liberty and become empty boxes.
#. It reads the top's SPEF, and the slice's SPEF once for each instance with
   ``-path u_slice_N``. A net that crosses a slice edge gets the top's wire
   and the slice's wire joined at the slice's pin.
#. It sets ``::clock_tree_built`` and reads the mode's SDC from the project
   root, so that the port budgets count from the mean clock arrival of the
   built tree, and then sets every clock propagated. The SDC gives the 5%
   derates. The macros get the 10% that the slice's own SDC gives them,
   because they have a typical view only and the top's SDC cannot name them.
#. It reports setup and hold, the worst paths into and out of the slices,
   and, with every path through a slice output cut, the worst paths inside
   them.

A session fails, with a non-zero exit and a ``FLAT FAIL`` line for each
cause, on any of these:

* an input that is missing or empty;
* a count of instances of ``srf_slice`` other than eight;
* more than 10 drivers without parasitics, in whole or in part;
* a slice's ``clk`` pin with no net or no clock;
* any register clock pin without a clock;
* a negative setup or hold slack, or no paths at all.

A session that crashes or runs over 900 s fails as well, and
``flat-timing`` fails if any of the four did.

A path into a slice is one that passes any input of a slice, ``clk`` apart,
so the round trip of the gather handshake (``gat_valid`` out of a slice,
through the merge, and back as ``gat_ready``) counts as one that goes in.

Note that the flat run takes the mean clock arrival over every register of
the chip, the slices' too, while the top's own timing sees only the top's
registers. At SS the reference for the port budgets is clocked 6 ps earlier
flat (414.3 against 420.3 ps), and paths from and to the top's ports come out
about that much better.

Results
-------

The figures are from the top's run ``top-9`` (the frozen RTL) after its
repair round (``6_1_eco``), with the routed slice of run ``base`` and the
SPEF files of the slice's sign-off run. Times are in ps. The sections below
were written on run ``top-8``, whose figures were within a few ps of these.

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 14 16 14 16

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
     - Session
   * - func
     - SS
     - +76.2
     - 0
     - +7.6
     - 0
     - 28 s
   * - func
     - FF
     - +298.0
     - 0
     - +2.7
     - 0
     - 28 s
   * - shift
     - SS
     - +4,139.0
     - 0
     - +7.6
     - 0
     - 31 s
   * - shift
     - FF
     - +4,501.2
     - 0
     - +2.7
     - 0
     - 43 s

Every session finds no register without a clock. A driver may go without
parasitics only if it has no net or its net has no load, because then no
path starts or ends there. Such drivers are unused carry outputs (``CON``)
of full adders (``FAx1``) in the top: synthesis keeps a full adder whose sum
alone is read and leaves its carry unconnected or on a net with no load, the
router draws no wire for it, and the extraction writes no net. Any other
driver without parasitics, and any partly annotated one, fails the session,
because its net would be timed with no wire. Each session writes the drivers
that it found to ``unannotated.tsv`` (driver, net, loads, verdict), and the
summary lists them. The current build has three (``_44979_/CON`` on net
``_25005_``, which has no load, and ``_45355_/CON`` and ``_45377_/CON``,
unconnected). Each session took about 2.2 GB on four threads, and the four sessions
took 2.5 minutes in all. The worst setup path ends in the top, from ``bret_valid``
to ``u_return.ready``. The worst hold path at FF is a scan hop in the top,
from ``u_egress`` to ``u_gather_column3``.

Across the slice edges
~~~~~~~~~~~~~~~~~~~~~~

The table gives the worst paths that cross a slice's edge in the functional
mode, with the same paths timed on the slice's Liberty views, one corner a
session.

.. list-table::
   :header-rows: 1
   :widths: 12 44 15 15 14

   * - Check
     - Path
     - Flat
     - Views
     - Flat less views
   * - setup SS
     - ``g_port[6].u_port.cfg_age_limit[1]`` to ``u_slice_6/events[8]``
     - +81.4
     - +74.5
     - +6.9
   * - setup SS
     - ``u_slice_7/u_match.row[35].entry_key[15]`` to ``scan_out[159]``
     - +100.5
     - +111.1
     - -10.6
   * - hold SS
     - ``u_slice_5/u_backend.bq_kind[1]`` to ``g_port[5].u_port.queue_kind[1]``
     - +70.6
     - +75.3
     - -4.7
   * - hold FF
     - ``u_slice_5/u_backend.bq_kind[1]`` to ``g_port[5].u_port.queue_kind[1]``
     - +18.0
     - +20.3
     - -2.3
   * - hold FF
     - ``scan_in[24]`` to ``u_slice_1/u_entries.slot[60].age_q[6]``
     - +44.6
     - +47.0
     - -2.4

With the views the first path ends at the slice's pin, so the two figures
differ in where the check is made as well. The gather handshake has room
flat. The worst path out of ``gat_valid`` has +221.6 ps at SS, and the round
trip back into a slice through ``gat_ready`` has +263.8 ps, against the
slice's own budget, whose ``gat_valid`` output at +67.7 ps is the slice's
worst setup path.

Inside the slices
~~~~~~~~~~~~~~~~~

Paths inside the slices come out the same in all eight instances, because
clock reconvergence takes out the top's part of the tree, which is common
to both ends.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check
     - Flat
     - Slice sign-off
     - Flat less sign-off
   * - setup SS, ``head_key[34]`` to ``slot[15].age_q[3]``
     - +87.8
     - +88.9
     - -1.1
   * - hold SS
     - +41.5
     - +39.4
     - +2.1
   * - hold FF, ``queue[1].tag_q[2]`` to ``first_beat[58]``
     - +11.0
     - +11.0
     - 0

The slice's sign-off slack of +67.7 ps is the ``gat_valid`` port against its
budget, which has no counterpart flat. Its worst path from register to
register is the one in the first row.

Against the top's own reports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's repair round reports its slack on the same SPEF with the slice's
views, four scenes in one session (``build/srf_top/top-8/6_1_eco.log``).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Scene
     - Setup, views
     - Setup, flat
     - Hold, views
     - Hold, flat
   * - func SS
     - +73.8
     - +75.9
     - +15.8
     - +15.8
   * - func FF
     - +312.5
     - +310.6
     - +2.7
     - +2.7
   * - shift SS
     - +4,165.8
     - +4,177.6
     - +15.8
     - +15.8
   * - shift FF
     - +4,523.7
     - +4,532.0
     - +2.7
     - +2.7

Timed on the views in a session of its own, func SS gives +70.0 ps of setup
on the same ``bret_valid`` path. The 5.9 ps to the flat figure is the shift
of the mean clock arrival described above.

Limits of the check
~~~~~~~~~~~~~~~~~~~

* The slice's ``SS.spef``, ``FF.spef`` and ``TT.spef`` are the same file,
  because the platform's extraction rules hold one RC corner. SS is timed on
  that nominal RC and not on a maximum one.
* The top's SPEF is the flow's own extraction by the platform's rules, not a
  sign-off extraction.
* The reader warns that it adds up several entries of the slice's net
  ``_19525_`` in its SPEF.

Bad inputs
----------

Three make targets check that the run fails where it must.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Case
   * - ``test-flat-open-clock``
     - The top's netlist with the clock pin of ``u_slice_3`` left open
       (``tests/cases/flat_open_slice_clock.sed``), func at SS. The run must
       fail with no clock at ``u_slice_3/clk`` and with unclocked registers
       (6,026 of them).
   * - ``test-flat-missing-spef``
     - The slice's SPEF missing, func at FF. The run must stop at once on the
       missing input.
   * - ``test-flat-unannotated``
     - The top's SPEF without the parasitics of the first net that a cell
       output drives and a cell input reads
       (``tests/cases/flat_drop_net.awk``), func at SS. The run must fail on
       that driver, naming its net and its loads.

The open clock is a case that slack alone would pass. With the registers of
``u_slice_3`` unclocked, the setup WNS went up to +79.6 ps, because the ends
drop out of the timing.

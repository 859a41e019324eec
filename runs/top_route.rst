Routed top
==========

Run top-bands takes ``mahogany_ffc`` with the four partitions as macros through
the same stages as the partition: clock tree with the partition trunk balanced
against the latest partition pin, global route and repair, detailed route, the
ECO stage on the extracted database, fill and GDS. The top's RTL includes the
deskew fix for late field starts.

What was run
------------

- The top was routed with the partition's views written from the routed
  partition before its ECO (``ABSTRACT_SOURCE=9_route.odb``), since the
  partition's ECO was still running. Global routing left 4 overflowing edges,
  hold repair at global route added 70 buffers, and detailed routing ended with
  0 violations and 0 antenna violations. The ECO stage read -3.594 ns of setup
  before repair and -3.519 ns after it, on the kit's nominal extraction::

      1    0.877    4.277    2.656    6.152 v _13_/Y (sg13g2_nand2_2)
      1    0.192    1.732    3.545    9.697 ^ _14_/Y (sg13g2_nand2_2)
                                     -3.519   slack (VIOLATED)

  The two gates are the test-mode reset multiplexer ahead of partition 0's
  ``core_rst_n``: one gate sits near the fan-out register and the other near the
  partition, about 2 mm apart, and the net between them was left unbuffered.
  That database, streamed with the final partition GDS, is the top's
  ``final.gds``.

- With the final partition views (after its ECO), the same flow stopped at the
  global-route stage in hold repair::

      [INFO RSZ-0046] Found 226 endpoints with hold violations.
      [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

  The estimate at global route read -0.912 ns of hold on the formatter's
  registers behind the partitions' pixel outputs, where the clock tree stage
  had them met. The repair's buffers crowd the channels between partitions.

Open
----

- Buffer the test-mode reset multiplexer's long net, or place the multiplexer
  beside each partition.
- Hold at the formatter and the exchange registers behind partition outputs
  with the final views, and a hold repair at global route that cannot crowd the
  channels.
- The sign-off run of the top is recorded in ``signoff/pending``.

Stage checks on bad inputs
==========================

The stages stop on an SDC that names a missing object, on an unconstrained
endpoint, on an illegal macro and on an unconnected supply. ``make
flow-faults`` feeds each check one bad input, built from the partition's own
floorplan and grid databases, and passes only if the check fails with its own
message.

.. list-table::
   :header-rows: 1

   * - fault
     - bad input
     - message
   * - ``unknown_name``
     - the SDC with ``set_false_path -hold -from [get_ports no_such_port]``
     - ``the SDC names objects that do not exist``
   * - ``unconstrained``
     - the SDC without its output delays
     - ``check_setup found unconstrained endpoints, loops or bad generated clocks``
   * - ``overlap``
     - the second SRAM moved onto the first
     - ``macro check: ... overlaps ...``
   * - ``stray_cell``
     - a buffer placed over an SRAM, off every rail
     - ``[ERROR PSM-0069] Check connectivity failed on VDD.``

All four were rejected on the stand-in partition and again on the S = 2 partition. The macro check does not
test the orientation of the SRAMs, and nothing here tests the pin order.
The floorplan check covers both.

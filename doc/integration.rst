Mahogany-FFC integration notes
==============================

Mahogany-FFC is the driver's whole pixel path. It sits between the receiver macro,
which delivers four recovered lanes, and the column drivers, and it is configured
over a 32-bit AHB-Lite port. It is delivered as one hard block (``mahogany_ffc``)
that contains four copies of the stripe partition (``ffc_stripe``) with two
correction stages and twelve SRAMs. The outline of releases 1.0 and 1.1 is 4154.88
x 1890.00 um. Release 2.0 shrinks it to 4097.28 x 1863.54 um with its smaller clock
trees (``specification.rst``, Outline after the recovery), within the frozen
ceiling. The ports, registers and protocols are in ``interface.rst``,
and the design is in ``specification.rst``.

These notes give what the chip top must provide and what it may assume. Figures
from layout are from run clean-2.1c, the layout that ``make signoff`` built from an
empty build folder at commit ``7659616`` (``runs/release21.rst``).

Picture timing
--------------

The source must leave at least three blank line periods between the last line of
a field and the first line of the next (S+1 with S = 2). The four lanes must keep
within eight words of each other. A row reaches the column drivers at most three
line periods plus 48 core cycles after the lane clock edge that samples word 0 of its
line on the last lane, counted to the end of its first ``col_valid`` cycle. The three
line periods run to the last lane's word 0 three lines later (Mahogany-FFC
interface, Output protocol), which is three 240-word line times of the slowest lane
when lines follow each other without gaps at constant skew. The testbench measures
the values below, to the start of the first ``col_valid`` cycle.

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - limit
   * - latency, latency run (lanes at +250 to +300 ppm)
     - 1575.6 core cycles
     - 1581.1 core cycles
   * - latency, worst over every run (a lane at -300 ppm)
     - 1578.7 core cycles
     - 1581.9 core cycles
   * - throughput within a line
     - 460.0 Mpixel/s
     - at least 460 Mpixel/s

Pins
----

Every wide interface is on the north edge, in the order of its neighbour's pins.
Signal pins are on Metal4 on the north and south edges and on Metal3 on the west
edge. The east edge has no pins. The positions below are pin centres along the
edge, measured from the west corner, as the hand-off LEF gives them.

.. list-table:: North edge, west to east
   :header-rows: 1

   * - group
     - pins, in order
     - from (um)
     - to (um)
   * - lane 0
     - ``lane0_clk``, ``lane0_rst_n``, ``lane0_valid``, ``lane0_line``,
       ``lane0_field``, ``lane0_data[0]`` to ``lane0_data[19]``
     - 29.76
     - 239.52
   * - lane 1
     - the same for lane 1
     - 1056.48
     - 1266.24
   * - lane 2
     - the same for lane 2
     - 1367.52
     - 1577.28
   * - lane 3
     - the same for lane 3
     - 1617.60
     - 1827.36
   * - output bus
     - ``col_valid``, ``col_line``, ``col_field``, ``col_data[0]`` to
       ``col_data[19]``, ``core_clk`` (2048.64 um), ``col_data[20]`` to
       ``col_data[39]``
     - 1927.68
     - 2169.60
   * - AHB-Lite
     - ``ahb_hclk``, ``ahb_hresetn``, ``ahb_hsel``, ``ahb_htrans``,
       ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hready``, ``ahb_haddr``,
       ``ahb_hwdata``, ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``,
       ``ahb_irq``, each bus from bit 0 up
     - 2217.60
     - 2717.28

.. list-table:: South edge, west to east
   :header-rows: 1

   * - group
     - pins, in order
     - from (um)
     - to (um)
   * - partition 0's chains, below partition 0
     - ``scan_in[0]`` to ``scan_in[2]``, ``scan_out[0]`` to ``scan_out[2]``
     - 809.76
     - 909.60
   * - partition 1's chains
     - ``scan_in[3]`` to ``scan_in[5]``, ``scan_out[3]`` to ``scan_out[5]``
     - 1836.48
     - 1936.32
   * - test controls and the top's chains, at the centre
     - ``test_mode``, ``scan_en``, ``scan_in[12]``, ``scan_in[13]``,
       ``scan_out[12]``, ``scan_out[13]``
     - 2017.44
     - 2077.44
   * - partition 2's chains
     - ``scan_in[6]`` to ``scan_in[8]``, ``scan_out[6]`` to ``scan_out[8]``
     - 2863.20
     - 2963.04
   * - partition 3's chains
     - ``scan_in[9]`` to ``scan_in[11]``, ``scan_out[9]`` to ``scan_out[11]``
     - 3889.92
     - 3989.76

``core_rst_n`` is alone on the west edge, 1777.86 um above the south corner.
``col_data`` interleaves the stripes bit by bit (bit 4b+k is bit b of stripe k),
so bits in the same pin neighbourhood come from all four partitions. The pin
positions are set in ``flow/mahogany_ffc/config.tcl`` and can move only with a new
floorplan of the top.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - source
     - frequency
     - insertion budget inside the block
   * - ``core_clk``
     - chip PLL
     - 115 MHz
     - at most 5.1 ns, with 0.8 ns of flip-flop skew across both levels
   * - ``lane0_clk`` .. ``lane3_clk``
     - receiver clock recovery, one per lane
     - 54 MHz +/-300 ppm
     - at most 4.6 ns, with 0.5 ns of skew
   * - ``ahb_hclk``
     - fabric
     - 50 MHz
     - no limit, the AHB-Lite port and its registers only

The clocks are asynchronous to each other, and the block needs no fixed phase
between any two of them. The cap of 5.1 ns on the core insertion delay is what the
chip's column-driver branch is balanced against. The output bus is timed against
the mean ``core_clk`` arrival at the top's own registers (output delay 4.3 ns, hold
0.5 ns), so the column-driver branch must reach the drivers' registers at that
arrival. The block was timed with every input, the clock pins included, driven by
a ``sg13g2_buf_4``, so the chip must drive each pin at least as strongly. In scan
shift every clock pin is driven at 25 MHz.

The figures below are from run clean-2.1c (``build/reports/clock_tree.rpt``,
written by ``make clock-tree-report``). They are the nominal latency of the rising
edge, timed flat across both levels with the signed-off netlists and sign-off's
extraction.

.. list-table:: Measured insertion delay, run clean-2.1c
   :header-rows: 1

   * - clock
     - corner
     - earliest flip-flop (ns)
     - insertion (ns)
     - skew (ns)
   * - ``core_clk``
     - slow
     - 2.950
     - 3.686
     - 0.736
   * - ``core_clk``
     - fast
     - 1.270
     - 1.587
     - 0.317
   * - ``lane0_clk`` .. ``lane3_clk``
     - slow
     - 1.600 to 1.891
     - 1.665 to 1.956
     - 0.065
   * - ``lane0_clk`` .. ``lane3_clk``
     - fast
     - 0.630 to 0.838
     - 0.654 to 0.862
     - 0.024
   * - ``ahb_hclk``
     - slow
     - 0.808
     - 0.895
     - 0.087
   * - ``ahb_hclk``
     - fast
     - 0.332
     - 0.373
     - 0.041

Port budgets
------------

Every input is timed as driven by ``sg13g2_buf_4`` and every output loads 20 fF.
The budgets count from the clock edge at the lane pins and from the mean clock
arrival at the top's registers for everything else.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
     - reference
   * - lane inputs
     - change 2.0 to 9.3 ns after the lane clock edge
     - lane clock at the pin
   * - ``col_*``
     - output delay 4.3 ns, hold 0.5 ns
     - mean ``core_clk`` arrival
   * - AHB-Lite
     - input and output delay 9.0 ns
     - mean ``ahb_hclk`` arrival
   * - scan ports in ``func``
     - 2 ns both ways, idle
     - mean arrival of the chain's clock, lane chains at the pin
   * - every data port in ``shift``
     - 16 ns both ways
     - mean arrival of the port's clock, lane ports at the pin

The hand-off SDC writes these budgets as numbers, with the mean arrival added to
each input delay and subtracted from each output delay. The lane clocks reach no
register of the top, so their budgets stay at the pin. The arrivals are measured
with the partitions as their Liberty views, as sign-off measures them, and are
the same in both modes.

.. list-table:: Mean arrival at the top's registers, used in the hand-off SDC (run clean-2.1c)
   :header-rows: 1

   * - clock
     - registers
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``core_clk``
     - 368
     - 3.142
     - 1.942
     - 1.296
   * - ``ahb_hclk``
     - 167
     - 0.817
     - 0.507
     - 0.334

At slow, for example, ``col_*`` get an output delay of 1.158 ns and a minimum
output delay of -3.642 ns against the ideal ``core_clk`` edge.

Resets
------

Each domain has its own active-low reset (``core_rst_n``, ``lane0_rst_n`` ..
``lane3_rst_n``, ``ahb_hresetn``). The core and lane resets may be asserted at any
time and released in any order, and every clock must run while a reset is low so
that the synchronizers see it. ``ahb_hresetn`` must be released on an ``ahb_hclk``
edge, as AHB-Lite requires, because it is used without a synchronizer.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - release
   * - ``core_rst_n``
     - 100 ns
     - any time, synchronized inside the block
   * - ``laneK_rst_n``
     - 400 ns, or 100 ns when it falls while ``core_rst_n`` is low
     - any time, synchronized inside partition K
   * - ``ahb_hresetn``
     - 3 ``ahb_hclk`` cycles
     - on an ``ahb_hclk`` edge

The core reset's 100 ns cover three cycles of the slowest lane clock (55.6 ns) with
margin. A lane reset's 400 ns let the buffer flush that it starts in the other three
partitions end before lane K can take the next field start, as the specification
derives.

A reset of one domain alone is allowed in mid-traffic. The block empties its lane
buffers, sets the matching ``ERROR`` bit and restarts at the next field start that
all four lanes present. A fabric reset alone leaves the core running on its present
settings until the next field start, and then stops it, because
``CONTROL.ENABLE`` returns to 0.

We expect this start-up sequence:

#. Hold every reset low with every clock running, for at least the times above.
#. Release the resets in any order.
#. Write ``THRESHOLD`` and ``FIELD_LINES``, then set ``CONTROL.ENABLE``.
#. The first field start that all four lanes present after the settings have
   reached the core is taken.

Power
-----

Our grid ends on TopMetal1, with upright straps over the whole die (4 um wide,
each net on a 60.48 um pitch, the two nets interleaved). The LEF's supply pins
``VDD`` and ``VSS`` are these straps. TopMetal2 is left free for the chip grid. We
take the chip's TopMetal2 straps to run east to west every 150 um, starting 75 um
above the die's south edge, and to drop onto every TopMetal1 strap of their own
net that they cross. Those crossings are the feed points, and sign-off uses them
as the supply sources for the IR-drop check (the ``[power]`` table of
``signoff/mahogany_ffc.power.toml``, written by ``scripts/power_sources.py`` from
the top's grid). A chip grid with fewer drops must be checked again.

The block uses the whole 3% static drop per rail, measured from those points
(1.5% in the top and 1.5% in each partition). Any drop in the chip grid above
TopMetal1 therefore comes on top of that figure. Sign-off measured 0.06% in the
top and 0.08% in the partition (run clean-2.1c).

Keep-outs
---------

The block's signals are routed on Metal1 to Metal5, and its grid uses Metal1 rails
and straps on Metal4, Metal5 and TopMetal1. The LEF obstructs Metal1 to TopMetal1 over the whole outline, so the
chip may place no cell inside the outline and may route over it only on TopMetal2.
Pins are reached from outside the outline, at the edges given above.

Test mode and scan
------------------

``test_mode`` and ``scan_en`` are both 0 in functional operation and both 1 in
scan shift. In test mode the reset synchronizers are bypassed, every partition's
core reset follows the ``core_rst_n`` pin directly, every clock gate is opened by
``scan_en`` and the SRAMs are disabled.

There are 14 chains on ``scan_in[13:0]`` and ``scan_out[13:0]``. Chains 3K and
3K+1 are partition K's core chains and chain 3K+2 its lane chain. Chain 12 is the
top's core chain and chain 13 its fabric chain. In run clean-2.1c the chains hold
17,163 flip-flops, 4,157 in each partition and 535 in the top. Each chain is
clocked by the clock of its domain only, so the tester drives every clock pin
during shift, at 25 MHz, with 16 ns outside the block for every port.

Note that the SRAMs are not on any chain, and their BIST inputs are tied inactive
inside the block, so the block offers no memory test of its own.

Hand-off views
--------------

``make handoff`` writes the views below into ``build/handoff`` from the signed-off
databases of both levels (``build/LEVEL/final.odb``, its GDS and netlist, the last
extraction of the routed database and the partition's abstract views) and then
runs the pin check.
``SIGNED_OFF=DIR`` reads them from another copy of the build. Each OpenROAD or
OpenSTA session runs on two threads and reads one corner.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/handoff``
     - made by
     - cell Liberty
   * - GDS with the partitions merged in
     - ``mahogany_ffc.gds``
     - ``flow/handoff/gds.py`` (KLayout)
     - none read
   * - LEF abstract
     - ``mahogany_ffc.lef``
     - ``flow/handoff/lef.tcl`` (OpenROAD)
     - none read
   * - Liberty, slow, typical and fast
     - ``mahogany_ffc_slow.lib``, ``_typ``, ``_fast``
     - ``flow/handoff/liberty.tcl`` (OpenSTA ``write_timing_model``)
     - kit, revision 0.1.4
   * - netlist, partition and top
     - ``mahogany_ffc.v``
     - the flow's ``final.v`` of each level
     - none read
   * - SPEF of each level, slow and fast
     - ``mahogany_ffc_slow.spef``, ``ffc_stripe_fast.spef`` and so on
     - the last extraction (the ECO round's at both levels), scaled by 1.12 at slow
       and 0.88 at fast
     - none read
   * - SDC by mode and corner
     - ``mahogany_ffc.func.slow.sdc`` and so on, six files
     - ``flow/handoff/sdc.py`` from ``constraints/`` and ``flow/handoff/arrivals.tcl``
     - kit, revision 0.1.4, for the arrivals

The Liberty view of the top nests the partitions' own Liberty views, which
``flow/abstract.tcl`` wrote with the same kit revision. Sign-off times both levels
with revision 0.1.3 from the flow's platform folder, which is up to 6% faster on
the stages' logic, so the hand-off Liberty is the more pessimistic of the two. The
SRAM's Liberty is the kit's revision 1.0.0, whose fast view is characterized at
-55 C beside the cells at -40 C.

Each SDC stands alone. It sources no file and reads no environment variable, and
every exception keeps its reason as a comment. It is written for one corner,
because the arrivals differ by corner. ``build/handoff/port_slacks.txt`` times
every port group once with the committed SDC and once with the hand-off SDC. On
run clean-2.1c the two agree within 0.08 ns on every group but ``col_*``, where
the hand-off SDC reads up to 0.14 ns less setup (slow) and up to 0.21 ns less hold
(slow), because the committed SDC refers to one register near the mean at that
register's own arrival, while the hand-off SDC takes the mean of all 368 registers.

.. list-table:: Worst port slack of the top with its hand-off SDC, func mode, run clean-2.1c (estimates, partitions by their abstract views)
   :header-rows: 1

   * - corner
     - setup (ns)
     - hold (ns)
     - group
   * - slow
     - 0.898
     - 0.477
     - setup on ``col_*``, hold on AHB-Lite outputs
   * - typical
     - 2.186
     - 0.269
     - setup on ``col_*``, hold on AHB-Lite outputs
   * - fast
     - 2.901
     - 0.065
     - both on ``col_*``

The fast figures also rest on the SRAM's -55 C view. The pin check
(``scripts/check_pins.py``) compares the netlist's ports with the LEF's pins, the
pins of every Liberty view and every port that each SDC names, by name and
direction, and requires ``VDD`` and ``VSS`` on TopMetal1 alone. Any difference, or
a file that is missing or that it cannot parse, fails ``make handoff``.
``make handoff-fault`` shows it rejecting a renamed LEF pin, a Liberty input
turned output, an SDC that delays an output as an input, a Liberty cut short and a
missing view, and the SDC generator refusing a source SDC that reads a flow file.

What was not checked
--------------------

- No chip-level tool has read the views. The GDS and LEF are not compared with
  each other beyond pin names, and pin positions are not checked against the
  floorplan settings.
- The hand-off GDS is the top's signed-off GDS, whose partitions are already
  merged in. The merge path of ``gds.py`` was exercised once by hand on a copy with
  the partition cell emptied, and LVS was not run on its result.
- The Liberty views are not compared with flat timing across both levels
  (``make flat-timing``), and carry no power pins or power data.
- The hand-off SDC has not been through sign-off's own timing. Its port slacks are
  compared with the committed SDC's in OpenSTA only.
- The pin check covers the views of the top. The partition's abstract views are
  read as they are.

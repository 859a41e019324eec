Own reports on the routed partition
===================================

The partition figures come from our own scripts (``make gray-table
clock-tree-report REPORT_LEVEL=ffc_stripe``) on the netlist and the extracted
parasitics of the first sign-off run of stripe-bands, before the ECO stage
existed. The flat figures across the hierarchy further down time the netlists
and parasitics of the sign-off runs of stripe-bands (after its ECO) and
top-bands, linked at the top (``make flat-timing clock-tree-report
gray-table``).

Gray pointers
-------------

Launch clock pin to the first synchronizer's D, clock latency left out::

    partition    bus    corner bits    min_ns    max_ns spread_ns  result latest launch flop
    ffc_stripe   write  slow      6     0.376     0.418     0.041  pass   u_buffer.u_capture.write_pointer[5]_reg
    ffc_stripe   read   slow      6     0.355     0.503     0.148  pass   u_buffer.read_gray[5]_reg
    ffc_stripe   write  fast      6     0.157     0.177     0.019  pass   u_buffer.u_capture.write_pointer[5]_reg
    ffc_stripe   read   fast      6     0.148     0.214     0.066  pass   u_buffer.read_gray[5]_reg

Every partition is the same routed block, so the four partitions of the top
have these figures for their own wiring.

Clock trees in the partition
----------------------------

Nominal latency of the rising edge from the partition's clock pin::

    clock      corner   flops  earliest insertion      skew      limits  result
    core_clk   slow      3416     1.938     2.424     0.486   5.1 / 0.8  pass
    lane_clk   slow       749     1.312     1.430     0.118   4.6 / 0.5  pass
    core_clk   fast      3416     0.837     1.101     0.264   5.1 / 0.8  pass
    lane_clk   fast       749     0.550     0.632     0.082   4.6 / 0.5  pass

    clock      corner   srams  earliest    latest    from mean
    core_clk   slow         6     1.918     2.201       -0.234

The SRAM clock pins, tapped two levels above the leaves, clock 0.23 ns ahead of
the flip-flops' mean, less than the plan hoped for.

Utilization
-----------

``make utilization`` on the routed partition: 656,856 um\ :sup:`2` of standard
cells in 1,148,350 um\ :sup:`2` of core less SRAMs, 57.2% against 52%
(accepted 47% to 54%), so the check fails. ``doc/specification.rst`` derives
the outline that brings it back to 52%.

Across the hierarchy
--------------------

Clock trees, flat, nominal latency from the top's pins::

    clock      corner   flops  earliest insertion      skew      limits  result   latest sink
    core_clk   slow     14021     2.649     4.309     1.660   5.1 / 0.8  FAIL     u_formatter.col_data[26]_reg/CLK
    lane0_clk  slow       749     1.741     1.864     0.123   4.6 / 0.5  pass
    lane2_clk  slow       749     2.119     2.242     0.123   4.6 / 0.5  pass
    core_clk   fast     14021     1.241     2.221     0.980   5.1 / 0.8  FAIL     u_settings_handshake.target_data[8]_reg/CLK

The core insertion delay meets 5.1 ns, but the top's registers at the formatter
and the settings handshake clock up to 1.66 ns after the earliest partition
register. The lane trees meet both limits.

Flat timing, worst slack by path group (ns)::

    group         mode   corner   setup_ns    hold_ns
    core_clk      func   slow       -1.845      0.110
    asynchronous  func   slow       -4.310      0.857
    core_clk      func   fast        2.529     -0.143
    lane3_clk     func   slow        1.941      0.337
    ahb_hclk      func   slow        7.022      0.385
    core_clk      shift  slow       17.369      0.110

The core setup miss is the partition's own move loop; the recovery miss is the
top's reset fan-out and test-mode multiplexer ahead of each partition's own
reset tree, which the partition's 3.0 ns input budget assumed to be short.

Gray pointers, flat, every partition: write pointers 0.368 to 0.408 ns with a
spread of 0.040 ns, read pointers 0.356 to 0.463 ns with a spread of 0.107 ns at
slow, all 16 rows within 6.0 ns and 1.0 ns.

Scan shift
----------

``scripts/scan_shift.py`` on the routed top's netlist and the routed
partition's, with test_mode and scan_en held at 1 and every clock at the 40 ns
shift period: all 14 chains (1,708, 1,708 and 749 flops in each partition, 357
in the top's core chain and 167 in its fabric chain, 17,184 flops in all) shift
alternating, marker and random patterns through unchanged, 6 of 6 on every
chain. Icarus's four-state run of the RTL (``make fourstate``) shows no unknown
control output after reset.
